// Mackenzie-SRP sizes and constants
package srp_pkg;

  localparam int LANES = 4;
  localparam int CHANNELS = 32;
  localparam int BINS = 64;
  localparam int POSITIONS = 64;
  localparam int SPEEDS = 4;
  localparam int GROUP_CHANNELS = 2 * LANES;
  localparam int GROUPS = CHANNELS / GROUP_CHANNELS;
  localparam int WINDOW_CYCLES = BINS * POSITIONS * GROUPS;
  localparam int MACROS = 9;

  // Configuration write kinds on the cf_ chain
  localparam logic [1:0] CF_COEFFICIENT = 2'd0;
  localparam logic [1:0] CF_BIN_BASE = 2'd1;
  localparam logic [1:0] CF_DELAY = 2'd2;

  // Bits of the BIST status word
  localparam int FAIL_COND = 0;
  localparam int FAIL_TILE = 4;
  localparam int FAIL_MAP = 8;

endpackage
