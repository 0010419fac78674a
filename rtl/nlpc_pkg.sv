// ============================================================================
// nlpc_pkg.sv          Shared sizes, pair table and codes
// ============================================================================

package nlpc_pkg;

  // Array sizes
  localparam int NUM_LANES   = 16;
  localparam int IN_SYMBOLS  = 32;
  localparam int WINDOW      = 17;
  localparam int HALF_WINDOW = 8;
  localparam int SYMBOL_BITS = 8;
  localparam int RESULT_BITS = 10;
  localparam int OUT_BITS    = 4 * RESULT_BITS;

  // Retained pairs, set at trial synthesis within 14 to 28
  localparam int MAX_PAIRS = 28;
  localparam int NUM_PAIRS = 20;

  // Ranked pair table: offsets m and n of each retained pair
  localparam int PAIR_M [MAX_PAIRS] = '{ 1, -1,  1,  2, -2,  3, -3,  4, -4,  4, -4,  4, -4,
                                         2, -2,  2, -2,  3, -3,  3, -3,  3, -3,  5, -5,  5, -5,  6};
  localparam int PAIR_N [MAX_PAIRS] = '{ 1, -1, -1,  1, -1,  2, -2,  2, -2,  3, -3,  4, -4,
                                        -1,  1,  2, -2,  1, -1, -1,  1,  3, -3,  1, -1,  3, -3,  2};

  // Coefficient set layout
  localparam int SCALE_BITS = 4;
  localparam int CODE_BITS  = 3;
  localparam int PAIR_BITS  = 2 * CODE_BITS;
  localparam int SET_BITS   = SCALE_BITS + PAIR_BITS * NUM_PAIRS;
  localparam int BEAT_BITS  = 32;
  localparam int COEF_BEATS = (SET_BITS + BEAT_BITS - 1) / BEAT_BITS;
  localparam int BEAT_INDEX_BITS = 3;

  // Pipeline
  localparam int TILE_STAGES      = 6;
  localparam int LATENCY          = TILE_STAGES + 3;
  localparam int SWAP_LAST_STAGE  = 6;

  // Scan
  localparam int SCAN_CHAINS = 19;

endpackage
