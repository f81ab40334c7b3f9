// -----------------------------------------------------------------------------
// brb_lane_divider.sv  Rounded quotients of one pull
// -----------------------------------------------------------------------------

module brb_lane_divider
  import brb_pkg::*;
  import brb_lane_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        in_valid,
  input  logic [TAG_BITS-1:0]         in_tag,
  input  logic [SUM_WEIGHT_BITS-1:0]  sum_w,
  input  logic [SUM_COLOR_BITS-1:0]   sum_r,
  input  logic [SUM_COLOR_BITS-1:0]   sum_g,
  input  logic [SUM_COLOR_BITS-1:0]   sum_b,
  input  logic [SUM_RADIUS_BITS-1:0]  sum_radius,
  output logic                        out_valid,
  output logic [TAG_BITS-1:0]         out_tag,
  output logic [LEVEL_PIXEL_BITS-1:0] out_pixel
);

  localparam int STEPS          = DIVIDER_STEPS_PER_CYCLE;
  localparam int LATENCY        = DIVIDER_LATENCY;
  localparam int REMAINDER_BITS = SUM_WEIGHT_BITS + 1;

  // ---------------------------------------------------------------------------
  // Input bounds
  // ---------------------------------------------------------------------------

  // A quotient fits its field only where N <= max * D, which every pull holds
  localparam logic [SUM_COLOR_BITS-1:0]  COLOR_MAX  = (1 << LEVEL_COLOR_BITS) - 1;
  localparam logic [SUM_RADIUS_BITS-1:0] RADIUS_MAX = (1 << RADIUS_BITS) - 1;

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> sum_r <= COLOR_MAX * SUM_COLOR_BITS'(sum_w)
              && sum_g <= COLOR_MAX * SUM_COLOR_BITS'(sum_w)
              && sum_b <= COLOR_MAX * SUM_COLOR_BITS'(sum_w)
              && sum_radius <= RADIUS_MAX * SUM_RADIUS_BITS'(sum_w));

  // ---------------------------------------------------------------------------
  // Valid, tag and divisor
  // ---------------------------------------------------------------------------

  logic                       valid_q   [1:LATENCY];
  logic [TAG_BITS-1:0]        tag_q     [1:LATENCY];
  logic [SUM_WEIGHT_BITS-1:0] divisor_q [1:LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[1] <= in_valid;
    end
    tag_q[1]     <= in_tag;
    divisor_q[1] <= sum_w;
  end

  for (genvar stage = 2; stage <= LATENCY; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        valid_q[stage] <= 1'b0;
      end else begin
        valid_q[stage] <= valid_q[stage-1];
      end
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  for (genvar stage = 2; stage < LATENCY; stage++) begin : g_divisor
    always_ff @(posedge clk) begin
      divisor_q[stage] <= divisor_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Long division, one channel each
  // ---------------------------------------------------------------------------

  // Channels 0 to 2 are the colors, channel 3 the radius
  logic [SUM_RADIUS_BITS-1:0] dividend [0:3];
  logic [RADIUS_BITS-1:0]     quotient [0:3];

  assign dividend[0] = SUM_RADIUS_BITS'(sum_r);
  assign dividend[1] = SUM_RADIUS_BITS'(sum_g);
  assign dividend[2] = SUM_RADIUS_BITS'(sum_b);
  assign dividend[3] = sum_radius;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    localparam int QUOTIENT_BITS = (channel == 3) ? RADIUS_BITS : LEVEL_COLOR_BITS;
    localparam int WORK_BITS     = REMAINDER_BITS + QUOTIENT_BITS;
    localparam int CYCLES        = (QUOTIENT_BITS + STEPS) / STEPS;

    // The remainder sits above the dividend bits still to be shifted in.
    // Quotient bits enter at the bottom as dividend bits leave at the top.
    logic [WORK_BITS-1:0] work   [0:QUOTIENT_BITS];
    logic [WORK_BITS-1:0] work_q [1:CYCLES-1];

    // Slot 0 forms 2N + D, so that floor((2N + D) / 2D) is the rounded quotient
    assign work[0] = {dividend[channel][WORK_BITS-2:0], 1'b0} + WORK_BITS'(sum_w);

    for (genvar slot = 1; slot <= QUOTIENT_BITS; slot++) begin : g_slot
      localparam int CYCLE = slot / STEPS + 1;

      logic [WORK_BITS-1:0]       work_in;
      logic [SUM_WEIGHT_BITS-1:0] divisor;
      logic [REMAINDER_BITS-1:0]  remainder;
      logic                       quotient_bit;

      if (slot % STEPS == 0) begin : g_registered
        assign work_in = work_q[CYCLE-1];
        assign divisor = divisor_q[CYCLE-1];
      end else if (CYCLE == 1) begin : g_first
        assign work_in = work[slot-1];
        assign divisor = sum_w;
      end else begin : g_chained
        assign work_in = work[slot-1];
        assign divisor = divisor_q[CYCLE-1];
      end

      brb_lane_div_step #(
        .WIDTH (REMAINDER_BITS)
      ) u_step (
        .remainder     (work_in[WORK_BITS-1 -: REMAINDER_BITS]),
        .next_bit      (work_in[QUOTIENT_BITS-1]),
        .divisor       ({divisor, 1'b0}),
        .remainder_out (remainder),
        .quotient_bit  (quotient_bit)
      );

      assign work[slot] = {remainder, work_in[QUOTIENT_BITS-2:0], quotient_bit};
    end

    // Cycle boundaries
    for (genvar cycle = 1; cycle < CYCLES; cycle++) begin : g_cycle
      always_ff @(posedge clk) begin
        work_q[cycle] <= work[cycle*STEPS-1];
      end
    end

    // Colors finish early and wait for the radius
    if (CYCLES < LATENCY) begin : g_delay
      logic [QUOTIENT_BITS-1:0] delay_q [CYCLES:LATENCY-1];

      always_ff @(posedge clk) begin
        delay_q[CYCLES] <= work[QUOTIENT_BITS][QUOTIENT_BITS-1:0];
      end

      for (genvar cycle = CYCLES + 1; cycle < LATENCY; cycle++) begin : g_cycle
        always_ff @(posedge clk) begin
          delay_q[cycle] <= delay_q[cycle-1];
        end
      end

      assign quotient[channel] = RADIUS_BITS'(delay_q[LATENCY-1]);
    end else begin : g_direct
      assign quotient[channel] = RADIUS_BITS'(work[QUOTIENT_BITS][QUOTIENT_BITS-1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output pixel
  // ---------------------------------------------------------------------------

  level_pixel_t               pixel;
  logic [SUM_WEIGHT_BITS-1:0] weight_sum;

  assign weight_sum = divisor_q[LATENCY-1] + SUM_WEIGHT_BITS'(3);

  always_comb begin
    pixel = '0;
    if (divisor_q[LATENCY-1] != '0) begin
      pixel.red    = quotient[0][LEVEL_COLOR_BITS-1:0];
      pixel.green  = quotient[1][LEVEL_COLOR_BITS-1:0];
      pixel.blue   = quotient[2][LEVEL_COLOR_BITS-1:0];
      pixel.weight = WEIGHT_BITS'(weight_sum >> 2);
      pixel.radius = quotient[3];
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= pixel;
  end

  assign out_valid = valid_q[LATENCY];
  assign out_tag   = tag_q[LATENCY];

endmodule
