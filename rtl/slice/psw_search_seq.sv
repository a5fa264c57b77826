// Search sequencer. The issue side walks bands of lanes, window rows (steps)
// and three phases a step, and reads the window and source words of each
// step. The compute side starts a step once its last word is back and passes
// it down the array pipeline. Lane k of a band works on position row
// band_iy+k and meets source row step-k, so all lanes read the same window row.

module psw_search_seq #(
  parameter int  AD_UNITS = 96,
  localparam int HALF_LANES = AD_UNITS / 24,
  localparam int FULL_LANES = AD_UNITS / 48
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,

  input  logic                  start,
  input  logic                  level,
  input  logic [2:0]            window_x,
  input  logic [5:0]            window_y,
  input  logic                  write_stall,

  output logic                  half_read,
  output logic [7:0]            half_addr,
  output logic                  full_read,
  output logic [7:0]            even_addr,
  output logic [7:0]            odd_addr,
  output logic                  src_read,
  output logic [3:0]            src_row,
  output logic                  src_word,

  output logic                  capture,
  output logic [1:0]            capture_phase,
  output logic                  load_row,
  output logic                  chain_shift,
  output logic [2:0]            half_row_sel,
  output logic [1:0]            shift_phase,
  output logic                  array_enable,

  output logic                  acc_valid,
  output logic [HALF_LANES-1:0] lane_active,
  output logic [HALF_LANES-1:0] lane_first,

  output logic                  finish_valid,
  output logic [1:0]            finish_phase,
  output logic [3:0]            finish_lane,
  output logic [3:0]            finish_iy,

  output logic                  reads_done,
  output logic                  search_done,
  output logic                  busy
);

  // Address flop, macro and read-data register
  localparam int READ_DELAY = 3;

  logic [3:0] lanes;
  logic [4:0] rows;

  assign lanes = level ? 4'(FULL_LANES) : 4'(HALF_LANES);
  assign rows = level ? 5'd16 : 5'd8;

  // Lanes in use for a band starting at position row band_iy
  function automatic logic [3:0] band_lanes(input logic [3:0] band_iy, input logic [3:0] lane_count);
    logic [3:0] left;
    left = 4'd9 - band_iy;
    return (left < lane_count) ? left : lane_count;
  endfunction

  // Issue side
  logic       issuing;
  logic [3:0] band_iy;
  logic [4:0] step;
  logic [1:0] phase;
  logic [3:0] band_width;
  logic       last_step;
  logic       last_band;
  logic       needs_src;
  logic       advance;

  assign band_width = band_lanes(band_iy, lanes);
  assign last_step = (step == rows + 5'(band_width) - 5'd2);
  assign last_band = (band_iy + band_width == 4'd9);
  assign needs_src = level && (step < 5'd16) && (phase != 2'd0);
  assign advance = issuing && !(needs_src && write_stall);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issuing <= 1'b0;
      band_iy <= '0;
      step <= '0;
      phase <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      band_iy <= '0;
      step <= '0;
      phase <= '0;
    end else if (advance) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (phase == 2'd2) begin
        step <= last_step ? 5'd0 : step + 5'd1;
        if (last_step) begin
          band_iy <= band_iy + lanes;
          issuing <= !last_band;
        end
      end
    end
  end

  // Read addresses
  logic [5:0] row_y;
  logic [2:0] first_word;
  logic [1:0] even_word;
  logic [1:0] odd_word;

  assign row_y = window_y + 6'(5'(band_iy) + step);
  assign first_word = window_x + {1'b0, phase[0], 1'b0};
  assign even_word = first_word[2:1] + {1'b0, first_word[0]};
  assign odd_word = first_word[2:1];

  assign half_read = advance && !level;
  assign half_addr = {row_y[4:0], window_x + {1'b0, phase}};
  assign full_read = advance && level && (phase != 2'd2);
  assign even_addr = {row_y, even_word};
  assign odd_addr = {row_y, odd_word};
  assign src_read = advance && needs_src;
  assign src_row = step[3:0];
  assign src_word = (phase == 2'd2);

  // Read data
  logic [READ_DELAY-1:0] issue_valid;
  logic [1:0]            issue_phase [READ_DELAY];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {issue_valid[READ_DELAY-2:0], advance};
    end
  end

  always_ff @(posedge core_clk) begin
    issue_phase[0] <= phase;
    for (int i = 1; i < READ_DELAY; i++) begin
      issue_phase[i] <= issue_phase[i-1];
    end
  end

  assign capture = issue_valid[READ_DELAY-1];
  assign capture_phase = issue_phase[READ_DELAY-1];

  // The row is loaded a cycle after its last word and the chain shifts a cycle later
  logic row_ready;
  logic step_go;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_ready <= 1'b0;
      step_go <= 1'b0;
    end else begin
      row_ready <= capture && (capture_phase == 2'd2);
      step_go <= row_ready;
    end
  end

  assign load_row = row_ready;
  assign chain_shift = step_go;

  // Compute side
  logic [3:0] run_band_iy;
  logic [4:0] run_step;
  logic [3:0] run_width;
  logic       run_last_step;
  logic       run_final;

  assign run_width = band_lanes(run_band_iy, lanes);
  assign run_last_step = (run_step == rows + 5'(run_width) - 5'd2);
  assign run_final = run_last_step && (run_band_iy + run_width == 4'd9);
  assign half_row_sel = run_step[2:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_band_iy <= '0;
      run_step <= '0;
    end else if (start) begin
      run_band_iy <= '0;
      run_step <= '0;
    end else if (step_go) begin
      run_step <= run_last_step ? 5'd0 : run_step + 5'd1;
      if (run_last_step) begin
        run_band_iy <= run_band_iy + lanes;
      end
    end
  end

  assign reads_done = step_go && run_final;

  // Three phases a step down the array pipeline
  typedef struct packed {
    logic       valid;
    logic       final_step;
    logic [1:0] phase;
    logic [4:0] step;
    logic [3:0] band_iy;
    logic [3:0] width;
  } stage_t;

  // Segment, differences, row sums, phase sums, select
  localparam int STAGES = 7;

  stage_t     held;
  stage_t     shift_stage;
  stage_t     pipe [1:STAGES];

  always_comb begin
    shift_stage = held;
    if (step_go) begin
      shift_stage.valid = 1'b1;
      shift_stage.final_step = run_final;
      shift_stage.phase = 2'd0;
      shift_stage.step = run_step;
      shift_stage.band_iy = run_band_iy;
      shift_stage.width = run_width;
    end
  end

  logic held_clk;
  logic pipe_enable;
  logic pipe_clk;

  psw_clock_gate u_held_gate (
    .clk     (core_clk),
    .en      (shift_stage.valid || !core_rst_n),
    .test_en (test_mode),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
    end else begin
      held <= shift_stage;
      held.valid <= (shift_stage.phase != 2'd2);
      held.phase <= shift_stage.phase + 2'd1;
    end
  end

  // The pipeline stops once no stage is valid. By then every stage holds
  // held's value, so a shift would change nothing.
  always_comb begin
    pipe_enable = shift_stage.valid;
    for (int i = 1; i <= STAGES; i++) begin
      pipe_enable = pipe_enable || pipe[i].valid;
    end
  end

  psw_clock_gate u_pipe_gate (
    .clk     (core_clk),
    .en      (pipe_enable || !core_rst_n),
    .test_en (test_mode),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 1; i <= STAGES; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[1] <= shift_stage;
      for (int i = 2; i <= STAGES; i++) begin
        pipe[i] <= pipe[i-1];
      end
    end
  end

  assign shift_phase = shift_stage.phase;
  assign array_enable = shift_stage.valid || pipe[1].valid || pipe[2].valid;

  // Phase sums, lane k on source row step-k
  assign acc_valid = pipe[3].valid;

  always_comb begin
    for (int k = 0; k < HALF_LANES; k++) begin
      lane_active[k] = (pipe[3].step >= 5'(k)) && (pipe[3].step < rows + 5'(k))
                       && (4'(k) < pipe[3].width);
      lane_first[k] = (pipe[3].step == 5'(k));
    end
  end

  // The lane that took its last row in the stage before
  logic [4:0] finish_index;
  logic [4:0] half_index;
  logic [4:0] full_index;
  logic       finish_half;
  logic       finish_full;

  assign finish_index = pipe[4].step - (rows - 5'd1);
  assign finish_phase = pipe[4].phase;
  assign finish_lane = finish_index[3:0];
  assign finish_iy = pipe[4].band_iy + finish_index[3:0];

  // The finish test is made on stage 3 for both levels and registered, so
  // that finish_valid comes from flops and can enable the best select's gate.
  assign half_index = pipe[3].step - 5'd7;
  assign full_index = pipe[3].step - 5'd15;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finish_half <= 1'b0;
      finish_full <= 1'b0;
    end else begin
      finish_half <= pipe[3].valid && (pipe[3].step >= 5'd7) && (half_index < 5'(pipe[3].width));
      finish_full <= pipe[3].valid && (pipe[3].step >= 5'd15) && (full_index < 5'(pipe[3].width));
    end
  end

  assign finish_valid = level ? finish_full : finish_half;

  assign search_done = pipe[7].valid && pipe[7].final_step && (pipe[7].phase == 2'd2);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (search_done) begin
      busy <= 1'b0;
    end
  end

endmodule
