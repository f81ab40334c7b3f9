// -----------------------------------------------------------------------------
// brb_frontend_sequence.sv  Raster order and row reads of a lane stream
// -----------------------------------------------------------------------------

module brb_frontend_sequence
  import brb_pkg::*;
#(
  localparam int BEAT_BITS  = 4 * (COLOR_BITS + DEPTH_BITS),
  localparam int INDEX_BITS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   head_valid,
  input  logic [BEAT_BITS-1:0]   head_data,
  input  logic                   head_cancel,
  output logic                   head_pop,

  input  logic                   reserve_open,
  input  logic                   pipeline_busy,
  output logic                   issue_emit,

  input  logic [15:0]            cfg_focus,
  input  logic [15:0]            cfg_weight_gain,
  input  logic [15:0]            cfg_radius_gain,
  input  logic [15:0]            cfg_radius_max,
  output logic [15:0]            tile_focus,
  output logic [15:0]            tile_weight_gain,
  output logic [15:0]            tile_radius_gain,
  output logic [15:0]            tile_radius_max,

  output logic                   read_enable,
  output logic [INDEX_BITS-1:0]  read_address,

  output logic                   slot_valid,
  output logic [COLOR_BITS-1:0]  slot_color,
  output logic [DEPTH_BITS-1:0]  slot_depth,
  output logic [INDEX_BITS-1:0]  slot_column,
  output logic                   slot_row_first,
  output logic                   slot_virtual,
  output logic                   slot_emit,
  output logic                   slot_edge_left,
  output logic                   slot_edge_right,
  output logic                   slot_pixel_first,
  output logic                   slot_pixel_last
);

  localparam int PIXEL_IN_BITS = COLOR_BITS + DEPTH_BITS;
  localparam int LAST_INDEX    = TILE_SIZE - 1;

  // Rows 64 and 65 flush a complete tile. Row 64 reads the register file alone
  // to emit row 63, and the single slot of row 65 emits pixel (63, 63).
  localparam logic [6:0] ROW_FINAL = 7'd65;

  logic [INDEX_BITS-1:0]    column;
  logic [6:0]               row;
  logic                     flushing;
  logic                     tile_start;
  logic                     emits;
  logic                     skip_cancel;
  logic                     issue;
  logic [PIXEL_IN_BITS-1:0] pixel;

  // ---------------------------------------------------------------------------
  // Slot issue
  // ---------------------------------------------------------------------------

  // Slot (x, y) emits pixel (x - 1, y - 1), or pixel (63, y - 2) when x is 0,
  // because a pixel's window is complete once the pixel below and to the right
  // of it has arrived.
  assign flushing    = row[6];
  assign tile_start  = (row == 7'd0) && (column == '0);
  assign emits       = ((row != 7'd0) && (column != '0)) || ((column == '0) && (row >= 7'd2));
  assign skip_cancel = ~flushing & head_valid & head_cancel;

  // The first pixel of a tile waits for the pipeline to drain, because the
  // stages behind it still use the previous tile's copy of the settings.
  always_comb begin
    if (flushing)
      issue = reserve_open;
    else
      issue = head_valid & ~head_cancel & (~emits | reserve_open) & (~tile_start | ~pipeline_busy);
  end

  assign issue_emit   = issue & emits;
  assign head_pop     = skip_cancel | (issue & ~flushing & (column[1:0] == 2'd3));
  assign read_enable  = issue & (row != 7'd0) & (row != ROW_FINAL);
  assign read_address = column;
  assign pixel        = head_data[column[1:0]*PIXEL_IN_BITS +: PIXEL_IN_BITS];

  // ---------------------------------------------------------------------------
  // Raster position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column     <= '0;
      row        <= '0;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
      if (skip_cancel) begin
        column <= '0;
        row    <= '0;
      end else if (issue) begin
        if (row == ROW_FINAL) begin
          row <= '0;
        end else if (column == INDEX_BITS'(LAST_INDEX)) begin
          column <= '0;
          row    <= row + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot register
  // ---------------------------------------------------------------------------

  logic slot_clk;

  brb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_color       <= pixel[COLOR_BITS-1:0];
    slot_depth       <= pixel[PIXEL_IN_BITS-1:COLOR_BITS];
    slot_column      <= column;
    slot_row_first   <= (row == 7'd0);
    slot_virtual     <= flushing;
    slot_emit        <= emits;
    slot_edge_left   <= (column == INDEX_BITS'(1));
    slot_edge_right  <= (column == '0);
    slot_pixel_first <= (row == 7'd1) && (column == INDEX_BITS'(1));
    slot_pixel_last  <= (row == ROW_FINAL);
  end

  // ---------------------------------------------------------------------------
  // Tile copy of the settings
  // ---------------------------------------------------------------------------

  logic tile_clk;

  brb_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      ((issue & tile_start) | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_focus       <= cfg_focus;
    tile_weight_gain <= cfg_weight_gain;
    tile_radius_gain <= cfg_radius_gain;
    tile_radius_max  <= cfg_radius_max;
  end

endmodule
