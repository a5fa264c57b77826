// Register ring host: shifts, updates and status reads on ring_clk
module psw_ring_driver (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_si,
  input  logic ring_so,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);
  timeunit 1ns;
  timeprecision 1ps;

  import psw_model_pkg::*;
  import psw_tb_pkg::*;

  longint update_time = 0;
  longint capture_time = 0;

  initial begin
    ring_si = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
  end

  // Shift count bits in (bit 0 first) and return what came out of ring_so
  task automatic shift(input logic [RING_LENGTH-1:0] value, input int count,
                       output logic [RING_LENGTH-1:0] seen);
    seen = '0;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      seen[i] = ring_so;
      ring_si = value[i];
      ring_shift = 1;
    end
    @(negedge ring_clk);
    ring_shift = 0;
    ring_si = 0;
  endtask

  task automatic pulse_update();
    @(negedge ring_clk);
    ring_update = 1;
    @(posedge ring_clk);
    update_time = core_cycle;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  task automatic pulse_capture();
    @(negedge ring_clk);
    ring_capture = 1;
    @(posedge ring_clk);
    capture_time = core_cycle;
    @(negedge ring_clk);
    ring_capture = 0;
  endtask

  // Control levels, set at once
  task automatic set_controls(input logic si, input logic shift_level, input logic capture_level,
                              input logic update_level);
    ring_si = si;
    ring_shift = shift_level;
    ring_capture = capture_level;
    ring_update = update_level;
  endtask

  task automatic load(input psw_config_t cfg, input bit bist_start);
    logic [RING_LENGTH-1:0] seen;
    shift(ring_image(cfg, bist_start), RING_LENGTH, seen);
  endtask

  task automatic read_status(output psw_status_t status);
    logic [RING_LENGTH-1:0] seen;
    read_ring(39, status, seen);
  endtask

  task automatic read_ring(input int count, output psw_status_t status, output logic [RING_LENGTH-1:0] seen);
    pulse_capture();
    shift('0, count, seen);
    status = status_fields(seen);
  endtask

  // Shift out a status word that a capture has already loaded
  task automatic read_captured(output psw_status_t status);
    logic [RING_LENGTH-1:0] seen;
    shift('0, 39, seen);
    status = status_fields(seen);
  endtask

  function automatic psw_status_t status_fields(logic [RING_LENGTH-1:0] seen);
    psw_status_t status;
    status.bist_fail = seen[19:0];
    status.bist_done = seen[20];
    status.request_pending = seen[21];
    status.update_rejected = seen[22];
    status.bist_cycles = seen[38:23];
    return status;
  endfunction

  // Poll until the core has taken the request
  task automatic wait_request_done(input int max_polls, output psw_status_t status);
    for (int poll = 0; poll < max_polls; poll++) begin
      read_status(status);
      if (status.request_pending === 1'b0)
        return;
    end
    report_error($sformatf("ring: request still pending after %0d status reads", max_polls));
  endtask

  task automatic write_config(input psw_config_t cfg, input bit bist_start);
    load(cfg, bist_start);
    pulse_update();
  endtask

endmodule
