// Scan shift of the slice netlist's chains
module scan_shift_slice_tb;

  localparam int CHAINS = 3;
  localparam int MAX_CYCLES = 20000;
  localparam real PERIOD = 40.0;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int                cycles;
  int                trace;
  string             stimulus_file;
  string             trace_file;

  // Functional inputs idle, resets inactive
  psw_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .blk_valid   (1'b0),
    .blk_last    (1'b0),
    .blk_ready   (),
    .blk_data    (64'd0),
    .cand_valid  (1'b0),
    .cand_ready  (),
    .cand_data   (64'd0),
    .wreq_valid  (),
    .wreq_ready  (1'b0),
    .wreq_data   (),
    .wfill_valid (1'b0),
    .wfill_sel   (2'd0),
    .wfill_addr  (8'd0),
    .wfill_data  (64'd0),
    .wdone       (1'b0),
    .mv_valid    (),
    .mv_ready    (1'b0),
    .mv_data     (),
    .cfg_width   (8'd0),
    .cfg_height  (8'd0),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = !core_clk;

  // Output sampled at the falling edge, before the next input bit is applied
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: +stimulus, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(trace);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
