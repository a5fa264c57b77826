// Port registers of the slice and its single 64-bit write path

module psw_slice_ports (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        blk_valid,
  input  logic        blk_last,
  output logic        blk_ready,
  input  logic [63:0] blk_data,
  input  logic        cand_valid,
  output logic        cand_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cand_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        wreq_valid,
  input  logic        wreq_ready,
  output logic [24:0] wreq_data,
  input  logic        wfill_valid,
  input  logic [1:0]  wfill_sel,
  input  logic [7:0]  wfill_addr,
  input  logic [63:0] wfill_data,
  input  logic        wdone,
  output logic        mv_valid,
  input  logic        mv_ready,
  output logic [47:0] mv_data,
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic        bist_start,

  output logic        beat_valid,
  output logic        beat_last,
  input  logic        beat_take,
  output logic        next_cand_valid,
  input  logic        next_cand_take,
  output logic [61:0] next_cand,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [24:0] request,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [47:0] result,
  output logic        fill_valid,
  output logic [1:0]  fill_sel,
  output logic [7:0]  fill_addr,
  output logic        fill_done,
  output logic [7:0]  width_blocks,
  output logic [7:0]  height_blocks,
  output logic        bist_go,
  output logic [63:0] write_data
);

  logic [63:0] beat_data;
  logic [63:0] fill_data;

  psw_pipe_reg #(.WIDTH(65)) u_blk (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_mode),
    .in_valid  (blk_valid),
    .in_ready  (blk_ready),
    .in_data   ({blk_last, blk_data}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_last, beat_data})
  );

  // The two top bits of a candidate are always zero
  psw_pipe_reg #(.WIDTH(62)) u_cand (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_mode),
    .in_valid  (cand_valid),
    .in_ready  (cand_ready),
    .in_data   (cand_data[61:0]),
    .out_valid (next_cand_valid),
    .out_ready (next_cand_take),
    .out_data  (next_cand)
  );

  psw_pipe_reg #(.WIDTH(25), .GATE_DATA(1'b0)) u_wreq (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_mode),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request),
    .out_valid (wreq_valid),
    .out_ready (wreq_ready),
    .out_data  (wreq_data)
  );

  psw_pipe_reg #(.WIDTH(48), .GATE_DATA(1'b0)) u_mv (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_mode),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result),
    .out_valid (mv_valid),
    .out_ready (mv_ready),
    .out_data  (mv_data)
  );

  // Window fill and control inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_valid <= 1'b0;
      fill_done <= 1'b0;
      bist_go <= 1'b0;
      width_blocks <= '0;
      height_blocks <= '0;
    end else begin
      fill_valid <= wfill_valid;
      fill_done <= wdone;
      bist_go <= bist_start;
      width_blocks <= cfg_width;
      height_blocks <= cfg_height;
    end
  end

  // Fill beat. It is read only in the cycle after wfill_valid, so the beat
  // registers load on that port alone.
  logic fill_clk;

  psw_clock_gate u_fill_gate (
    .clk     (core_clk),
    .en      (wfill_valid),
    .test_en (test_mode),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_sel <= wfill_sel;
    fill_addr <= wfill_addr;
    fill_data <= wfill_data;
  end

  // Write path of fills and source beats. A fill beat never waits, so a
  // source beat is taken only in a cycle without one.
  always_ff @(posedge core_clk) begin
    if (fill_valid) begin
      write_data <= fill_data;
    end else if (beat_take) begin
      write_data <= beat_data;
    end
  end

endmodule
