// Slice results back in block order, and the core idle flag
module psw_result_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         frame_start,

  input  logic [3:0]   mv_valid,
  output logic [3:0]   mv_ready,
  input  logic [191:0] mv_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  input  logic         block_accepted,
  input  logic         intake_busy,
  input  logic         fill_busy,
  input  logic         axi_idle,
  output logic         core_idle
);

  // Next slice in block order
  logic [1:0]  slice;
  logic        merge_ready;
  logic        merge_valid;
  logic [47:0] merge_data;

  assign merge_valid = mv_valid[slice];
  assign merge_data = mv_data[48*slice +: 48];

  always_comb begin
    mv_ready = '0;
    mv_ready[slice] = merge_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slice <= '0;
    else if (frame_start)
      slice <= '0;
    else if (merge_valid && merge_ready)
      slice <= slice + 2'd1;
  end

  // Output skid buffer, so that res_ready stops at a flop
  psw_pipe_reg #(
    .WIDTH (48)
  ) u_result_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // Blocks in flight, from intake to the result port
  logic       result_sent;
  logic [7:0] in_flight;
  logic [7:0] in_flight_next;
  logic       none_in_flight;

  always_comb begin
    in_flight_next = in_flight;
    if (block_accepted && !result_sent)
      in_flight_next = in_flight + 8'd1;
    else if (!block_accepted && result_sent)
      in_flight_next = in_flight - 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
      in_flight <= '0;
      none_in_flight <= 1'b1;
    end else begin
      result_sent <= res_valid && res_ready;
      in_flight <= in_flight_next;
      none_in_flight <= in_flight_next == 8'd0;
    end
  end

  assign core_idle = none_in_flight && !intake_busy && !fill_busy && axi_idle;

endmodule
