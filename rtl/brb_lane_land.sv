// -----------------------------------------------------------------------------
// brb_lane_land.sv  Level-0 store and the pull pipeline
// -----------------------------------------------------------------------------

module brb_lane_land
  import brb_pkg::*;
  import brb_lane_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  land_clk,
  input  logic                                  rst_n,

  // Accepted pixels
  input  logic                                  pixel_accept,
  input  logic      [PIXEL_FIRST-1:0]           pixel_data,
  input  logic      [11:0]                      pixel_index,
  input  logic                                  pull_flush,

  // Level-0 banks
  output logic      [7:0]                       level0_ce,
  output logic      [7:0]                       level0_we,
  output logic      [7:0]                       level0_address,
  output logic      [WORD_BITS-1:0]             level0_wdata,
  input  logic      [WORD_BITS-1:0]             level0_capture,

  // Groups of the upper levels
  input  logic                                  queue_valid,
  input  pull_tag_t                             queue_tag,
  input  logic      [3:0][LEVEL_PIXEL_BITS-1:0] queue_group,
  output logic                                  queue_pop,

  // Pulled pixels
  output logic                                  level_valid,
  output pull_tag_t                             level_tag,
  output logic      [LEVEL_PIXEL_BITS-1:0]      level_pixel
);

  localparam int CHANNEL_BITS = COLOR_BITS / 3;

  // ---------------------------------------------------------------------------
  // Land stage
  // ---------------------------------------------------------------------------

  logic                   stage_valid;
  logic [PIXEL_FIRST-1:0] stage_data;
  logic [5:0]             stage_x;
  logic [5:0]             stage_y;
  level_pixel_t           stage_pixel;
  logic                   pair_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pixel_accept;
    end
  end

  always_ff @(posedge land_clk) begin
    if (pixel_accept) begin
      stage_data <= pixel_data;
      stage_x    <= pixel_index[5:0];
      stage_y    <= pixel_index[11:6];
    end
  end

  // Level-0 colors are four times the received ones
  assign stage_pixel.red    = {stage_data[0*CHANNEL_BITS +: CHANNEL_BITS], 2'b00};
  assign stage_pixel.green  = {stage_data[1*CHANNEL_BITS +: CHANNEL_BITS], 2'b00};
  assign stage_pixel.blue   = {stage_data[2*CHANNEL_BITS +: CHANNEL_BITS], 2'b00};
  assign stage_pixel.weight = stage_data[PIXEL_W_LSB +: WEIGHT_BITS];
  assign stage_pixel.radius = stage_data[PIXEL_RADIUS_LSB +: RADIUS_BITS];

  assign pair_complete = stage_valid && stage_x[0];

  // ---------------------------------------------------------------------------
  // Level-0 pairs
  // ---------------------------------------------------------------------------

  // An odd row writes its pair and reads the pair above from the bank of the
  // even row, at the same address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_ce <= '0;
      level0_we <= '0;
    end else begin
      level0_ce <= '0;
      level0_we <= '0;
      if (pair_complete) begin
        level0_ce[stage_y[2:0]] <= 1'b1;
        level0_we[stage_y[2:0]] <= 1'b1;
        if (stage_y[0]) begin
          level0_ce[{stage_y[2:1], 1'b0}] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge land_clk) begin
    if (stage_valid && !stage_x[0]) begin
      level0_wdata[LEVEL_PIXEL_BITS-1:0] <= stage_pixel;
    end
    if (pair_complete) begin
      level0_wdata[WORD_BITS-1:LEVEL_PIXEL_BITS] <= stage_pixel;
    end
    level0_address <= {stage_y[5:3], stage_x[5:1]};
  end

  // ---------------------------------------------------------------------------
  // Level-0 groups
  // ---------------------------------------------------------------------------

  // Stage 1 is the cycle of the bank access, stage 3 the one after the capture
  logic [3:1]           group_valid;
  pull_tag_t            group_tag    [1:3];
  logic [WORD_BITS-1:0] current_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || pull_flush) begin
      group_valid <= '0;
    end else begin
      group_valid <= {group_valid[2:1], pair_complete && stage_y[0]};
    end
  end

  always_ff @(posedge land_clk) begin
    group_tag[1] <= '{level: 3'd1, row: stage_y[5:1], column: stage_x[5:1]};
    group_tag[2] <= group_tag[1];
    group_tag[3] <= group_tag[2];
    if (group_valid[1]) begin
      current_pair <= level0_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Pull sums
  // ---------------------------------------------------------------------------

  // Level-0 groups come at most every other cycle and take the pull first;
  // upper groups wait in the queue for the free cycles. The group is
  // registered, because the first stage of the pull sum takes most of a cycle.
  logic                             pull_valid;
  pull_tag_t                        pull_tag;
  logic [3:0][LEVEL_PIXEL_BITS-1:0] pull_group;

  assign queue_pop = queue_valid && !group_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n || pull_flush) begin
      pull_valid <= 1'b0;
    end else begin
      pull_valid <= group_valid[3] || queue_valid;
    end
  end

  always_ff @(posedge land_clk) begin
    if (group_valid[3]) begin
      pull_tag   <= group_tag[3];
      pull_group <= {current_pair, level0_capture};
    end else if (queue_valid) begin
      pull_tag   <= queue_tag;
      pull_group <= queue_group;
    end
  end

  logic                       sum_valid;
  logic [PULL_TAG_BITS-1:0]   sum_tag;
  logic [SUM_WEIGHT_BITS-1:0] sum_w;
  logic [SUM_COLOR_BITS-1:0]  sum_r;
  logic [SUM_COLOR_BITS-1:0]  sum_g;
  logic [SUM_COLOR_BITS-1:0]  sum_b;
  logic [SUM_RADIUS_BITS-1:0] sum_radius;

  brb_lane_pull_sum #(
    .TAG_BITS (PULL_TAG_BITS)
  ) u_pull_sum (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (pull_valid),
    .in_tag     (pull_tag),
    .in_pixels  (pull_group),
    .out_valid  (sum_valid),
    .out_tag    (sum_tag),
    .sum_w      (sum_w),
    .sum_r      (sum_r),
    .sum_g      (sum_g),
    .sum_b      (sum_b),
    .sum_radius (sum_radius)
  );

  // ---------------------------------------------------------------------------
  // Flush guard
  // ---------------------------------------------------------------------------

  // The pull sum has no flush, so its results are dropped for as many cycles
  // as it is deep after a flush. A new tile brings its first group only
  // after a whole row, so nothing of it falls into that window, as the
  // assertion below checks.
  localparam int GUARD_BITS = $clog2(PULL_SUM_LATENCY + 1);

  logic [GUARD_BITS-1:0] guard_count;
  logic                  guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (pull_flush) begin
      guard_count <= GUARD_BITS'(PULL_SUM_LATENCY);
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 1'b1;
    end
  end

  assign guard = pull_flush || (guard_count != '0);

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (guard_count != '0) |-> !pull_valid);

  // ---------------------------------------------------------------------------
  // Rounded quotients
  // ---------------------------------------------------------------------------

  brb_lane_divider #(
    .TAG_BITS (PULL_TAG_BITS)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (pull_flush),
    .in_valid   (sum_valid && !guard),
    .in_tag     (sum_tag),
    .sum_w      (sum_w),
    .sum_r      (sum_r),
    .sum_g      (sum_g),
    .sum_b      (sum_b),
    .sum_radius (sum_radius),
    .out_valid  (level_valid),
    .out_tag    (level_tag),
    .out_pixel  (level_pixel)
  );

endmodule
