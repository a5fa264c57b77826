// Narita-PSW top level
module narita_psw
  import psw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [2:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [2:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic         m_axi_rlast,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [63:0]  src_data,
  input  logic         src_sof,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  input  logic [WB_W-1:0] wb_in,
  output logic [WB_W-1:0] wb_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_so,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's four chains are stitched in the layout, so scan_in[15:12]
  // has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic       ring_clock;
  logic       core_reset_n;
  logic       ring_reset_n;
  logic [3:0] slice_reset_n;
  logic       core_reset_ring_n;

  psw_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (ring_clock)
  );

  psw_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n_sync (core_reset_n),
    .ring_rst_n_sync (ring_reset_n),
    .core_rst_n_ring (core_reset_ring_n),
    .slice_rst_n     (slice_reset_n)
  );

  // Write-back bus
  logic [WB_W-1:0] wb_middle;

  psw_wb_station #(.WIDTH(WB_W)) u_wb_station1 (
    .clk (core_clk),
    .d   (wb_in),
    .q   (wb_middle)
  );

  psw_wb_station #(.WIDTH(WB_W)) u_wb_station2 (
    .clk (core_clk),
    .d   (wb_middle),
    .q   (wb_out)
  );

  // Register ring and configuration
  cfg_t                     shadow_cfg;
  logic                     shadow_bist_start;
  logic                     ring_req;
  logic                     ring_ack;
  logic                     ring_reload;
  cfg_t                     cfg;
  logic                     cfg_valid;
  logic                     frame_start;
  logic                     sof_taken;
  logic                     bist_request;
  logic                     bist_done;
  logic [BIST_FAIL_W-1:0]   bist_fail;
  logic [BIST_CYCLES_W-1:0] bist_cycles;

  psw_ring u_ring (
    .clk               (ring_clock),
    .rst_n             (ring_reset_n),
    .core_rst_n        (core_reset_ring_n),
    .ring_si           (ring_si),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_so           (ring_so),
    .shadow_cfg        (shadow_cfg),
    .shadow_bist_start (shadow_bist_start),
    .req               (ring_req),
    .ack               (ring_ack),
    .reload            (ring_reload),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_cycles       (bist_cycles)
  );

  psw_ring_core u_ring_core (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .req               (ring_req),
    .shadow_cfg        (shadow_cfg),
    .shadow_bist_start (shadow_bist_start),
    .ack               (ring_ack),
    .reload            (ring_reload),
    .sof_taken         (sof_taken),
    .frame_start       (frame_start),
    .cfg               (cfg),
    .cfg_valid         (cfg_valid),
    .bist_request      (bist_request)
  );

  // BIST control
  logic            core_idle;
  logic            between_frames;
  logic            bist_pending;
  logic            bist_run;
  bist_cmd_t       bist_cmd;
  logic [3:0]      band_fail;
  logic [3:0]      bist_slice_start;
  logic [3:0]      bist_slice_done;
  logic [15:0]     bist_slice_fail;

  psw_top_bist u_bist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_en          (test_mode),
    .bist_request     (bist_request),
    .core_idle        (core_idle),
    .between_frames   (between_frames),
    .bist_pending     (bist_pending),
    .bist_run         (bist_run),
    .bist_cmd         (bist_cmd),
    .band_fail        (band_fail),
    .slice_bist_start (bist_slice_start),
    .slice_bist_done  (bist_slice_done),
    .slice_bist_fail  (bist_slice_fail),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_cycles      (bist_cycles)
  );

  // Source intake
  logic [3:0]   intake_blk_valid;
  logic [3:0]   intake_blk_ready;
  logic [63:0]  intake_blk_data;
  logic         intake_blk_last;
  logic         quarter_valid;
  logic         quarter_ready;
  // Written by the intake in eight gated groups
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] quarter_pixels;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]   quarter_bx;
  logic [7:0]   quarter_by;
  logic [13:0]  quarter_index;
  logic         block_accepted;
  logic         intake_busy;

  psw_src_intake u_intake (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_en        (test_mode),
    .cfg_width      (cfg.width_blocks),
    .cfg_height     (cfg.height_blocks),
    .cfg_loaded     (cfg_valid),
    .core_idle      (core_idle),
    .bist_pending   (bist_pending),
    .bist_run       (bist_run),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_sof        (src_sof),
    .blk_valid      (intake_blk_valid),
    .blk_ready      (intake_blk_ready),
    .blk_data       (intake_blk_data),
    .blk_last       (intake_blk_last),
    .quarter_valid  (quarter_valid),
    .quarter_ready  (quarter_ready),
    .quarter_pixels (quarter_pixels),
    .quarter_bx     (quarter_bx),
    .quarter_by     (quarter_by),
    .quarter_index  (quarter_index),
    .frame_start    (frame_start),
    .sof_taken      (sof_taken),
    .block_accepted (block_accepted),
    .intake_busy    (intake_busy),
    .between_frames (between_frames)
  );

  // Coarse search and band
  logic [7:0]   search_by;
  logic         band_ready;
  logic         fill_busy;
  logic         band_rd_valid;
  logic         band_rd_ready;
  logic         band_rd_access;
  logic [5:0]   band_rd_word;
  logic [11:0]  band_rd_slot;
  logic [23:0]  band_rd_tag;
  logic         band_rd_return_valid;
  logic [23:0]  band_rd_return_tag;
  logic [255:0] band_rd_data;
  logic         band_wr_valid;
  logic [1:0]   band_wr_macro;
  logic [8:0]   band_wr_addr;
  logic [63:0]  band_wr_data;
  logic         search_cand_valid;
  logic         search_cand_ready;
  logic [63:0]  search_cand_data;

  psw_coarse_search u_search (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (test_mode),
    .cfg_width       (cfg.width_blocks),
    .cfg_height      (cfg.height_blocks),
    .frame_start     (frame_start),
    .quarter_valid   (quarter_valid),
    .quarter_ready   (quarter_ready),
    .quarter_pixels  (quarter_pixels),
    .quarter_bx      (quarter_bx),
    .quarter_by      (quarter_by),
    .quarter_index   (quarter_index),
    .search_by       (search_by),
    .band_ready      (band_ready),
    .rd_valid        (band_rd_valid),
    .rd_ready        (band_rd_ready),
    .rd_access       (band_rd_access),
    .rd_word         (band_rd_word),
    .rd_slot         (band_rd_slot),
    .rd_tag          (band_rd_tag),
    .rd_return_valid (band_rd_return_valid),
    .rd_return_tag   (band_rd_return_tag),
    .rd_data         (band_rd_data),
    .cand_valid      (search_cand_valid),
    .cand_ready      (search_cand_ready),
    .cand_data       (search_cand_data)
  );

  psw_band u_band (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (test_mode),
    .wr_valid        (band_wr_valid),
    .wr_macro        (band_wr_macro),
    .wr_addr         (band_wr_addr),
    .wr_data         (band_wr_data),
    .rd_valid        (band_rd_valid),
    .rd_ready        (band_rd_ready),
    .rd_access       (band_rd_access),
    .rd_word         (band_rd_word),
    .rd_slot         (band_rd_slot),
    .rd_tag          (band_rd_tag),
    .rd_return_valid (band_rd_return_valid),
    .rd_return_tag   (band_rd_return_tag),
    .rd_data         (band_rd_data),
    .bist_cmd        (bist_cmd),
    .bist_fail       (band_fail)
  );

  // Band fill and AXI read master
  logic        band_req_valid;
  logic        band_req_ready;
  logic [38:0] band_req_data;
  logic        band_beat_valid;
  logic [63:0] band_beat_data;
  logic        window_req_valid;
  logic        window_req_ready;
  logic [36:0] window_req_data;
  logic        window_beat_valid;
  logic [1:0]  window_beat_id;
  logic [63:0] window_beat_data;
  logic        axi_idle;

  psw_band_fill u_band_fill (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .frame_start       (frame_start),
    .bist_run          (bist_run),
    .cfg_width         (cfg.width_blocks),
    .cfg_height        (cfg.height_blocks),
    .cfg_quarter_base  (cfg.ref_quarter_base),
    .cfg_quarter_pitch (cfg.pitch_quarter),
    .search_by         (search_by),
    .band_ready        (band_ready),
    .fill_busy         (fill_busy),
    .band_req_valid    (band_req_valid),
    .band_req_ready    (band_req_ready),
    .band_req_data     (band_req_data),
    .band_beat_valid   (band_beat_valid),
    .band_beat_data    (band_beat_data),
    .wr_valid          (band_wr_valid),
    .wr_macro          (band_wr_macro),
    .wr_addr           (band_wr_addr),
    .wr_data           (band_wr_data)
  );

  psw_axi_rd u_axi (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .bist_run          (bist_run),
    .axi_idle          (axi_idle),
    .band_req_valid    (band_req_valid),
    .band_req_ready    (band_req_ready),
    .band_req_data     (band_req_data),
    .band_beat_valid   (band_beat_valid),
    .band_beat_data    (band_beat_data),
    .window_req_valid  (window_req_valid),
    .window_req_ready  (window_req_ready),
    .window_req_data   (window_req_data),
    .window_beat_valid (window_beat_valid),
    .window_beat_id    (window_beat_id),
    .window_beat_data  (window_beat_data),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rlast       (m_axi_rlast)
  );

  // Candidate dispatch
  logic [3:0]  dispatch_cand_valid;
  logic [3:0]  dispatch_cand_ready;
  logic [63:0] dispatch_cand_data;

  psw_dispatch u_dispatch (
    .cand_valid       (search_cand_valid),
    .cand_ready       (search_cand_ready),
    .cand_data        (search_cand_data),
    .slice_cand_valid (dispatch_cand_valid),
    .slice_cand_ready (dispatch_cand_ready),
    .slice_cand_data  (dispatch_cand_data)
  );

  // Window allocator
  logic [3:0]       alloc_wreq_valid;
  logic [3:0]       alloc_wreq_ready;
  logic [3:0][24:0] alloc_wreq_data;
  logic [3:0]       alloc_wfill_valid;
  logic [1:0]       alloc_wfill_sel;
  logic [7:0]       alloc_wfill_addr;
  logic [63:0]      alloc_wfill_data;
  logic [3:0]       alloc_wdone;

  psw_win_alloc u_alloc (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .cfg_width         (cfg.width_blocks),
    .cfg_height        (cfg.height_blocks),
    .cfg_full_base     (cfg.ref_full_base),
    .cfg_half_base     (cfg.ref_half_base),
    .cfg_full_pitch    (cfg.pitch_full),
    .cfg_half_pitch    (cfg.pitch_half),
    .frame_start       (frame_start),
    .bist_run          (bist_run),
    .wreq_valid        (alloc_wreq_valid),
    .wreq_ready        (alloc_wreq_ready),
    .wreq_data         (alloc_wreq_data),
    .wfill_valid       (alloc_wfill_valid),
    .wfill_sel         (alloc_wfill_sel),
    .wfill_addr        (alloc_wfill_addr),
    .wfill_data        (alloc_wfill_data),
    .wdone             (alloc_wdone),
    .window_req_valid  (window_req_valid),
    .window_req_ready  (window_req_ready),
    .window_req_data   (window_req_data),
    .window_beat_valid (window_beat_valid),
    .window_beat_id    (window_beat_id),
    .window_beat_data  (window_beat_data)
  );

  // Result merge
  logic [3:0]   merge_mv_valid;
  logic [3:0]   merge_mv_ready;
  logic [191:0] merge_mv_data;

  psw_result_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_en        (test_mode),
    .frame_start    (frame_start),
    .mv_valid       (merge_mv_valid),
    .mv_ready       (merge_mv_ready),
    .mv_data        (merge_mv_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .block_accepted (block_accepted),
    .intake_busy    (intake_busy),
    .fill_busy      (fill_busy),
    .axi_idle       (axi_idle),
    .core_idle      (core_idle)
  );

  // Slice port banks
  logic [3:0]  slice_blk_valid;
  logic [3:0]  slice_blk_ready;
  logic [63:0] slice_blk_data [4];
  logic [3:0]  slice_blk_last;
  logic [3:0]  slice_cand_valid;
  logic [3:0]  slice_cand_ready;
  logic [63:0] slice_cand_data [4];
  logic [3:0]  slice_wreq_valid;
  logic [3:0]  slice_wreq_ready;
  logic [24:0] slice_wreq_data [4];
  logic [3:0]  slice_wfill_valid;
  logic [1:0]  slice_wfill_sel [4];
  logic [7:0]  slice_wfill_addr [4];
  logic [63:0] slice_wfill_data [4];
  logic [3:0]  slice_wdone;
  logic [3:0]  slice_mv_valid;
  logic [3:0]  slice_mv_ready;
  logic [47:0] slice_mv_data [4];
  logic [7:0]  slice_cfg_width [4];
  logic [7:0]  slice_cfg_height [4];
  logic [3:0]  slice_bist_start;
  logic [3:0]  slice_bist_done;
  logic [3:0]  slice_bist_fail [4];

  psw_slice_port u_port0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .top_blk_valid     (intake_blk_valid[0]),
    .top_blk_ready     (intake_blk_ready[0]),
    .top_blk_data      (intake_blk_data),
    .top_blk_last      (intake_blk_last),
    .top_cand_valid    (dispatch_cand_valid[0]),
    .top_cand_ready    (dispatch_cand_ready[0]),
    .top_cand_data     (dispatch_cand_data),
    .top_wreq_valid    (alloc_wreq_valid[0]),
    .top_wreq_ready    (alloc_wreq_ready[0]),
    .top_wreq_data     (alloc_wreq_data[0]),
    .top_wfill_valid   (alloc_wfill_valid[0]),
    .top_wfill_sel     (alloc_wfill_sel),
    .top_wfill_addr    (alloc_wfill_addr),
    .top_wfill_data    (alloc_wfill_data),
    .top_wdone         (alloc_wdone[0]),
    .top_mv_valid      (merge_mv_valid[0]),
    .top_mv_ready      (merge_mv_ready[0]),
    .top_mv_data       (merge_mv_data[47:0]),
    .top_cfg_width     (cfg.width_blocks),
    .top_cfg_height    (cfg.height_blocks),
    .top_bist_start    (bist_slice_start[0]),
    .top_bist_done     (bist_slice_done[0]),
    .top_bist_fail     (bist_slice_fail[3:0]),
    .slice_blk_valid   (slice_blk_valid[0]),
    .slice_blk_ready   (slice_blk_ready[0]),
    .slice_blk_data    (slice_blk_data[0]),
    .slice_blk_last    (slice_blk_last[0]),
    .slice_cand_valid  (slice_cand_valid[0]),
    .slice_cand_ready  (slice_cand_ready[0]),
    .slice_cand_data   (slice_cand_data[0]),
    .slice_wreq_valid  (slice_wreq_valid[0]),
    .slice_wreq_ready  (slice_wreq_ready[0]),
    .slice_wreq_data   (slice_wreq_data[0]),
    .slice_wfill_valid (slice_wfill_valid[0]),
    .slice_wfill_sel   (slice_wfill_sel[0]),
    .slice_wfill_addr  (slice_wfill_addr[0]),
    .slice_wfill_data  (slice_wfill_data[0]),
    .slice_wdone       (slice_wdone[0]),
    .slice_mv_valid    (slice_mv_valid[0]),
    .slice_mv_ready    (slice_mv_ready[0]),
    .slice_mv_data     (slice_mv_data[0]),
    .slice_cfg_width   (slice_cfg_width[0]),
    .slice_cfg_height  (slice_cfg_height[0]),
    .slice_bist_start  (slice_bist_start[0]),
    .slice_bist_done   (slice_bist_done[0]),
    .slice_bist_fail   (slice_bist_fail[0])
  );

  psw_slice_port u_port1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .top_blk_valid     (intake_blk_valid[1]),
    .top_blk_ready     (intake_blk_ready[1]),
    .top_blk_data      (intake_blk_data),
    .top_blk_last      (intake_blk_last),
    .top_cand_valid    (dispatch_cand_valid[1]),
    .top_cand_ready    (dispatch_cand_ready[1]),
    .top_cand_data     (dispatch_cand_data),
    .top_wreq_valid    (alloc_wreq_valid[1]),
    .top_wreq_ready    (alloc_wreq_ready[1]),
    .top_wreq_data     (alloc_wreq_data[1]),
    .top_wfill_valid   (alloc_wfill_valid[1]),
    .top_wfill_sel     (alloc_wfill_sel),
    .top_wfill_addr    (alloc_wfill_addr),
    .top_wfill_data    (alloc_wfill_data),
    .top_wdone         (alloc_wdone[1]),
    .top_mv_valid      (merge_mv_valid[1]),
    .top_mv_ready      (merge_mv_ready[1]),
    .top_mv_data       (merge_mv_data[95:48]),
    .top_cfg_width     (cfg.width_blocks),
    .top_cfg_height    (cfg.height_blocks),
    .top_bist_start    (bist_slice_start[1]),
    .top_bist_done     (bist_slice_done[1]),
    .top_bist_fail     (bist_slice_fail[7:4]),
    .slice_blk_valid   (slice_blk_valid[1]),
    .slice_blk_ready   (slice_blk_ready[1]),
    .slice_blk_data    (slice_blk_data[1]),
    .slice_blk_last    (slice_blk_last[1]),
    .slice_cand_valid  (slice_cand_valid[1]),
    .slice_cand_ready  (slice_cand_ready[1]),
    .slice_cand_data   (slice_cand_data[1]),
    .slice_wreq_valid  (slice_wreq_valid[1]),
    .slice_wreq_ready  (slice_wreq_ready[1]),
    .slice_wreq_data   (slice_wreq_data[1]),
    .slice_wfill_valid (slice_wfill_valid[1]),
    .slice_wfill_sel   (slice_wfill_sel[1]),
    .slice_wfill_addr  (slice_wfill_addr[1]),
    .slice_wfill_data  (slice_wfill_data[1]),
    .slice_wdone       (slice_wdone[1]),
    .slice_mv_valid    (slice_mv_valid[1]),
    .slice_mv_ready    (slice_mv_ready[1]),
    .slice_mv_data     (slice_mv_data[1]),
    .slice_cfg_width   (slice_cfg_width[1]),
    .slice_cfg_height  (slice_cfg_height[1]),
    .slice_bist_start  (slice_bist_start[1]),
    .slice_bist_done   (slice_bist_done[1]),
    .slice_bist_fail   (slice_bist_fail[1])
  );

  psw_slice_port u_port2 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .top_blk_valid     (intake_blk_valid[2]),
    .top_blk_ready     (intake_blk_ready[2]),
    .top_blk_data      (intake_blk_data),
    .top_blk_last      (intake_blk_last),
    .top_cand_valid    (dispatch_cand_valid[2]),
    .top_cand_ready    (dispatch_cand_ready[2]),
    .top_cand_data     (dispatch_cand_data),
    .top_wreq_valid    (alloc_wreq_valid[2]),
    .top_wreq_ready    (alloc_wreq_ready[2]),
    .top_wreq_data     (alloc_wreq_data[2]),
    .top_wfill_valid   (alloc_wfill_valid[2]),
    .top_wfill_sel     (alloc_wfill_sel),
    .top_wfill_addr    (alloc_wfill_addr),
    .top_wfill_data    (alloc_wfill_data),
    .top_wdone         (alloc_wdone[2]),
    .top_mv_valid      (merge_mv_valid[2]),
    .top_mv_ready      (merge_mv_ready[2]),
    .top_mv_data       (merge_mv_data[143:96]),
    .top_cfg_width     (cfg.width_blocks),
    .top_cfg_height    (cfg.height_blocks),
    .top_bist_start    (bist_slice_start[2]),
    .top_bist_done     (bist_slice_done[2]),
    .top_bist_fail     (bist_slice_fail[11:8]),
    .slice_blk_valid   (slice_blk_valid[2]),
    .slice_blk_ready   (slice_blk_ready[2]),
    .slice_blk_data    (slice_blk_data[2]),
    .slice_blk_last    (slice_blk_last[2]),
    .slice_cand_valid  (slice_cand_valid[2]),
    .slice_cand_ready  (slice_cand_ready[2]),
    .slice_cand_data   (slice_cand_data[2]),
    .slice_wreq_valid  (slice_wreq_valid[2]),
    .slice_wreq_ready  (slice_wreq_ready[2]),
    .slice_wreq_data   (slice_wreq_data[2]),
    .slice_wfill_valid (slice_wfill_valid[2]),
    .slice_wfill_sel   (slice_wfill_sel[2]),
    .slice_wfill_addr  (slice_wfill_addr[2]),
    .slice_wfill_data  (slice_wfill_data[2]),
    .slice_wdone       (slice_wdone[2]),
    .slice_mv_valid    (slice_mv_valid[2]),
    .slice_mv_ready    (slice_mv_ready[2]),
    .slice_mv_data     (slice_mv_data[2]),
    .slice_cfg_width   (slice_cfg_width[2]),
    .slice_cfg_height  (slice_cfg_height[2]),
    .slice_bist_start  (slice_bist_start[2]),
    .slice_bist_done   (slice_bist_done[2]),
    .slice_bist_fail   (slice_bist_fail[2])
  );

  psw_slice_port u_port3 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_mode),
    .top_blk_valid     (intake_blk_valid[3]),
    .top_blk_ready     (intake_blk_ready[3]),
    .top_blk_data      (intake_blk_data),
    .top_blk_last      (intake_blk_last),
    .top_cand_valid    (dispatch_cand_valid[3]),
    .top_cand_ready    (dispatch_cand_ready[3]),
    .top_cand_data     (dispatch_cand_data),
    .top_wreq_valid    (alloc_wreq_valid[3]),
    .top_wreq_ready    (alloc_wreq_ready[3]),
    .top_wreq_data     (alloc_wreq_data[3]),
    .top_wfill_valid   (alloc_wfill_valid[3]),
    .top_wfill_sel     (alloc_wfill_sel),
    .top_wfill_addr    (alloc_wfill_addr),
    .top_wfill_data    (alloc_wfill_data),
    .top_wdone         (alloc_wdone[3]),
    .top_mv_valid      (merge_mv_valid[3]),
    .top_mv_ready      (merge_mv_ready[3]),
    .top_mv_data       (merge_mv_data[191:144]),
    .top_cfg_width     (cfg.width_blocks),
    .top_cfg_height    (cfg.height_blocks),
    .top_bist_start    (bist_slice_start[3]),
    .top_bist_done     (bist_slice_done[3]),
    .top_bist_fail     (bist_slice_fail[15:12]),
    .slice_blk_valid   (slice_blk_valid[3]),
    .slice_blk_ready   (slice_blk_ready[3]),
    .slice_blk_data    (slice_blk_data[3]),
    .slice_blk_last    (slice_blk_last[3]),
    .slice_cand_valid  (slice_cand_valid[3]),
    .slice_cand_ready  (slice_cand_ready[3]),
    .slice_cand_data   (slice_cand_data[3]),
    .slice_wreq_valid  (slice_wreq_valid[3]),
    .slice_wreq_ready  (slice_wreq_ready[3]),
    .slice_wreq_data   (slice_wreq_data[3]),
    .slice_wfill_valid (slice_wfill_valid[3]),
    .slice_wfill_sel   (slice_wfill_sel[3]),
    .slice_wfill_addr  (slice_wfill_addr[3]),
    .slice_wfill_data  (slice_wfill_data[3]),
    .slice_wdone       (slice_wdone[3]),
    .slice_mv_valid    (slice_mv_valid[3]),
    .slice_mv_ready    (slice_mv_ready[3]),
    .slice_mv_data     (slice_mv_data[3]),
    .slice_cfg_width   (slice_cfg_width[3]),
    .slice_cfg_height  (slice_cfg_height[3]),
    .slice_bist_start  (slice_bist_start[3]),
    .slice_bist_done   (slice_bist_done[3]),
    .slice_bist_fail   (slice_bist_fail[3])
  );

  // Slices
  psw_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n[0]),
    .blk_valid   (slice_blk_valid[0]),
    .blk_last    (slice_blk_last[0]),
    .blk_ready   (slice_blk_ready[0]),
    .blk_data    (slice_blk_data[0]),
    .cand_valid  (slice_cand_valid[0]),
    .cand_ready  (slice_cand_ready[0]),
    .cand_data   (slice_cand_data[0]),
    .wreq_valid  (slice_wreq_valid[0]),
    .wreq_ready  (slice_wreq_ready[0]),
    .wreq_data   (slice_wreq_data[0]),
    .wfill_valid (slice_wfill_valid[0]),
    .wfill_sel   (slice_wfill_sel[0]),
    .wfill_addr  (slice_wfill_addr[0]),
    .wfill_data  (slice_wfill_data[0]),
    .wdone       (slice_wdone[0]),
    .mv_valid    (slice_mv_valid[0]),
    .mv_ready    (slice_mv_ready[0]),
    .mv_data     (slice_mv_data[0]),
    .cfg_width   (slice_cfg_width[0]),
    .cfg_height  (slice_cfg_height[0]),
    .bist_start  (slice_bist_start[0]),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2:0]),
    .scan_out    (scan_out[2:0])
  );

  psw_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n[1]),
    .blk_valid   (slice_blk_valid[1]),
    .blk_last    (slice_blk_last[1]),
    .blk_ready   (slice_blk_ready[1]),
    .blk_data    (slice_blk_data[1]),
    .cand_valid  (slice_cand_valid[1]),
    .cand_ready  (slice_cand_ready[1]),
    .cand_data   (slice_cand_data[1]),
    .wreq_valid  (slice_wreq_valid[1]),
    .wreq_ready  (slice_wreq_ready[1]),
    .wreq_data   (slice_wreq_data[1]),
    .wfill_valid (slice_wfill_valid[1]),
    .wfill_sel   (slice_wfill_sel[1]),
    .wfill_addr  (slice_wfill_addr[1]),
    .wfill_data  (slice_wfill_data[1]),
    .wdone       (slice_wdone[1]),
    .mv_valid    (slice_mv_valid[1]),
    .mv_ready    (slice_mv_ready[1]),
    .mv_data     (slice_mv_data[1]),
    .cfg_width   (slice_cfg_width[1]),
    .cfg_height  (slice_cfg_height[1]),
    .bist_start  (slice_bist_start[1]),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:3]),
    .scan_out    (scan_out[5:3])
  );

  psw_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n[2]),
    .blk_valid   (slice_blk_valid[2]),
    .blk_last    (slice_blk_last[2]),
    .blk_ready   (slice_blk_ready[2]),
    .blk_data    (slice_blk_data[2]),
    .cand_valid  (slice_cand_valid[2]),
    .cand_ready  (slice_cand_ready[2]),
    .cand_data   (slice_cand_data[2]),
    .wreq_valid  (slice_wreq_valid[2]),
    .wreq_ready  (slice_wreq_ready[2]),
    .wreq_data   (slice_wreq_data[2]),
    .wfill_valid (slice_wfill_valid[2]),
    .wfill_sel   (slice_wfill_sel[2]),
    .wfill_addr  (slice_wfill_addr[2]),
    .wfill_data  (slice_wfill_data[2]),
    .wdone       (slice_wdone[2]),
    .mv_valid    (slice_mv_valid[2]),
    .mv_ready    (slice_mv_ready[2]),
    .mv_data     (slice_mv_data[2]),
    .cfg_width   (slice_cfg_width[2]),
    .cfg_height  (slice_cfg_height[2]),
    .bist_start  (slice_bist_start[2]),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8:6]),
    .scan_out    (scan_out[8:6])
  );

  psw_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n[3]),
    .blk_valid   (slice_blk_valid[3]),
    .blk_last    (slice_blk_last[3]),
    .blk_ready   (slice_blk_ready[3]),
    .blk_data    (slice_blk_data[3]),
    .cand_valid  (slice_cand_valid[3]),
    .cand_ready  (slice_cand_ready[3]),
    .cand_data   (slice_cand_data[3]),
    .wreq_valid  (slice_wreq_valid[3]),
    .wreq_ready  (slice_wreq_ready[3]),
    .wreq_data   (slice_wreq_data[3]),
    .wfill_valid (slice_wfill_valid[3]),
    .wfill_sel   (slice_wfill_sel[3]),
    .wfill_addr  (slice_wfill_addr[3]),
    .wfill_data  (slice_wfill_data[3]),
    .wdone       (slice_wdone[3]),
    .mv_valid    (slice_mv_valid[3]),
    .mv_ready    (slice_mv_ready[3]),
    .mv_data     (slice_mv_data[3]),
    .cfg_width   (slice_cfg_width[3]),
    .cfg_height  (slice_cfg_height[3]),
    .bist_start  (slice_bist_start[3]),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:9]),
    .scan_out    (scan_out[11:9])
  );

  // Top scan outputs
  assign scan_out[15:12] = '0;

endmodule
