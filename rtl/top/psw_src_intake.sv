// The source intake counts beats and blocks of the source stream, forwards each
// beat to the slice that owns the block, and decimates the block to 4x4.
// A beat with src_sof opens a frame and is taken only when the core is idle
// and no BIST is pending. One that arrives at a block boundary of an open frame
// is held in the beat register until the blocks before it have left and any
// pending BIST run has ended. Blocks that arrive while no frame is open are
// taken and dropped.
module psw_src_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic         cfg_loaded,
  input  logic         core_idle,
  input  logic         bist_pending,
  input  logic         bist_run,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [63:0]  src_data,
  input  logic         src_sof,

  output logic [3:0]   blk_valid,
  input  logic [3:0]   blk_ready,
  output logic [63:0]  blk_data,
  output logic         blk_last,

  output logic         quarter_valid,
  input  logic         quarter_ready,
  /* verilator lint_off MULTIDRIVEN */
  output logic [127:0] quarter_pixels,
  /* verilator lint_on MULTIDRIVEN */
  output logic [7:0]   quarter_bx,
  output logic [7:0]   quarter_by,
  output logic [13:0]  quarter_index,

  output logic         frame_start,
  output logic         sof_taken,
  output logic         block_accepted,
  output logic         intake_busy,
  output logic         between_frames
);

  logic        running;
  logic [4:0]  beat_count;
  logic        frame_open;
  logic        discard;
  logic        hold;
  logic        quarter_busy;
  logic [7:0]  block_bx;
  logic [7:0]  block_by;
  logic [13:0] block_index;

  // Port acceptance
  logic slot_free;
  logic boundary;
  logic boundary_ok;
  logic accept;
  logic open_now;
  logic sof_go;
  logic start_now;
  logic release_hold;
  logic start_block;
  logic keep_beat;
  logic block_end;
  logic last_block;

  assign slot_free = !(|(blk_valid & ~blk_ready));
  assign boundary = beat_count == 5'd0;
  // A pending BIST waits for the open frame to end, so its blocks keep coming
  assign sof_go = core_idle && !bist_pending;
  assign boundary_ok = !quarter_busy && (frame_open || sof_go);
  assign src_ready = running && cfg_loaded && !bist_run && !hold && slot_free && (!boundary || boundary_ok);
  assign accept = src_valid && src_ready;

  assign open_now = accept && boundary && src_sof;
  assign start_now = accept && boundary && (src_sof ? sof_go : frame_open);
  assign release_hold = hold && core_idle && !bist_pending && !bist_run;
  assign start_block = start_now || release_hold;
  assign keep_beat = accept && (boundary ? (src_sof || frame_open) : !discard);
  assign block_end = accept && beat_count == 5'd31;
  assign last_block = block_bx == cfg_width - 8'd1 && block_by == cfg_height - 8'd1;
  assign between_frames = !frame_open || hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // Beat and block counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      frame_open <= 1'b0;
      discard <= 1'b0;
      hold <= 1'b0;
      block_bx <= '0;
      block_by <= '0;
      block_index <= '0;
    end else begin
      if (accept)
        beat_count <= beat_count + 5'd1;

      if (accept && boundary)
        discard <= !src_sof && !frame_open;

      if (open_now && !sof_go)
        hold <= 1'b1;
      else if (release_hold)
        hold <= 1'b0;

      if (open_now) begin
        block_bx <= '0;
        block_by <= '0;
        block_index <= '0;
      end else if (block_end && !discard) begin
        block_index <= block_index + 14'd1;
        if (block_bx == cfg_width - 8'd1) begin
          block_bx <= '0;
          block_by <= block_by + 8'd1;
        end else begin
          block_bx <= block_bx + 8'd1;
        end
      end

      // A held frame start opens its frame only on release, because BIST may run in between
      if (bist_run)
        frame_open <= 1'b0;
      else if (start_block && (open_now || hold))
        frame_open <= 1'b1;
      else if (block_end && !discard && last_block)
        frame_open <= 1'b0;
    end
  end

  // Beat register towards the slice port banks
  logic        beat_new;
  logic [4:0]  beat_number;
  logic [13:0] block_index_next;

  assign block_index_next = open_now ? 14'd0 : block_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= '0;
      beat_new <= 1'b0;
      frame_start <= 1'b0;
      sof_taken <= 1'b0;
      block_accepted <= 1'b0;
      quarter_busy <= 1'b0;
    end else begin
      blk_valid <= blk_valid & ~blk_ready;
      if (release_hold)
        blk_valid[0] <= 1'b1;
      else if (keep_beat && !(open_now && !sof_go))
        blk_valid[block_index_next[1:0]] <= 1'b1;
      beat_new <= release_hold || (keep_beat && !(open_now && !sof_go));
      frame_start <= (open_now && sof_go) || release_hold;
      sof_taken <= open_now;
      block_accepted <= start_block;
      if (start_block)
        quarter_busy <= 1'b1;
      else if (quarter_valid && quarter_ready)
        quarter_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      blk_data <= src_data;
      blk_last <= beat_count == 5'd31;
      beat_number <= beat_count;
    end
    if (start_block) begin
      quarter_bx <= open_now ? 8'd0 : block_bx;
      quarter_by <= open_now ? 8'd0 : block_by;
      quarter_index <= block_index_next;
    end
  end

  assign intake_busy = !boundary && !hold;

  // Decimation by four-pixel sums and column sums
  logic        part_valid;
  logic [4:0]  part_number;
  logic [9:0]  part_sum [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][11:0] column_sum;
  /* verilator lint_on MULTIDRIVEN */
  logic [11:0] column_total [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= beat_new;
  end

  logic part_clk;

  psw_clock_gate u_part_gate (
    .clk     (clk),
    .en      (beat_new),
    .test_en (test_en),
    .gclk    (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_number <= beat_number;
    for (int h = 0; h < 2; h++) begin
      part_sum[h] <= 10'(blk_data[32*h +: 8]) + 10'(blk_data[32*h+8 +: 8])
                   + 10'(blk_data[32*h+16 +: 8]) + 10'(blk_data[32*h+24 +: 8]);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      column_total[h] = column_sum[2*part_number[0]+h] + 12'(part_sum[h]);
    end
  end

  // Column sums start at 8, so the final shift rounds to nearest.
  // Each column pair is on its own gate.
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic column_clk;

    psw_clock_gate u_column_gate (
      .clk     (clk),
      .en      (part_valid && part_number[0] == 1'(c)),
      .test_en (test_en),
      .gclk    (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int h = 0; h < 2; h++) begin
        if (part_number[2:1] == 2'd0)
          column_sum[2*c+h] <= 12'd8 + 12'(part_sum[h]);
        else
          column_sum[2*c+h] <= column_total[h];
      end
    end
  end

  // Quarter pixels, two to a gate: pixel p is row p[3:2], column pair p[1], half p[0]
  for (genvar r = 0; r < 4; r++) begin : g_pixel_row
    for (genvar c = 0; c < 2; c++) begin : g_pixel_pair
      logic pixel_clk;

      psw_clock_gate u_pixel_gate (
        .clk     (clk),
        .en      (part_valid && part_number[2:1] == 2'd3 && part_number[4:3] == 2'(r) && part_number[0] == 1'(c)),
        .test_en (test_en),
        .gclk    (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        quarter_pixels[8*(4*r+2*c) +: 16] <= {column_total[1][11:4], column_total[0][11:4]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quarter_valid <= 1'b0;
    else if (part_valid && part_number == 5'd31)
      quarter_valid <= 1'b1;
    else if (quarter_valid && quarter_ready)
      quarter_valid <= 1'b0;
  end

endmodule
