// -----------------------------------------------------------------------------
// brb_lane_fill.sv  Fill of one level pixel from its parent
// -----------------------------------------------------------------------------

module brb_lane_fill
  import brb_pkg::*;
  import brb_lane_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [TAG_BITS-1:0]         in_tag,
  input  logic [LEVEL_PIXEL_BITS-1:0] in_pixel,
  input  logic [PARENT_BITS-1:0]      in_parent,
  output logic                        out_valid,
  output logic [TAG_BITS-1:0]         out_tag,
  output logic [LEVEL_PIXEL_BITS-1:0] out_pixel
);

  logic [WEIGHT_BITS-1:0] weight;
  level_pixel_t           filled;

  assign weight = in_pixel[LEVEL_WEIGHT_LSB +: WEIGHT_BITS];

  // ---------------------------------------------------------------------------
  // Weight, valid and tag
  // ---------------------------------------------------------------------------

  logic [WEIGHT_BITS-1:0] weight_q [1:FILL_LATENCY];
  logic                   valid_q  [1:FILL_LATENCY];
  logic [TAG_BITS-1:0]    tag_q    [1:FILL_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[1] <= in_valid;
    end
    weight_q[1] <= weight;
    tag_q[1]    <= in_tag;
  end

  for (genvar stage = 2; stage <= FILL_LATENCY; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[stage] <= 1'b0;
      end else begin
        valid_q[stage] <= valid_q[stage-1];
      end
      weight_q[stage] <= weight_q[stage-1];
      tag_q[stage]    <= tag_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  // Channels 0 to 2 are the colors, channel 3 the radius
  logic [RADIUS_BITS-1:0] filled_channel [0:3];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    localparam int WIDTH      = (channel == 3) ? RADIUS_BITS : LEVEL_COLOR_BITS;
    localparam int PIXEL_LSB  = (channel == 3) ? LEVEL_RADIUS_LSB : channel * LEVEL_COLOR_BITS;
    localparam int PARENT_LSB = channel * LEVEL_COLOR_BITS;
    localparam int SUM_BITS   = WIDTH + WEIGHT_BITS;

    // Cycle 1: v - P
    logic signed [WIDTH:0] difference_q;
    logic [WIDTH-1:0]      parent_q;

    always_ff @(posedge clk) begin
      difference_q <= {1'b0, in_pixel[PIXEL_LSB +: WIDTH]} - {1'b0, in_parent[PARENT_LSB +: WIDTH]};
      parent_q     <= in_parent[PARENT_LSB +: WIDTH];
    end

    // Cycle 2: P + (((v - P) * w + 2048) >> 12) as one sum. The result lies
    // between v and P, so the sum is exact modulo 2^(WIDTH + 12).
    logic signed [WEIGHT_BITS:0] weight_signed;
    logic signed [SUM_BITS-1:0]  product;
    logic        [SUM_BITS-1:0]  rounded;

    assign weight_signed = {1'b0, weight_q[1]};
    assign product       = difference_q * weight_signed;
    assign rounded       = product + {parent_q, 12'h800};

    always_ff @(posedge clk) begin
      filled_channel[channel] <= RADIUS_BITS'(rounded >> WEIGHT_BITS);
    end
  end

  always_comb begin
    filled.red    = filled_channel[0][LEVEL_COLOR_BITS-1:0];
    filled.green  = filled_channel[1][LEVEL_COLOR_BITS-1:0];
    filled.blue   = filled_channel[2][LEVEL_COLOR_BITS-1:0];
    filled.weight = weight_q[FILL_LATENCY];
    filled.radius = filled_channel[3];
  end

  assign out_pixel = filled;
  assign out_valid = valid_q[FILL_LATENCY];
  assign out_tag   = tag_q[FILL_LATENCY];

endmodule
