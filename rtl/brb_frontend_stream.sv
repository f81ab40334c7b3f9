// -----------------------------------------------------------------------------
// brb_frontend_stream.sv  One lane stream from beats to dispatched pixels
// -----------------------------------------------------------------------------

module brb_frontend_stream
  import brb_pkg::*;
#(
  localparam int BEAT_BITS = 4 * (COLOR_BITS + DEPTH_BITS)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   beat_accept,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic                   beat_last,
  output logic                   stream_ready,

  input  logic [15:0]            cfg_focus,
  input  logic [15:0]            cfg_weight_gain,
  input  logic [15:0]            cfg_radius_gain,
  input  logic [15:0]            cfg_radius_max,

  input  logic                   credit,
  output logic                   dispatch_valid,
  output logic [PIXEL_BITS-1:0]  dispatch_data
);

  localparam int INDEX_BITS = 6;

  // ---------------------------------------------------------------------------
  // Framing and holding
  // ---------------------------------------------------------------------------

  logic beat_keep;
  logic beat_cancel;
  logic discarding;
  logic buffer_full;

  brb_frontend_framing u_framing (
    .clk         (clk),
    .reset_n     (reset_n),
    .beat_accept (beat_accept),
    .beat_last   (beat_last),
    .beat_keep   (beat_keep),
    .beat_cancel (beat_cancel),
    .discarding  (discarding),
    .frame_error ()
  );

  // Discarded beats are taken even when the buffer is full
  assign stream_ready = discarding | ~buffer_full;

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic                 head_cancel;
  logic                 head_pop;

  brb_frontend_beat_buffer u_beat_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .write        (beat_keep),
    .write_data   (beat_data),
    .write_cancel (beat_cancel),
    .full         (buffer_full),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_cancel  (head_cancel)
  );

  // ---------------------------------------------------------------------------
  // Raster sequence
  // ---------------------------------------------------------------------------

  logic                  reserve_open;
  logic                  pipeline_busy;
  logic                  issue_emit;
  logic [15:0]           tile_focus;
  logic [15:0]           tile_weight_gain;
  logic [15:0]           tile_radius_gain;
  logic [15:0]           tile_radius_max;
  logic                  read_enable;
  logic [INDEX_BITS-1:0] read_address;
  logic                  slot_valid;
  logic [COLOR_BITS-1:0] slot_color;
  logic [DEPTH_BITS-1:0] slot_depth;
  logic [INDEX_BITS-1:0] slot_column;
  logic                  slot_row_first;
  logic                  slot_virtual;
  logic                  slot_emit;
  logic                  slot_edge_left;
  logic                  slot_edge_right;
  logic                  slot_pixel_first;
  logic                  slot_pixel_last;

  brb_frontend_sequence u_sequence (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_cancel      (head_cancel),
    .head_pop         (head_pop),
    .reserve_open     (reserve_open),
    .pipeline_busy    (pipeline_busy),
    .issue_emit       (issue_emit),
    .cfg_focus        (cfg_focus),
    .cfg_weight_gain  (cfg_weight_gain),
    .cfg_radius_gain  (cfg_radius_gain),
    .cfg_radius_max   (cfg_radius_max),
    .tile_focus       (tile_focus),
    .tile_weight_gain (tile_weight_gain),
    .tile_radius_gain (tile_radius_gain),
    .tile_radius_max  (tile_radius_max),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .slot_valid       (slot_valid),
    .slot_color       (slot_color),
    .slot_depth       (slot_depth),
    .slot_column      (slot_column),
    .slot_row_first   (slot_row_first),
    .slot_virtual     (slot_virtual),
    .slot_emit        (slot_emit),
    .slot_edge_left   (slot_edge_left),
    .slot_edge_right  (slot_edge_right),
    .slot_pixel_first (slot_pixel_first),
    .slot_pixel_last  (slot_pixel_last)
  );

  // ---------------------------------------------------------------------------
  // Row store
  // ---------------------------------------------------------------------------

  logic                  write_enable;
  logic [INDEX_BITS-1:0] write_address;
  logic [63:0]           write_data;
  logic [63:0]           read_data;

  brb_regfile_128x64 u_row_store (
    .clk         (clk),
    .reset       (!reset_n),
    .test_enable (test_enable),
    .ren         (read_enable),
    .raddr       ({1'b0, read_address}),
    .rdata       (read_data),
    .wen         (write_enable),
    .waddr       ({1'b0, write_address}),
    .wdata       (write_data)
  );

  // ---------------------------------------------------------------------------
  // Dilation
  // ---------------------------------------------------------------------------

  logic                  window_valid;
  logic                  dilated_valid;
  logic                  dilated_behind;
  logic [DEPTH_BITS-1:0] dilated_distance;
  logic [DEPTH_BITS-1:0] own_distance;
  logic [COLOR_BITS-1:0] dilated_color;
  logic                  dilated_first;
  logic                  dilated_last;

  brb_frontend_dilate u_dilate (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .slot_valid        (slot_valid),
    .slot_color        (slot_color),
    .slot_depth        (slot_depth),
    .slot_column       (slot_column),
    .slot_row_first    (slot_row_first),
    .slot_virtual      (slot_virtual),
    .slot_emit         (slot_emit),
    .slot_edge_left    (slot_edge_left),
    .slot_edge_right   (slot_edge_right),
    .slot_pixel_first  (slot_pixel_first),
    .slot_pixel_last   (slot_pixel_last),
    .tile_focus        (tile_focus),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .window_valid      (window_valid),
    .dilated_valid     (dilated_valid),
    .dilated_behind    (dilated_behind),
    .dilated_distance  (dilated_distance),
    .own_distance      (own_distance),
    .dilated_color     (dilated_color),
    .dilated_first     (dilated_first),
    .dilated_last      (dilated_last)
  );

  // ---------------------------------------------------------------------------
  // Weight and radius
  // ---------------------------------------------------------------------------

  logic                  product_valid;
  logic [PIXEL_BITS-1:0] product_pixel;

  brb_frontend_weight u_weight (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .dilated_valid     (dilated_valid),
    .dilated_behind    (dilated_behind),
    .dilated_distance  (dilated_distance),
    .own_distance      (own_distance),
    .dilated_color     (dilated_color),
    .dilated_first     (dilated_first),
    .dilated_last      (dilated_last),
    .tile_weight_gain  (tile_weight_gain),
    .tile_radius_gain  (tile_radius_gain),
    .tile_radius_max   (tile_radius_max),
    .product_valid     (product_valid),
    .product_pixel     (product_pixel)
  );

  assign pipeline_busy = slot_valid | window_valid | dilated_valid | product_valid;

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  brb_frontend_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .issue_emit     (issue_emit),
    .reserve_open   (reserve_open),
    .product_valid  (product_valid),
    .product_pixel  (product_pixel),
    .credit         (credit),
    .dispatch_valid (dispatch_valid),
    .dispatch_data  (dispatch_data)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  row_store_ports : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(read_enable && write_enable && (read_address == write_address)));

endmodule
