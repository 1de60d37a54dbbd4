// Shared sizes and schedule constants of the attention block.
package attn_pkg;

  // TILE DATAPATH
`ifdef ATTN_L32
  localparam int LANES        = 32;                 // INT8 x INT4 products per cycle in a tile
`else
  localparam int LANES        = 16;
`endif
  localparam int DIM          = 128;                // head dimension
  localparam int TOKEN_BEATS  = DIM / LANES;        // broadcast beats per token
  localparam int BEAT_BITS    = 4 * LANES;          // width of bc_k and bc_v
  localparam int HEADS        = 8;                  // query heads, one tile each

  // ACCUMULATOR FORMAT
  localparam int ACC_W        = 46;                 // sign, 21 integer and 24 fraction bits
  localparam int ACC_FRAC     = 24;

  // BROADCAST SCHEDULE
  localparam int V_LAG        = 32;                 // unstalled cycles from a token's K beat 0 to its V beat 0
  localparam int NEXT_K_GAP   = 120;                // least unstalled cycles from a step's last V beat to the next first K beat
  localparam int QLOAD_BEATS  = 1024 / (2 * BEAT_BITS);  // query load beats per tile
  localparam int HEADER_LEAD  = 20;                 // least cycles from result beat 1 to the first accumulator beat

  // SCAN
  localparam int TILE_CHAINS  = 10;
  localparam int TOP_CHAINS   = 20;
  localparam int SCAN_CHAINS  = TOP_CHAINS + HEADS * TILE_CHAINS;

endpackage
