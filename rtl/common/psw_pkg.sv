// Shared sizes, configuration and BIST command types
package psw_pkg;

  localparam int SLICES = 4;

  localparam int CAND_W = 64;
  localparam int MV_W = 48;
  localparam int WREQ_W = 25;
  localparam int WB_W = 144;

  // BIST status as read over the ring
  localparam int BIST_FAIL_W = 20;
  localparam int BIST_CYCLES_W = 16;

  localparam int RING_LEN = 161;

  // Configuration as applied
  typedef struct packed {
    logic [7:0]  width_blocks;
    logic [7:0]  height_blocks;
    logic [31:0] ref_full_base;
    logic [31:0] ref_half_base;
    logic [31:0] ref_quarter_base;
    logic [15:0] pitch_full;
    logic [15:0] pitch_half;
    logic [15:0] pitch_quarter;
  } cfg_t;

  // One March operation, broadcast from a sequencer to its collars
  typedef struct packed {
    logic       clear;
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic [1:0] bg;
    logic       inv;
  } bist_cmd_t;

endpackage
