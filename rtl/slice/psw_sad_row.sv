// Eight absolute differences and their sum, two pipeline stages

module psw_sad_row (
  input  logic        core_clk,
  input  logic [63:0] window,
  input  logic [63:0] source,
  output logic [10:0] sum
);

  // A negative difference is inverted here and its +1 is added with the pair
  logic [8:0] pair [4];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] d0;
      logic [8:0] d1;
      logic [7:0] m0;
      logic [7:0] m1;
      d0 = {1'b0, window[16*i +: 8]} - {1'b0, source[16*i +: 8]};
      d1 = {1'b0, window[16*i + 8 +: 8]} - {1'b0, source[16*i + 8 +: 8]};
      m0 = d0[7:0] ^ {8{d0[8]}};
      m1 = d1[7:0] ^ {8{d1[8]}};
      pair[i] <= 9'(m0) + 9'(m1) + 9'(d0[8]) + 9'(d1[8]);
    end
  end

  always_ff @(posedge core_clk) begin
    sum <= 11'(pair[0]) + 11'(pair[1]) + 11'(pair[2]) + 11'(pair[3]);
  end

endmodule
