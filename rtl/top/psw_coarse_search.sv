// Coarse search of one 4x4 quarter-resolution block against the band.
// For each row offset dy we sweep the band words left to right, reading one
// word of the four rows under the block per cycle, so each read completes a
// group of 8 positions together with the word before it. Rows and groups that
// lie outside the quarter plane are skipped, and the two best positions go out
// as a candidate pair once the last group has been ranked.
module psw_coarse_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic         frame_start,

  input  logic         quarter_valid,
  output logic         quarter_ready,
  input  logic [127:0] quarter_pixels,
  input  logic [7:0]   quarter_bx,
  input  logic [7:0]   quarter_by,
  input  logic [13:0]  quarter_index,

  output logic [7:0]   search_by,
  input  logic         band_ready,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_access,
  output logic [5:0]   rd_word,
  output logic [11:0]  rd_slot,
  output logic [23:0]  rd_tag,
  input  logic         rd_return_valid,
  input  logic [23:0]  rd_return_tag,
  input  logic [255:0] rd_data,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  cand_data
);

  typedef enum logic [2:0] {
    IDLE,
    GEOMETRY,
    ROW_INIT,
    WAIT_BAND,
    SWEEP,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [1:0] rotate;
    logic       compute;
    logic [7:0] mask;
    logic [5:0] group;
    logic [4:0] dy;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic [7:0] mask;
    logic [5:0] group;
    logic [4:0] dy;
    logic       first;
    logic       last;
  } rank_tag_t;

  state_t state;

  logic       rank_done;
  logic [8:0] a_x;
  logic [4:0] a_dy;
  logic [8:0] b_x;
  logic [4:0] b_dy;
  logic       b_found;

  // Block under search
  logic [127:0] source;
  logic [7:0]   block_bx;
  logic [7:0]   block_by;
  logic [13:0]  block_index;

  assign quarter_ready = state == IDLE && !cand_valid;
  assign search_by = block_by;

  // The band fill prefetches from search_by, so a new frame sets it back to block row 0

  logic quarter_take;
  logic block_row_clk;
  logic source_clk;

  assign quarter_take = quarter_valid && quarter_ready;

  psw_clock_gate u_block_row_gate (
    .clk     (clk),
    .en      (frame_start || quarter_take || !rst_n),
    .test_en (test_en),
    .gclk    (block_row_clk)
  );

  psw_clock_gate u_source_gate (
    .clk     (clk),
    .en      (quarter_take),
    .test_en (test_en),
    .gclk    (source_clk)
  );

  always_ff @(posedge block_row_clk or negedge rst_n) begin
    if (!rst_n)
      block_by <= '0;
    else if (frame_start)
      block_by <= '0;
    else
      block_by <= quarter_by;
  end

  always_ff @(posedge source_clk) begin
    source <= quarter_pixels;
    block_bx <= quarter_bx;
    block_index <= quarter_index;
  end

  // Search area, clipped to the quarter plane
  logic [8:0] x_min;
  logic [8:0] x_max;
  logic [5:0] word_first;
  logic [5:0] word_second;
  logic [5:0] word_stop;
  logic [2:0] low_offset;
  logic [2:0] high_offset;
  logic [5:0] row_words;
  logic [4:0] dy_min;
  logic [4:0] dy_max;
  logic [8:0] y_top;
  logic [8:0] height_left;

  always_comb begin
    if (block_bx >= 8'd8)
      x_min = 9'({block_bx, 2'b00} - 10'd32);
    else
      x_min = '0;
    if (9'(block_bx) + 9'd9 <= 9'(cfg_width))
      x_max = 9'({block_bx, 2'b00} + 10'd32);
    else
      x_max = 9'({cfg_width, 2'b00} - 10'd4);
    height_left = 9'(cfg_height) - 9'(block_by) - 9'd1;
  end

  // Sweep position
  logic [5:0] word;
  logic [4:0] dy;
  logic [2:0] slot [4];
  logic       issue;
  logic       row_end;
  logic [1:0] row_step [4];
  logic [8:0] first_row [4];

  // Macro m holds the one row of the four under the block with row mod 4 = m
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_step[m] = 2'(m) - y_top[1:0];
      first_row[m] = y_top + 9'(row_step[m]);
    end
  end

  assign issue = state == SWEEP && rd_ready;
  assign row_end = word == word_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (quarter_take)
            state <= GEOMETRY;
        GEOMETRY:
          state <= ROW_INIT;
        ROW_INIT:
          state <= WAIT_BAND;
        WAIT_BAND:
          if (band_ready)
            state <= SWEEP;
        SWEEP:
          if (issue && row_end && dy == dy_max)
            state <= DRAIN;
        DRAIN:
          if (rank_done)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Search area, once a block
  logic geometry_clk;

  psw_clock_gate u_geometry_gate (
    .clk     (clk),
    .en      (state == GEOMETRY),
    .test_en (test_en),
    .gclk    (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    word_first <= x_min[8:3];
    word_second <= x_min[8:3] + 6'd1;
    word_stop <= x_max[8:3] + 6'd1;
    low_offset <= x_min[2:0];
    high_offset <= x_max[2:0];
    row_words <= 6'((9'(cfg_width) + 9'd1) >> 1);
    if (block_by >= 8'd3)
      dy_min <= -5'sd12;
    else
      dy_min <= -{block_by[2:0], 2'b00};
    if (height_left >= 9'd3)
      dy_max <= 5'd12;
    else
      dy_max <= {height_left[2:0], 2'b00};
  end

  // Word, row and slot counters
  always_ff @(posedge clk) begin
    case (state)
      GEOMETRY: begin
        word <= x_min[8:3];
        if (block_by >= 8'd3)
          y_top <= {block_by[6:0], 2'b00} - 9'd12;
        else
          y_top <= '0;
      end
      ROW_INIT: begin
        dy <= dy_min;
        for (int m = 0; m < 4; m++) begin
          slot[m] <= first_row[m][4:2];
        end
      end
      SWEEP: begin
        if (issue) begin
          if (row_end) begin
            word <= word_first;
            dy <= dy + 5'd1;
            y_top <= y_top + 9'd1;
            slot[y_top[1:0]] <= slot[y_top[1:0]] + 3'd1;
          end else begin
            word <= word + 6'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Band read request
  tag_t issue_tag;

  always_comb begin
    issue_tag.rotate = y_top[1:0];
    issue_tag.compute = word != word_first;
    for (int k = 0; k < 8; k++) begin
      issue_tag.mask[k] = (word != word_second || 3'(k) >= low_offset) && (word != word_stop || 3'(k) <= high_offset);
    end
    issue_tag.group = word - 6'd1;
    issue_tag.dy = dy;
    issue_tag.first = dy == dy_min && word == word_second;
    issue_tag.last = dy == dy_max && row_end;
  end

  assign rd_valid = state == SWEEP;
  assign rd_access = word < row_words;
  assign rd_word = word;
  assign rd_slot = {slot[3], slot[2], slot[1], slot[0]};
  assign rd_tag = issue_tag;

  // Tile register with the rows in order and the previous word kept
  tag_t         return_tag;
  logic [1:0]   tile_macro [4];
  logic [255:0] tile;
  logic [255:0] tile_previous;
  logic         tile_valid;
  rank_tag_t    tile_tag;
  logic [511:0] window;

  assign return_tag = rd_return_tag;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tile_macro[j] = 2'(j) + return_tag.rotate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tile_valid <= 1'b0;
    else
      tile_valid <= rd_return_valid && return_tag.compute;
  end

  logic tile_clk;

  psw_clock_gate u_tile_gate (
    .clk     (clk),
    .en      (rd_return_valid),
    .test_en (test_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    for (int j = 0; j < 4; j++) begin
      tile[64*j +: 64] <= rd_data[64*tile_macro[j] +: 64];
    end
    tile_previous <= tile;
    tile_tag <= {return_tag.mask, return_tag.group, return_tag.dy, return_tag.first, return_tag.last};
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window[128*j +: 128] = {tile[64*j +: 64], tile_previous[64*j +: 64]};
    end
  end

  // Absolute differences, then ranking
  logic        sad_valid;
  logic [95:0] sad;
  rank_tag_t   sad_tag_1;
  rank_tag_t   sad_tag_2;

  psw_coarse_sad u_sad (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (tile_valid),
    .source    (source),
    .window    (window),
    .out_valid (sad_valid),
    .sad       (sad)
  );

  always_ff @(posedge clk) begin
    sad_tag_1 <= tile_tag;
    sad_tag_2 <= sad_tag_1;
  end

  psw_coarse_rank u_rank (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .in_valid (sad_valid),
    .in_sad   (sad),
    .in_mask  (sad_tag_2.mask),
    .in_group (sad_tag_2.group),
    .in_dy    (sad_tag_2.dy),
    .in_first (sad_tag_2.first),
    .in_last  (sad_tag_2.last),
    .done     (rank_done),
    .a_x      (a_x),
    .a_dy     (a_dy),
    .b_x      (b_x),
    .b_dy     (b_dy),
    .b_found  (b_found)
  );

  // Candidate register
  logic [7:0] a_dx;
  logic [7:0] b_dx;

  assign a_dx = 8'(10'(a_x) - {block_bx, 2'b00});
  assign b_dx = 8'(10'(b_x) - {block_bx, 2'b00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else if (rank_done)
      cand_valid <= 1'b1;
    else if (cand_ready)
      cand_valid <= 1'b0;
  end

  logic cand_clk;

  psw_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (rank_done),
    .test_en (test_en),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_data[63:62] <= 2'b00;
    cand_data[61:48] <= block_index;
    cand_data[47:40] <= block_by;
    cand_data[39:32] <= block_bx;
    cand_data[15:8] <= {{3{a_dy[4]}}, a_dy};
    cand_data[7:0] <= a_dx;
    if (b_found) begin
      cand_data[31:24] <= {{3{b_dy[4]}}, b_dy};
      cand_data[23:16] <= b_dx;
    end else begin
      cand_data[31:24] <= {{3{a_dy[4]}}, a_dy};
      cand_data[23:16] <= a_dx;
    end
  end

endmodule
