// Self-checking top-level testbench of narita_psw
module narita_psw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psw_model_pkg::*;
  import psw_tb_pkg::*;

  real period_ns = 8.7;
  string test_name = "workload";
  int unsigned seed = 1;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  // Power-on reset edge before the first clock edge, so that every asynchronous reset acts on a
  // random start state before any register or assertion samples it
  initial begin
    #1ns;
    core_rst_n = 0;
    ring_rst_n = 0;
  end

  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [2:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [2:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic        m_axi_rlast;
  logic        src_valid;
  logic        src_ready;
  logic [63:0] src_data;
  logic        src_sof;
  logic        res_valid;
  logic        res_ready;
  logic [47:0] res_data;
  logic [143:0] wb_in = '0;
  logic [143:0] wb_out;
  logic        ring_si;
  logic        ring_so;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic [15:0] scan_out;
  logic        test_mode = 0;

  // Under test_mode the ring logic runs on core_clk, so the host follows that clock
  wire ring_host_clk = test_mode ? core_clk : ring_clk;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against the core clock's.
  initial begin
    #13.1;
    forever begin
      ring_clk = 1;
      #25;
      ring_clk = 0;
      #25;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  // The slice's sign-off runs this bench on the slice harness, the top's RTL with a monitor beside
  // each slice (scripts/slice_harness). The top's own runs take narita_psw itself, where a monitor
  // of the slice ports would reach inside the design under test, so they run without monitors.
`ifdef PSW_SLICE_MONITORS
  psw_slice_harness dut (
`else
  narita_psw dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rlast   (m_axi_rlast),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .src_sof       (src_sof),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .wb_in         (wb_in),
    .wb_out        (wb_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_si       (ring_si),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_so       (ring_so),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  psw_axi_mem u_axi_mem (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rlast   (m_axi_rlast)
  );

  psw_src_driver u_src (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .src_sof   (src_sof)
  );

  psw_scoreboard u_scoreboard (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  psw_ring_driver u_ring (
    .ring_clk     (ring_host_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update)
  );

  // Write-back bus: two core cycles of latency in every cycle, resets included
  logic [143:0] wb_previous = '0;
  logic [143:0] wb_before_previous = '0;
  int wb_cycles = 0;

  always @(negedge core_clk)
    wb_in <= {next_random(), next_random(), next_random(), next_random(), 16'(next_random())};

  always @(posedge core_clk) begin
    if (wb_cycles >= 2 && wb_out !== wb_before_previous)
      report_error($sformatf("wb_out 0x%036h, expected 0x%036h", wb_out, wb_before_previous));
    wb_before_previous = wb_previous;
    wb_previous = wb_in;
    if (wb_cycles < 2)
      wb_cycles++;
  end

  // No transfer accepted in reset, nor in the synchronizer's cycles after it
  longint core_release_cycle = 0;

  always @(posedge core_clk)
    if (port_checks_on && src_ready === 1'b1 && (!core_rst_n || core_cycle - core_release_cycle <= 3))
      report_error("source: SRC_READY high during core reset");

  always @(posedge core_clk)
    if (port_checks_on && !core_rst_n && m_axi_rready !== 1'b0)
      report_error("AXI: RREADY high during core reset");
    else if (port_checks_on && core_rst_n && core_cycle - core_release_cycle > 4 && m_axi_rready !== 1'b1)
      report_error("AXI: RREADY low outside core reset");

  always @(posedge ring_host_clk)
    if (port_checks_on && !ring_rst_n && ring_so !== 1'b0)
      report_error("ring: RING_SO not cleared during ring reset");

  always @(negedge core_rst_n)
    core_reset_cycle = core_cycle;

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    flush_frames();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
  endtask

  // The controls are held high through the reset and the first two cycles after it, and must all
  // be ignored, so the ring reads back as zeros afterwards. The two cycles after the release are
  // left out under test_mode, where no reset synchronizer delays the release.
  task automatic ring_reset(input int cycles, input bit check_cleared);
    logic [RING_LENGTH-1:0] seen;
    @(negedge ring_host_clk);
    ring_rst_n = 0;
    u_ring.set_controls(1, 1, 1, 1);
    repeat (cycles) @(negedge ring_host_clk);
    ring_rst_n = 1;
    u_ring.set_controls(!test_mode, !test_mode, 0, 0);
    repeat (2) @(negedge ring_host_clk);
    u_ring.set_controls(0, 0, 0, 0);
    repeat (6) @(negedge ring_host_clk);
    if (check_cleared) begin
      u_ring.shift('0, RING_LENGTH, seen);
      if (seen !== '0)
        report_error($sformatf("ring: controls taken in or just after reset, ring read 0x%041h", seen));
    end
  endtask

  task automatic power_on();
    @(negedge core_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    @(negedge core_clk);
    port_checks_on = 1;
    fork
      begin
        repeat (7) @(negedge core_clk);
        core_rst_n = 1;
        core_release_cycle = core_cycle;
      end
      begin
        repeat (4) @(negedge ring_host_clk);
        ring_rst_n = 1;
      end
    join
    repeat (8) @(negedge ring_host_clk);
  endtask

  // Configuration
  task automatic write_config(input psw_config_t cfg, input bit bist_start);
    psw_status_t status;
    u_ring.write_config(cfg, bist_start);
    u_ring.wait_request_done(40, status);
    if (status.update_rejected !== 1'b0)
      report_error("ring: update rejected with no request up");
  endtask

  // Frames
  task automatic wait_frames(input int stall_limit);
    int last_seen;
    int idle;
    last_seen = results_seen;
    idle = 0;
    while (expected_results.size() > 0 || source_beats.size() > 0) begin
      @(negedge core_clk);
      if (results_seen != last_seen) begin
        last_seen = results_seen;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > stall_limit) begin
        report_error($sformatf("no result for %0d cycles, %0d results and %0d beats outstanding",
                               stall_limit, expected_results.size(), source_beats.size()));
        flush_frames();
        return;
      end
    end
  endtask

  task automatic run_frame(input psw_config_t cfg, input psw_scene_t scene);
    void'(queue_frame(cfg, scene, 0));
    wait_frames(60000);
  endtask

  task automatic wait_results(input int count);
    while (results_seen < count)
      @(negedge core_clk);
  endtask

  function automatic psw_scene_t quadrant_scene(int unsigned scene_seed, int x0, int y0, int x1, int y1,
                                                int x2, int y2, int x3, int y3);
    psw_scene_t scene;
    scene = texture_scene(scene_seed, 0, 0, 3);
    scene.motion_x[0] = x0;
    scene.motion_y[0] = y0;
    scene.motion_x[1] = x1;
    scene.motion_y[1] = y1;
    scene.motion_x[2] = x2;
    scene.motion_y[2] = y2;
    scene.motion_x[3] = x3;
    scene.motion_y[3] = y3;
    return scene;
  endfunction

  // Sustained 1080p strip at 64 cycles of read latency
  task automatic test_workload();
    psw_config_t cfg;
    int first;
    int count;
    longint slice_sum;
    real per_block;
    real per_slice;
    power_on();
    cfg = make_config(120, 3, 1, 1);
    write_config(cfg, 0);
    first = result_cycles.size();
    run_frame(cfg, quadrant_scene(seed, 6, -3, -13, 5, 37, 9, -70, -20));

    // Steady state from the ninth result on
    count = result_cycles.size() - first;
    if (count < 24) begin
      report_error("workload: too few results for the figures");
      return;
    end
    first += 8;
    count -= 8;
    per_block = real'(result_cycles[first + count - 1] - result_cycles[first]) / real'(count - 1);
    slice_sum = 0;
    for (int n = first; n + 4 < first + count; n++)
      slice_sum += result_cycles[n + 4] - result_cycles[n];
    per_slice = real'(slice_sum) / real'(count - 4);
    $display("FIGURE cycles_per_block %0.1f", per_block);
    $display("FIGURE slice_cycles_per_block %0.1f", per_slice);
    $display("workload: at most %0d bursts outstanding", axi_peak_outstanding);
  endtask

  task automatic wait_bist_done(input longint update_cycle, output psw_status_t status, output bit done);
    done = 0;
    for (int poll = 0; poll < 150 && !done; poll++) begin
      repeat (40) @(negedge ring_host_clk);
      u_ring.read_status(status);
      done = status.bist_done === 1'b1;
      if (!done && (status.bist_fail !== '0 || status.bist_cycles !== '0))
        report_error("bist: fail bits or cycle count not zero before bist_done");
    end
    if (!done)
      report_error($sformatf("bist: no bist_done %0d cycles after the update", core_cycle - update_cycle));
  endtask

  // BIST between frames, a frame after it, and no second run after a core reset
  task automatic test_bist();
    psw_config_t cfg;
    psw_config_t open_cfg;
    psw_status_t status;
    int frame;
    int first;
    longint update_cycle;
    longint release_cycle;
    longint run_cycles;
    logic [RING_LENGTH-1:0] ring_bits;
    bit done;
    power_on();
    cfg = make_config(4, 2, 2, 0);
    open_cfg = make_config(6, 3, 21, 0);
    write_config(open_cfg, 0);

    // Request during an open frame: its blocks keep being taken and the run waits for its last result
    u_ring.load(cfg, 1);
    src_gap_percent = 85;
    first = queue_frame(open_cfg, texture_scene(seed, 5, -2, 2), 0);
    wait_results(2);
    u_ring.pulse_update();
    update_cycle = u_ring.update_time;
    u_ring.wait_request_done(40, status);
    if (source_beats.size() == 0)
      report_error("bist: frame fully sent before the request reached the core");
    src_gap_percent = 0;
    wait_frames(60000);

    // The next frame is offered at once and must wait for the run
    frame = queue_frame(cfg, texture_scene(seed + 1, -9, 4, 2), 0);
    wait_bist_done(update_cycle, status, done);
    if (!done)
      return;
    u_ring.read_ring(RING_LENGTH, status, ring_bits);
    if (ring_bits[RING_LENGTH-1:39] !== '0)
      report_error("bist: reserved status bits not zero");
    $display("FIGURE bist_cycles %0d", status.bist_cycles);
    run_cycles = longint'(status.bist_cycles);
    if (status.bist_fail !== '0)
      report_error($sformatf("bist: fail bits 0x%05h", status.bist_fail));

    // 2 + 20,480 + 6 sequencer cycles, plus a few to cross the port banks
    if (status.bist_cycles < 20488 || status.bist_cycles > 20520)
      report_error($sformatf("bist: cycle count %0d", status.bist_cycles));
    if (status.request_pending !== 1'b0 || status.update_rejected !== 1'b0)
      report_error("bist: request flags set after the run");
    wait_frames(60000);
    if (sof_accept_frame != frame || sof_accept_cycle < frame_end_cycle[first] + run_cycles)
      report_error($sformatf("bist: src_sof taken at cycle %0d, before a run after the last result at %0d could end",
                             sof_accept_cycle, frame_end_cycle[first]));

    // Request during an open frame that a held src_sof then ends early: the old frame drains, the
    // run follows, and only then is the held frame started
    u_ring.load(open_cfg, 1);
    src_gap_percent = 90;
    first = queue_frame(cfg, texture_scene(seed + 5, 3, 6, 2), 0);
    repeat (2 * 32)
      void'(source_beats.pop_back());
    repeat (2)
      void'(expected_results.pop_back());
    while (sof_accept_frame != first)
      @(negedge core_clk);
    u_ring.pulse_update();
    update_cycle = u_ring.update_time;
    u_ring.wait_request_done(40, status);
    if (source_beats.size() == 0)
      report_error("bist: short frame fully sent before the request reached the core");
    frame = queue_frame(open_cfg, texture_scene(seed + 6, -6, 2, 2), 1);
    src_gap_percent = 0;
    wait_bist_done(update_cycle, status, done);
    wait_frames(60000);
    if (done && status.bist_fail !== '0)
      report_error($sformatf("bist: fail bits 0x%05h after an early frame end", status.bist_fail));
    if (sof_accept_frame != frame || sof_accept_cycle >= frame_end_cycle[first])
      report_error("bist: src_sof of an early frame end not taken while the old frame drained");
    if (!axi_first_read.exists(frame) || axi_first_read[frame] < frame_end_cycle[first] + run_cycles)
      report_error($sformatf("bist: held frame read its planes before the run could end (last result at %0d)",
                             frame_end_cycle[first]));
    write_config(cfg, 0);

    // Core reset alone: reload without a second run
    core_reset(8);
    release_cycle = core_cycle;
    frame = queue_frame(cfg, texture_scene(seed + 2, 11, 7, 2), 0);
    wait_frames(60000);
    if (sof_accept_frame != frame || sof_accept_cycle - release_cycle > run_cycles / 2)
      report_error($sformatf("bist: src_sof taken %0d cycles after the core reset", sof_accept_cycle - release_cycle));
    u_ring.read_status(status);
    if (status.bist_done !== 1'b0)
      report_error("bist: bist_done set after a core reset, so the run started again");

    // A core reset during a run with failing macros ends it without a result. The faults in slice
    // 0's source buffer and half bank show in the first read element, so their fail bits are set
    // when the reset comes, 300 or 301 cycles after the source buffer's A_BIST_EN rose, which
    // puts one of the two resets just after a read of that buffer.
    for (int delay = 300; delay <= 301; delay++) begin
      sram_faults = '{sram_fault(7, 3, 12, FAULT_STUCK_AT_1, 0), sram_fault(6, 9, 50, FAULT_STUCK_AT_1, 0)};
      sram_faults_on = 1;
      u_ring.write_config(cfg, 1);
      update_cycle = u_ring.update_time;
      while (bist_enable_cycle[7] < update_cycle)
        @(negedge core_clk);
      while (core_cycle < bist_enable_cycle[7] + delay)
        @(negedge core_clk);
      core_reset(8);
      release_cycle = core_cycle;
      sram_faults_on = 0;
      u_ring.wait_request_done(40, status);
      if (status.bist_done !== 1'b0 || status.bist_fail !== '0 || status.bist_cycles !== '0)
        report_error($sformatf("bist: done %b, fail bits 0x%05h, %0d cycles after a core reset in a failing run",
                               status.bist_done, status.bist_fail, status.bist_cycles));
    end
    frame = queue_frame(cfg, texture_scene(seed + 3, -4, 12, 2), 0);
    wait_frames(60000);
    if (sof_accept_frame != frame || sof_accept_cycle - release_cycle > run_cycles / 2)
      report_error($sformatf("bist: src_sof taken %0d cycles after a core reset in a run", sof_accept_cycle - release_cycle));
    u_ring.read_status(status);
    if (status.bist_done !== 1'b0)
      report_error("bist: bist_done set after a core reset in a run");
`ifdef PSW_SLICE_MONITORS
    if (resets_with_bist_fail == 0)
      report_error("bist: no core reset between clock edges while a slice's bist_fail was set");
`endif

    // Request and src_sof meet: either may go first, but the run must happen
    u_ring.load(cfg, 1);
    u_ring.pulse_update();
    update_cycle = u_ring.update_time;
    frame = queue_frame(cfg, texture_scene(seed + 4, 7, -5, 2), 0);
    wait_bist_done(update_cycle, status, done);
    wait_frames(60000);
    if (done && status.bist_fail !== '0)
      report_error($sformatf("bist: fail bits 0x%05h", status.bist_fail));
  endtask

  // One BIST run over the ring with the given macro faults; the fail bits must be exactly the
  // faulty macros', and every fault must have been read
  task automatic bist_with_faults(input string name, input psw_config_t cfg, input psw_sram_fault_t faults[$]);
    psw_status_t status;
    logic [MACROS-1:0] expected;
    longint update_cycle;
    bit done;
    expected = '0;
    sram_faults = faults;
    foreach (faults[i])
      expected[faults[i].macro] = 1'b1;
    sram_fault_reads = '{default: 0};
    sram_faults_on = 1;
    u_ring.write_config(cfg, 1);
    update_cycle = u_ring.update_time;
    u_ring.wait_request_done(40, status);
    wait_bist_done(update_cycle, status, done);
    sram_faults_on = 0;
    if (!done)
      return;
    if (status.bist_fail !== expected)
      report_error($sformatf("bist fault %s: fail bits 0x%05h, expected 0x%05h", name, status.bist_fail, expected));
    foreach (faults[i])
      if (sram_fault_reads[faults[i].macro] == 0)
        report_error($sformatf("bist fault %s: macro %0d never returned its fault", name, faults[i].macro));
  endtask

  function automatic psw_sram_fault_t sram_fault(int macro, int address, int bit_index, psw_fault_kind_t kind,
                                                 int partner);
    psw_sram_fault_t fault;
    fault.macro = macro;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.kind = kind;
    fault.partner = partner;
    return fault;
  endfunction

  // Words of macro m: 512 in the band, 64 in a source buffer, 256 in a window bank
  function automatic int macro_words(int macro);
    if (macro < 4)
      return 512;
    return (macro % 4 == 3) ? 64 : 256;
  endfunction

  // BIST with injected SRAM faults: single faults of each macro kind, faults that only one
  // background shows, every macro at once under each of them, then a clean run
  task automatic test_bist_fault();
    psw_config_t cfg;
    psw_sram_fault_t faults[$];
    int bridge_pairs[12][2];
    power_on();
    cfg = make_config(2, 2, 23, 0);
    write_config(cfg, 0);
    for (int m = 0; m < MACROS; m++)
      if (sram_models[m] != 1)
        report_error($sformatf("bist fault: %0d macro models claim fail bit %0d", sram_models[m], m));

    // Single faults
    bist_with_faults("band 0 stuck at 1", cfg, '{sram_fault(0, 5, 17, FAULT_STUCK_AT_1, 0)});
    bist_with_faults("band 3 last word", cfg, '{sram_fault(3, 511, 63, FAULT_STUCK_AT_0, 0)});
    bist_with_faults("slice 0 full bank 0", cfg, '{sram_fault(4, 0, 2, FAULT_STUCK_AT_0, 0)});
    bist_with_faults("slice 1 full bank 1 last word", cfg, '{sram_fault(9, 255, 40, FAULT_STUCK_AT_1, 0)});
    bist_with_faults("slice 2 half bank, 0x55 only", cfg, '{sram_fault(14, 77, 8, FAULT_BRIDGE, 9)});
    bist_with_faults("slice 3 source last word", cfg, '{sram_fault(19, 63, 5, FAULT_STUCK_AT_1, 0)});
    bist_with_faults("slice 0 source, 0x33 only", cfg, '{sram_fault(7, 10, 48, FAULT_BRIDGE, 50)});
    bist_with_faults("slice 2 source", cfg, '{sram_fault(15, 31, 30, FAULT_STUCK_AT_0, 0)});
    bist_with_faults("slice 1 half bank, 0x00 only", cfg, '{sram_fault(10, 128, 28, FAULT_NEIGHBOURHOOD, 0)});

    // Bit pairs that differ under exactly one background: 0x55, then 0x33, then 0x0F. The
    // thirteenth set is the neighbourhood fault, which only the 0x00 background shows.
    bridge_pairs = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{0, 2}, '{1, 3}, '{4, 6}, '{5, 7},
                     '{0, 4}, '{1, 5}, '{2, 6}, '{3, 7}};
    for (int p = 0; p < 13; p++) begin
      faults.delete();
      for (int m = 0; m < MACROS; m++) begin
        int pair;
        int byte_index;
        int address;
        pair = (p + m) % 13;
        byte_index = (p + 3 * m) % 8;
        case ((p + m) % 4)
          0: address = 0;
          1: address = macro_words(m) - 1;
          default: address = random_range(1, macro_words(m) - 2);
        endcase
        if (pair == 12)
          faults.push_back(sram_fault(m, address, 8 * byte_index + 4, FAULT_NEIGHBOURHOOD, 0));
        else
          faults.push_back(sram_fault(m, address, 8 * byte_index + bridge_pairs[pair][1], FAULT_BRIDGE,
                                      8 * byte_index + bridge_pairs[pair][0]));
      end
      bist_with_faults($sformatf("every macro, fault set %0d", p), cfg, faults);
    end

    // Coupling from a lower word into the last word of every macro, on bit 7 of a byte, which is 0
    // in all four backgrounds. The last down(r1,w0) sets the victim after reading it, so only the
    // first read of the closing down(r0) element can see the fault.
    faults.delete();
    for (int m = 0; m < MACROS; m++)
      faults.push_back(sram_fault(m, macro_words(m) - 1, 8 * (m % 8) + 7, FAULT_COUPLING,
                                  (37 * m + 5) % (macro_words(m) - 1)));
    bist_with_faults("every macro, coupling into the last word", cfg, faults);

    // Faults removed: a new run clears every fail bit
    faults.delete();
    bist_with_faults("none", cfg, faults);
  endtask

  // Each reset alone and both together, in traffic, at the minimum lengths
  task automatic test_resets();
    psw_config_t first_cfg;
    psw_config_t second_cfg;
    psw_scene_t scene;
    psw_status_t status;
    psw_status_t result;
    int frame;
    longint update_cycle;
    bit done;
    power_on();
    first_cfg = make_config(3, 2, 3, 0);
    second_cfg = make_config(3, 2, 4, 0);
    scene = texture_scene(seed, -7, 3, 2);
    write_config(first_cfg, 0);

    // Core reset in traffic, then in a burst; the frame is offered again during the reset
    frame = queue_frame(first_cfg, scene, 0);
    wait_results(results_seen + 2);
    fork
      core_reset(8);
      begin
        repeat (2) @(negedge core_clk);
        frame = queue_frame(first_cfg, scene, 0);
      end
    join
    wait_frames(60000);

    frame = queue_frame(first_cfg, texture_scene(seed + 1, 3, 9, 2), 0);
    while ((axi_partial_bursts == 0 || sof_accept_frame != frame) && expected_results.size() > 0)
      @(negedge core_clk);
    if (axi_partial_bursts == 0)
      report_error("resets: frame ended with no burst in flight to reset into");
    fork
      core_reset(8);
      begin
        repeat (2) @(negedge core_clk);
        frame = queue_frame(first_cfg, texture_scene(seed + 1, 3, 9, 2), 0);
      end
    join
    wait_frames(60000);

    // Ring reset in traffic; the core keeps its configuration
    frame = queue_frame(first_cfg, scene, 0);
    wait_results(results_seen + 1);
    ring_reset(4, 1);
    wait_frames(60000);
    run_frame(first_cfg, texture_scene(seed + 2, 0, -5, 2));

    // Ring reset in the middle of a shift, then the full write
    frame = queue_frame(first_cfg, scene, 0);
    fork
      begin
        logic [RING_LENGTH-1:0] seen;
        u_ring.shift(ring_image(second_cfg, 0), 80, seen);
      end
      begin
        repeat (60) @(negedge ring_host_clk);
        ring_reset(4, 0);
      end
    join
    wait_frames(60000);
    write_config(second_cfg, 0);
    run_frame(second_cfg, texture_scene(seed + 3, 4, 4, 2));

    // Both resets together in traffic; no configuration is left, so the next frame must wait
    frame = queue_frame(second_cfg, scene, 0);
    wait_results(results_seen + 1);
    fork
      core_reset(8);
      ring_reset(4, 1);
      begin
        repeat (2) @(negedge core_clk);
        frame = queue_frame(second_cfg, scene, 0);
      end
    join
    repeat (1500) @(negedge core_clk);
    if (sof_accept_frame == frame)
      report_error("resets: src_sof taken with no configuration after both resets");
    u_ring.write_config(second_cfg, 0);
    update_cycle = u_ring.update_time;
    wait_frames(60000);
    if (sof_accept_cycle < update_cycle)
      report_error("resets: src_sof taken before the configuration was written");

    // Ring reset first, core reset inside it
    fork
      ring_reset(4, 0);
      begin
        repeat (3) @(negedge core_clk);
        core_reset(8);
      end
    join
    write_config(first_cfg, 0);
    run_frame(first_cfg, texture_scene(seed + 4, -2, -6, 2));

    // Core reset a quarter period after a clock edge, during a BIST run in which slice 2 has
    // already set a fail bit. The stuck bit in word 0 of its full bank 0 shows at the first read,
    // about 260 cycles into the run.
    sram_faults = '{sram_fault(12, 0, 5, FAULT_STUCK_AT_1, 0)};
    sram_faults_on = 1;
    u_ring.write_config(first_cfg, 1);
    update_cycle = u_ring.update_time;
    while (bist_enable_cycle[12] < update_cycle)
      @(negedge core_clk);
    while (core_cycle < bist_enable_cycle[12] + 400)
      @(negedge core_clk);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    flush_frames();
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    sram_faults_on = 0;
    u_ring.wait_request_done(40, status);
    if (status.bist_done !== 1'b0 || status.bist_fail !== '0)
      report_error($sformatf("resets: done %b, fail bits 0x%05h after a core reset in a failing run",
                             status.bist_done, status.bist_fail));
    run_frame(first_cfg, texture_scene(seed + 5, 5, 1, 2));
`ifdef PSW_SLICE_MONITORS
    if (resets_with_bist_fail == 0)
      report_error("resets: no core reset between clock edges while a slice's bist_fail was set");
`endif

    // Finished BIST run, then a ring reset alone. The ring takes its controls again from the third
    // rising edge after the release, and its done synchronizer refills over that edge and the
    // next, so captures there read no result and the one after reads it again.
    u_ring.write_config(first_cfg, 1);
    update_cycle = u_ring.update_time;
    wait_bist_done(update_cycle, result, done);
    if (!done)
      return;
    for (int ring_edge = 3; ring_edge <= 5; ring_edge++) begin
      @(negedge ring_host_clk);
      ring_rst_n = 0;
      repeat (4) @(negedge ring_host_clk);
      ring_rst_n = 1;
      repeat (ring_edge - 2) @(negedge ring_host_clk);
      u_ring.pulse_capture();
      u_ring.read_captured(status);
      if (ring_edge < 5 && (status.bist_done !== 1'b0 || status.bist_fail !== '0 || status.bist_cycles !== '0))
        report_error($sformatf("resets: capture at ring edge %0d after a ring reset read done %b, fail bits 0x%05h, %0d cycles",
                               ring_edge, status.bist_done, status.bist_fail, status.bist_cycles));
      else if (ring_edge == 5 && (status.bist_done !== 1'b1 || status.bist_fail !== result.bist_fail ||
                             status.bist_cycles !== result.bist_cycles))
        report_error($sformatf("resets: capture at ring edge 5 after a ring reset read done %b, fail bits 0x%05h, %0d cycles instead of the result (%0d cycles)",
                               status.bist_done, status.bist_fail, status.bist_cycles, result.bist_cycles));
    end

    // Core reset with the capture taken just after its release, then a new run
    capture_around_core_reset(0, status);
    if (status.bist_done !== 1'b0 || status.bist_fail !== '0 || status.bist_cycles !== '0)
      report_error($sformatf("resets: capture just after a core reset read done %b, fail bits 0x%05h, %0d cycles",
                             status.bist_done, status.bist_fail, status.bist_cycles));
    u_ring.wait_request_done(40, status);
    u_ring.write_config(first_cfg, 1);
    update_cycle = u_ring.update_time;
    wait_bist_done(update_cycle, status, done);
    if (done && (status.bist_fail !== '0 || status.bist_cycles < 20488 || status.bist_cycles > 20520))
      report_error($sformatf("resets: run after a core reset gave fail bits 0x%05h, %0d cycles", status.bist_fail,
                             status.bist_cycles));

    // Core reset with the capture already on the pins, taken inside the reset
    capture_around_core_reset(1, status);
    if (status.bist_done !== 1'b0 || status.bist_fail !== '0 || status.bist_cycles !== '0)
      report_error($sformatf("resets: capture inside a core reset read done %b, fail bits 0x%05h, %0d cycles",
                             status.bist_done, status.bist_fail, status.bist_cycles));
    u_ring.wait_request_done(40, status);
    if (status.bist_done !== 1'b0 || status.bist_fail !== '0 || status.bist_cycles !== '0)
      report_error($sformatf("resets: status after a core reset read done %b, fail bits 0x%05h, %0d cycles",
                             status.bist_done, status.bist_fail, status.bist_cycles));
    run_frame(first_cfg, texture_scene(seed + 6, -3, 4, 2));
  endtask

  // Core reset of the minimum length, asserted a quarter core period after a ring_clk edge so that
  // it falls between core_clk edges. The status capture is either on the pins before the
  // assertion, so that the ring takes it inside the reset, or driven from the first falling edge
  // after the release, so that the ring takes it at the second rising edge after the assertion.
  task automatic capture_around_core_reset(input bit capture_in_reset, output psw_status_t status);
    if (capture_in_reset) begin
      @(negedge ring_host_clk);
      u_ring.set_controls(0, 0, 1, 0);
    end else begin
      @(posedge ring_host_clk);
    end
    #(period_ns / 4.0);
    core_rst_n = 0;
    flush_frames();
    fork
      begin
        #(8 * period_ns);
        core_rst_n = 1;
        core_release_cycle = core_cycle;
      end
      if (capture_in_reset) begin
        @(negedge ring_host_clk);
        u_ring.set_controls(0, 0, 0, 0);
      end
    join
    if (!capture_in_reset)
      u_ring.pulse_capture();
    u_ring.read_captured(status);
  endtask

  // Ring-to-core transfer: resets after one and two updates, in each cycle of the handshake, and a
  // rejected update
  task automatic test_handshake();
    psw_config_t configs[2];
    psw_scene_t scenes[2];
    psw_status_t status;
    int frame;
    int step;
    int last_offset;

    if (!$value$plusargs("handshake_step=%d", step))
      step = 1;
    axi_latency_min = 1;
    axi_latency_max = 12;
    power_on();
    configs[0] = make_config(2, 1, 5, 0);
    configs[1] = make_config(2, 1, 6, 0);
    scenes[0] = texture_scene(seed, 3, -1, 2);
    scenes[1] = texture_scene(seed + 1, -4, 0, 2);

    // Ring reset alone after one update, then after two
    write_config(configs[0], 0);
    run_frame(configs[0], scenes[0]);
    ring_reset(4, 1);
    run_frame(configs[0], scenes[1]);
    write_config(configs[1], 0);
    run_frame(configs[1], scenes[0]);
    write_config(configs[0], 0);
    ring_reset(4, 1);
    run_frame(configs[0], scenes[1]);

    // Two updates before a src_sof: the later one applies
    write_config(configs[1], 0);
    write_config(configs[0], 0);
    run_frame(configs[0], scenes[0]);

    // Core reset alone after two updates
    write_config(configs[1], 0);
    write_config(configs[0], 0);
    core_reset(8);
    run_frame(configs[0], scenes[0]);

    // Core reset in each core cycle of a transfer; the next shift overlaps the frame
    last_offset = 48;
    u_ring.load(configs[1], 0);
    for (int offset = 0; offset <= last_offset; offset += step) begin
      fork
        u_ring.pulse_update();
        begin
          do @(posedge ring_host_clk); while (ring_update !== 1'b1);
          repeat (offset) @(negedge core_clk);
          core_reset(8);
        end
      join
      frame = queue_frame(configs[(offset / step + 1) % 2], scenes[offset % 2], 0);
      fork
        wait_frames(60000);
        if (offset + step <= last_offset)
          u_ring.load(configs[(offset / step) % 2], 0);
      join
    end

    // Ring reset in each ring cycle of a transfer; the host then writes again
    for (int offset = 0; offset < 8; offset++) begin
      u_ring.load(configs[offset % 2], 0);
      fork
        u_ring.pulse_update();
        begin
          do @(posedge ring_host_clk); while (ring_update !== 1'b1);
          repeat (offset) @(negedge ring_host_clk);
          ring_reset(4, 0);
        end
      join
      write_config(configs[offset % 2], 0);
      run_frame(configs[offset % 2], scenes[offset % 2]);
    end

    // Update while the core holds a request off: rejected and flagged
    @(negedge core_clk);
    core_rst_n = 0;
    flush_frames();
    u_ring.write_config(configs[1], 0);
    u_ring.write_config(configs[0], 0);
    u_ring.read_status(status);
    if (status.request_pending !== 1'b1 || status.update_rejected !== 1'b1)
      report_error($sformatf("handshake: update under a pending request gave pending %b rejected %b",
                             status.request_pending, status.update_rejected));
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    u_ring.wait_request_done(40, status);
    if (status.update_rejected !== 1'b1)
      report_error("handshake: update_rejected cleared without an accepted update");
    run_frame(configs[1], scenes[0]);
    write_config(configs[0], 0);
    run_frame(configs[0], scenes[1]);

    // A ring reset clears the shadow's valid mark, so a core reset after it leaves no configuration
    ring_reset(4, 0);
    core_reset(8);
    frame = queue_frame(configs[0], scenes[0], 0);
    repeat (1500) @(negedge core_clk);
    if (sof_accept_frame == frame)
      report_error("handshake: src_sof taken with no valid configuration");
    write_config(configs[0], 0);
    wait_frames(60000);
  endtask

  // Back-to-back frames: the second src_sof follows the first frame's last beat, under a new configuration
  task automatic test_frame_change();
    psw_config_t first_cfg;
    psw_config_t second_cfg;
    psw_status_t status;
    int first;
    int second;
    int draining_reads;
    axi_latency_min = 1;
    axi_latency_max = 64;
    power_on();
    first_cfg = make_config(4, 2, 7, 0);
    second_cfg = make_config(4, 2, 8, 0);
    write_config(first_cfg, 0);
    u_ring.load(second_cfg, 0);
    first = queue_frame(first_cfg, texture_scene(seed, 0, 0, 2), 0);
    second = queue_frame(second_cfg, texture_scene(seed + 1, -5, 7, 2), 1);
    while (sof_accept_frame != first)
      @(negedge core_clk);
    u_ring.pulse_update();
    u_ring.wait_request_done(40, status);
    wait_frames(60000);
    if (sof_accept_frame != second)
      report_error("frame change: second src_sof not taken");
    else if (sof_accept_cycle <= frame_end_cycle[first])
      report_error($sformatf("frame change: src_sof taken at cycle %0d, before the last result of the complete frame at %0d",
                             sof_accept_cycle, frame_end_cycle[first]));

    // A frame cut short after five blocks: the src_sof beat is taken at once, and the old frame's
    // windows are still read while it drains
    draining_reads = axi_draining_reads;
    u_ring.load(first_cfg, 0);
    first = queue_frame(second_cfg, texture_scene(seed + 2, 2, 2, 2), 0);
    repeat (3 * 32)
      void'(source_beats.pop_back());
    repeat (3)
      void'(expected_results.pop_back());
    second = queue_frame(first_cfg, texture_scene(seed + 3, -3, 1, 2), 1);
    while (sof_accept_frame != first)
      @(negedge core_clk);
    u_ring.pulse_update();
    u_ring.wait_request_done(40, status);
    wait_frames(60000);
    if (sof_accept_frame != second)
      report_error("frame change: src_sof after a short frame not taken");
    else if (sof_accept_cycle >= frame_end_cycle[first])
      report_error($sformatf("frame change: src_sof of an early frame end held off until cycle %0d", sof_accept_cycle));
    if (axi_draining_reads == draining_reads)
      report_error("frame change: no read of the short frame's planes after the next src_sof");
  endtask

  // An early src_sof that meets a captured BIST start, and one that a new configuration follows
  task automatic test_early_sof();
    psw_config_t first_cfg;
    psw_config_t second_cfg;
    psw_status_t status;
    int first;
    int frame;
    int next;
    int results_before;
    longint offer_cycle;
    longint low_capture;
    longint run_end;
    bit done;
    axi_latency_min = 1;
    axi_latency_max = 64;
    power_on();

    // A frame of four blocks left open after its first, with nothing in flight
    first_cfg = make_config(2, 2, 26, 0);
    second_cfg = make_config(2, 2, 27, 0);
    write_config(first_cfg, 0);
    first = queue_frame(first_cfg, texture_scene(seed, 4, -3, 2), 0);
    repeat (3 * 32)
      void'(source_beats.pop_back());
    repeat (3)
      void'(expected_results.pop_back());
    wait_frames(60000);
    while (u_axi_mem.outstanding != 0)
      @(negedge core_clk);

    // BIST start captured in the open frame, then the next src_sof. Its beat is taken and ends the
    // old frame, BIST runs, and only then does the new frame start.
    write_config(second_cfg, 1);
    results_before = results_seen;
    frame = queue_frame(second_cfg, texture_scene(seed + 1, -6, 5, 2), 0);
    offer_cycle = core_cycle;

    // Status read back to back until bist_done. The last capture that finds it low must come
    // before the new frame's first result.
    done = 0;
    low_capture = 0;
    for (int poll = 0; poll < 150 && !done; poll++) begin
      u_ring.read_status(status);
      done = status.bist_done === 1'b1;
      if (!done)
        low_capture = u_ring.capture_time;
    end
    if (!done) begin
      report_error("early sof: no bist_done after the held src_sof");
      return;
    end
    if (status.bist_fail !== '0 || status.bist_cycles < 20488 || status.bist_cycles > 20520)
      report_error($sformatf("early sof: run gave fail bits 0x%05h, %0d cycles", status.bist_fail,
                             status.bist_cycles));
    wait_frames(60000);
    if (results_seen > results_before && low_capture >= result_cycles[results_before])
      report_error($sformatf("early sof: bist_done read 0 at cycle %0d, after the held frame's first result at %0d",
                             low_capture, result_cycles[results_before]));
    run_end = sof_accept_cycle + longint'(status.bist_cycles);
    if (sof_accept_frame != frame || sof_accept_cycle - offer_cycle > 16) begin
      report_error("early sof: src_sof beat not taken while the old frame was open");
    end else begin
      if (second_beat_cycle[frame] < run_end)
        report_error($sformatf("early sof: second beat taken %0d cycles after the held src_sof, inside a run of %0d cycles",
                               second_beat_cycle[frame] - sof_accept_cycle, status.bist_cycles));
      if (axi_first_read[frame] < run_end)
        report_error($sformatf("early sof: held frame read its planes %0d cycles after its src_sof, inside a run of %0d cycles",
                               axi_first_read[frame] - sof_accept_cycle, status.bist_cycles));
    end

    // Five blocks of six held in flight by res_ready, then the next src_sof and a new configuration.
    // The second frame has the first one's planes and reference, so the first one's reads while it
    // drains still find their data.
    first_cfg = make_config(3, 2, 28, 0);
    second_cfg = make_config(2, 3, 29, 0);
    write_config(first_cfg, 0);
    res_ready_percent = 0;
    first = queue_frame(first_cfg, texture_scene(seed + 2, 3, 2, 2), 0);
    repeat (32)
      void'(source_beats.pop_back());
    void'(expected_results.pop_back());
    frame = queue_frame(first_cfg, texture_scene(seed + 2, -5, -1, 2), 1);
    for (int cycle = 0; cycle < 20000 && sof_accept_frame != frame; cycle++)
      @(negedge core_clk);
    if (sof_accept_frame != frame) begin
      report_error("early sof: src_sof not taken while the old frame's results were held");
      return;
    end
    u_ring.write_config(second_cfg, 0);
    u_ring.wait_request_done(40, status);
    res_ready_percent = 100;

    // The held frame keeps the configuration that its src_sof met, and the next frame takes the new one
    next = queue_frame(second_cfg, texture_scene(seed + 3, 7, 4, 2), 1);
    wait_frames(60000);
    if (second_beat_cycle[frame] <= frame_end_cycle[first])
      report_error($sformatf("early sof: second beat taken at cycle %0d, before the old frame's last result at %0d",
                             second_beat_cycle[frame], frame_end_cycle[first]));
    if (!axi_first_read.exists(frame))
      report_error("early sof: held frame never read the planes configured when its src_sof was taken");
    if (sof_accept_frame != next || !axi_first_read.exists(next))
      report_error("early sof: frame after the held one did not run with the new configuration");
  endtask

  // Random stalls on every port
  task automatic test_backpressure();
    psw_config_t cfg;
    axi_latency_min = 1;
    axi_latency_max = 64;
    arready_percent = 50;
    res_ready_percent = 40;
    src_gap_percent = 30;
    power_on();
    cfg = make_config(8, 4, 9, 0);
    write_config(cfg, 0);
    void'(queue_frame(cfg, quadrant_scene(seed, 9, 2, -3, -7, 14, -1, -6, 5), 0));

    // Results held off long enough to fill every slice and the ports behind it
    wait_results(results_seen + 3);
    res_ready_percent = 0;
    repeat (15000) @(negedge core_clk);
    res_ready_percent = 40;
    wait_frames(60000);

    arready_percent = 80;
    res_ready_percent = 85;
    src_gap_percent = 70;
    cfg = make_config(7, 2, 10, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed + 1, -21, 6, 3));

    // Source a little slower than the slices. Blocks then land during full-resolution searches,
    // whose source reads must wait for the writes.
    arready_percent = 100;
    res_ready_percent = 100;
    src_gap_percent = 88;
    cfg = make_config(16, 3, 23, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed + 2, 13, -4, 2));
    if (axi_interleaved_beats == 0)
      report_error("backpressure: no read data of different IDs interleaved");
  endtask

  // Small frames, with motion that drives the vectors into every edge and corner
  task automatic test_edges();
    psw_config_t cfg;
    psw_scene_t scene;
    axi_latency_min = 1;
    axi_latency_max = 64;
    power_on();

    cfg = make_config(1, 1, 11, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed, 3, -2, 2));

    cfg = make_config(2, 1, 12, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed + 1, 40, 6, 2));

    cfg = make_config(1, 3, 13, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed + 2, -5, 30, 2));

    cfg = make_config(4, 2, 14, 0);
    write_config(cfg, 0);
    run_frame(cfg, quadrant_scene(seed + 3, -40, -20, 40, -20, -40, 20, 40, 20));

    cfg = make_config(5, 3, 15, 0);
    write_config(cfg, 0);
    run_frame(cfg, quadrant_scene(seed + 4, -70, -50, 70, -50, -70, 50, 70, 50));
    run_frame(cfg, quadrant_scene(seed + 5, 30, 20, -30, 20, 30, -20, -30, -20));

    // Flat content: every SAD ties, so the raster-order rules pick every winner
    cfg = make_config(3, 2, 16, 0);
    write_config(cfg, 0);
    scene = texture_scene(seed + 6, 0, 0, 0);
    scene.kind = SCENE_FLAT;
    scene.flat_value = 77;
    run_frame(cfg, scene);

    // White source on a black reference and the reverse, with every SAD at its maximum
    cfg = make_config(3, 2, 22, 0);
    write_config(cfg, 0);
    scene.flat_value = 0;
    scene.flat_source = 255;
    run_frame(cfg, scene);
    scene.flat_value = 255;
    scene.flat_source = 0;
    run_frame(cfg, scene);
  endtask

  // Candidate pairs at opposite ends of the range, adjacent pairs and partly flat content
  task automatic test_search();
    psw_config_t cfg;
    psw_scene_t scene;
    axi_latency_min = 16;
    axi_latency_max = 64;
    power_on();

    // A flat frame one block high whose reference has one brighter 2x2 spot at full-resolution
    // (10, 0). The spot is too faint for the quarter plane, so every block's coarse pair sits at
    // the left edge, and the spot alone steers the half and full winners. One bit more in half
    // source pixel (4, 0) moves both, which the first two blocks of each slice check in both
    // halves of its source buffer.
    cfg = make_config(8, 1, 24, 0);
    write_config(cfg, 0);
    scene = texture_scene(seed, 0, 0, 0);
    scene.kind = SCENE_FLAT;
    scene.flat_value = 100;
    scene.spot_value = 101;
    scene.spot_x0 = 10;
    scene.spot_y0 = 0;
    scene.spot_x1 = 12;
    scene.spot_y1 = 2;
    run_frame(cfg, scene);

    // A reference that repeats every 256 pixels matches the source 128 pixels to either side
    cfg = make_config(20, 2, 17, 0);
    write_config(cfg, 0);
    scene = texture_scene(seed, 0, 0, 1);
    scene.kind = SCENE_PERIODIC;
    run_frame(cfg, scene);

    // Nine block rows, so the band takes four new quarter rows while each block row is searched,
    // and from the sixth block row on the rows wrap around its 32-row buffer
    cfg = make_config(10, 9, 25, 0);
    write_config(cfg, 0);
    run_frame(cfg, texture_scene(seed + 2, -7, 5, 2));

    cfg = make_config(8, 3, 18, 0);
    write_config(cfg, 0);
    scene = texture_scene(seed + 1, 6, -3, 2);
    scene.flat_x0 = 20;
    scene.flat_y0 = 8;
    scene.flat_x1 = 70;
    scene.flat_y1 = 40;
    scene.flat_value = 140;
    run_frame(cfg, scene);
  endtask

  // Ring and handshake on core_clk with the reset synchronizers bypassed. Frames are not run here,
  // because the clock gates are held open in this mode.
  task automatic test_test_mode();
    psw_config_t cfg;
    psw_status_t status;
    test_mode = 1;
    power_on();
    cfg = make_config(3, 2, 19, 0);
    write_config(cfg, 0);

    // Rejected update while the core holds a request off
    @(negedge core_clk);
    core_rst_n = 0;
    u_ring.write_config(make_config(2, 3, 20, 0), 0);
    u_ring.write_config(cfg, 0);
    u_ring.read_status(status);
    if (status.request_pending !== 1'b1 || status.update_rejected !== 1'b1)
      report_error($sformatf("test mode: update under a pending request gave pending %b rejected %b",
                             status.request_pending, status.update_rejected));
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    u_ring.wait_request_done(40, status);
    if (status.update_rejected !== 1'b1)
      report_error("test mode: update_rejected cleared without an accepted update");

    // A ring reset clears the ring and the flag
    ring_reset(4, 1);
    u_ring.read_status(status);
    if (status.update_rejected !== 1'b0 || status.request_pending !== 1'b0)
      report_error("test mode: request flags survive a ring reset");
    write_config(cfg, 0);
  endtask

  // Run control
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_stimulus(seed);

    case (test_name)
      "workload": limit_ns = 4_000_000;
      "handshake": limit_ns = 3_000_000;
      "bist_fault": limit_ns = 6_000_000;
      default: limit_ns = 1_500_000;
    endcase
    fork
      begin
        #(limit_ns * 1ns);
        report_error($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "resets": test_resets();
      "handshake": test_handshake();
      "frame_change": test_frame_change();
      "early_sof": test_early_sof();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "search": test_search();
      "test_mode": test_test_mode();
      "bist_fault": test_bist_fault();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge core_clk);
    if (expected_results.size() != 0)
      report_error($sformatf("%0d results missing", expected_results.size()));
    $display("%0d results checked, %0d errors, %0d bursts, %0d interleaved beats, %0d reads while draining",
             results_seen, error_count, axi_bursts_accepted, axi_interleaved_beats, axi_draining_reads);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
