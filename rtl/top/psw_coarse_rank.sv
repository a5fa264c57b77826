// Ranks the coarse positions of a block and keeps the best two, in three stages.
// Each cycle brings the SADs of one group of 8 horizontally adjacent positions.
// Groups arrive in raster order, so a strict less-than that keeps the left
// operand on a tie gives every tie to the earlier position.
module psw_coarse_rank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [95:0] in_sad,
  input  logic [7:0]  in_mask,
  input  logic [5:0]  in_group,
  input  logic [4:0]  in_dy,
  input  logic        in_first,
  input  logic        in_last,
  output logic        done,
  output logic [8:0]  a_x,
  output logic [4:0]  a_dy,
  output logic [8:0]  b_x,
  output logic [4:0]  b_dy,
  output logic        b_found
);

  typedef struct packed {
    logic        invalid;
    logic [11:0] sad;
  } key_t;

  typedef struct packed {
    key_t        key;
    logic [2:0]  offset;
  } entry_t;

  typedef struct packed {
    key_t        key;
    logic [5:0]  group;
    logic [2:0]  offset;
    logic [4:0]  dy;
  } best_t;

  typedef struct packed {
    logic [5:0] group;
    logic [4:0] dy;
    logic       first;
    logic       last;
  } tag_t;

  function automatic logic key_less(input key_t x, input key_t y);
    return x < y;
  endfunction

  // Merge two sorted pairs, left pair earlier in raster order
  function automatic logic [31:0] merge_pairs(input entry_t left_1, input entry_t left_2,
                                              input entry_t right_1, input entry_t right_2);
    entry_t first;
    entry_t second;
    if (key_less(right_1.key, left_1.key)) begin
      first = right_1;
      second = key_less(right_2.key, left_1.key) ? right_2 : left_1;
    end else begin
      first = left_1;
      second = key_less(right_1.key, left_2.key) ? right_1 : left_2;
    end
    return {first, second};
  endfunction

  // Pair sort and first merge
  entry_t entry [8];
  entry_t pair_low [4];
  entry_t pair_high [4];
  entry_t quad_1 [2];
  entry_t quad_2 [2];
  logic   quad_valid;
  tag_t   quad_tag;

  // Skipped positions get a fixed key, because their band words may never have been read
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry[k].key.invalid = !in_mask[k];
      entry[k].key.sad = in_mask[k] ? in_sad[12*k +: 12] : 12'hfff;
      entry[k].offset = 3'(k);
    end
    for (int p = 0; p < 4; p++) begin
      if (key_less(entry[2*p+1].key, entry[2*p].key)) begin
        pair_low[p] = entry[2*p+1];
        pair_high[p] = entry[2*p];
      end else begin
        pair_low[p] = entry[2*p];
        pair_high[p] = entry[2*p+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quad_valid <= 1'b0;
    else
      quad_valid <= in_valid;
  end

  logic quad_clk;

  psw_clock_gate u_quad_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    {quad_1[0], quad_2[0]} <= merge_pairs(pair_low[0], pair_high[0], pair_low[1], pair_high[1]);
    {quad_1[1], quad_2[1]} <= merge_pairs(pair_low[2], pair_high[2], pair_low[3], pair_high[3]);
    quad_tag <= {in_group, in_dy, in_first, in_last};
  end

  // Best two of the group
  entry_t group_1;
  entry_t group_2;
  logic   group_valid;
  tag_t   group_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_valid <= 1'b0;
    else
      group_valid <= quad_valid;
  end

  logic group_clk;

  psw_clock_gate u_group_gate (
    .clk     (clk),
    .en      (quad_valid),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    {group_1, group_2} <= merge_pairs(quad_1[0], quad_2[0], quad_1[1], quad_2[1]);
    group_tag <= quad_tag;
  end

  // Best two of the block so far
  best_t new_1;
  best_t new_2;
  best_t best_1;
  best_t best_2;

  always_comb begin
    new_1 = {group_1.key, group_tag.group, group_1.offset, group_tag.dy};
    new_2 = {group_2.key, group_tag.group, group_2.offset, group_tag.dy};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= group_valid && group_tag.last;
  end

  // The second best loads with every group. The best loads only when it
  // changes, which takes a compare too late for a gate enable, so it stays on
  // the free clock.
  logic new_best;
  logic second_clk;

  assign new_best = group_tag.first || key_less(new_1.key, best_1.key);

  psw_clock_gate u_second_gate (
    .clk     (clk),
    .en      (group_valid),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge clk) begin
    if (group_valid && new_best) begin
      best_1 <= new_1;
    end
  end

  always_ff @(posedge second_clk) begin
    if (group_tag.first)
      best_2 <= new_2;
    else if (new_best)
      best_2 <= key_less(new_2.key, best_1.key) ? new_2 : best_1;
    else
      best_2 <= key_less(new_1.key, best_2.key) ? new_1 : best_2;
  end

  assign a_x = {best_1.group, best_1.offset};
  assign a_dy = best_1.dy;
  assign b_x = {best_2.group, best_2.offset};
  assign b_dy = best_2.dy;
  assign b_found = !best_2.key.invalid;

endmodule
