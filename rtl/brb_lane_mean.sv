// -----------------------------------------------------------------------------
// brb_lane_mean.sv  Weighted mean of the coarsest level
// -----------------------------------------------------------------------------

module brb_lane_mean
  import brb_pkg::*;
  import brb_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        acc_valid,
  input  logic [LEVEL_PIXEL_BITS-1:0] acc_pixel,
  input  logic                        start,
  input  logic [COLOR_BITS-1:0]       fill_color,
  output logic                        done,
  output logic [PARENT_BITS-1:0]      mean
);

  // Sized for the 256 pixels of the coarsest level at three levels
  localparam int TOTAL_BITS     = WEIGHT_BITS + 8;
  localparam int REMAINDER_BITS = TOTAL_BITS + 1;
  localparam int FILL_BITS      = COLOR_BITS / 3;

  typedef enum logic [1:0] {
    ACCUMULATE,
    PREPARE,
    DIVIDE,
    FINISHED
  } state_t;

  state_t                state;
  logic [3:0]            step;
  logic [TOTAL_BITS-1:0] total;
  level_pixel_t          pixel;

  assign pixel = acc_pixel;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Channels 0 to 2 are the colors, channel 3 the radius
  logic [RADIUS_BITS-1:0]             value     [0:3];
  logic [WEIGHT_BITS+RADIUS_BITS-1:0] product_q [0:3];
  logic [WEIGHT_BITS-1:0]             weight_q;
  logic                               product_valid_q;
  logic                               start_q;

  assign value[0] = RADIUS_BITS'(pixel.red);
  assign value[1] = RADIUS_BITS'(pixel.green);
  assign value[2] = RADIUS_BITS'(pixel.blue);
  assign value[3] = pixel.radius;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      product_q[channel] <= (WEIGHT_BITS+RADIUS_BITS)'(pixel.weight) * (WEIGHT_BITS+RADIUS_BITS)'(value[channel]);
    end
    weight_q <= pixel.weight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid_q <= 1'b0;
      start_q         <= 1'b0;
    end else begin
      product_valid_q <= acc_valid;
      start_q         <= start;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= ACCUMULATE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        ACCUMULATE: begin
          if (start_q) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
          step  <= '0;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'(RADIUS_BITS - 1)) begin
            state <= FINISHED;
            done  <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators, then restoring division in place
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      total <= '0;
    end else if (state == ACCUMULATE && product_valid_q) begin
      total <= total + TOTAL_BITS'(weight_q);
    end
  end

  logic [RADIUS_BITS-1:0] quotient [0:3];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    localparam int QUOTIENT_BITS = (channel == 3) ? RADIUS_BITS : LEVEL_COLOR_BITS;
    localparam int WORK_BITS     = REMAINDER_BITS + QUOTIENT_BITS;

    logic [WORK_BITS-1:0]      work;
    logic [REMAINDER_BITS-1:0] remainder;
    logic                      quotient_bit;

    brb_lane_div_step #(
      .WIDTH (REMAINDER_BITS)
    ) u_step (
      .remainder     (work[WORK_BITS-1 -: REMAINDER_BITS]),
      .next_bit      (work[QUOTIENT_BITS-1]),
      .divisor       ({total, 1'b0}),
      .remainder_out (remainder),
      .quotient_bit  (quotient_bit)
    );

    // The sum becomes 2N + T_W, and then the quotient enters at the bottom
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        work <= '0;
      end else begin
        case (state)
          ACCUMULATE: begin
            if (product_valid_q) begin
              work <= work + WORK_BITS'(product_q[channel]);
            end
          end
          PREPARE: begin
            work <= {work[WORK_BITS-2:0], 1'b0} + WORK_BITS'(total);
          end
          DIVIDE: begin
            if (int'(step) < QUOTIENT_BITS) begin
              work <= {remainder, work[QUOTIENT_BITS-2:0], quotient_bit};
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign quotient[channel] = RADIUS_BITS'(work[QUOTIENT_BITS-1:0]);
  end

  // ---------------------------------------------------------------------------
  // Mean, or the fill color of a tile without weight
  // ---------------------------------------------------------------------------

  parent_t result;

  always_comb begin
    if (total == '0) begin
      result.red    = {fill_color[0*FILL_BITS +: FILL_BITS], 2'b00};
      result.green  = {fill_color[1*FILL_BITS +: FILL_BITS], 2'b00};
      result.blue   = {fill_color[2*FILL_BITS +: FILL_BITS], 2'b00};
      result.radius = '0;
    end else begin
      result.red    = quotient[0][LEVEL_COLOR_BITS-1:0];
      result.green  = quotient[1][LEVEL_COLOR_BITS-1:0];
      result.blue   = quotient[2][LEVEL_COLOR_BITS-1:0];
      result.radius = quotient[3];
    end
  end

  assign mean = result;

endmodule
