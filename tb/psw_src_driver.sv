// Source stream driver: blocks in raster order, 32 beats each
module psw_src_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        src_valid,
  input  logic        src_ready,
  output logic [63:0] src_data,
  output logic        src_sof
);
  timeunit 1ns;
  timeprecision 1ps;

  import psw_tb_pkg::*;

  psw_beat_t current;
  bit offered = 0;

  initial begin
    src_valid = 0;
    src_data = '0;
    src_sof = 0;
    current.data = '0;
    current.sof = 0;
    current.frame = -1;

    forever begin
      @(negedge clk);
      if (source_flush) begin
        offered = 0;
        source_flush = 0;
      end

      // A beat once offered stays offered until it is taken
      if (!offered && source_beats.size() > 0 && !chance(src_gap_percent)) begin
        current = source_beats.pop_front();
        offered = 1;
      end
      src_valid = offered;
      src_sof = offered && current.sof;
      src_data = offered ? current.data : {next_random(), next_random()};

      @(posedge clk);
      if (src_valid && src_ready === 1'b1) begin
        if (!rst_n && port_checks_on)
          report_error("source: beat accepted during core reset");
        if (current.sof) begin
          readable_frames[current.frame] = 1;
          sof_accept_cycle = core_cycle;
          sof_accept_frame = current.frame;
        end else if (!second_beat_cycle.exists(current.frame)) begin
          second_beat_cycle[current.frame] = core_cycle;
        end
        offered = 0;
      end
    end
  end

endmodule
