// Shared constants, the lane FIFO entry and the sequencer-to-bank controls
package tmux_pkg;

  localparam int PAGES = 32;

  // Reset values of the staged configuration
  localparam logic [4:0] DEPTH_RESET = 5'd8;
  localparam logic [11:0] ORBIT_RESET = 12'd3564;
  localparam logic [63:0] ORDER_RESET = 64'hFEDC_BA98_7654_3210;

  // Lane FIFO entry, most significant field first. The lane front end leaves gap low, and the
  // FIFO sets it on the first entry that it writes after losing a push.
  localparam int ENTRY_BITS = 89;

  typedef struct packed {
    logic gap;
    logic [2:0] mask;
    logic [3:0] sector;
    logic crc_ok;
    logic last;
    logic has_candidate;
    logic [1:0] rank;
    logic [11:0] crossing;
    logic [63:0] candidate;
  } fifo_entry_t;

  // Sequencer to every bank, all driven from flops
  typedef struct packed {
    logic snapshot_load;
    logic advance;
    logic resync;
    logic running;
    logic crossing_empty;
    logic read_issue;
    logic read_lane;
    logic [1:0] read_rank;
    logic lane_load;
    logic [4:0] read_page;
    logic [4:0] next_page;
    logic window_valid;
    logic read_crossing_new;
    logic [11:0] read_crossing;
    logic [11:0] orbit;
    logic [11:0] orbit_minus_read;
    logic [11:0] late_start;
  } bank_control_t;

endpackage
