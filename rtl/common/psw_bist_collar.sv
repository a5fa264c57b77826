// BIST pins and read check beside one SRAM wrapper.
// The broadcast command is registered once, so every A_BIST_* pin of the
// macro comes from a flop here. A read's expected pattern follows it down a
// short pipeline and is compared with the wrapper's read-data register,
// first per byte and then as a whole, and any mismatch sets the sticky fail.
module psw_bist_collar
  import psw_pkg::*;
#(
  parameter int ADDR_W = 9,
  parameter int DEPTH = 512
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  bist_cmd_t         cmd,
  input  logic [63:0]       rdata,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [63:0]       bist_din,
  output logic              fail
);

  logic       in_range;
  logic [7:0] pattern_byte;
  logic [7:0] din_byte;

  assign in_range = 32'(cmd.addr) < DEPTH;

  // Background byte, with its complement for inverted operations
  function automatic logic [7:0] background_byte(logic [1:0] bg, logic inv);
    logic [7:0] value;
    case (bg)
      2'd0: value = 8'h00;
      2'd1: value = 8'h55;
      2'd2: value = 8'h33;
      default: value = 8'h0F;
    endcase
    return inv ? ~value : value;
  endfunction

  assign pattern_byte = background_byte(cmd.bg, cmd.inv);

  // Macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en <= cmd.en;
      bist_men <= cmd.men && in_range;
      bist_wen <= cmd.wen && in_range;
      bist_ren <= cmd.ren && in_range;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= cmd.addr[ADDR_W-1:0];
    din_byte <= pattern_byte;
  end

  // Every byte of a background word is the same, so eight flops drive the
  // 64 data pins.
  assign bist_din = {8{din_byte}};

  // Expected data, aligned with the read-data register. The expected bytes
  // and the compare load only around a read, so they sit still while the
  // memory serves the function.
  logic       access_read;
  logic       rdata_read;
  logic       compare_valid;
  logic [7:0] access_expect;
  logic [7:0] rdata_expect;
  logic       access_clk;
  logic       rdata_clk;
  logic       compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      rdata_read <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      access_read <= bist_men && bist_ren;
      rdata_read <= access_read;
      compare_valid <= rdata_read;
    end
  end

  psw_clock_gate u_access_gate (
    .clk     (clk),
    .en      (bist_men && bist_ren),
    .test_en (test_en),
    .gclk    (access_clk)
  );

  psw_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (access_read),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  psw_clock_gate u_compare_gate (
    .clk     (clk),
    .en      (rdata_read || compare_valid || !rst_n),
    .test_en (test_en),
    .gclk    (compare_clk)
  );

  always_ff @(posedge access_clk) begin
    access_expect <= din_byte;
  end

  always_ff @(posedge rdata_clk) begin
    rdata_expect <= access_expect;
  end

  // Compare
  logic [7:0] byte_mismatch;

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_mismatch <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        byte_mismatch[i] <= rdata_read && (rdata[8*i +: 8] != rdata_expect);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (cmd.clear) begin
      fail <= 1'b0;
    end else if (byte_mismatch != '0) begin
      fail <= 1'b1;
    end
  end

endmodule
