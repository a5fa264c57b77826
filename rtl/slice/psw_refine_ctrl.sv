// Refinement controller. For each block it asks for the half-resolution
// window of candidate A, searches it, does the same for candidate B (skipped
// when B equals A), then asks for the full-resolution window around the half
// winner and searches it. The next block's first window is requested while
// the full search of the current block still runs.

module psw_refine_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        next_cand_valid,
  output logic        next_cand_take,
  input  logic [61:0] next_cand,
  input  logic [7:0]  width_blocks,
  input  logic [7:0]  height_blocks,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [24:0] request,
  input  logic        fill_done,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [47:0] result,

  input  logic        block_ready,
  output logic        block_release,

  output logic        search_start,
  output logic        level,
  output logic [2:0]  window_x,
  output logic [5:0]  window_y,
  output logic [2:0]  offset,
  input  logic        reads_done,
  input  logic        search_done,
  input  logic        search_busy,

  output logic        best_clear,
  output logic        best_tag_in,
  output logic [3:0]  x_low,
  output logic [3:0]  x_high,
  output logic [3:0]  y_low,
  output logic [3:0]  y_high,
  input  logic [15:0] best_sad,
  input  logic [3:0]  best_ix,
  input  logic [3:0]  best_iy,
  input  logic        best_tag
);

  typedef enum logic [3:0] {
    IDLE,
    HALF_ORIGIN,
    FULL_CENTRE,
    FULL_ORIGIN,
    WINDOW,
    REQUEST,
    WAIT_FILL,
    HALF_RUN
  } state_t;

  state_t state;

  // Current block
  logic [7:0]  block_x;
  logic [7:0]  block_y;
  logic [7:0]  a_dx;
  logic [7:0]  a_dy;
  logic [7:0]  b_dx;
  logic [7:0]  b_dy;
  logic [13:0] index;
  logic        on_b;
  logic        b_is_a;

  logic        cand_clk;

  assign b_is_a = (a_dx == b_dx) && (a_dy == b_dy);
  assign next_cand_take = (state == IDLE) && next_cand_valid;

  psw_clock_gate u_cand_gate (
    .clk     (core_clk),
    .en      (next_cand_take),
    .test_en (test_mode),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    a_dx <= next_cand[7:0];
    a_dy <= next_cand[15:8];
    b_dx <= next_cand[23:16];
    b_dy <= next_cand[31:24];
    block_x <= next_cand[39:32];
    block_y <= next_cand[47:40];
    index <= next_cand[61:48];
  end

  // Window geometry of the next search
  logic              next_level;
  logic signed [13:0] origin_x;
  logic signed [13:0] origin_y;
  logic signed [13:0] limit_x;
  logic signed [13:0] limit_y;
  logic signed [13:0] centre_x;
  logic signed [13:0] centre_y;
  logic signed [7:0]  cand_x;
  logic signed [7:0]  cand_y;
  logic signed [7:0]  win_cand_x;
  logic signed [7:0]  win_cand_y;

  assign cand_x = on_b ? b_dx : a_dx;
  assign cand_y = on_b ? b_dy : a_dy;
  assign win_cand_x = best_tag ? b_dx : a_dx;
  assign win_cand_y = best_tag ? b_dy : a_dy;

  logic origin_clk;
  logic centre_clk;

  psw_clock_gate u_origin_gate (
    .clk     (core_clk),
    .en      ((state == HALF_ORIGIN) || (state == FULL_ORIGIN)),
    .test_en (test_mode),
    .gclk    (origin_clk)
  );

  psw_clock_gate u_centre_gate (
    .clk     (core_clk),
    .en      (state == FULL_CENTRE),
    .test_en (test_mode),
    .gclk    (centre_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (state == FULL_ORIGIN) begin
      origin_x <= $signed({2'b0, block_x, 4'b0}) + centre_x - 14'sd4;
      origin_y <= $signed({2'b0, block_y, 4'b0}) + centre_y - 14'sd4;
      limit_x <= $signed({2'b0, width_blocks, 4'b0}) - 14'sd16;
      limit_y <= $signed({2'b0, height_blocks, 4'b0}) - 14'sd16;
    end else begin
      origin_x <= $signed({3'b0, block_x, 3'b0}) + $signed({{5{cand_x[7]}}, cand_x, 1'b0}) - 14'sd4;
      origin_y <= $signed({3'b0, block_y, 3'b0}) + $signed({{5{cand_y[7]}}, cand_y, 1'b0}) - 14'sd4;
      limit_x <= $signed({3'b0, width_blocks, 3'b0}) - 14'sd8;
      limit_y <= $signed({3'b0, height_blocks, 3'b0}) - 14'sd8;
    end
  end

  always_ff @(posedge centre_clk) begin
    centre_x <= $signed({{4{win_cand_x[7]}}, win_cand_x, 2'b0}) + $signed({9'b0, best_ix, 1'b0}) - 14'sd8;
    centre_y <= $signed({{4{win_cand_y[7]}}, win_cand_y, 2'b0}) + $signed({9'b0, best_iy, 1'b0}) - 14'sd8;
  end

  // Valid offsets of the 9 positions along one axis
  function automatic logic [7:0] offset_range(input logic signed [13:0] origin,
                                              input logic signed [13:0] limit);
    logic signed [13:0] room;
    logic [3:0]         low;
    logic [3:0]         high;
    room = limit - origin;
    low = (origin < 0) ? 4'(-origin) : 4'd0;
    high = (room > 14'sd8) ? 4'd8 : 4'(room);
    if (origin < -14'sd8 || room < 0) begin
      low = 4'd9;
      high = 4'd0;
    end
    return {low, high};
  endfunction

  logic [24:0] next_request;
  logic [2:0]  next_window_x;
  logic [5:0]  next_window_y;
  logic [2:0]  next_offset;
  logic [7:0]  next_x_range;
  logic [7:0]  next_y_range;
  logic        window_clk;

  psw_clock_gate u_window_gate (
    .clk     (core_clk),
    .en      (state == WINDOW),
    .test_en (test_mode),
    .gclk    (window_clk)
  );

  // next_request and result feed the port skid buffers, whose data registers
  // load every cycle under test_mode. They stay on core_clk with their own
  // enables, so that wreq_data and mv_data hold through a reset in that mode.
  always_ff @(posedge core_clk) begin
    if (state == WINDOW) begin
      next_request <= {next_level, origin_y[11:0], origin_x[13], origin_x[13:3]};
    end
  end

  always_ff @(posedge window_clk) begin
    next_window_x <= origin_x[5:3];
    next_window_y <= origin_y[5:0];
    next_offset <= origin_x[2:0];
    next_x_range <= offset_range(origin_x, limit_x);
    next_y_range <= offset_range(origin_y, limit_y);
  end

  assign request = next_request;
  assign request_valid = (state == REQUEST);

  // Fill of the requested window
  logic filled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled <= 1'b0;
    end else if (request_valid && request_ready) begin
      filled <= 1'b0;
    end else if (fill_done) begin
      filled <= 1'b1;
    end
  end

  // Search launch
  logic launch;

  assign launch = (state == WAIT_FILL) && filled && !search_busy
                  && (next_level ? !result_valid : block_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_start <= 1'b0;
      best_clear <= 1'b0;
      level <= 1'b0;
    end else begin
      search_start <= launch;
      best_clear <= launch && !(on_b && !next_level);
      if (launch) begin
        level <= next_level;
      end
    end
  end

  logic launch_clk;

  psw_clock_gate u_launch_gate (
    .clk     (core_clk),
    .en      (launch),
    .test_en (test_mode),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    window_x <= next_window_x;
    window_y <= next_window_y;
    offset <= next_offset;
    {x_low, x_high} <= next_x_range;
    {y_low, y_high} <= next_y_range;
    best_tag_in <= on_b;
  end

  // Block sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      on_b <= 1'b0;
      next_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (next_cand_valid) begin
            on_b <= 1'b0;
            next_level <= 1'b0;
            state <= HALF_ORIGIN;
          end
        end
        HALF_ORIGIN: begin
          state <= WINDOW;
        end
        FULL_CENTRE: begin
          state <= FULL_ORIGIN;
        end
        FULL_ORIGIN: begin
          state <= WINDOW;
        end
        WINDOW: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (request_ready) begin
            state <= WAIT_FILL;
          end
        end
        WAIT_FILL: begin
          if (launch) begin
            state <= next_level ? IDLE : HALF_RUN;
          end
        end
        HALF_RUN: begin
          if (!on_b && !b_is_a) begin
            if (reads_done) begin
              on_b <= 1'b1;
              state <= HALF_ORIGIN;
            end
          end else if (search_done) begin
            next_level <= 1'b1;
            state <= FULL_CENTRE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Result of the full search
  logic [13:0]        result_index;
  logic [9:0]         result_x;
  logic [7:0]         result_y;
  logic [9:0]         vector_x;
  logic [7:0]         vector_y;
  logic               full_launch_clk;

  psw_clock_gate u_full_launch_gate (
    .clk     (core_clk),
    .en      (launch && next_level),
    .test_en (test_mode),
    .gclk    (full_launch_clk)
  );

  always_ff @(posedge full_launch_clk) begin
    result_index <= index;
    result_x <= centre_x[9:0] - 10'd4;
    result_y <= centre_y[7:0] - 8'd4;
  end

  assign vector_x = result_x + {6'b0, best_ix};
  assign vector_y = result_y + {4'b0, best_iy};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else if (search_done && level) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (search_done && level) begin
      result <= {result_index, best_sad, vector_y, vector_x};
    end
  end

  assign block_release = reads_done && level;

endmodule
