// -----------------------------------------------------------------------------
// brb_lane_blend.sv  Blend of two filled levels by the radius
// -----------------------------------------------------------------------------

module brb_lane_blend
  import brb_pkg::*;
  import brb_lane_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            in_valid,
  input  logic [TAG_BITS-1:0]                             in_tag,
  input  logic [LEVEL_PIXEL_BITS-1:0]                     in_pixel,
  input  logic [PYRAMID_LEVELS-1:1][LEVEL_PIXEL_BITS-1:0] in_filled,
  output logic                                            out_valid,
  output logic [TAG_BITS-1:0]                             out_tag,
  output logic [COLOR_BITS-1:0]                           out_color
);

  localparam int LEVELS       = PYRAMID_LEVELS;
  localparam int LEVEL_BITS   = 3;
  localparam int CHANNEL_BITS = LEVEL_COLOR_BITS;
  localparam int OUTPUT_BITS  = COLOR_BITS / 3;

  // Colors of a pixel as three channels
  typedef logic [2:0][CHANNEL_BITS-1:0] color_t;

  // ---------------------------------------------------------------------------
  // Cycles 1 and 2: level-0 fill from level 1
  // ---------------------------------------------------------------------------

  parent_t                     level_one;
  logic                        filled_valid;
  logic [TAG_BITS-1:0]         filled_tag;
  logic [LEVEL_PIXEL_BITS-1:0] filled_pixel;
  logic [RADIUS_BITS-1:0]      filled_radius;

  assign level_one = {in_filled[1][LEVEL_RADIUS_LSB +: RADIUS_BITS], in_filled[1][LEVEL_WEIGHT_LSB-1:0]};

  brb_lane_fill #(
    .TAG_BITS (TAG_BITS)
  ) u_fill (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_pixel  (in_pixel),
    .in_parent (level_one),
    .out_valid (filled_valid),
    .out_tag   (filled_tag),
    .out_pixel (filled_pixel)
  );

  assign filled_radius = filled_pixel[LEVEL_RADIUS_LSB +: RADIUS_BITS];

  // Level colors in step with F0, which takes index 0
  color_t level_color   [0:LEVELS-1];
  color_t level_color_q [1:FILL_LATENCY][1:LEVELS-1];

  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    always_ff @(posedge clk) begin
      level_color_q[1][level] <= in_filled[level][LEVEL_WEIGHT_LSB-1:0];
    end

    for (genvar stage = 2; stage <= FILL_LATENCY; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        level_color_q[stage][level] <= level_color_q[stage-1][level];
      end
    end

    assign level_color[level] = level_color_q[FILL_LATENCY][level];
  end

  assign level_color[0] = filled_pixel[LEVEL_WEIGHT_LSB-1:0];

  // ---------------------------------------------------------------------------
  // Cycle 3: levels around the filled radius
  // ---------------------------------------------------------------------------

  localparam logic [RADIUS_BITS-1:0] POSITION_MAX = RADIUS_BITS'(256 * (LEVELS - 1));

  logic                  beyond;
  logic [LEVEL_BITS-1:0] lower;
  logic [7:0]            fraction;
  color_t                color_a;
  color_t                color_b;

  assign beyond   = filled_radius >= POSITION_MAX;
  assign lower    = beyond ? LEVEL_BITS'(LEVELS - 1) : filled_radius[8 +: LEVEL_BITS];
  assign fraction = beyond ? 8'd0 : filled_radius[7:0];

  always_comb begin
    color_a = level_color[0];
    color_b = level_color[0];
    for (int level = 0; level < LEVELS; level++) begin
      if (int'(lower) == level) begin
        color_a = level_color[level];
        color_b = level_color[(level == LEVELS - 1) ? level : level + 1];
      end
    end
  end

  logic signed [CHANNEL_BITS:0]   step_q    [0:2];
  logic        [CHANNEL_BITS-1:0] color_a_q [0:2];
  logic        [7:0]              fraction_q;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      step_q[channel]    <= {1'b0, color_b[channel]} - {1'b0, color_a[channel]};
      color_a_q[channel] <= color_a[channel];
    end
    fraction_q <= fraction;
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: blend, round to 10 bits and clamp
  // ---------------------------------------------------------------------------

  // min(1023, (O + 2) >> 2) with O = A + (((B - A) * f + 128) >> 8) is the
  // single sum ((B - A) * f + 256 A + 640) >> 10, which lies in 0 to 1024
  localparam int BLEND_BITS = CHANNEL_BITS + 9;

  logic signed [8:0]           fraction_signed;
  logic [2:0][OUTPUT_BITS-1:0] blended;

  assign fraction_signed = {1'b0, fraction_q};

  for (genvar channel = 0; channel < 3; channel++) begin : g_blend
    logic signed [BLEND_BITS-1:0] product;
    logic        [BLEND_BITS-1:0] total;

    assign product = step_q[channel] * fraction_signed;
    assign total   = product + {1'b0, color_a_q[channel], 8'd0} + BLEND_BITS'(640);

    assign blended[channel] = total[BLEND_BITS-1] ? {OUTPUT_BITS{1'b1}} : total[BLEND_BITS-2 -: OUTPUT_BITS];
  end

  always_ff @(posedge clk) begin
    out_color <= blended;
  end

  // ---------------------------------------------------------------------------
  // Valid and tag
  // ---------------------------------------------------------------------------

  logic                valid_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= filled_valid;
      out_valid <= valid_q;
    end
    tag_q   <= filled_tag;
    out_tag <= tag_q;
  end

endmodule
