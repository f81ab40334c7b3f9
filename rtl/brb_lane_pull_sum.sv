// -----------------------------------------------------------------------------
// brb_lane_pull_sum.sv  Weighted sums of a 2 x 2 pixel group
// -----------------------------------------------------------------------------

module brb_lane_pull_sum
  import brb_pkg::*;
  import brb_lane_pkg::*;
#(
  parameter int TAG_BITS         = 1,
  parameter int SIGNIFICANT_BITS = LEVEL_COLOR_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [TAG_BITS-1:0]              in_tag,
  input  logic [3:0][LEVEL_PIXEL_BITS-1:0] in_pixels,
  output logic                             out_valid,
  output logic [TAG_BITS-1:0]              out_tag,
  output logic [SUM_WEIGHT_BITS-1:0]       sum_w,
  output logic [SUM_COLOR_BITS-1:0]        sum_r,
  output logic [SUM_COLOR_BITS-1:0]        sum_g,
  output logic [SUM_COLOR_BITS-1:0]        sum_b,
  output logic [SUM_RADIUS_BITS-1:0]       sum_radius
);

  // Colors with SIGNIFICANT_BITS below 12 have their low bits at zero (level 0)
  localparam int COLOR_SHIFT = LEVEL_COLOR_BITS - SIGNIFICANT_BITS;

  // Each product is cut into weight slices, which are summed over the four
  // pixels in the first cycle and joined in the second, so that either cycle
  // holds one short adder tree
  localparam int SLICE_BITS = 6;
  localparam int SLICES     = WEIGHT_BITS / SLICE_BITS;

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  if (COLOR_SHIFT > 0) begin : g_narrow
    for (genvar index = 0; index < 4; index++) begin : g_pixel
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
          in_valid |-> in_pixels[index][channel*LEVEL_COLOR_BITS +: COLOR_SHIFT] == '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sums by channel
  // ---------------------------------------------------------------------------

  // Channels 0 to 2 are the colors, channel 3 the radius
  logic [SUM_RADIUS_BITS-1:0] sum_q [0:3];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    localparam int WIDTH     = (channel == 3) ? RADIUS_BITS : SIGNIFICANT_BITS;
    localparam int SHIFT     = (channel == 3) ? 0 : COLOR_SHIFT;
    localparam int LSB       = (channel == 3) ? LEVEL_RADIUS_LSB : channel * LEVEL_COLOR_BITS + SHIFT;
    localparam int PART_BITS = WIDTH + SLICE_BITS + 2;
    localparam int SUM_BITS  = (channel == 3) ? SUM_RADIUS_BITS : SUM_COLOR_BITS;

    // Cycle 1: slice sums
    logic [PART_BITS-1:0] part   [0:SLICES-1];
    logic [PART_BITS-1:0] part_q [0:SLICES-1];

    always_comb begin
      for (int slice = 0; slice < SLICES; slice++) begin
        part[slice] = '0;
        for (int index = 0; index < 4; index++) begin
          part[slice] += PART_BITS'(in_pixels[index][LEVEL_WEIGHT_LSB + slice * SLICE_BITS +: SLICE_BITS])
                       * PART_BITS'(in_pixels[index][LSB +: WIDTH]);
        end
      end
    end

    always_ff @(posedge clk) begin
      part_q <= part;
    end

    // Cycle 2: full sum
    logic [SUM_BITS-1:0] total;

    always_comb begin
      total = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        total += SUM_BITS'(part_q[slice]) << (slice * SLICE_BITS + SHIFT);
      end
    end

    always_ff @(posedge clk) begin
      sum_q[channel] <= SUM_RADIUS_BITS'(total);
    end
  end

  // ---------------------------------------------------------------------------
  // Weight sum
  // ---------------------------------------------------------------------------

  logic [SUM_WEIGHT_BITS-1:0] weight_sum;
  logic [SUM_WEIGHT_BITS-1:0] weight_sum_q;

  always_comb begin
    weight_sum = '0;
    for (int index = 0; index < 4; index++) begin
      weight_sum += SUM_WEIGHT_BITS'(in_pixels[index][LEVEL_WEIGHT_LSB +: WEIGHT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    weight_sum_q <= weight_sum;
    sum_w        <= weight_sum_q;
  end

  assign sum_r      = SUM_COLOR_BITS'(sum_q[0]);
  assign sum_g      = SUM_COLOR_BITS'(sum_q[1]);
  assign sum_b      = SUM_COLOR_BITS'(sum_q[2]);
  assign sum_radius = sum_q[3];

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
      valid_q   <= in_valid;
      out_valid <= valid_q;
    end
    tag_q   <= in_tag;
    out_tag <= tag_q;
  end

endmodule
