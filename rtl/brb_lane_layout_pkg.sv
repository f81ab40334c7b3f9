// -----------------------------------------------------------------------------
// brb_lane_layout_pkg.sv  Level memory layout and pull tags
// -----------------------------------------------------------------------------

package brb_lane_layout_pkg;

  import brb_pkg::*;

  localparam int WORD_BITS = 2 * LEVEL_PIXEL_BITS;

  // Position of a pulled pixel
  typedef struct packed {
    logic [2:0] level;
    logic [4:0] row;
    logic [4:0] column;
  } pull_tag_t;

  localparam int PULL_TAG_BITS = $bits(pull_tag_t);

  // Word of a pixel pair of levels 2 to 4 in the shared macro
  function automatic logic [7:0] shared_word(input logic [2:0] level, input logic [3:0] row,
                                             input logic [2:0] pair);
    case (level)
      3'd2:    shared_word = {1'b0, row[3:0], pair[2:0]};
      3'd3:    shared_word = {3'b100, row[2:0], pair[1:0]};
      default: shared_word = {5'b10100, row[1:0], pair[0]};
    endcase
  endfunction

endpackage
