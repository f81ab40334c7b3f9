// -----------------------------------------------------------------------------
// brb_pkg.sv  Sizes and field widths shared by every level
// -----------------------------------------------------------------------------

package brb_pkg;

  // Pyramid depth, 3 to 5
  localparam int PYRAMID_LEVELS = 3;

  // Tile geometry
  localparam int TILE_SIZE  = 64;
  localparam int CORE_FIRST = 8;
  localparam int CORE_LAST  = 55;
  localparam int LANES      = 4;

  // Credit loops
  localparam int LANE_CREDITS   = 8;
  localparam int GATHER_CREDITS = 8;

  // Dispatched pixel
  localparam int COLOR_BITS  = 30;
  localparam int WEIGHT_BITS = 12;
  localparam int RADIUS_BITS = 16;
  localparam int DEPTH_BITS  = 16;
  localparam int PIXEL_BITS  = 60;
  localparam int PIXEL_W_LSB      = 30;
  localparam int PIXEL_RADIUS_LSB = 42;
  localparam int PIXEL_FIRST      = 58;
  localparam int PIXEL_LAST       = 59;

  // Read-stream beat of four pixels, below the padding of TDATA
  localparam int READ_BEAT_BITS = 4 * (COLOR_BITS + DEPTH_BITS);

  // Pyramid word, two pixels of 64 bits
  localparam int LEVEL_COLOR_BITS = 12;
  localparam int LEVEL_PIXEL_BITS = 64;

endpackage
