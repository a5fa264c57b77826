// Slice outputs after a core reset from an unknown start
module four_state_slice_tb;

  localparam real CORE_PERIOD = 8.7;
  localparam int CORE_RESET_CYCLES = 8;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'bx;
  logic          blk_ready;
  logic          cand_ready;
  logic          wreq_valid;
  logic [24:0]   wreq_data;
  logic          mv_valid;
  logic [47:0]   mv_data;
  logic          bist_done;
  logic [3:0]    bist_fail;
  logic [2:0]    scan_out;
  int            cycles;
  int            trace;
  string         trace_file;
  bit            core_released;

  // Idle inputs: no traffic, every ready high, a 1080p frame size, functional mode
  psw_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .blk_valid   (1'b0),
    .blk_last    (1'b0),
    .blk_ready   (blk_ready),
    .blk_data    (64'd0),
    .cand_valid  (1'b0),
    .cand_ready  (cand_ready),
    .cand_data   (64'd0),
    .wreq_valid  (wreq_valid),
    .wreq_ready  (1'b1),
    .wreq_data   (wreq_data),
    .wfill_valid (1'b0),
    .wfill_sel   (2'd0),
    .wfill_addr  (8'd0),
    .wfill_data  (64'd0),
    .wdone       (1'b0),
    .mv_valid    (mv_valid),
    .mv_ready    (1'b1),
    .mv_data     (mv_data),
    .cfg_width   (8'd120),
    .cfg_height  (8'd68),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (3'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "four state: +trace and +cycles are needed");
    end
    trace = $fopen(trace_file, "w");
  end

  // Reset for its minimum length, released on a falling edge as the top's reset stage does
  initial begin
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    $fdisplay(trace, "assert core %.3f", $realtime);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $fdisplay(trace, "release core %.3f", $realtime);
  end

  // Outputs sampled 1 ns after each falling edge
  always @(negedge core_clk) begin
    #1;
    $fdisplay(trace, "core %.3f %0d blk_ready=%b cand_ready=%b wreq_valid=%b mv_valid=%b bist_done=%b bist_fail=%b scan_out=%b wreq_data=%b mv_data=%b",
              $realtime, core_released, blk_ready, cand_ready, wreq_valid, mv_valid, bist_done, bist_fail,
              scan_out, wreq_data, mv_data);
  end

  initial begin
    wait (core_released);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #2;
    $fdisplay(trace, "end %.3f", $realtime);
    $fclose(trace);
    $display("four state: %0d core cycles after reset", cycles);
    $finish;
  end

endmodule
