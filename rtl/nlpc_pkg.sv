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
  localparam int NUM_PAIRS = 17;

  // Ranked pair table: offset m of each retained pair
  function automatic int pair_m(input int rank);
    case (rank)
       0:      return  1;
       1:      return -1;
       2:      return  1;
       3:      return  2;
       4:      return -2;
       5:      return  3;
       6:      return -3;
       7:      return  4;
       8:      return -4;
       9:      return  4;
      10:      return -4;
      11:      return  4;
      12:      return -4;
      13:      return  2;
      14:      return -2;
      15:      return  2;
      16:      return -2;
      17:      return  3;
      18:      return -3;
      19:      return  3;
      20:      return -3;
      21:      return  3;
      22:      return -3;
      23:      return  5;
      24:      return -5;
      25:      return  5;
      26:      return -5;
      27:      return  6;
      default: return 0;
    endcase
  endfunction

  // Ranked pair table: offset n of each retained pair
  function automatic int pair_n(input int rank);
    case (rank)
       0:      return  1;
       1:      return -1;
       2:      return -1;
       3:      return  1;
       4:      return -1;
       5:      return  2;
       6:      return -2;
       7:      return  2;
       8:      return -2;
       9:      return  3;
      10:      return -3;
      11:      return  4;
      12:      return -4;
      13:      return -1;
      14:      return  1;
      15:      return  2;
      16:      return -2;
      17:      return  1;
      18:      return -1;
      19:      return -1;
      20:      return  1;
      21:      return  3;
      22:      return -3;
      23:      return  1;
      24:      return -1;
      25:      return  3;
      26:      return -3;
      27:      return  2;
      default: return 0;
    endcase
  endfunction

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
