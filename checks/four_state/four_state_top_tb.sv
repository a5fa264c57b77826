// Top outputs after both resets from an unknown start
module four_state_top_tb;

  localparam real CORE_PERIOD = 8.7;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 3.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'bx;
  logic          ring_rst_n = 1'bx;
  logic          m_axi_arvalid;
  logic [2:0]    m_axi_arid;
  logic [31:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rready;
  logic          src_ready;
  logic          res_valid;
  logic [47:0]   res_data;
  logic [143:0]  wb_out;
  logic          ring_so;
  logic [15:0]   scan_out;
  int            cycles;
  int            trace;
  string         trace_file;
  bit            core_released;
  bit            ring_released;

  // Idle inputs: no traffic, every ready high, functional mode
  narita_psw dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (3'd0),
    .m_axi_rdata   (64'd0),
    .m_axi_rlast   (1'b0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_data      (64'd0),
    .src_sof       (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .wb_in         (144'd0),
    .wb_out        (wb_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_si       (1'b0),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .ring_so       (ring_so),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "four state: +trace and +cycles are needed");
    end
    trace = $fopen(trace_file, "w");
  end

  // Both resets asserted at once, each for its minimum length on its own clock, between falling edges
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

  initial begin
    repeat (2) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $fdisplay(trace, "assert ring %.3f", $realtime);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $fdisplay(trace, "release ring %.3f", $realtime);
  end

  // Outputs sampled 1 ns after each falling edge, so the first sample after a release comes
  // before the next rising edge
  always @(negedge core_clk) begin
    #1;
    $fdisplay(trace, "core %.3f %0d m_axi_arvalid=%b m_axi_rready=%b src_ready=%b res_valid=%b scan_out=%b m_axi_arid=%b m_axi_araddr=%b m_axi_arlen=%b m_axi_arsize=%b m_axi_arburst=%b res_data=%b wb_out=%b",
              $realtime, core_released, m_axi_arvalid, m_axi_rready, src_ready, res_valid, scan_out,
              m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, res_data, wb_out);
  end

  always @(negedge ring_clk) begin
    #1;
    $fdisplay(trace, "ring %.3f %0d ring_so=%b", $realtime, ring_released, ring_so);
  end

  initial begin
    wait (core_released && ring_released);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #2;
    $fdisplay(trace, "end %.3f", $realtime);
    $fclose(trace);
    $display("four state: %0d core cycles after both resets", cycles);
    $finish;
  end

endmodule
