// Result checker: every res_data beat against the reference model, in block order
module psw_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [47:0] res_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import psw_model_pkg::*;
  import psw_tb_pkg::*;

  bit waiting = 0;
  logic [47:0] held_data = '0;
  psw_expected_t expected;
  int finished_frame = -1;

  initial begin
    res_ready = 0;
    forever begin
      @(negedge clk);
      res_ready = chance(res_ready_percent);

      // A read issued at the edge of a frame's last result still counts for that frame
      if (finished_frame >= 0)
        readable_frames.delete(finished_frame);
      finished_frame = -1;

      @(posedge clk);
      if (!rst_n) begin
        if (port_checks_on && res_valid === 1'b1)
          report_error("results: RES_VALID high during core reset");
        waiting = 0;
        continue;
      end

      // Valid and data hold until taken
      if (waiting && (res_valid !== 1'b1 || res_data !== held_data))
        report_error($sformatf("results: beat withdrawn or changed before RES_READY (held %s)",
                               result_text(held_data)));

      if (res_valid === 1'b1 && res_ready) begin
        if (expected_results.size() == 0) begin
          report_error($sformatf("results: unexpected beat %s", result_text(res_data)));
        end else begin
          expected = expected_results.pop_front();
          if (res_data !== expected.word)
            report_error($sformatf("results: frame %0d got %s, expected %s (%s)", expected.frame,
                                   result_text(res_data), result_text(expected.word),
                                   candidate_text(expected.result)));
          frame_end_cycle[expected.frame] = core_cycle;
          if (expected_results.size() == 0 || expected_results[0].frame != expected.frame)
            finished_frame = expected.frame;
        end
        results_seen++;
        result_cycles.push_back(core_cycle);
      end
      waiting = res_valid === 1'b1 && !res_ready;
      held_data = res_data;
    end
  end

endmodule
