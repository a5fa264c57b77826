// Coarse SAD array for 8 positions of a 4x4 block a cycle, in two stages
module psw_coarse_sad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [127:0] source,
  input  logic [511:0] window,
  output logic         out_valid,
  output logic [95:0]  sad
);

  // Source pixel (i, j) is byte 4j+i. Window row j holds 16 pixels, pixel p
  // at byte 16j+p, and position k compares pixels k..k+3 of every row.

  logic       pair_valid;
  logic [8:0] pair_sum [8][8];
  logic [4:0] borrow_count [8];
  logic [7:0] magnitude [8][4][4];
  logic       borrow [8][4][4];

  // |a - b| is the difference with its bits inverted when it borrows, plus one.
  // The ones are counted per position and added in the second stage.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          logic [8:0] difference;
          difference = {1'b0, source[8*(4*j+i) +: 8]} - {1'b0, window[8*(16*j+k+i) +: 8]};
          borrow[k][j][i] = difference[8];
          magnitude[k][j][i] = difference[7:0] ^ {8{difference[8]}};
        end
      end
    end
  end

  // Pair sums and borrow counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= in_valid;
  end

  logic pair_clk;

  psw_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] count;
      count = '0;
      for (int j = 0; j < 4; j++) begin
        for (int h = 0; h < 2; h++) begin
          pair_sum[k][2*j+h] <= 9'(magnitude[k][j][2*h]) + 9'(magnitude[k][j][2*h+1]);
          count = count + 5'(borrow[k][j][2*h]) + 5'(borrow[k][j][2*h+1]);
        end
      end
      borrow_count[k] <= count;
    end
  end

  // One SAD per position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= pair_valid;
  end

  logic sum_clk;

  psw_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 8; k++) begin
      sad[12*k +: 12] <= 12'(pair_sum[k][0]) + 12'(pair_sum[k][1]) + 12'(pair_sum[k][2]) + 12'(pair_sum[k][3])
                       + 12'(pair_sum[k][4]) + 12'(pair_sum[k][5]) + 12'(pair_sum[k][6]) + 12'(pair_sum[k][7])
                       + 12'(borrow_count[k]);
    end
  end

endmodule
