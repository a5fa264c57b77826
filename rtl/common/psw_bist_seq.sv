// March C- sequencer for the memories of one level.
// A start pulse runs up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
// down(r0) once for each of the four word backgrounds, one operation a cycle,
// and broadcasts every operation as a registered command to the collars.
// Done rises once the last compare has reached the collars' fail bits.
module psw_bist_seq
  import psw_pkg::*;
#(
  parameter int ADDR_W = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     start,
  output bist_cmd_t                cmd,
  output logic                     busy,
  output logic                     done,
  output logic [BIST_CYCLES_W-1:0] cycles
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    RUN,
    CLOSE
  } phase_t;

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The run opens and closes with two cycles of A_BIST_EN without an access,
  // then waits four more with it low, because the last read reaches a
  // collar's fail bit five cycles after it leaves here.
  localparam logic [2:0] OPEN_END = 3'd1;
  localparam logic [2:0] CLOSE_EN_END = 3'd1;
  localparam logic [2:0] CLOSE_END = 3'd5;

  phase_t            phase;
  logic [2:0]        count;
  logic [1:0]        background;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] addr;

  // Operation at the current position
  logic element_down;
  logic element_two_ops;
  logic op_write;
  logic op_inv;
  logic element_end;
  logic run_end;

  assign element_down = element >= 3'd3;
  assign element_two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign op_write = element == 3'd0 || second_op;

  // Writes store the background in elements 0, 2 and 4 and its complement in
  // 1 and 3, and reads expect what the previous element wrote.
  always_comb begin
    case (element)
      3'd0: op_inv = 1'b0;
      3'd1: op_inv = second_op;
      3'd2: op_inv = !second_op;
      3'd3: op_inv = second_op;
      3'd4: op_inv = !second_op;
      default: op_inv = 1'b0;
    endcase
  end

  assign element_end = (element_down ? addr == '0 : addr == LAST_ADDR)
                       && (second_op || !element_two_ops);
  assign run_end = element_end && element == LAST_ELEMENT && background == 2'd3;

  // The sequencer's registers hold from the end of a run to the next start,
  // which covers the whole of normal operation. Like every gate on registers
  // with an asynchronous reset, this one also opens in reset, so that a
  // simulation that starts with the reset already low still resets them at
  // the first clock edge.
  logic run_clk;

  psw_clock_gate u_run_gate (
    .clk     (clk),
    .en      (phase != IDLE || start || !rst_n),
    .test_en (test_en),
    .gclk    (run_clk)
  );

  // Phase and position
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      background <= '0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          phase <= OPEN;
          count <= '0;
          background <= '0;
          element <= '0;
          second_op <= 1'b0;
          addr <= '0;
          busy <= 1'b1;
          done <= 1'b0;
        end

        OPEN: begin
          count <= count + 3'd1;
          if (count == OPEN_END) begin
            phase <= RUN;
          end
        end

        RUN: begin
          if (run_end) begin
            phase <= CLOSE;
            count <= '0;
          end else if (element_end) begin
            second_op <= 1'b0;
            if (element == LAST_ELEMENT) begin
              element <= '0;
              background <= background + 2'd1;
              addr <= '0;
            end else begin
              element <= element + 3'd1;
              addr <= (element >= 3'd2) ? LAST_ADDR : '0;
            end
          end else if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            addr <= element_down ? addr - 1'b1 : addr + 1'b1;
          end
        end

        default: begin
          count <= count + 3'd1;
          if (count == CLOSE_END) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Broadcast command
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd <= '0;
    end else begin
      cmd.clear <= phase == OPEN && count == '0;
      cmd.en <= phase == OPEN || phase == RUN || (phase == CLOSE && count <= CLOSE_EN_END);
      cmd.men <= phase == RUN;
      cmd.wen <= phase == RUN && op_write;
      cmd.ren <= phase == RUN && !op_write;
      cmd.addr <= 9'(addr);
      cmd.bg <= background;
      cmd.inv <= op_inv;
    end
  end

  // Run length, saturating
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (phase == IDLE) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + BIST_CYCLES_W'(cycles != '1);
    end
  end

endmodule
