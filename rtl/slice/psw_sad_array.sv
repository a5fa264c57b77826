// SAD array of HALF_LANES lanes of three 8-pixel units. At half resolution
// each lane covers one position row, three positions a phase. At full
// resolution lane k (left half) and lane FULL_LANES+k (right half) form one
// lane of 16-pixel units. Every unit keeps one sum per phase.

module psw_sad_array #(
  parameter int  AD_UNITS = 96,
  localparam int HALF_LANES = AD_UNITS / 24,
  localparam int FULL_LANES = AD_UNITS / 48
) (
  input  logic        core_clk,
  input  logic        test_mode,

  input  logic        level,
  input  logic [2:0]  offset,
  input  logic        swap,

  input  logic        capture,
  input  logic [1:0]  capture_phase,
  input  logic [63:0] half_data,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,
  input  logic [63:0] src_data,
  input  logic        load_row,
  input  logic        chain_shift,
  input  logic [63:0] half_row,
  input  logic [1:0]  shift_phase,
  input  logic        array_enable,

  input  logic                  acc_valid,
  input  logic [HALF_LANES-1:0] lane_active,
  input  logic [HALF_LANES-1:0] lane_first,

  input  logic [3:0]  finish_lane,
  output logic [15:0] finish_sad [3]
);

  localparam int UNITS = 3 * HALF_LANES;

  // Row assembly, one gated clock per staging word
  logic [63:0]  word0;
  logic [63:0]  word1;
  logic [63:0]  word2;
  logic [63:0]  word3;
  logic [63:0]  src_word0;
  logic [63:0]  src_word1;
  logic [255:0] row;
  logic [4:0]   stage_enable;
  logic [4:0]   stage_clk;
  logic [63:0]  even_word;
  logic [63:0]  odd_word;

  assign even_word = swap ? odd_data : even_data;
  assign odd_word = swap ? even_data : odd_data;

  assign stage_enable[0] = capture && (capture_phase == 2'd0);
  assign stage_enable[1] = capture && (capture_phase == {1'b0, !level});
  assign stage_enable[2] = capture && (capture_phase == (level ? 2'd1 : 2'd2));
  assign stage_enable[3] = capture && level && (capture_phase == 2'd1);
  assign stage_enable[4] = capture && level && (capture_phase == 2'd2);

  for (genvar g = 0; g < 5; g++) begin : g_stage_gate
    psw_clock_gate u_gate (
      .clk     (core_clk),
      .en      (stage_enable[g]),
      .test_en (test_mode),
      .gclk    (stage_clk[g])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    word0 <= level ? even_word : half_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    word1 <= level ? odd_word : half_data;
  end

  always_ff @(posedge stage_clk[2]) begin
    word2 <= level ? even_word : half_data;
  end

  always_ff @(posedge stage_clk[3]) begin
    word3 <= odd_word;
    src_word0 <= src_data;
  end

  always_ff @(posedge stage_clk[4]) begin
    src_word1 <= src_data;
  end

  logic row_clk;

  psw_clock_gate u_row_gate (
    .clk     (core_clk),
    .en      (load_row),
    .test_en (test_mode),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {word3, word2, word1, word0};
  end

  // The segment and the units run only while a step is in the array
  logic array_clk;

  psw_clock_gate u_array_gate (
    .clk     (core_clk),
    .en      (array_enable),
    .test_en (test_mode),
    .gclk    (array_clk)
  );

  // Window segment of the phase, 18 pixels from offset + 3*phase
  logic [3:0]   shift_amount;
  logic [143:0] shifted;
  logic [143:0] segment;

  assign shift_amount = {1'b0, offset} + {shift_phase, 1'b0} + {2'b0, shift_phase};
  assign shifted = 144'(row >> {shift_amount, 3'b000});

  always_ff @(posedge array_clk) begin
    segment <= shifted;
  end

  // Source rows pass from lane to lane, one lane a step. At full resolution
  // the left and right halves run in two separate chains.
  logic [63:0] chain [HALF_LANES];
  logic        chain_clk;

  psw_clock_gate u_chain_gate (
    .clk     (core_clk),
    .en      (chain_shift),
    .test_en (test_mode),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain[0] <= level ? src_word0 : half_row;
    for (int e = 1; e < HALF_LANES; e++) begin
      chain[e] <= (level && e == FULL_LANES) ? src_word1 : chain[e-1];
    end
  end

  // Sums of a lane are clocked only in its active steps
  logic [HALF_LANES-1:0] lane_clk;

  for (genvar k = 0; k < HALF_LANES; k++) begin : g_lane_gate
    logic enable;

    if (k < FULL_LANES) begin : g_both
      assign enable = acc_valid && lane_active[k];
    end else begin : g_half
      assign enable = acc_valid && lane_active[k] && !level;
    end

    psw_clock_gate u_gate (
      .clk     (core_clk),
      .en      (enable),
      .test_en (test_mode),
      .gclk    (lane_clk[k])
    );
  end

  // Units and accumulators
  logic [10:0] row_sum [UNITS];
  logic [15:0] tail [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int LANE = u / 3;
    localparam int COLUMN = u % 3;
    localparam bit FULL_HEAD = (LANE < FULL_LANES);
    localparam bit RIGHT_HALF = (LANE >= FULL_LANES) && (LANE < 2 * FULL_LANES);

    logic [63:0] window;

    if (RIGHT_HALF) begin : g_right
      assign window = level ? segment[8*(COLUMN+8) +: 64] : segment[8*COLUMN +: 64];
    end else begin : g_left
      assign window = segment[8*COLUMN +: 64];
    end

    psw_sad_row u_row (
      .core_clk (array_clk),
      .window   (window),
      .source   (chain[LANE]),
      .sum      (row_sum[u])
    );

    // The three phase sums rotate, so the head is always the sum of the
    // phase in the accumulate stage and the tail holds the one just written
    if (FULL_HEAD) begin : g_full
      logic        first;
      logic [11:0] add;
      logic [15:0] sums [3];

      assign first = lane_first[LANE];
      assign add = level ? 12'(row_sum[u]) + 12'(row_sum[u + 3*FULL_LANES]) : 12'(row_sum[u]);

      always_ff @(posedge lane_clk[LANE]) begin
        sums[0] <= sums[1];
        sums[1] <= sums[2];
        sums[2] <= (first ? 16'd0 : sums[0]) + 16'(add);
      end

      assign tail[u] = sums[2];
    end else begin : g_half
      logic [13:0] sums [3];

      always_ff @(posedge lane_clk[LANE]) begin
        sums[0] <= sums[1];
        sums[1] <= sums[2];
        sums[2] <= (lane_first[LANE] ? 14'd0 : sums[0]) + 14'(row_sum[u]);
      end

      assign tail[u] = {2'b00, sums[2]};
    end
  end

  // Sums of the lane that has just finished, for the best-position select
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      finish_sad[c] = '0;
      for (int k = 0; k < HALF_LANES; k++) begin
        if (finish_lane == 4'(k)) begin
          finish_sad[c] = tail[3*k + c];
        end
      end
    end
  end

endmodule
