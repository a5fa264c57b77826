// Reset synchronizers for the core and ring, the core reset on the ring clock, and the per-slice reset stages
module psw_reset_ctrl #(
  parameter int SLICES = 4
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              test_mode,
  output logic              core_rst_n_sync,
  output logic              ring_rst_n_sync,
  output logic              core_rst_n_ring,
  output logic [SLICES-1:0] slice_rst_n
);

  psw_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  psw_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // The core reset as the ring sees it, which masks the BIST result in the status
  psw_reset_sync u_status_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_ring)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    psw_reset_pipe u_pipe (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n_sync),
      .test_mode (test_mode),
      .rst_n_raw (core_rst_n),
      .rst_n_out (slice_rst_n[s])
    );
  end

endmodule
