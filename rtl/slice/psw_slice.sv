// Narita-PSW refinement slice

module psw_slice #(
  parameter int AD_UNITS = 96
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        blk_valid,
  input  logic        blk_last,
  output logic        blk_ready,
  input  logic [63:0] blk_data,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,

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
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  // Lanes of three 8-pixel units
  localparam int HALF_LANES = AD_UNITS / 24;

  // Scan chains are stitched in the layout
  assign scan_out = 3'b000;

  // Port registers
  logic        beat_valid;
  logic        beat_last;
  logic        beat_take;
  logic        next_cand_valid;
  logic        next_cand_take;
  logic [61:0] next_cand;
  logic        request_valid;
  logic        request_ready;
  logic [24:0] request;
  logic        result_valid;
  logic        result_ready;
  logic [47:0] result;
  logic        fill_valid;
  logic [1:0]  fill_sel;
  logic [7:0]  fill_addr;
  logic        fill_done;
  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic        bist_go;
  logic [63:0] write_data;

  psw_slice_ports u_ports (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .blk_valid       (blk_valid),
    .blk_last        (blk_last),
    .blk_ready       (blk_ready),
    .blk_data        (blk_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .wreq_valid      (wreq_valid),
    .wreq_ready      (wreq_ready),
    .wreq_data       (wreq_data),
    .wfill_valid     (wfill_valid),
    .wfill_sel       (wfill_sel),
    .wfill_addr      (wfill_addr),
    .wfill_data      (wfill_data),
    .wdone           (wdone),
    .mv_valid        (mv_valid),
    .mv_ready        (mv_ready),
    .mv_data         (mv_data),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .bist_start      (bist_start),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_take       (beat_take),
    .next_cand_valid (next_cand_valid),
    .next_cand_take  (next_cand_take),
    .next_cand       (next_cand),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request         (request),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result          (result),
    .fill_valid      (fill_valid),
    .fill_sel        (fill_sel),
    .fill_addr       (fill_addr),
    .fill_done       (fill_done),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .bist_go         (bist_go),
    .write_data      (write_data)
  );

  // BIST
  psw_pkg::bist_cmd_t bist_cmd;
  logic [3:0]         collar_fail;

  psw_slice_bist u_bist (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .bist_go     (bist_go),
    .collar_fail (collar_fail),
    .bist_cmd    (bist_cmd),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Source buffer
  logic        src_read;
  logic [3:0]  src_row;
  logic        src_word;
  logic        write_stall;
  logic [63:0] src_data;
  logic [2:0]  half_row_sel;
  logic [63:0] half_row;
  logic        block_ready;
  logic        block_release;

  psw_src_buffer u_source (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .fill_busy     (fill_valid),
    .write_data    (write_data),
    .read_valid    (src_read),
    .read_row      (src_row),
    .read_word     (src_word),
    .write_stall   (write_stall),
    .read_data     (src_data),
    .half_row_sel  (half_row_sel),
    .half_row      (half_row),
    .block_ready   (block_ready),
    .block_release (block_release),
    .bist_cmd      (bist_cmd),
    .bist_fail     (collar_fail[3])
  );

  // Window banks
  logic        half_read;
  logic [7:0]  half_addr;
  logic        full_read;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] half_data;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  psw_win_banks u_banks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .fill_valid (fill_valid),
    .fill_sel   (fill_sel),
    .fill_addr  (fill_addr),
    .write_data (write_data),
    .half_read  (half_read),
    .half_addr  (half_addr),
    .full_read  (full_read),
    .even_addr  (even_addr),
    .odd_addr   (odd_addr),
    .half_data  (half_data),
    .even_data  (even_data),
    .odd_data   (odd_data),
    .bist_cmd   (bist_cmd),
    .bist_fail  (collar_fail[2:0])
  );

  // Refinement controller
  logic        search_start;
  logic        level;
  logic [2:0]  window_x;
  logic [5:0]  window_y;
  logic [2:0]  offset;
  logic        reads_done;
  logic        search_done;
  logic        search_busy;
  logic        best_clear;
  logic        best_tag_in;
  logic [3:0]  x_low;
  logic [3:0]  x_high;
  logic [3:0]  y_low;
  logic [3:0]  y_high;
  logic [15:0] best_sad;
  logic [3:0]  best_ix;
  logic [3:0]  best_iy;
  logic        best_tag;

  psw_refine_ctrl u_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .next_cand_valid (next_cand_valid),
    .next_cand_take  (next_cand_take),
    .next_cand       (next_cand),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request         (request),
    .fill_done       (fill_done),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result          (result),
    .block_ready     (block_ready),
    .block_release   (block_release),
    .search_start    (search_start),
    .level           (level),
    .window_x        (window_x),
    .window_y        (window_y),
    .offset          (offset),
    .reads_done      (reads_done),
    .search_done     (search_done),
    .search_busy     (search_busy),
    .best_clear      (best_clear),
    .best_tag_in     (best_tag_in),
    .x_low           (x_low),
    .x_high          (x_high),
    .y_low           (y_low),
    .y_high          (y_high),
    .best_sad        (best_sad),
    .best_ix         (best_ix),
    .best_iy         (best_iy),
    .best_tag        (best_tag)
  );

  // Search sequencer
  logic                  capture;
  logic [1:0]            capture_phase;
  logic                  load_row;
  logic                  chain_shift;
  logic [1:0]            shift_phase;
  logic                  array_enable;
  logic                  acc_valid;
  logic [HALF_LANES-1:0] lane_active;
  logic [HALF_LANES-1:0] lane_first;
  logic                  finish_valid;
  logic [1:0]            finish_phase;
  logic [3:0]            finish_lane;
  logic [3:0]            finish_iy;

  psw_search_seq #(
    .AD_UNITS (AD_UNITS)
  ) u_seq (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .start         (search_start),
    .level         (level),
    .window_x      (window_x),
    .window_y      (window_y),
    .write_stall   (write_stall),
    .half_read     (half_read),
    .half_addr     (half_addr),
    .full_read     (full_read),
    .even_addr     (even_addr),
    .odd_addr      (odd_addr),
    .src_read      (src_read),
    .src_row       (src_row),
    .src_word      (src_word),
    .capture       (capture),
    .capture_phase (capture_phase),
    .load_row      (load_row),
    .chain_shift   (chain_shift),
    .half_row_sel  (half_row_sel),
    .shift_phase   (shift_phase),
    .array_enable  (array_enable),
    .acc_valid     (acc_valid),
    .lane_active   (lane_active),
    .lane_first    (lane_first),
    .finish_valid  (finish_valid),
    .finish_phase  (finish_phase),
    .finish_lane   (finish_lane),
    .finish_iy     (finish_iy),
    .reads_done    (reads_done),
    .search_done   (search_done),
    .busy          (search_busy)
  );

  // SAD array
  logic [15:0] finish_sad [3];

  psw_sad_array #(
    .AD_UNITS (AD_UNITS)
  ) u_array (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .level         (level),
    .offset        (offset),
    .swap          (window_x[0]),
    .capture       (capture),
    .capture_phase (capture_phase),
    .half_data     (half_data),
    .even_data     (even_data),
    .odd_data      (odd_data),
    .src_data      (src_data),
    .load_row      (load_row),
    .chain_shift   (chain_shift),
    .half_row      (half_row),
    .shift_phase   (shift_phase),
    .array_enable  (array_enable),
    .acc_valid     (acc_valid),
    .lane_active   (lane_active),
    .lane_first    (lane_first),
    .finish_lane   (finish_lane),
    .finish_sad    (finish_sad)
  );

  // Best position
  psw_best_select u_best (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .clear        (best_clear),
    .tag          (best_tag_in),
    .x_low        (x_low),
    .x_high       (x_high),
    .y_low        (y_low),
    .y_high       (y_high),
    .finish_valid (finish_valid),
    .finish_phase (finish_phase),
    .finish_iy    (finish_iy),
    .finish_sad   (finish_sad),
    .best_sad     (best_sad),
    .best_ix      (best_ix),
    .best_iy      (best_iy),
    .best_tag     (best_tag)
  );

endmodule
