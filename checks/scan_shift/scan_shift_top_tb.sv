// Scan shift of the top netlist's boundary chains, with the slice netlist
module scan_shift_top_tb;

  localparam int CHAINS = 16;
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

  // Functional inputs idle, resets inactive, ring clock still
  narita_psw dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rid     (3'd0),
    .m_axi_rdata   (64'd0),
    .m_axi_rlast   (1'b0),
    .src_valid     (1'b0),
    .src_ready     (),
    .src_data      (64'd0),
    .src_sof       (1'b0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .wb_in         (144'd0),
    .wb_out        (),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_si       (1'b0),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .ring_so       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
