// Slice port checks, one instance beside each slice in the slice harness
module psw_slice_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        blk_valid,
  input logic        blk_ready,
  input logic [63:0] blk_data,
  input logic        blk_last,
  input logic        cand_valid,
  input logic        cand_ready,
  input logic [63:0] cand_data,
  input logic        wreq_valid,
  input logic        wreq_ready,
  input logic [24:0] wreq_data,
  input logic        wfill_valid,
  input logic [1:0]  wfill_sel,
  input logic [7:0]  wfill_addr,
  input logic        wdone,
  input logic        mv_valid,
  input logic        mv_ready,
  input logic [47:0] mv_data,
  input logic [7:0]  cfg_width,
  input logic [7:0]  cfg_height,
  input logic        bist_start,
  input logic        bist_done,
  input logic [3:0]  bist_fail,
  input logic [2:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Slice BIST run: 2 + 10,240 + 6 sequencer cycles
  localparam longint BIST_CYCLES = 10248;
  localparam int REPORTS_PER_CHECK = 5;

  typedef struct {
    logic        reset_n;
    logic        blk_valid;
    logic        blk_ready;
    logic [63:0] blk_data;
    logic        blk_last;
    logic        cand_valid;
    logic        cand_ready;
    logic [63:0] cand_data;
    logic        wreq_valid;
    logic        wreq_ready;
    logic [24:0] wreq_data;
    logic        wfill_valid;
    logic [1:0]  wfill_sel;
    logic [7:0]  wfill_addr;
    logic        wdone;
    logic        mv_valid;
    logic        mv_ready;
    logic [47:0] mv_data;
    logic [7:0]  cfg_width;
    logic [7:0]  cfg_height;
    logic        bist_start;
    logic        bist_done;
    logic [3:0]  bist_fail;
    logic [2:0]  scan_out;
  } port_sample_t;

  typedef struct {
    logic [13:0] index;
    int block_x;
    int block_y;
    int a_x;
    int a_y;
    int b_x;
    int b_y;
  } candidates_t;

  string slice_path = "";
  int slice_number = -1;
  string fault = "";
  int reports[string];

  port_sample_t last;
  longint cycles = 0;

  // Reset state
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  bit seen_high = 0;
  bit fell = 0;
  bit armed = 0;
  bit last_in_reset = 0;
  bit release_tracking = 0;
  int release_samples = 0;
  bit blk_taken = 0;
  bit cand_taken = 0;
  logic [24:0] wreq_before_reset = '0;
  logic [47:0] mv_before_reset = '0;
  logic [3:0] fail_before_reset = '0;
  logic ready_before_reset = 1'b0;
  bit wreq_holding = 0;
  bit mv_holding = 0;
  logic [24:0] wreq_reference = '0;
  logic [47:0] mv_reference = '0;

  // Traffic state
  bit blk_pending = 0;
  logic [63:0] blk_held_data = '0;
  logic blk_held_last = 1'b0;
  bit cand_stalled = 0;
  bit wreq_stalled = 0;
  bit mv_stalled = 0;
  int beats = 0;
  candidates_t held[$];
  bit request_open = 0;
  int request_level = 0;
  int request_x = 0;
  int request_y = 0;
  int request_words = 0;

  // BIST state
  bit start_before = 0;
  bit run_since_release = 0;
  bit run_pending = 0;
  longint start_cycle = 0;
  bit done_cleared = 0;
  bit start_since_rise = 0;
  logic [3:0] risen = '0;
  int samples_since_done = 0;

  // Fault state: the step that the fault under test has reached, and a value that it replays
  int fault_step = 0;
  logic [63:0] fault_data = '0;

  initial begin
    int position;
    last = '{default: '0};
    // Some simulators name the initial block's scope too, so cut at the instance's suffix
    slice_path = $sformatf("%m");
    position = 0;
    while (position + 8 <= slice_path.len() && slice_path.substr(position, position + 7) != "_monitor")
      position++;
    if (position > 0 && position + 8 <= slice_path.len())
      slice_path = slice_path.substr(0, position - 1);
    slice_number = psw_tb_pkg::digit_after(slice_path, "u_slice");
    if (slice_number < 0)
      psw_tb_pkg::report_error($sformatf("slice monitor: no slice number in the path %s", slice_path));
    if (!$value$plusargs("slice_monitor_fault=%s", fault))
      fault = "";
  end

  function automatic void fail(string check, string text);
    if (!reports.exists(check))
      reports[check] = 0;
    reports[check]++;
    if (reports[check] <= REPORTS_PER_CHECK)
      psw_tb_pkg::report_error($sformatf("slice monitor %s (%s): cycle %0d: %s", check, slice_path,
                                         psw_tb_pkg::core_cycle, text));
    else
      psw_tb_pkg::error_count++;
  endfunction

  function automatic int signed_field(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed_byte(logic [7:0] value);
    return int'($signed(value));
  endfunction

  // Values before an assertion, for the outputs without a reset and the fail bits. A reset
  // changes them only after core_rst_n has fallen, so these keep the values at the assertion.
  always @(wreq_data or core_rst_n)
    if (core_rst_n === 1'b1)
      wreq_before_reset = wreq_data;

  always @(mv_data or core_rst_n)
    if (core_rst_n === 1'b1)
      mv_before_reset = mv_data;

  always @(bist_fail or core_rst_n)
    if (core_rst_n === 1'b1)
      fail_before_reset = bist_fail;

  // Sampled ports, with the fault under test applied to slice 0's own view
  function automatic port_sample_t observe();
    port_sample_t now;
    now.reset_n = core_rst_n;
    now.blk_valid = blk_valid;
    now.blk_ready = blk_ready;
    now.blk_data = blk_data;
    now.blk_last = blk_last;
    now.cand_valid = cand_valid;
    now.cand_ready = cand_ready;
    now.cand_data = cand_data;
    now.wreq_valid = wreq_valid;
    now.wreq_ready = wreq_ready;
    now.wreq_data = wreq_data;
    now.wfill_valid = wfill_valid;
    now.wfill_sel = wfill_sel;
    now.wfill_addr = wfill_addr;
    now.wdone = wdone;
    now.mv_valid = mv_valid;
    now.mv_ready = mv_ready;
    now.mv_data = mv_data;
    now.cfg_width = cfg_width;
    now.cfg_height = cfg_height;
    now.bist_start = bist_start;
    now.bist_done = bist_done;
    now.bist_fail = bist_fail;
    now.scan_out = scan_out;
    if (slice_number == 0 && fault != "")
      corrupt(now);
    return now;
  endfunction

  function automatic bit stalled(logic valid, logic ready);
    return valid === 1'b1 && ready !== 1'b1;
  endfunction

  // Each fault corrupts one port as this monitor sees it, so that exactly one check must fail.
  // Faults that act once count their steps in fault_step.
  function automatic void corrupt(ref port_sample_t now);
    bit in_reset;
    in_reset = now.reset_n !== 1'b1;
    case (fault)
      // Reset values and release
      "blk_ready_lost_reset":
        if (in_reset && rise_time < fall_time)
          now.blk_ready = ready_before_reset;
      "bist_fail_in_reset":
        if (in_reset)
          now.bist_fail = 4'b0001;
      "mv_data_in_reset":
        if (in_reset)
          now.mv_data[0] = !now.mv_data[0];
      "cand_ready_early":
        if (!in_reset && last_in_reset)
          now.cand_ready = 1'b1;

      // Block port
      "blk_data_change":
        if (fault_step == 0 && !in_reset && blk_pending && stalled(now.blk_valid, now.blk_ready)) begin
          now.blk_data[0] = !now.blk_data[0];
          fault_step = 1;
        end
      "blk_last_early":
        if (!in_reset && beats == 30 && now.blk_valid === 1'b1)
          now.blk_last = 1'b1;
      "blk_valid_in_fill":
        if (fault_step == 0 && !in_reset && blk_pending && now.wfill_valid === 1'b1 && now.blk_ready !== 1'b1) begin
          now.blk_valid = 1'b1;
          now.blk_data = blk_held_data;
          now.blk_last = blk_held_last;
          fault_step = 1;
        end

      // Candidates: the first transfer after the release checks is seen as a stall, a withdrawn
      // valid and a late transfer
      "cand_ready_drop":
        if (!in_reset) begin
          if (fault_step == 0 && !release_tracking && now.cand_valid === 1'b1 && now.cand_ready === 1'b1) begin
            fault_data = now.cand_data;
            now.cand_ready = 1'b0;
            fault_step = 1;
          end else if (fault_step == 1) begin
            now.cand_valid = 1'b0;
            fault_step = 2;
          end else if (fault_step == 2) begin
            now.cand_valid = 1'b1;
            now.cand_ready = 1'b1;
            now.cand_data = fault_data;
            fault_step = 3;
          end
        end
      "cand_spare_bits":
        if (now.cand_valid === 1'b1)
          now.cand_data[63] = 1'b1;

      // Window requests, likewise
      "wreq_ready_drop":
        if (!in_reset) begin
          if (fault_step == 0 && !release_tracking && now.wreq_valid === 1'b1 && now.wreq_ready === 1'b1) begin
            fault_data = 64'(now.wreq_data);
            now.wreq_ready = 1'b0;
            fault_step = 1;
          end else if (fault_step == 1) begin
            now.wreq_valid = 1'b0;
            fault_step = 2;
          end else if (fault_step == 2) begin
            now.wreq_valid = 1'b1;
            now.wreq_ready = 1'b1;
            now.wreq_data = fault_data[24:0];
            fault_step = 3;
          end
        end
      "wreq_origin":
        if (now.wreq_valid === 1'b1)
          now.wreq_data[3] = !now.wreq_data[3];
      "wdone_missed":
        if (fault_step == 0 && !in_reset && now.wdone === 1'b1) begin
          now.wdone = 1'b0;
          fault_step = 1;
        end

      // Window fill: wdone_early raises wdone in the first gap after the first word of a request,
      // and hides that request's own wdone
      "wdone_early":
        if (!in_reset) begin
          if (fault_step == 0 && request_open && request_words > 0 && now.wfill_valid !== 1'b1) begin
            now.wdone = 1'b1;
            fault_step = 1;
          end else if (fault_step == 1 && now.wdone === 1'b1) begin
            now.wdone = 1'b0;
            fault_step = 2;
          end
        end
      "wdone_twice":
        if (!in_reset) begin
          if (fault_step == 1) begin
            now.wdone = 1'b1;
            fault_step = 2;
          end else if (fault_step == 0 && now.wdone === 1'b1) begin
            fault_step = 1;
          end
        end
      "wfill_sel_three":
        if (fault_step == 0 && !in_reset && now.wfill_valid === 1'b1) begin
          now.wfill_sel = 2'd3;
          fault_step = 1;
        end
      "wfill_addr_flip":
        if (fault_step == 0 && !in_reset && now.wfill_valid === 1'b1) begin
          now.wfill_addr[7] = !now.wfill_addr[7];
          fault_step = 1;
        end

      // Results
      "mv_valid_drop":
        if (fault_step == 0 && !in_reset && mv_stalled && stalled(now.mv_valid, now.mv_ready)) begin
          now.mv_valid = 1'b0;
          fault_step = 1;
        end
      "mv_index":
        if (now.mv_valid === 1'b1)
          now.mv_data[34] = !now.mv_data[34];
      "mv_vector":
        if (now.mv_valid === 1'b1)
          now.mv_data[17] = !now.mv_data[17];

      // BIST
      "bist_start_long":
        if (!in_reset) begin
          if (fault_step == 1) begin
            now.bist_start = 1'b1;
            fault_step = 2;
          end else if (fault_step == 0 && now.bist_start === 1'b1) begin
            fault_step = 1;
          end
        end
      "bist_start_in_traffic":
        if (fault_step == 0 && !in_reset && held.size() > 0) begin
          now.bist_start = 1'b1;
          fault_step = 1;
        end
      "bist_done_drop":
        if (fault_step == 0 && !in_reset && samples_since_done == 5) begin
          now.bist_done = 1'b0;
          fault_step = 1;
        end
      "bist_fail_change":
        if (fault_step == 0 && !in_reset && samples_since_done == 5) begin
          now.bist_fail[3] = !now.bist_fail[3];
          fault_step = 1;
        end
      default: ;
    endcase
  endfunction

  // Outputs while core_rst_n is low
  function automatic void check_reset_values(port_sample_t now, string moment);
    if (now.blk_ready !== 1'b0 || now.cand_ready !== 1'b0 || now.wreq_valid !== 1'b0 || now.mv_valid !== 1'b0 ||
        now.bist_done !== 1'b0 || now.bist_fail !== 4'b0 || now.scan_out !== 3'b0)
      fail("reset_value", $sformatf("%s: blk_ready %b cand_ready %b wreq_valid %b mv_valid %b bist_done %b bist_fail %b scan_out %b",
                                    moment, now.blk_ready, now.cand_ready, now.wreq_valid, now.mv_valid,
                                    now.bist_done, now.bist_fail, now.scan_out));
  endfunction

  // Outputs without a reset keep their value from the assertion until their valid rises
  function automatic void check_held_data(port_sample_t now);
    if (wreq_holding) begin
      if (now.reset_n === 1'b1 && now.wreq_valid === 1'b1) begin
        wreq_holding = 0;
      end else if (now.wreq_data !== wreq_reference) begin
        fail("reset_hold", $sformatf("wreq_data 0x%07h, 0x%07h at the assertion, with wreq_valid low",
                                     now.wreq_data, wreq_reference));
        wreq_holding = 0;
      end
    end
    if (mv_holding) begin
      if (now.reset_n === 1'b1 && now.mv_valid === 1'b1) begin
        mv_holding = 0;
      end else if (now.mv_data !== mv_reference) begin
        fail("reset_hold", $sformatf("mv_data 0x%012h, 0x%012h at the assertion, with mv_valid low",
                                     now.mv_data, mv_reference));
        mv_holding = 0;
      end
    end
  endfunction

  function automatic void clear_traffic();
    blk_pending = 0;
    cand_stalled = 0;
    wreq_stalled = 0;
    mv_stalled = 0;
    beats = 0;
    held.delete();
    request_open = 0;
    start_before = 0;
    run_since_release = 0;
    run_pending = 0;
    start_since_rise = 0;
    risen = '0;
    samples_since_done = 0;
  endfunction

  // Reset assertion: the outputs must be cleared before the next clock edge
  always @(posedge core_clk)
    rise_time = $realtime;

  always @(negedge core_rst_n) begin
    bit counted;
    counted = seen_high;
    fall_time = $realtime;
    fell = 1;
    armed = 1;
    ready_before_reset = last.blk_ready;
    wreq_reference = seen_high ? wreq_before_reset : wreq_data;
    mv_reference = seen_high ? mv_before_reset : mv_data;
    wreq_holding = 1;
    mv_holding = 1;
    #1ps;
    check_reset_values(observe(), "1 ps after core_rst_n fell");
    if (counted && rise_time != fall_time && (|fail_before_reset) === 1'b1)
      psw_tb_pkg::resets_with_bist_fail++;
  end

  // Block port. A window word wins the slice's write path, so the top lowers blk_valid in a cycle
  // with wfill_valid high even while a beat waits; that beat must come back unchanged.
  function automatic void check_block(port_sample_t now);
    if (blk_pending) begin
      if (now.blk_valid !== 1'b1) begin
        if (now.wfill_valid !== 1'b1)
          fail("blk_hold", "blk_valid fell before blk_ready, with no window word in that cycle");
      end else if (now.blk_data !== blk_held_data || now.blk_last !== blk_held_last) begin
        fail("blk_hold", $sformatf("beat changed before blk_ready: data 0x%016h last %b, was 0x%016h last %b",
                                   now.blk_data, now.blk_last, blk_held_data, blk_held_last));
      end
    end
    if (now.blk_valid === 1'b1 && now.blk_ready === 1'b1) begin
      if (now.blk_last !== (beats == 31))
        fail("blk_last", $sformatf("blk_last %b on beat %0d of a block", now.blk_last, beats));
      beats = (beats + 1) % 32;
      blk_taken = 1;
      blk_pending = 0;
    end else if (now.blk_valid === 1'b1) begin
      blk_pending = 1;
      blk_held_data = now.blk_data;
      blk_held_last = now.blk_last;
    end else if (now.wfill_valid !== 1'b1) begin
      blk_pending = 0;
    end
  endfunction

  // Candidates: block position under the applied frame size, and both vectors inside the coarse
  // range and the quarter plane
  function automatic bit candidate_inside(int block_x, int block_y, int dx, int dy, int width, int height);
    return dx >= -32 && dx <= 32 && dy >= -12 && dy <= 12 && 4 * block_x + dx >= 0 &&
           4 * block_x + dx <= 4 * width - 4 && 4 * block_y + dy >= 0 && 4 * block_y + dy <= 4 * height - 4;
  endfunction

  function automatic void take_candidates(port_sample_t now);
    candidates_t entry;
    int width;
    int height;
    entry.index = now.cand_data[61:48];
    entry.block_y = int'(now.cand_data[47:40]);
    entry.block_x = int'(now.cand_data[39:32]);
    entry.b_y = signed_byte(now.cand_data[31:24]);
    entry.b_x = signed_byte(now.cand_data[23:16]);
    entry.a_y = signed_byte(now.cand_data[15:8]);
    entry.a_x = signed_byte(now.cand_data[7:0]);
    width = int'(now.cfg_width);
    height = int'(now.cfg_height);
    if (now.cand_data[63:62] !== 2'b00)
      fail("cand_data", $sformatf("bits [63:62] are %b", now.cand_data[63:62]));
    else if (int'(entry.index) % 4 != slice_number)
      fail("cand_data", $sformatf("block %0d sent to slice %0d", entry.index, slice_number));
    else if (entry.block_x >= width || entry.block_y >= height ||
             int'(entry.index) != entry.block_y * width + entry.block_x)
      fail("cand_data", $sformatf("block %0d at (%0d, %0d) in a frame of %0d x %0d blocks", entry.index,
                                  entry.block_x, entry.block_y, width, height));
    else if (!candidate_inside(entry.block_x, entry.block_y, entry.a_x, entry.a_y, width, height) ||
             !candidate_inside(entry.block_x, entry.block_y, entry.b_x, entry.b_y, width, height))
      fail("cand_data", $sformatf("block %0d: candidate A (%0d, %0d) or B (%0d, %0d) outside the search",
                                  entry.index, entry.a_x, entry.a_y, entry.b_x, entry.b_y));
    else if (entry.a_x == entry.b_x && entry.a_y == entry.b_y && (width != 1 || height != 1))
      fail("cand_data", $sformatf("block %0d: B equals A (%0d, %0d) with more than one position", entry.index,
                                  entry.a_x, entry.a_y));
    held.push_back(entry);
    cand_taken = 1;
  endfunction

  function automatic void check_candidates(port_sample_t now);
    if (cand_stalled) begin
      if (now.cand_valid !== 1'b1)
        fail("cand_hold", "cand_valid fell before cand_ready");
      else if (now.cand_data !== last.cand_data)
        fail("cand_hold", $sformatf("cand_data changed before cand_ready: 0x%016h, was 0x%016h", now.cand_data,
                                    last.cand_data));
    end
    if (now.cand_valid === 1'b1 && now.cand_ready === 1'b1)
      take_candidates(now);
    cand_stalled = stalled(now.cand_valid, now.cand_ready);
  endfunction

  // Window requests: the half window of candidate A or B of a block that the slice holds, or a full
  // window around a half winner within 4 half pixels of one of them
  function automatic bit window_of(candidates_t entry, int level, int x, int y);
    int centre_x[2];
    int centre_y[2];
    centre_x = '{entry.a_x, entry.b_x};
    centre_y = '{entry.a_y, entry.b_y};
    for (int c = 0; c < 2; c++) begin
      if (level == 0) begin
        if (x == (8 * entry.block_x + 2 * centre_x[c] - 4) >>> 3 && y == 8 * entry.block_y + 2 * centre_y[c] - 4)
          return 1;
      end else begin
        if (y % 2 == 0 && y >= 16 * entry.block_y + 4 * centre_y[c] - 12 &&
            y <= 16 * entry.block_y + 4 * centre_y[c] + 4 &&
            x >= (16 * entry.block_x + 4 * centre_x[c] - 12) >>> 3 &&
            x <= (16 * entry.block_x + 4 * centre_x[c] + 4) >>> 3)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_window_request(port_sample_t now);
    int level;
    int x;
    int y;
    level = int'(now.wreq_data[24]);
    y = signed_field(now.wreq_data[23:12]);
    x = signed_field(now.wreq_data[11:0]);
    foreach (held[i])
      if (window_of(held[i], level, x, y))
        return;
    fail("wreq_window", $sformatf("level %0d window at word %0d, row %0d fits none of the %0d blocks held", level,
                                  x, y, held.size()));
  endfunction

  function automatic void check_requests(port_sample_t now);
    if (wreq_stalled) begin
      if (now.wreq_valid !== 1'b1)
        fail("wreq_hold", "wreq_valid fell before wreq_ready");
      else if (now.wreq_data !== last.wreq_data)
        fail("wreq_hold", $sformatf("wreq_data changed before wreq_ready: 0x%07h, was 0x%07h", now.wreq_data,
                                    last.wreq_data));
    end
    if (now.wreq_valid === 1'b1 && !wreq_stalled)
      check_window_request(now);
    if (now.wreq_valid === 1'b1 && now.wreq_ready === 1'b1) begin
      if (request_open)
        fail("wreq_single", "a second window request taken before wdone");
      request_open = 1;
      request_level = int'(now.wreq_data[24]);
      request_y = signed_field(now.wreq_data[23:12]);
      request_x = signed_field(now.wreq_data[11:0]);
      request_words = 0;
    end
    wreq_stalled = stalled(now.wreq_valid, now.wreq_ready);
  endfunction

  // Window fill: a word lands inside the modulo footprint of the open request
  function automatic void check_fill(port_sample_t now);
    int row;
    int word;
    bit in_window;
    if (now.wfill_valid === 1'b1) begin
      if (now.blk_valid === 1'b1)
        fail("wfill_overlap", "wfill_valid and blk_valid high together");
      if (now.wfill_sel === 2'd3 || $isunknown(now.wfill_sel)) begin
        fail("wfill_select", $sformatf("wfill_sel %b", now.wfill_sel));
      end else if (!request_open) begin
        fail("wfill_request", $sformatf("window word at select %0d address 0x%02h with no request open",
                                        now.wfill_sel, now.wfill_addr));
      end else if ((request_level == 0) != (now.wfill_sel == 2'd2)) begin
        fail("wfill_select", $sformatf("wfill_sel %0d for a level %0d window", now.wfill_sel, request_level));
      end else begin
        if (request_level == 0) begin
          row = int'(now.wfill_addr[7:3]);
          word = int'(now.wfill_addr[2:0]);
          in_window = ((row - request_y) & 31) < 16 && ((word - request_x) & 7) < 3;
        end else begin
          row = int'(now.wfill_addr[7:2]);
          word = int'({now.wfill_addr[1:0], now.wfill_sel[0]});
          in_window = ((row - request_y) & 63) < 24 && ((word - request_x) & 7) < 4;
        end
        request_words++;
        if (!in_window)
          fail("wfill_address", $sformatf("select %0d address 0x%02h outside the level %0d window at word %0d, row %0d",
                                          now.wfill_sel, now.wfill_addr, request_level, request_x, request_y));
        else if (request_words > ((request_level == 0) ? 48 : 96))
          fail("wfill_address", $sformatf("%0d words for one level %0d window", request_words, request_level));
      end
    end
    if (now.wdone === 1'b1) begin
      if (!request_open)
        fail("wdone_request", "wdone with no request open");
      else if (now.wfill_valid === 1'b1)
        fail("wdone_request", "wdone in the same cycle as a window word");
      request_open = 0;
    end
  endfunction

  // Results: in the order of the candidates, each vector within 12 pixels of four times A or B
  function automatic bit near(int vector_x, int vector_y, int centre_x, int centre_y);
    return vector_x >= 4 * centre_x - 12 && vector_x <= 4 * centre_x + 12 &&
           vector_y >= 4 * centre_y - 12 && vector_y <= 4 * centre_y + 12;
  endfunction

  function automatic void check_results(port_sample_t now);
    candidates_t entry;
    int vector_x;
    int vector_y;
    if (mv_stalled) begin
      if (now.mv_valid !== 1'b1)
        fail("mv_hold", "mv_valid fell before mv_ready");
      else if (now.mv_data !== last.mv_data)
        fail("mv_hold", $sformatf("mv_data changed before mv_ready: 0x%012h, was 0x%012h", now.mv_data,
                                  last.mv_data));
    end
    if (now.mv_valid === 1'b1 && now.mv_ready === 1'b1) begin
      if (held.size() == 0) begin
        fail("mv_order", $sformatf("result for block %0d with no candidates held", now.mv_data[47:34]));
      end else begin
        entry = held.pop_front();
        vector_x = int'($signed(now.mv_data[9:0]));
        vector_y = signed_byte(now.mv_data[17:10]);
        if (now.mv_data[47:34] !== entry.index)
          fail("mv_order", $sformatf("result for block %0d, the oldest candidates are block %0d's",
                                     now.mv_data[47:34], entry.index));
        else if (!near(vector_x, vector_y, entry.a_x, entry.a_y) && !near(vector_x, vector_y, entry.b_x, entry.b_y))
          fail("mv_vector", $sformatf("block %0d: vector (%0d, %0d) from candidates A (%0d, %0d) and B (%0d, %0d)",
                                      entry.index, vector_x, vector_y, entry.a_x, entry.a_y, entry.b_x, entry.b_y));
      end
    end
    mv_stalled = stalled(now.mv_valid, now.mv_ready);
  endfunction

  // BIST
  function automatic bit traffic(port_sample_t now);
    return now.blk_valid === 1'b1 || now.cand_valid === 1'b1 || now.wreq_valid === 1'b1 || now.mv_valid === 1'b1 ||
           now.wfill_valid === 1'b1 || now.wdone === 1'b1;
  endfunction

  function automatic void check_bist(port_sample_t now);
    bit done;
    bit done_before;
    done = now.bist_done === 1'b1;
    done_before = last.bist_done === 1'b1;

    if (now.bist_start === 1'b1) begin
      if (start_before)
        fail("bist_start", "bist_start high for more than one cycle");
      if (traffic(now) || beats != 0 || held.size() != 0 || request_open)
        fail("bist_traffic", $sformatf("bist_start with traffic: %0d beats of a block, %0d blocks held, request open %b",
                                       beats, held.size(), request_open));
      run_since_release = 1;
      run_pending = 1;
      start_cycle = cycles;
      done_cleared = !done;
      start_since_rise = 1;
      risen = '0;
    end else if (run_pending && traffic(now)) begin
      fail("bist_traffic", "port traffic while a BIST run is in progress");
    end
    start_before = now.bist_start === 1'b1;

    if (now.bist_done !== 1'b0 && now.bist_done !== 1'b1)
      fail("bist_done", "bist_done unknown");
    if (done && !done_before) begin
      if (!run_pending)
        fail("bist_done", "bist_done rose with no bist_start since the release or the last run");
      else if (cycles - start_cycle < BIST_CYCLES)
        fail("bist_done", $sformatf("bist_done rose %0d cycles after bist_start", cycles - start_cycle));
      run_pending = 0;
      start_since_rise = 0;
      samples_since_done = 0;
    end else if (!done && done_before && !start_since_rise) begin
      fail("bist_done", "bist_done fell with no bist_start");
    end
    if (!done)
      done_cleared = 1;
    if (run_pending && !done_cleared && cycles - start_cycle >= BIST_CYCLES) begin
      fail("bist_done", "bist_done not cleared by bist_start");
      done_cleared = 1;
    end
    if (done)
      samples_since_done++;

    if (now.bist_fail !== 4'b0 && !run_since_release)
      fail("bist_fail", $sformatf("bist_fail %b with no BIST run since the release", now.bist_fail));
    else if (done && done_before && now.bist_fail !== last.bist_fail)
      fail("bist_fail", $sformatf("bist_fail %b, was %b, while bist_done is high", now.bist_fail, last.bist_fail));
    if (run_pending) begin
      risen |= now.bist_fail & ~last.bist_fail;
      if ((last.bist_fail & ~now.bist_fail & risen) != 4'b0)
        fail("bist_fail", $sformatf("bist_fail %b, was %b: a bit set in this run fell", now.bist_fail, last.bist_fail));
    end
  endfunction

  // Release: ready stays low until the first edge that finds core_rst_n high, then stays high
  // until the first transfer
  function automatic void check_release(port_sample_t now);
    if (release_samples == 0) begin
      if (now.blk_ready !== 1'b0 || now.cand_ready !== 1'b0)
        fail("release_ready", $sformatf("blk_ready %b cand_ready %b before the first edge out of reset",
                                        now.blk_ready, now.cand_ready));
    end else begin
      if ((!blk_taken && now.blk_ready !== 1'b1) || (!cand_taken && now.cand_ready !== 1'b1))
        fail("release_ready", $sformatf("blk_ready %b cand_ready %b %0d cycles after the release, before the first transfer",
                                        now.blk_ready, now.cand_ready, release_samples));
    end
    release_samples++;
    if (blk_taken && cand_taken)
      release_tracking = 0;
  endfunction

  // One sample a cycle, 1 ps after the falling edge, when every flop and port bank has settled
  task automatic sample();
    port_sample_t now;
    now = observe();
    cycles++;

    if (now.reset_n === 1'b1)
      seen_high = 1;
    if (now.reset_n !== 1'b1) begin
      if (armed || last_in_reset) begin
        if (!armed) begin
          wreq_reference = now.wreq_data;
          mv_reference = now.mv_data;
          wreq_holding = 1;
          mv_holding = 1;
        end
        armed = 1;
        check_reset_values(now, "core_rst_n low");
        check_held_data(now);
      end
      last_in_reset = 1;
      clear_traffic();
    end else if (fell) begin
      clear_traffic();
      armed = 0;
      last_in_reset = 0;
      release_tracking = 0;
    end else begin
      if (last_in_reset) begin
        release_tracking = armed;
        release_samples = 0;
        blk_taken = 0;
        cand_taken = 0;
        armed = 0;
        last_in_reset = 0;
      end
      check_held_data(now);
      check_fill(now);
      check_block(now);
      check_results(now);
      check_requests(now);
      check_candidates(now);
      check_bist(now);
      if (release_tracking)
        check_release(now);
    end
    fell = 0;
    last = now;
  endtask

  always @(negedge core_clk) begin
    #1ps;
    sample();
  end

endmodule
