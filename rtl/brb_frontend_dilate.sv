// -----------------------------------------------------------------------------
// brb_frontend_dilate.sv  Row store update, 3x3 depth minimum, distances
// -----------------------------------------------------------------------------

module brb_frontend_dilate
  import brb_pkg::*;
#(
  localparam int INDEX_BITS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   slot_valid,
  input  logic [COLOR_BITS-1:0]  slot_color,
  input  logic [DEPTH_BITS-1:0]  slot_depth,
  input  logic [INDEX_BITS-1:0]  slot_column,
  input  logic                   slot_row_first,
  input  logic                   slot_virtual,
  input  logic                   slot_emit,
  input  logic                   slot_edge_left,
  input  logic                   slot_edge_right,
  input  logic                   slot_pixel_first,
  input  logic                   slot_pixel_last,

  input  logic [15:0]            tile_focus,

  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63 and 62 of a row word are written 0 and never read
  input  logic [63:0]            read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   write_enable,
  output logic [INDEX_BITS-1:0]  write_address,
  output logic [63:0]            write_data,

  output logic                   window_valid,
  output logic                   dilated_valid,
  output logic                   dilated_behind,
  output logic [DEPTH_BITS-1:0]  dilated_distance,
  output logic [DEPTH_BITS-1:0]  own_distance,
  output logic [COLOR_BITS-1:0]  dilated_color,
  output logic                   dilated_first,
  output logic                   dilated_last
);

  localparam logic [DEPTH_BITS-1:0] DEPTH_FAR = '1;

  // ---------------------------------------------------------------------------
  // Row word
  // ---------------------------------------------------------------------------

  // Positions outside the tile read as the farthest depth, which leaves every
  // minimum unchanged. Row 0 is not read, and its column minima go unused,
  // because no slot of row 0 emits a pixel.
  logic [COLOR_BITS-1:0] above_color;
  logic [DEPTH_BITS-1:0] above_depth;
  logic [DEPTH_BITS-1:0] above_pair_min;
  logic [DEPTH_BITS-1:0] upper_depth;
  logic [DEPTH_BITS-1:0] own_depth;
  logic [DEPTH_BITS-1:0] column_min;
  logic [DEPTH_BITS-1:0] pair_min;

  assign above_color    = read_data[29:0];
  assign above_depth    = read_data[45:30];
  assign above_pair_min = read_data[61:46];

  assign upper_depth = slot_row_first ? DEPTH_FAR : above_depth;
  assign own_depth   = slot_virtual ? DEPTH_FAR : slot_depth;

  assign column_min = (above_pair_min < own_depth) ? above_pair_min : own_depth;
  assign pair_min   = (upper_depth < slot_depth) ? upper_depth : slot_depth;

  // Written back in the cycle of the read data, one column behind the read
  assign write_enable  = slot_valid & ~slot_virtual;
  assign write_address = slot_column;
  assign write_data    = {2'b00, pair_min, slot_depth, slot_color};

  // ---------------------------------------------------------------------------
  // Window taps
  // ---------------------------------------------------------------------------

  // Three column minima and two row words, shifted once per slot
  logic                  window_clk;
  logic [DEPTH_BITS-1:0] column_min_right;
  logic [DEPTH_BITS-1:0] column_min_centre;
  logic [DEPTH_BITS-1:0] column_min_left;
  logic [COLOR_BITS-1:0] tap_color_right;
  logic [COLOR_BITS-1:0] tap_color_centre;
  logic [DEPTH_BITS-1:0] tap_depth_right;
  logic [DEPTH_BITS-1:0] tap_depth_centre;
  logic                  window_emit;
  logic                  window_edge_left;
  logic                  window_edge_right;
  logic                  window_first;
  logic                  window_last;

  brb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    column_min_right  <= column_min;
    column_min_centre <= column_min_right;
    column_min_left   <= column_min_centre;
    tap_color_right   <= above_color;
    tap_color_centre  <= tap_color_right;
    tap_depth_right   <= above_depth;
    tap_depth_centre  <= tap_depth_right;
    window_emit       <= slot_emit;
    window_edge_left  <= slot_edge_left;
    window_edge_right <= slot_edge_right;
    window_first      <= slot_pixel_first;
    window_last       <= slot_pixel_last;
  end

  // ---------------------------------------------------------------------------
  // Window minimum
  // ---------------------------------------------------------------------------

  logic [DEPTH_BITS-1:0] left;
  logic [DEPTH_BITS-1:0] right;
  logic [DEPTH_BITS-1:0] window_min;

  assign left  = window_edge_left ? DEPTH_FAR : column_min_left;
  assign right = window_edge_right ? DEPTH_FAR : column_min_right;

  always_comb begin
    if ((left <= column_min_centre) && (left <= right))
      window_min = left;
    else if (column_min_centre <= right)
      window_min = column_min_centre;
    else
      window_min = right;
  end

  logic dilated_clk;

  brb_clock_gate u_dilated_gate (
    .clk         (clk),
    .enable      ((window_valid & window_emit) | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (dilated_clk)
  );

  // Distances from the focal plane are taken here, so that the next stage
  // holds the multipliers alone.
  logic                  behind;
  logic [DEPTH_BITS-1:0] distance;
  logic [DEPTH_BITS-1:0] own_depth_distance;

  assign behind             = window_min > tile_focus;
  assign distance           = window_min - tile_focus;
  assign own_depth_distance = (tap_depth_centre >= tile_focus) ? (tap_depth_centre - tile_focus)
                                                               : (tile_focus - tap_depth_centre);

  always_ff @(posedge dilated_clk) begin
    dilated_behind   <= behind;
    dilated_distance <= distance;
    own_distance     <= own_depth_distance;
    dilated_color    <= tap_color_centre;
    dilated_first    <= window_first;
    dilated_last     <= window_last;
  end

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid  <= 1'b0;
      dilated_valid <= 1'b0;
    end else begin
      window_valid  <= slot_valid;
      dilated_valid <= window_valid & window_emit;
    end
  end

endmodule
