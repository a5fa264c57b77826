// Two-entry skid buffer for a valid/ready channel
module psw_pipe_reg #(
  parameter int WIDTH = 64,
  parameter bit GATE_DATA = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Data
  logic out_load;
  logic skid_load;

  assign out_load = out_free && (skid_valid || in_fire);
  assign skid_load = !out_free && in_fire;

  if (GATE_DATA) begin : g_gated
    // Each register on a gate of its own
    logic out_clk;
    logic skid_clk;

    psw_clock_gate u_out_gate (
      .clk     (clk),
      .en      (out_load),
      .test_en (test_en),
      .gclk    (out_clk)
    );

    psw_clock_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .test_en (test_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_free
    // A port register that must hold its value through a core reset in test
    // mode, where every gate is open, keeps its load enables on the free clock.
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
