// Core side of the configuration handshake.
// A synchronized rising request captures the ring's shadow and raises ack,
// which falls again once the request is seen low. A captured configuration
// becomes due when the intake takes the next src_sof beat, and is applied when
// that frame starts, or at once while none is applied. A src_sof beat can wait
// in the intake for a drain or a BIST run, and a capture in that time stays
// apart for the frame after. After a core reset the reload level asks the ring
// to send its shadow again.
module psw_ring_core
  import psw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic req,
  input  cfg_t shadow_cfg,
  input  logic shadow_bist_start,
  output logic ack,
  output logic reload,
  input  logic sof_taken,
  input  logic frame_start,
  output cfg_t cfg,
  output logic cfg_valid,
  output logic bist_request
);

  logic req_sync;
  logic req_seen;
  logic capture;
  logic reload_pending;

  psw_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = req_sync && !req_seen;

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      ack <= 1'b0;
      reload_pending <= 1'b1;
      reload <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      req_seen <= req_sync;
      bist_request <= capture && shadow_bist_start;
      reload <= reload_pending && !capture;
      if (capture) begin
        ack <= 1'b1;
        reload_pending <= 1'b0;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Captured configuration
  cfg_t captured;
  logic captured_valid;
  cfg_t due;
  logic due_valid;
  logic take;
  logic apply_first;
  logic apply_due;
  logic apply;

  // A frame that starts with its src_sof beat sees take and frame_start together
  assign take = sof_taken && captured_valid;
  assign apply_first = captured_valid && !cfg_valid;
  assign apply_due = frame_start && (take || due_valid);
  assign apply = apply_first || apply_due;

  // The gate opens on the synchronized request alone, as the crossing scheme needs
  logic capture_clk;

  psw_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= shadow_cfg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else if (capture) begin
      captured_valid <= 1'b1;
    end else if (take || apply_first) begin
      captured_valid <= 1'b0;
    end
  end

  // Configuration due at a taken src_sof whose frame has not started
  logic due_clk;

  psw_clock_gate u_due_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (due_clk)
  );

  always_ff @(posedge due_clk) begin
    due <= captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      due_valid <= 1'b0;
    else if (frame_start)
      due_valid <= 1'b0;
    else if (take)
      due_valid <= 1'b1;
  end

  // Applied configuration. cfg_valid stays on the free clock, because with
  // test_mode high every gate is open and the source port must still wait for
  // a configuration after a core reset.
  logic apply_clk;

  psw_clock_gate u_apply_gate (
    .clk     (clk),
    .en      (apply || !rst_n),
    .test_en (test_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n)
      cfg <= '0;
    else
      cfg <= apply_due && !take ? due : captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else if (apply)
      cfg_valid <= 1'b1;
  end

endmodule
