// Write-back bus pipeline station
module psw_wb_station #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so the bus keeps its latency through any reset of this block
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
