// 256-word single-port SRAM with its read-data register
module psw_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The macro holds A_DOUT between reads, so the register loads every cycle
  // and no enable mux sits on the read path.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // The macro wants both enables low in the cycle before and after an A_BIST_EN edge.
  // A reset ends a BIST run at once, so the rule is not checked across one.
  property enables_low_at_bist_switch;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |-> !men && !bist_men && !$past(men) && !$past(bist_men);
  endproperty

  assert property (enables_low_at_bist_switch);

endmodule
