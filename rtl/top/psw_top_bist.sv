// BIST control of the whole block.
// A captured BIST start waits for the end of the open frame, with no block in
// flight and no AXI read outstanding, then raises bist_run, lets the core stay idle for a few
// cycles, and starts the band's sequencer and the four slices together. When
// every sequencer has finished, the 20 fail bits and the run length are
// latched together with bist_done for the ring.
module psw_top_bist
  import psw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     bist_request,
  input  logic                     core_idle,
  input  logic                     between_frames,
  output logic                     bist_pending,
  output logic                     bist_run,
  output bist_cmd_t                bist_cmd,
  input  logic [3:0]               band_fail,
  output logic [SLICES-1:0]        slice_bist_start,
  input  logic [SLICES-1:0]        slice_bist_done,
  input  logic [4*SLICES-1:0]      slice_bist_fail,
  output logic                     bist_done,
  output logic [BIST_FAIL_W-1:0]   bist_fail,
  output logic [BIST_CYCLES_W-1:0] bist_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    QUIET,
    RUN
  } state_t;

  // Cycles of continuous core_idle under bist_run before the memories are
  // touched, so that a band write or window fill already in its pipeline
  // has landed.
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  state_t                   state;
  logic [3:0]               quiet_count;
  logic                     seq_start;
  logic                     seq_busy;
  logic                     seq_done;
  logic [SLICES:0]          restarted;
  logic [BIST_CYCLES_W-1:0] run_cycles;
  logic                     all_done;

  // The run is timed below rather than by the sequencer, so that the count
  // includes the slices.
  /* verilator lint_off PINCONNECTEMPTY */
  psw_bist_seq #(.ADDR_W(9)) u_seq (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (seq_start),
    .cmd     (bist_cmd),
    .busy    (seq_busy),
    .done    (seq_done),
    .cycles  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A done level left from the previous run counts only once the sequencer
  // has been seen busy, or the slice's done has been seen low, in this run.
  assign all_done = &restarted && seq_done && &slice_bist_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      quiet_count <= '0;
      bist_pending <= 1'b0;
      bist_run <= 1'b0;
      seq_start <= 1'b0;
      slice_bist_start <= '0;
      restarted <= '0;
      bist_done <= 1'b0;
    end else begin
      seq_start <= 1'b0;
      slice_bist_start <= '0;
      if (bist_request) begin
        bist_pending <= 1'b1;
      end

      case (state)
        // Start only from the registered pending bit, so the intake has seen it
        // for a cycle and takes no new block in the cycle that bist_run rises.
        IDLE: begin
          if (bist_pending && core_idle && between_frames) begin
            state <= QUIET;
            quiet_count <= '0;
            bist_pending <= 1'b0;
            bist_run <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        QUIET: begin
          if (!core_idle) begin
            quiet_count <= '0;
          end else if (quiet_count == QUIET_CYCLES) begin
            state <= RUN;
            seq_start <= 1'b1;
            slice_bist_start <= '1;
            restarted <= '0;
          end else begin
            quiet_count <= quiet_count + 4'd1;
          end
        end

        default: begin
          restarted <= restarted | {seq_busy, ~slice_bist_done};
          if (all_done) begin
            state <= IDLE;
            bist_run <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Run length, saturating. It counts from the quiet phase on and is cleared
  // in every quiet cycle rather than only in the last, since it is read only
  // in the run.
  logic count_clk;

  psw_clock_gate u_count_gate (
    .clk     (clk),
    .en      (state != IDLE || !rst_n),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      run_cycles <= '0;
    else if (state == QUIET)
      run_cycles <= '0;
    else
      run_cycles <= run_cycles + BIST_CYCLES_W'(run_cycles != '1);
  end

  // Results, held for the ring until the next run ends. They have no reset, so
  // that a core reset cannot change them under a ring capture. The ring passes
  // them only while its synchronized done level is high.
  logic result_clk;

  psw_clock_gate u_result_gate (
    .clk     (clk),
    .en      (state[1] && all_done),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    bist_fail <= {slice_bist_fail, band_fail};
    bist_cycles <= run_cycles;
  end

endmodule
