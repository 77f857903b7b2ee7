// Mackenzie-SRP sizes and constants
`ifndef SRP_LANES
`define SRP_LANES 2
`endif

package srp_pkg;

  // Multiply lanes a tile, chosen at build time (make LANES=4)
  localparam int LANES = `SRP_LANES;
  localparam int CHANNELS = 32;
  localparam int BINS = 64;
  localparam int POSITIONS = 64;
  localparam int SPEEDS = 4;
  localparam int MACROS = 9;

  // Channel groups, G of them for each (candidate, bin), one a cycle
  localparam int GROUP_CHANNELS = 2 * LANES;
  localparam int GROUPS = CHANNELS / GROUP_CHANNELS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Delay table rows of eight delays, four for each candidate
  localparam int ROW_CHANNELS = 8;
  localparam int ROWS = CHANNELS / ROW_CHANNELS;
  localparam int ROW_GROUPS = GROUPS / ROWS;
  localparam int ROW_GROUP_BITS = $clog2(ROW_GROUPS);

  // Steering schedule
  localparam int BIN_CYCLES = POSITIONS * GROUPS;
  localparam int BIN_CYCLE_BITS = $clog2(BIN_CYCLES);
  localparam int WINDOW_CYCLES = BINS * BIN_CYCLES;
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);

  // Configuration write kinds on the cf_ chain
  localparam logic [1:0] CF_COEFFICIENT = 2'd0;
  localparam logic [1:0] CF_BIN_BASE = 2'd1;
  localparam logic [1:0] CF_DELAY = 2'd2;

  // Bits of the BIST status word
  localparam int FAIL_COND = 0;
  localparam int FAIL_TILE = 4;
  localparam int FAIL_MAP = 8;

endpackage
