// Core reset stage north of a slice
module psw_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic rst_n_raw,
  output logic rst_n_out
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // The bypass sits after the flop because in shift the flop carries chain
  // data, and every 0 passing through it would reset the slice.
  assign rst_n_out = test_mode ? rst_n_raw : release_q;

endmodule
