// Slice BIST sequencer and its status flops

module psw_slice_bist (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_mode,
  input  logic               bist_go,
  input  logic [3:0]         collar_fail,
  output psw_pkg::bist_cmd_t bist_cmd,
  output logic               bist_done,
  output logic [3:0]         bist_fail
);

  logic done;

  psw_bist_seq #(.ADDR_W(8)) u_seq (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .test_en (test_mode),
    .start   (bist_go),
    .cmd     (bist_cmd),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy    (),
    .done    (done),
    .cycles  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= done && !bist_go;
      bist_fail <= collar_fail;
    end
  end

endmodule
