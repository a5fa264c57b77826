// Port bank of flops north of one slice.
// Every signal to the slice leaves a flop here and every signal from it
// enters one. The valid/ready channels pass through a skid buffer each, and
// the source beats take one more register stage whose valid is cleared in
// every cycle that carries a window fill, because the two share the slice's
// write path and the fill has no ready.
module psw_slice_port
  import psw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Top side
  input  logic        top_blk_valid,
  output logic        top_blk_ready,
  input  logic [63:0] top_blk_data,
  input  logic        top_blk_last,
  input  logic        top_cand_valid,
  output logic        top_cand_ready,
  input  logic [63:0] top_cand_data,
  output logic        top_wreq_valid,
  input  logic        top_wreq_ready,
  output logic [24:0] top_wreq_data,
  input  logic        top_wfill_valid,
  input  logic [1:0]  top_wfill_sel,
  input  logic [7:0]  top_wfill_addr,
  input  logic [63:0] top_wfill_data,
  input  logic        top_wdone,
  output logic        top_mv_valid,
  input  logic        top_mv_ready,
  output logic [47:0] top_mv_data,
  input  logic [7:0]  top_cfg_width,
  input  logic [7:0]  top_cfg_height,
  input  logic        top_bist_start,
  output logic        top_bist_done,
  output logic [3:0]  top_bist_fail,

  // Slice side
  output logic        slice_blk_valid,
  input  logic        slice_blk_ready,
  output logic [63:0] slice_blk_data,
  output logic        slice_blk_last,
  output logic        slice_cand_valid,
  input  logic        slice_cand_ready,
  output logic [63:0] slice_cand_data,
  input  logic        slice_wreq_valid,
  output logic        slice_wreq_ready,
  input  logic [24:0] slice_wreq_data,
  output logic        slice_wfill_valid,
  output logic [1:0]  slice_wfill_sel,
  output logic [7:0]  slice_wfill_addr,
  output logic [63:0] slice_wfill_data,
  output logic        slice_wdone,
  input  logic        slice_mv_valid,
  output logic        slice_mv_ready,
  input  logic [47:0] slice_mv_data,
  output logic [7:0]  slice_cfg_width,
  output logic [7:0]  slice_cfg_height,
  output logic        slice_bist_start,
  input  logic        slice_bist_done,
  input  logic [3:0]  slice_bist_fail
);

  // Source beats
  logic        blk_buffer_valid;
  logic        blk_buffer_ready;
  logic [64:0] blk_buffer_data;

  psw_pipe_reg #(.WIDTH(65)) u_blk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (top_blk_valid),
    .in_ready  (top_blk_ready),
    .in_data   ({top_blk_last, top_blk_data}),
    .out_valid (blk_buffer_valid),
    .out_ready (blk_buffer_ready),
    .out_data  (blk_buffer_data)
  );

  // The beat stays in blk_held while its valid is withdrawn for a fill, so
  // the slice can see blk_valid fall without a transfer.
  logic blk_held;
  logic blk_taken;
  logic blk_held_next;

  assign blk_taken = slice_blk_valid && slice_blk_ready;
  assign blk_buffer_ready = !blk_held || blk_taken;
  assign blk_held_next = (blk_buffer_valid && blk_buffer_ready) || (blk_held && !blk_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_held <= 1'b0;
      slice_blk_valid <= 1'b0;
    end else begin
      blk_held <= blk_held_next;
      slice_blk_valid <= blk_held_next && !top_wfill_valid;
    end
  end

  logic blk_clk;

  psw_clock_gate u_blk_gate (
    .clk     (clk),
    .en      (blk_buffer_valid && blk_buffer_ready),
    .test_en (test_en),
    .gclk    (blk_clk)
  );

  always_ff @(posedge blk_clk) begin
    {slice_blk_last, slice_blk_data} <= blk_buffer_data;
  end

  // Candidates
  psw_pipe_reg #(.WIDTH(CAND_W)) u_cand (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (top_cand_valid),
    .in_ready  (top_cand_ready),
    .in_data   (top_cand_data),
    .out_valid (slice_cand_valid),
    .out_ready (slice_cand_ready),
    .out_data  (slice_cand_data)
  );

  // Window requests
  psw_pipe_reg #(.WIDTH(WREQ_W)) u_wreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (slice_wreq_valid),
    .in_ready  (slice_wreq_ready),
    .in_data   (slice_wreq_data),
    .out_valid (top_wreq_valid),
    .out_ready (top_wreq_ready),
    .out_data  (top_wreq_data)
  );

  // Results
  psw_pipe_reg #(.WIDTH(MV_W)) u_mv (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (slice_mv_valid),
    .in_ready  (slice_mv_ready),
    .in_data   (slice_mv_data),
    .out_valid (top_mv_valid),
    .out_ready (top_mv_ready),
    .out_data  (top_mv_data)
  );

  // Window fill, configuration and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_wfill_valid <= 1'b0;
      slice_wdone <= 1'b0;
      slice_cfg_width <= '0;
      slice_cfg_height <= '0;
      slice_bist_start <= 1'b0;
      top_bist_done <= 1'b0;
      top_bist_fail <= '0;
    end else begin
      slice_wfill_valid <= top_wfill_valid;
      slice_wdone <= top_wdone;
      slice_cfg_width <= top_cfg_width;
      slice_cfg_height <= top_cfg_height;
      slice_bist_start <= top_bist_start;
      top_bist_done <= slice_bist_done;
      top_bist_fail <= slice_bist_fail;
    end
  end

  // The slice reads the fill beat only in the cycle after slice_wfill_valid,
  // so the beat registers load on top_wfill_valid alone.
  logic fill_clk;

  psw_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (top_wfill_valid),
    .test_en (test_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    slice_wfill_sel <= top_wfill_sel;
    slice_wfill_addr <= top_wfill_addr;
    slice_wfill_data <= top_wfill_data;
  end

endmodule
