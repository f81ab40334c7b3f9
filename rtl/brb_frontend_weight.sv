// -----------------------------------------------------------------------------
// brb_frontend_weight.sv  Validity weight and blur radius of a pixel
// -----------------------------------------------------------------------------

module brb_frontend_weight
  import brb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   dilated_valid,
  input  logic                   dilated_behind,
  input  logic [DEPTH_BITS-1:0]  dilated_distance,
  input  logic [DEPTH_BITS-1:0]  own_distance,
  input  logic [COLOR_BITS-1:0]  dilated_color,
  input  logic                   dilated_first,
  input  logic                   dilated_last,

  input  logic [15:0]            tile_weight_gain,
  input  logic [15:0]            tile_radius_gain,
  input  logic [15:0]            tile_radius_max,

  output logic                   product_valid,
  output logic [PIXEL_BITS-1:0]  product_pixel
);

  localparam logic [WEIGHT_BITS-1:0] WEIGHT_FULL = '1;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each 16 x 16 product is split into four 16 x 4 products by the nibbles of
  // the gain, because one 16 x 8 product alone takes most of the period at SS.
  localparam int NIBBLES      = 4;
  localparam int PARTIAL_BITS = 20;

  logic [PARTIAL_BITS-1:0] weight_partial [NIBBLES];
  logic [PARTIAL_BITS-1:0] radius_partial [NIBBLES];

  always_comb begin
    for (int nibble = 0; nibble < NIBBLES; nibble++) begin
      weight_partial[nibble] = dilated_distance * tile_weight_gain[4*nibble +: 4];
      radius_partial[nibble] = own_distance * tile_radius_gain[4*nibble +: 4];
    end
  end

  logic                    product_clk;
  logic                    product_behind;
  logic [PARTIAL_BITS-1:0] weight_product [NIBBLES];
  logic [PARTIAL_BITS-1:0] radius_product [NIBBLES];
  logic [COLOR_BITS-1:0]   product_color;
  logic                    product_first;
  logic                    product_last;

  brb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (dilated_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_behind <= dilated_behind;
    weight_product <= weight_partial;
    radius_product <= radius_partial;
    product_color  <= dilated_color;
    product_first  <= dilated_first;
    product_last   <= dilated_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= dilated_valid;
  end

  // ---------------------------------------------------------------------------
  // Sums and limits
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  // Bits below 2^8 only carry into the result
  logic [31:0]             weight_sum;
  logic [31:0]             radius_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WEIGHT_BITS-1:0]  weight;
  logic [RADIUS_BITS-1:0]  radius;

  assign weight_sum = {12'd0, weight_product[0]} + {8'd0, weight_product[1], 4'd0}
                    + {4'd0, weight_product[2], 8'd0} + {weight_product[3], 12'd0};
  assign radius_sum = {12'd0, radius_product[0]} + {8'd0, radius_product[1], 4'd0}
                    + {4'd0, radius_product[2], 8'd0} + {radius_product[3], 12'd0};

  always_comb begin
    if (!product_behind)
      weight = '0;
    else if (weight_sum[31:WEIGHT_BITS+8] != '0)
      weight = WEIGHT_FULL;
    else
      weight = weight_sum[WEIGHT_BITS+7:8];
  end

  always_comb begin
    if ((radius_sum[31:RADIUS_BITS+8] != '0) || (radius_sum[RADIUS_BITS+7:8] > tile_radius_max))
      radius = tile_radius_max;
    else
      radius = radius_sum[RADIUS_BITS+7:8];
  end

  assign product_pixel = {product_last, product_first, radius, weight, product_color};

endmodule
