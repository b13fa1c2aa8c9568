// Shared sizes, field positions and pipeline latencies of kohuhu-ref.
package kohuhu_pkg;

  // SIZES
  localparam int LANES         = 2;
  localparam int DIES          = 8;
  localparam int PIXEL_BITS    = 8;
  localparam int TILE_BEATS    = 1024;     // input beats per tile, all dies
  localparam int DIE_BEATS     = 128;      // input beats per die
  localparam int POSITIONS     = 1024;
  localparam int RESULT_BEATS  = 512;      // two positions per beat
  localparam int K_BITS        = 16;       // unsigned 8.8

  // RESULT FIELDS (one position, 48 bits)
  localparam int MEAN_LSB      = 0;        // unsigned 8.4
  localparam int MEAN_BITS     = 12;
  localparam int VAR_LSB       = 12;       // unsigned 14.4
  localparam int VAR_BITS      = 18;
  localparam int COUNT_LSB     = 30;
  localparam int COUNT_BITS    = 4;
  localparam int MASK_LSB      = 34;
  localparam int FIELD_BITS    = 42;       // mean, variance, count and mask
  localparam int TILE_START_BIT = 42;      // set in the even half of beat 0 only
  localparam int POSITION_BITS = 48;

  // LANE INTERFACE
  localparam int TAG_WIDTH     = 1 + $clog2(POSITIONS / LANES);  // {mask write half, pair index}
  localparam int LANE_MASK_LATENCY   = 8;  // edges from the L0 load to the mask output load
  localparam int LANE_RESULT_LATENCY = 14; // edges from the L0 load to the result output load

endpackage
