// Lowest SAD of a search, the first in scan order on a tie

module psw_best_select (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        clear,
  input  logic        tag,
  input  logic [3:0]  x_low,
  input  logic [3:0]  x_high,
  input  logic [3:0]  y_low,
  input  logic [3:0]  y_high,

  input  logic        finish_valid,
  input  logic [1:0]  finish_phase,
  input  logic [3:0]  finish_iy,
  input  logic [15:0] finish_sad [3],

  output logic [15:0] best_sad,
  output logic [3:0]  best_ix,
  output logic [3:0]  best_iy,
  output logic        best_tag
);

  // Inside-frame check of the three positions
  logic        check_valid;
  logic [2:0]  check_inside;
  logic [15:0] check_sad [3];
  logic [3:0]  check_ix;
  logic [3:0]  check_iy;
  logic [3:0]  finish_ix;
  logic        row_inside;

  assign finish_ix = {finish_phase, 1'b0} + {2'b00, finish_phase};
  assign row_inside = (finish_iy >= y_low) && (finish_iy <= y_high);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= finish_valid && !clear;
    end
  end

  // Only a finishing group is read a cycle later, so the check registers load
  // on finish_valid alone. The sequencer drives it from flops.
  logic check_clk;

  psw_clock_gate u_check_gate (
    .clk     (core_clk),
    .en      (finish_valid),
    .test_en (test_mode),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int c = 0; c < 3; c++) begin
      check_inside[c] <= row_inside && (finish_ix + 4'(c) >= x_low) && (finish_ix + 4'(c) <= x_high);
      check_sad[c] <= finish_sad[c];
    end
    check_ix <= finish_ix;
    check_iy <= finish_iy;
  end

  // Lowest of the three, left first
  logic        pick_inside;
  logic [15:0] pick_sad;
  logic [3:0]  pick_ix;
  logic        group_valid;
  logic        group_inside;
  logic [15:0] group_sad;
  logic [3:0]  group_ix;
  logic [3:0]  group_iy;

  always_comb begin
    pick_inside = check_inside[0];
    pick_sad = check_sad[0];
    pick_ix = check_ix;
    for (int c = 1; c < 3; c++) begin
      if (check_inside[c] && (!pick_inside || check_sad[c] < pick_sad)) begin
        pick_inside = 1'b1;
        pick_sad = check_sad[c];
        pick_ix = check_ix + 4'(c);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= check_valid && !clear;
    end
  end

  // A group is read only behind group_valid
  logic group_clk;

  psw_clock_gate u_group_gate (
    .clk     (core_clk),
    .en      (check_valid),
    .test_en (test_mode),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_inside <= pick_inside;
    group_sad <= pick_sad;
    group_ix <= pick_ix;
    group_iy <= check_iy;
  end

  // Running best, replaced only by a strictly lower SAD
  logic best_valid;
  logic better;

  assign better = group_valid && group_inside && (!best_valid || group_sad < best_sad);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      best_valid <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (better && !clear) begin
      best_sad <= group_sad;
      best_ix <= group_ix;
      best_iy <= group_iy;
      best_tag <= tag;
    end
  end

endmodule
