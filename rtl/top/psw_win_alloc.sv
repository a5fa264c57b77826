// Window allocator: fetches the part of a requested window that the slice's bank does not hold.
// One engine takes the requests in turn, clips each window to the frame, finds the address of its
// first row with a serial multiply and walks the rows, asking the AXI master for the segment of
// each row that lies outside the held rectangle. Beats return in request order within an ID and are
// written to the slice at the modulo address, and wdone follows the last of them.
module psw_win_alloc #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_en,
  input  logic [7:0]                        cfg_width,
  input  logic [7:0]                        cfg_height,
  input  logic [31:0]                       cfg_full_base,
  input  logic [31:0]                       cfg_half_base,
  input  logic [15:0]                       cfg_full_pitch,
  input  logic [15:0]                       cfg_half_pitch,
  input  logic                              frame_start,
  input  logic                              bist_run,

  input  logic [psw_pkg::SLICES-1:0]        wreq_valid,
  output logic [psw_pkg::SLICES-1:0]        wreq_ready,
  input  logic [psw_pkg::SLICES-1:0][24:0]  wreq_data,

  output logic [psw_pkg::SLICES-1:0]        wfill_valid,
  output logic [1:0]                        wfill_sel,
  output logic [7:0]                        wfill_addr,
  output logic [63:0]                       wfill_data,
  output logic [psw_pkg::SLICES-1:0]        wdone,

  output logic                              window_req_valid,
  input  logic                              window_req_ready,
  output logic [36:0]                       window_req_data,
  input  logic                              window_beat_valid,
  input  logic [1:0]                        window_beat_id,
  input  logic [63:0]                       window_beat_data
);

  localparam int SLICES = psw_pkg::SLICES;
  localparam int PTR_W = $clog2(FIFO_DEPTH);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_CLIP,
    ST_MUL,
    ST_ROWS
  } state_t;

  // Held rectangle of one slice and level, in words and rows of that level
  typedef struct packed {
    logic [8:0]  x0;
    logic [8:0]  x1;
    logic [11:0] y0;
    logic [11:0] y1;
  } rect_t;

  // Fetched segment as the fill side needs it
  typedef struct packed {
    logic       level;
    logic [5:0] y;
    logic [2:0] x;
    logic [1:0] last;
  } segment_t;

  state_t      state;
  logic        running;
  logic [1:0]  req_slice;
  logic        req_level;
  logic [11:0] req_wx;
  logic [11:0] req_wy;
  logic [1:0]  rr_next;
  logic        killed;

  logic        held_valid [SLICES][2];
  rect_t       held [SLICES][2];
  logic        old_valid;
  rect_t       old;
  logic [8:0]  clip_x0;
  logic [8:0]  clip_x1;
  logic [11:0] clip_y0;
  logic [11:0] clip_y1;
  logic        clip_empty;

  logic [31:0] row_addr;
  logic [31:0] mul_addend;
  logic [11:0] mul_count;
  logic [11:0] row_y;

  logic [8:0]  full_start;
  logic [2:0]  full_words;
  logic        side_overlap;
  logic        covered_any;
  logic [8:0]  covered_start;
  logic [2:0]  covered_words;

  logic [SLICES-1:0] issued;
  segment_t          fifo_mem [SLICES][FIFO_DEPTH];
  logic [PTR_W-1:0]  fifo_rd [SLICES];
  logic [PTR_W-1:0]  fifo_wr [SLICES];
  logic [PTR_W:0]    fifo_count [SLICES];
  logic [1:0]        beat_offset [SLICES];

  // Request arbiter
  logic              take;
  logic [1:0]        grant;
  logic              grant_any;

  always_comb begin
    grant = rr_next;
    grant_any = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (!grant_any && wreq_valid[2'(rr_next + 2'(k))]) begin
        grant = 2'(rr_next + 2'(k));
        grant_any = 1'b1;
      end
    end
  end

  assign take = running && state == ST_IDLE && grant_any && !bist_run;

  always_comb begin
    wreq_ready = '0;
    wreq_ready[grant] = take;
  end

  // Clipping to the level's plane
  logic [9:0]  frame_words;
  logic [12:0] frame_rows;
  logic [12:0] window_x0;
  logic [12:0] window_x1;
  logic [13:0] window_y0;
  logic [13:0] window_y1;
  logic [12:0] limit_x1;
  logic [13:0] limit_y1;
  logic [12:0] new_x0;
  logic [12:0] new_x1;
  logic [13:0] new_y0;
  logic [13:0] new_y1;

  always_comb begin
    if (req_level) begin
      frame_words = {1'b0, cfg_width, 1'b0};
      frame_rows = {1'b0, cfg_height, 4'b0000};
    end else begin
      frame_words = {2'b00, cfg_width};
      frame_rows = {2'b00, cfg_height, 3'b000};
    end
    window_x0 = {req_wx[11], req_wx};
    window_y0 = {{2{req_wy[11]}}, req_wy};
    window_x1 = window_x0 + (req_level ? 13'sd3 : 13'sd2);
    window_y1 = window_y0 + (req_level ? 14'sd23 : 14'sd15);
    limit_x1 = {3'b000, frame_words} - 13'd1;
    limit_y1 = {1'b0, frame_rows} - 14'd1;
    new_x0 = $signed(window_x0) < 0 ? '0 : window_x0;
    new_y0 = $signed(window_y0) < 0 ? '0 : window_y0;
    new_x1 = $signed(window_x1) > $signed(limit_x1) ? limit_x1 : window_x1;
    new_y1 = $signed(window_y1) > $signed(limit_y1) ? limit_y1 : window_y1;
  end

  // Fetch segment on a row that the held rectangle covers. One segment is enough, because both
  // windows of a level have the same size and are clipped to the same frame, so the new window
  // never reaches past the held one on both sides.
  always_comb begin
    full_start = clip_x0;
    full_words = 3'(clip_x1 - clip_x0 + 9'd1);
    side_overlap = old_valid && old.x0 <= clip_x1 && clip_x0 <= old.x1;
    covered_any = 1'b1;
    covered_start = clip_x0;
    covered_words = 3'(old.x0 - clip_x0);
    if (clip_x0 >= old.x0) begin
      covered_start = old.x1 + 9'd1;
      covered_words = 3'(clip_x1 - old.x1);
      covered_any = clip_x1 > old.x1;
    end
  end

  logic        row_held;
  logic        segment_any;
  logic [8:0]  segment_start;
  logic [2:0]  segment_words;
  logic        fifo_room;
  logic        row_step;
  logic        row_issue;
  logic        row_last;

  assign row_held = side_overlap && old.y0 <= row_y && row_y <= old.y1;
  assign segment_any = row_held ? covered_any : 1'b1;
  assign segment_start = row_held ? covered_start : full_start;
  assign segment_words = row_held ? covered_words : full_words;
  assign fifo_room = fifo_count[req_slice] != (PTR_W + 1)'(FIFO_DEPTH);
  assign row_step = state == ST_ROWS && (!segment_any || ((!window_req_valid || window_req_ready) && fifo_room));
  assign row_issue = row_step && segment_any;
  assign row_last = row_y == clip_y1;

  logic [31:0] plane_base;
  logic [15:0] plane_pitch;

  assign plane_base = req_level ? cfg_full_base : cfg_half_base;
  assign plane_pitch = req_level ? cfg_full_pitch : cfg_half_pitch;

  logic finish;
  assign finish = (state == ST_MUL && mul_count == '0 && clip_empty) || (row_step && row_last);

  // Request engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      state <= ST_IDLE;
      rr_next <= '0;
      killed <= 1'b0;
    end else begin
      running <= 1'b1;
      if (frame_start || bist_run) begin
        killed <= 1'b1;
      end
      case (state)
        ST_IDLE: begin
          if (take) begin
            state <= ST_CLIP;
            rr_next <= grant + 2'd1;
            killed <= 1'b0;
          end
        end
        ST_CLIP: begin
          state <= ST_MUL;
        end
        ST_MUL: begin
          if (mul_count == '0) begin
            state <= clip_empty ? ST_IDLE : ST_ROWS;
          end
        end
        default: begin
          if (row_step && row_last) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Request, clip and multiply registers, a gate for each load condition
  logic request_clk;
  logic clip_clk;
  logic multiply_clk;

  psw_clock_gate u_request_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  psw_clock_gate u_clip_gate (
    .clk     (clk),
    .en      (state == ST_CLIP),
    .test_en (test_en),
    .gclk    (clip_clk)
  );

  psw_clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (state == ST_CLIP || state == ST_MUL),
    .test_en (test_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge request_clk) begin
    req_slice <= grant;
    req_level <= wreq_data[grant][24];
    req_wy <= wreq_data[grant][23:12];
    req_wx <= wreq_data[grant][11:0];
  end

  always_ff @(posedge clip_clk) begin
    clip_x0 <= new_x0[8:0];
    clip_x1 <= new_x1[8:0];
    clip_y0 <= new_y0[11:0];
    clip_y1 <= new_y1[11:0];
    clip_empty <= $signed(new_x0) > $signed(new_x1) || $signed(new_y0) > $signed(new_y1);
    old_valid <= held_valid[req_slice][req_level];
    old <= held[req_slice][req_level];
  end

  // row start address = base + y0 * pitch
  always_ff @(posedge multiply_clk) begin
    if (state == ST_CLIP) begin
      mul_addend <= {16'h0000, plane_pitch};
      mul_count <= new_y0[11:0];
    end else begin
      mul_addend <= {mul_addend[30:0], 1'b0};
      mul_count <= {1'b0, mul_count[11:1]};
    end
  end

  // The row registers step on the held-rectangle compare, which is too late
  // for a gate enable, so they stay on the free clock.
  always_ff @(posedge clk) begin
    if (state == ST_CLIP) begin
      row_addr <= plane_base;
    end

    if (state == ST_MUL) begin
      if (mul_count[0]) begin
        row_addr <= row_addr + mul_addend;
      end
      row_y <= clip_y0;
    end

    if (row_step && !row_last) begin
      row_y <= row_y + 12'd1;
      row_addr <= row_addr + {16'h0000, plane_pitch};
    end
  end

  always_ff @(posedge clk) begin
    if (row_issue) begin
      window_req_data <= {req_slice, row_addr + {20'h00000, segment_start, 3'b000}, segment_words};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_valid <= 1'b0;
    end else if (row_issue) begin
      window_req_valid <= 1'b1;
    end else if (window_req_ready) begin
      window_req_valid <= 1'b0;
    end
  end

  // Held rectangles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        held_valid[s][0] <= 1'b0;
        held_valid[s][1] <= 1'b0;
      end
    end else if (frame_start || bist_run) begin
      for (int s = 0; s < SLICES; s++) begin
        held_valid[s][0] <= 1'b0;
        held_valid[s][1] <= 1'b0;
      end
    end else if (finish) begin
      held_valid[req_slice][req_level] <= !killed && !clip_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      held[req_slice][req_level] <= '{x0: clip_x0, x1: clip_x1, y0: clip_y0, y1: clip_y1};
    end
  end

  // Fill side
  segment_t   head;
  logic [1:0] head_offset;
  logic [2:0] beat_x;
  logic       beat_pop;
  logic       beat_take;
  logic [SLICES-1:0] push;
  logic [SLICES-1:0] pop;

  assign head = fifo_mem[window_beat_id][fifo_rd[window_beat_id]];
  assign head_offset = beat_offset[window_beat_id];
  assign beat_take = window_beat_valid && fifo_count[window_beat_id] != '0;
  assign beat_pop = beat_take && head_offset == head.last;
  assign beat_x = head.x + {1'b0, head_offset};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      push[s] = row_issue && req_slice == 2'(s);
      pop[s] = beat_pop && window_beat_id == 2'(s);
    end
  end

  // The queue and the held rectangles stay on the free clock with release
  // 1.1's loads, because their exact load conditions pass the row compares,
  // too late for a gate enable.
  always_ff @(posedge clk) begin
    if (row_issue) begin
      fifo_mem[req_slice][fifo_wr[req_slice]] <= {req_level, row_y[5:0], segment_start[2:0], 2'(segment_words - 3'd1)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        fifo_rd[s] <= '0;
        fifo_wr[s] <= '0;
        fifo_count[s] <= '0;
        beat_offset[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (push[s]) begin
          fifo_wr[s] <= fifo_wr[s] + PTR_W'(1);
        end
        if (pop[s]) begin
          fifo_rd[s] <= fifo_rd[s] + PTR_W'(1);
        end
        if (push[s] && !pop[s]) begin
          fifo_count[s] <= fifo_count[s] + (PTR_W + 1)'(1);
        end else if (pop[s] && !push[s]) begin
          fifo_count[s] <= fifo_count[s] - (PTR_W + 1)'(1);
        end
      end
      if (beat_take) begin
        beat_offset[window_beat_id] <= beat_pop ? 2'd0 : head_offset + 2'd1;
      end
    end
  end

  // Fill and done to the slice port banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wfill_valid <= '0;
      wdone <= '0;
      issued <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        wfill_valid[s] <= beat_take && window_beat_id == 2'(s);
        wdone[s] <= issued[s] && fifo_count[s] == '0;
        if (finish && req_slice == 2'(s)) begin
          issued[s] <= 1'b1;
        end else if (issued[s] && fifo_count[s] == '0) begin
          issued[s] <= 1'b0;
        end
      end
    end
  end

  // The fill beat is read only with wfill_valid, so it loads on a window beat alone
  logic fill_clk;

  psw_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (window_beat_valid),
    .test_en (test_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (head.level) begin
      wfill_sel <= {1'b0, beat_x[0]};
      wfill_addr <= {head.y, beat_x[2:1]};
    end else begin
      wfill_sel <= 2'd2;
      wfill_addr <= {head.y[4:0], beat_x};
    end
    wfill_data <= window_beat_data;
  end

endmodule
