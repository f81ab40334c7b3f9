// -----------------------------------------------------------------------------
// brb_lane_pkg.sv  Formats and latencies of the lane arithmetic
// -----------------------------------------------------------------------------

package brb_lane_pkg;

  import brb_pkg::*;

  // ---------------------------------------------------------------------------
  // Pixel formats
  // ---------------------------------------------------------------------------

  // Level pixel, one half of a level memory word
  typedef struct packed {
    logic [RADIUS_BITS-1:0]      radius;
    logic [WEIGHT_BITS-1:0]      weight;
    logic [LEVEL_COLOR_BITS-1:0] blue;
    logic [LEVEL_COLOR_BITS-1:0] green;
    logic [LEVEL_COLOR_BITS-1:0] red;
  } level_pixel_t;

  localparam int LEVEL_WEIGHT_LSB = 3 * LEVEL_COLOR_BITS;
  localparam int LEVEL_RADIUS_LSB = LEVEL_WEIGHT_LSB + WEIGHT_BITS;

  // Parent of a fill, and the tile mean
  typedef struct packed {
    logic [RADIUS_BITS-1:0]      radius;
    logic [LEVEL_COLOR_BITS-1:0] blue;
    logic [LEVEL_COLOR_BITS-1:0] green;
    logic [LEVEL_COLOR_BITS-1:0] red;
  } parent_t;

  localparam int PARENT_BITS = RADIUS_BITS + 3 * LEVEL_COLOR_BITS;

  // ---------------------------------------------------------------------------
  // Pull sums of four pixels
  // ---------------------------------------------------------------------------

  localparam int SUM_WEIGHT_BITS = WEIGHT_BITS + 2;
  localparam int SUM_COLOR_BITS  = WEIGHT_BITS + LEVEL_COLOR_BITS + 2;
  localparam int SUM_RADIUS_BITS = WEIGHT_BITS + RADIUS_BITS + 2;

  // ---------------------------------------------------------------------------
  // Latencies in cycles
  // ---------------------------------------------------------------------------

  // The units are built for these values. Only DIVIDER_STEPS_PER_CYCLE may be
  // changed, and DIVIDER_LATENCY follows it.

  // Pipelines, from in_valid to out_valid
  localparam int PULL_SUM_LATENCY        = 2;
  localparam int DIVIDER_STEPS_PER_CYCLE = 2;
  localparam int DIVIDER_LATENCY         = (RADIUS_BITS + DIVIDER_STEPS_PER_CYCLE) / DIVIDER_STEPS_PER_CYCLE;
  localparam int FILL_LATENCY            = 2;
  localparam int BLEND_LATENCY           = FILL_LATENCY + 2;

  // Tile mean, from start to done
  localparam int MEAN_LATENCY = RADIUS_BITS + 3;

endpackage
