// -----------------------------------------------------------------------------
// brb_lane.sv  Lane partition: pyramid fill and blend of one tile
// -----------------------------------------------------------------------------

module brb_lane
  import brb_pkg::*;
  import brb_lane_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_data,
  output logic                  in_credit,
  output logic                  out_valid,
  output logic [COLOR_BITS-1:0] out_data,
  output logic                  out_last,
  input  logic                  out_credit,
  input  logic [COLOR_BITS-1:0] cfg_fill_color,
  output logic                  status_busy,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic                  rst_n_q;
  logic                  in_valid_q;
  logic [PIXEL_BITS-1:0] in_data_q;
  logic                  out_credit_q;
  logic [COLOR_BITS-1:0] cfg_fill_color_q;

  always_ff @(posedge clk) begin
    rst_n_q          <= rst_n;
    in_data_q        <= in_data;
    cfg_fill_color_q <= cfg_fill_color;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid_q   <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      out_credit_q <= out_credit;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic land_active;
  logic mean_active;
  logic fill_active;
  logic blend_active;
  logic land_clk;
  logic fill_clk;
  logic blend_clk;

  // Open in reset, because the flip-flops behind them reset synchronously
  brb_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (land_active || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  brb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (mean_active || fill_active || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  brb_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_active || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  // ---------------------------------------------------------------------------
  // Input buffer and phases
  // ---------------------------------------------------------------------------

  logic                  head_valid;
  logic [PIXEL_BITS-1:0] head_data;
  logic                  pop;
  logic                  pixel_accept;
  logic [11:0]           pixel_index;
  logic                  tile_start;
  logic                  pull_flush;
  logic                  pull_done;
  logic                  mean_start;
  logic                  mean_done;
  logic                  fill_start;
  logic                  fill_done;
  logic                  blend_start;

  brb_lane_input u_input (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .in_valid   (in_valid_q),
    .in_data    (in_data_q),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .in_credit  (in_credit)
  );

  brb_lane_phase u_phase (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .head_valid   (head_valid),
    .head_first   (head_data[PIXEL_FIRST]),
    .head_last    (head_data[PIXEL_LAST]),
    .pop          (pop),
    .pixel_accept (pixel_accept),
    .pixel_index  (pixel_index),
    .tile_start   (tile_start),
    .pull_flush   (pull_flush),
    .pull_done    (pull_done),
    .mean_start   (mean_start),
    .mean_done    (mean_done),
    .fill_start   (fill_start),
    .fill_done    (fill_done),
    .blend_start  (blend_start),
    .blend_done   (out_last),
    .land_active  (land_active),
    .mean_active  (mean_active),
    .fill_active  (fill_active),
    .blend_active (blend_active),
    .status_busy  (status_busy)
  );

  // ---------------------------------------------------------------------------
  // Land and pull
  // ---------------------------------------------------------------------------

  logic [7:0]                       land_level0_ce;
  logic [7:0]                       land_level0_we;
  logic [7:0]                       land_level0_address;
  logic [WORD_BITS-1:0]             land_level0_wdata;
  logic [1:0]                       land_level1_ce;
  logic [1:0]                       land_level1_we;
  logic [7:0]                       land_level1_address;
  logic [WORD_BITS-1:0]             land_level1_wdata;
  logic                             land_shared_ce;
  logic [7:0]                       land_shared_address;
  logic [WORD_BITS-1:0]             land_shared_wdata;
  logic [WORD_BITS-1:0]             level0_capture;
  logic [WORD_BITS-1:0]             level1_capture;
  logic [WORD_BITS-1:0]             shared_capture;
  logic                             queue_valid;
  pull_tag_t                        queue_tag;
  logic [3:0][LEVEL_PIXEL_BITS-1:0] queue_group;
  logic                             queue_pop;
  logic                             level_valid;
  pull_tag_t                        level_tag;
  logic [LEVEL_PIXEL_BITS-1:0]      level_pixel;
  logic [PARENT_BITS-1:0]           mean;

  brb_lane_land u_land (
    .clk            (clk),
    .land_clk       (land_clk),
    .rst_n          (rst_n_q),
    .pixel_accept   (pixel_accept),
    .pixel_data     (head_data[PIXEL_FIRST-1:0]),
    .pixel_index    (pixel_index),
    .pull_flush     (pull_flush),
    .level0_ce      (land_level0_ce),
    .level0_we      (land_level0_we),
    .level0_address (land_level0_address),
    .level0_wdata   (land_level0_wdata),
    .level0_capture (level0_capture),
    .queue_valid    (queue_valid),
    .queue_tag      (queue_tag),
    .queue_group    (queue_group),
    .queue_pop      (queue_pop),
    .level_valid    (level_valid),
    .level_tag      (level_tag),
    .level_pixel    (level_pixel)
  );

  brb_lane_pull_upper u_pull_upper (
    .clk            (clk),
    .land_clk       (land_clk),
    .rst_n          (rst_n_q),
    .pull_flush     (pull_flush),
    .tile_start     (tile_start),
    .fill_color     (cfg_fill_color_q),
    .level_valid    (level_valid),
    .level_tag      (level_tag),
    .level_pixel    (level_pixel),
    .level1_ce      (land_level1_ce),
    .level1_we      (land_level1_we),
    .level1_address (land_level1_address),
    .level1_wdata   (land_level1_wdata),
    .level1_capture (level1_capture),
    .shared_ce      (land_shared_ce),
    .shared_address (land_shared_address),
    .shared_wdata   (land_shared_wdata),
    .queue_valid    (queue_valid),
    .queue_tag      (queue_tag),
    .queue_group    (queue_group),
    .queue_pop      (queue_pop),
    .pull_done      (pull_done),
    .mean_start     (mean_start),
    .mean_done      (mean_done),
    .mean           (mean)
  );

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  logic [1:0]           fill_level1_ce;
  logic                 fill_level1_we;
  logic [7:0]           fill_level1_address;
  logic                 fill_shared_ce;
  logic                 fill_shared_we;
  logic [7:0]           fill_shared_address;
  logic [WORD_BITS-1:0] fill_wdata;

  brb_lane_fill_ctrl u_fill_ctrl (
    .clk            (clk),
    .fill_clk       (fill_clk),
    .rst_n          (rst_n_q),
    .fill_start     (fill_start),
    .fill_done      (fill_done),
    .mean_done      (mean_done),
    .mean           (mean),
    .level1_ce      (fill_level1_ce),
    .level1_we      (fill_level1_we),
    .level1_address (fill_level1_address),
    .level1_capture (level1_capture),
    .shared_ce      (fill_shared_ce),
    .shared_we      (fill_shared_we),
    .shared_address (fill_shared_address),
    .shared_capture (shared_capture),
    .wdata          (fill_wdata)
  );

  // ---------------------------------------------------------------------------
  // Blend and output
  // ---------------------------------------------------------------------------

  logic [7:0]            blend_level0_ce;
  logic [7:0]            blend_level0_address;
  logic [1:0]            blend_level1_ce;
  logic [7:0]            blend_level1_address;
  logic                  blend_shared_ce;
  logic [7:0]            blend_shared_address;
  logic                  space_available;
  logic                  issue;
  logic                  pixel_valid;
  logic [COLOR_BITS-1:0] pixel_color;
  logic                  pixel_last;

  brb_lane_blend_ctrl u_blend_ctrl (
    .clk              (clk),
    .blend_clk        (blend_clk),
    .rst_n            (rst_n_q),
    .blend_start      (blend_start),
    .space_available  (space_available),
    .issue            (issue),
    .level0_ce        (blend_level0_ce),
    .level0_address   (blend_level0_address),
    .level0_capture   (level0_capture),
    .level1_ce        (blend_level1_ce),
    .level1_address   (blend_level1_address),
    .level1_capture   (level1_capture),
    .shared_ce        (blend_shared_ce),
    .shared_address   (blend_shared_address),
    .shared_colors    ({shared_capture[LEVEL_PIXEL_BITS +: 3*LEVEL_COLOR_BITS],
                        shared_capture[3*LEVEL_COLOR_BITS-1:0]}),
    .pixel_valid      (pixel_valid),
    .pixel_color      (pixel_color),
    .pixel_last       (pixel_last)
  );

  brb_lane_output u_output (
    .clk              (clk),
    .blend_clk        (blend_clk),
    .rst_n            (rst_n_q),
    .issue            (issue),
    .space_available  (space_available),
    .pixel_valid      (pixel_valid),
    .pixel_color      (pixel_color),
    .pixel_last       (pixel_last),
    .credit_return    (out_credit_q),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last)
  );

  // ---------------------------------------------------------------------------
  // Level memory
  // ---------------------------------------------------------------------------

  brb_lane_memory u_memory (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .fill_active          (fill_active),
    .blend_active         (blend_active),
    .land_level0_ce       (land_level0_ce),
    .land_level0_we       (land_level0_we),
    .land_level0_address  (land_level0_address),
    .land_level0_wdata    (land_level0_wdata),
    .land_level1_ce       (land_level1_ce),
    .land_level1_we       (land_level1_we),
    .land_level1_address  (land_level1_address),
    .land_level1_wdata    (land_level1_wdata),
    .land_shared_ce       (land_shared_ce),
    .land_shared_address  (land_shared_address),
    .land_shared_wdata    (land_shared_wdata),
    .fill_level1_ce       (fill_level1_ce),
    .fill_level1_we       (fill_level1_we),
    .fill_level1_address  (fill_level1_address),
    .fill_shared_ce       (fill_shared_ce),
    .fill_shared_we       (fill_shared_we),
    .fill_shared_address  (fill_shared_address),
    .fill_wdata           (fill_wdata),
    .blend_level0_ce      (blend_level0_ce),
    .blend_level0_address (blend_level0_address),
    .blend_level1_ce      (blend_level1_ce),
    .blend_level1_address (blend_level1_address),
    .blend_shared_ce      (blend_shared_ce),
    .blend_shared_address (blend_shared_address),
    .level0_capture       (level0_capture),
    .level1_capture       (level1_capture),
    .shared_capture       (shared_capture)
  );

endmodule
