// Register ring, configuration shadow and status return on the ring clock.
// The ring shifts from ring_si towards ring_so, capture loads the BIST status
// and update copies the ring into the shadow. The shadow reaches the core as
// held data in a four-phase handshake (req here, ack from the core). An update
// loads it only while no request is up, and its BIST start bit is cleared at
// the edge that drops the request, after the core has taken it. The status
// passes the BIST result only while the synchronized done level is high and
// the core reset, as seen on this clock, is released.
module psw_ring
  import psw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_rst_n,
  input  logic                     ring_si,
  input  logic                     ring_shift,
  input  logic                     ring_capture,
  input  logic                     ring_update,
  output logic                     ring_so,
  output cfg_t                     shadow_cfg,
  output logic                     shadow_bist_start,
  output logic                     req,
  input  logic                     ack,
  input  logic                     reload,
  input  logic                     bist_done,
  input  logic [BIST_FAIL_W-1:0]   bist_fail,
  input  logic [BIST_CYCLES_W-1:0] bist_cycles
);

  // Core-domain levels
  logic ack_sync;
  logic reload_sync;
  logic done_sync;

  psw_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ack, reload, bist_done}),
    .q     ({ack_sync, reload_sync, done_sync})
  );

  // Handshake state
  logic request_pending;
  logic shadow_valid;
  logic update_rejected;
  logic update_now;
  logic reload_now;

  assign request_pending = req || ack_sync;
  assign update_now = ring_update && !ring_capture && !ring_shift;
  assign reload_now = reload_sync && shadow_valid && !request_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      shadow_valid <= 1'b0;
      update_rejected <= 1'b0;
    end else begin
      if (update_now && !request_pending) begin
        req <= 1'b1;
        shadow_valid <= 1'b1;
        update_rejected <= 1'b0;
      end else if (update_now) begin
        update_rejected <= 1'b1;
      end else if (reload_now) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // Shadow, without reset. The synchronized reset also gates its load, so an
  // update during reset cannot change it under a capture in the core.
  logic [RING_LEN-1:0] ring;
  logic [RING_LEN-1:0] shadow;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (update_now && !request_pending && rst_n) begin
      shadow <= ring;
    end else if (ack_sync) begin
      // Clear bist_start once the core has taken it, so that a reload after
      // a core reset does not start BIST again.
      shadow[RING_LEN-1] <= 1'b0;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign shadow_cfg.width_blocks = shadow[7:0];
  assign shadow_cfg.height_blocks = shadow[15:8];
  assign shadow_cfg.ref_full_base = shadow[47:16];
  assign shadow_cfg.ref_half_base = shadow[79:48];
  assign shadow_cfg.ref_quarter_base = shadow[111:80];
  assign shadow_cfg.pitch_full = shadow[127:112];
  assign shadow_cfg.pitch_half = shadow[143:128];
  assign shadow_cfg.pitch_quarter = shadow[159:144];
  assign shadow_bist_start = shadow[160];

  // Status word for capture. A core reset clears bist_done at once, but the
  // synchronizer still shows the old level for two edges, so the core reset on
  // this clock masks the result as well.
  logic                result_valid;
  logic [RING_LEN-1:0] status;

  assign result_valid = done_sync && core_rst_n;
  assign status = {{(RING_LEN - 39){1'b0}},
                   result_valid ? bist_cycles : {BIST_CYCLES_W{1'b0}},
                   update_rejected,
                   request_pending,
                   result_valid,
                   result_valid ? bist_fail : {BIST_FAIL_W{1'b0}}};

  // Shift register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (ring_capture) begin
      ring <= status;
    end else if (ring_shift) begin
      ring <= {ring_si, ring[RING_LEN-1:1]};
    end
  end

  assign ring_so = ring[0];

endmodule
