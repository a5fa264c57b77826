// AXI4 read slave over the frame memory image, with protocol and address checks
module psw_axi_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [2:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  output logic        rvalid,
  input  logic        rready,
  output logic [2:0]  rid,
  output logic [63:0] rdata,
  output logic        rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  import psw_tb_pkg::*;

  localparam int IDS = 8;
  localparam int MAX_OUTSTANDING = 16;

  typedef struct {
    int unsigned address;
    int beats;
    int sent;
    longint due;
  } psw_burst_t;

  psw_burst_t bursts[IDS][$];
  int outstanding = 0;
  int last_id = 0;
  bit beat_held = 0;
  bit ar_waiting = 0;
  logic [47:0] ar_held = '0;
  int serving_id = 0;

  function automatic void drop_bursts();
    for (int id = 0; id < IDS; id++)
      bursts[id].delete();
    outstanding = 0;
    axi_partial_bursts = 0;
    beat_held = 0;
    ar_waiting = 0;
  endfunction

  function automatic void accept_request();
    psw_burst_t burst;
    int unsigned first;
    int beats;
    int oldest;
    first = araddr;
    beats = int'(arlen) + 1;
    axi_bursts_accepted++;

    if (arsize !== 3'd3)
      report_error($sformatf("AXI: ARSIZE %0d at 0x%08h", arsize, araddr));
    if (arburst !== 2'd1)
      report_error($sformatf("AXI: ARBURST %0d at 0x%08h", arburst, araddr));
    if (araddr[2:0] != 3'd0)
      report_error($sformatf("AXI: address 0x%08h is not word aligned", araddr));
    if (arid > 3'd4)
      report_error($sformatf("AXI: ARID %0d", arid));
    if (beats > ((arid == 3'd4) ? 60 : 4))
      report_error($sformatf("AXI: burst of %0d beats on ID %0d", beats, arid));
    if ((first % 4096) + 8 * beats > 4096)
      report_error($sformatf("AXI: burst at 0x%08h of %0d beats crosses a 4 KB boundary", araddr, beats));
    for (int k = 0; k < beats; k++)
      if (plane_owner(first + 8 * k) < 0) begin
        report_error($sformatf("AXI: burst at 0x%08h of %0d beats (ID %0d) reads 0x%08h outside every plane row",
                               araddr, beats, arid, first + 8 * k));
        break;
      end

    // The new frame starts only once the frame before it has drained
    if (readable_frames.first(oldest) && plane_owner(first) > oldest)
      report_error($sformatf("AXI: burst at 0x%08h (ID %0d) reads frame %0d while frame %0d still drains", araddr,
                             arid, plane_owner(first), oldest));
    else if (readable_frames.num() > 1 && plane_owner(first) == oldest)
      axi_draining_reads++;
    if (plane_owner(first) >= 0 && !axi_first_read.exists(plane_owner(first)))
      axi_first_read[plane_owner(first)] = core_cycle;
    if (outstanding >= MAX_OUTSTANDING)
      report_error($sformatf("AXI: burst at 0x%08h (ID %0d) accepted with %0d bursts outstanding", araddr, arid,
                             outstanding));

    burst.address = first;
    burst.beats = beats;
    burst.sent = 0;
    burst.due = core_cycle + longint'(random_range(axi_latency_min, axi_latency_max));
    bursts[arid].push_back(burst);
    outstanding++;
    if (outstanding > axi_peak_outstanding)
      axi_peak_outstanding = outstanding;
  endfunction

  function automatic void complete_beat();
    bursts[serving_id][0].sent++;
    if (bursts[serving_id][0].sent == 1 && bursts[serving_id][0].beats > 1)
      axi_partial_bursts++;
    if (bursts[serving_id][0].sent == bursts[serving_id][0].beats) begin
      if (bursts[serving_id][0].beats > 1)
        axi_partial_bursts--;
      void'(bursts[serving_id].pop_front());
      outstanding--;
    end
  endfunction

  // Next ID with a beat due, round robin from the last one served, or at random
  function automatic int pick_id();
    int ready_ids[$];
    int id;
    for (int step = 1; step <= IDS; step++) begin
      id = (last_id + step) % IDS;
      if (bursts[id].size() > 0 && bursts[id][0].due <= core_cycle)
        ready_ids.push_back(id);
    end
    if (ready_ids.size() == 0)
      return -1;
    if (axi_latency_min == axi_latency_max)
      return ready_ids[0];
    return ready_ids[random_range(0, ready_ids.size() - 1)];
  endfunction

  function automatic logic [63:0] read_word(int unsigned address);
    if (memory_words.exists(address >> 3))
      return memory_words[address >> 3];
    return 64'hDEAD_BEEF_DEAD_BEEF;
  endfunction

  initial begin
    int id;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rlast = 0;

    forever begin
      // Sample at the edge
      @(posedge clk);
      if (!rst_n) begin
        if (port_checks_on && arvalid === 1'b1)
          report_error("AXI: ARVALID high during core reset");
        drop_bursts();
      end else begin
        if (ar_waiting && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_held))
          report_error("AXI: AR request changed before ARREADY");
        if (rvalid && rready !== 1'b1)
          report_error("AXI: RREADY low with a beat offered outside reset");
        if (rvalid && rready === 1'b1)
          complete_beat();
        beat_held = rvalid && rready !== 1'b1;
        if (arvalid === 1'b1 && arready)
          accept_request();
        ar_waiting = arvalid === 1'b1 && !arready;
        ar_held = {arid, araddr, arlen, arsize, arburst};
      end

      // Drive between edges
      @(negedge clk);
      if (!rst_n) begin
        drop_bursts();
        arready = 0;
        rvalid = 0;
        rlast = 0;
        continue;
      end
      arready = chance(arready_percent);
      if (beat_held)
        continue;
      id = pick_id();
      if (id < 0) begin
        rvalid = 0;
        rlast = 0;
        rdata = {next_random(), next_random()};
      end else begin
        if (rvalid && id != serving_id && bursts[serving_id].size() > 0 && bursts[serving_id][0].sent > 0)
          axi_interleaved_beats++;
        serving_id = id;
        last_id = id;
        rvalid = 1;
        rid = id[2:0];
        rdata = read_word(bursts[id][0].address + 8 * bursts[id][0].sent);
        rlast = bursts[id][0].sent == bursts[id][0].beats - 1;
      end
    end
  end

endmodule
