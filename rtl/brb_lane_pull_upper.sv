// -----------------------------------------------------------------------------
// brb_lane_pull_upper.sv  Pyramid levels 1 and up during land
// -----------------------------------------------------------------------------

module brb_lane_pull_upper
  import brb_pkg::*;
  import brb_lane_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  land_clk,
  input  logic                                  rst_n,
  input  logic                                  pull_flush,
  input  logic                                  tile_start,
  input  logic      [COLOR_BITS-1:0]            fill_color,

  // Pulled pixels
  input  logic                                  level_valid,
  input  pull_tag_t                             level_tag,
  input  logic      [LEVEL_PIXEL_BITS-1:0]      level_pixel,

  // Level-1 banks
  output logic      [1:0]                       level1_ce,
  output logic      [1:0]                       level1_we,
  output logic      [7:0]                       level1_address,
  output logic      [WORD_BITS-1:0]             level1_wdata,
  input  logic      [WORD_BITS-1:0]             level1_capture,

  // Shared macro, writes only
  output logic                                  shared_ce,
  output logic      [7:0]                       shared_address,
  output logic      [WORD_BITS-1:0]             shared_wdata,

  // Groups waiting for the pull
  output logic                                  queue_valid,
  output pull_tag_t                             queue_tag,
  output logic      [3:0][LEVEL_PIXEL_BITS-1:0] queue_group,
  input  logic                                  queue_pop,

  // Tile mean
  output logic                                  pull_done,
  input  logic                                  mean_start,
  output logic                                  mean_done,
  output logic      [PARENT_BITS-1:0]           mean
);

  localparam int LEVELS      = PYRAMID_LEVELS;
  localparam int GROUP_BITS  = 4 * LEVEL_PIXEL_BITS;
  localparam int COARSE_LAST = (TILE_SIZE >> (LEVELS - 1)) - 1;

  // Level-2 groups come at most every fourth cycle and the others more
  // rarely, while the pull is free at least every other cycle, so a few
  // entries suffice; the assertion on the queue guards the depth
  localparam int QUEUE_DEPTH = 4;

  pull_tag_t tag;
  logic      valid;
  logic      even_column;
  logic      odd_row;
  logic      coarsest;

  // Results still in the divider at a flush belong to the old tile
  assign tag         = level_tag;
  assign valid       = level_valid && !pull_flush;
  assign even_column = !tag.column[0];
  assign odd_row     = tag.row[0];
  assign coarsest    = (tag.level == 3'(LEVELS - 1));

  // ---------------------------------------------------------------------------
  // Level 1
  // ---------------------------------------------------------------------------

  logic level1;

  assign level1 = valid && (tag.level == 3'd1);

  // An even column of an odd row reads the pair above from bank 0; an odd
  // column writes the pair to the bank of its row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_ce <= '0;
      level1_we <= '0;
    end else begin
      level1_ce <= '0;
      level1_we <= '0;
      if (level1 && even_column && odd_row) begin
        level1_ce[0] <= 1'b1;
      end
      if (level1 && !even_column) begin
        level1_ce[tag.row[0]] <= 1'b1;
        level1_we[tag.row[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge land_clk) begin
    level1_address <= {tag.row[4:1], tag.column[4:1]};
    if (level1) begin
      if (even_column) begin
        level1_wdata[LEVEL_PIXEL_BITS-1:0] <= level_pixel;
      end else begin
        level1_wdata[WORD_BITS-1:LEVEL_PIXEL_BITS] <= level_pixel;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Levels 2 and up
  // ---------------------------------------------------------------------------

  logic                        upper;
  logic [LEVEL_PIXEL_BITS-1:0] even_pixel    [2:LEVELS-1];
  logic [LEVEL_PIXEL_BITS-1:0] even_selected;

  assign upper = valid && (tag.level >= 3'd2);

  for (genvar level = 2; level < LEVELS; level++) begin : g_even
    always_ff @(posedge land_clk) begin
      if (upper && even_column && (tag.level == 3'(level))) begin
        even_pixel[level] <= level_pixel;
      end
    end
  end

  always_comb begin
    even_selected = even_pixel[2];
    for (int level = 3; level < LEVELS; level++) begin
      if (tag.level == 3'(level)) begin
        even_selected = even_pixel[level];
      end
    end
  end

  // Pairs go straight to the shared macro, which has no other user in land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_ce <= 1'b0;
    end else begin
      shared_ce <= upper && !even_column;
    end
  end

  always_ff @(posedge land_clk) begin
    shared_address <= shared_word(tag.level, tag.row[3:0], tag.column[3:1]);
    if (upper && !even_column) begin
      shared_wdata <= {level_pixel, even_selected};
    end
  end

  // ---------------------------------------------------------------------------
  // Rows above in flip-flops
  // ---------------------------------------------------------------------------

  // Even rows of levels 2 to L-2 wait here for the odd row below them
  logic [WORD_BITS-1:0] row_above_pair;

  if (LEVELS > 3) begin : g_rows
    logic [WORD_BITS-1:0] selected   [2:LEVELS-2];
    logic [2:0]           push_level;
    logic [2:0]           push_pair;

    always_ff @(posedge land_clk) begin
      push_level <= tag.level;
      push_pair  <= tag.column[3:1];
    end

    for (genvar level = 2; level < LEVELS - 1; level++) begin : g_level
      localparam int PAIRS = (TILE_SIZE >> level) / 2;

      logic [WORD_BITS-1:0] pair [0:PAIRS-1];

      always_ff @(posedge land_clk) begin
        if (upper && !even_column && !odd_row && (tag.level == 3'(level))) begin
          pair[tag.column[$clog2(PAIRS):1]] <= {level_pixel, even_pixel[level]};
        end
      end

      assign selected[level] = pair[push_pair[$clog2(PAIRS)-1:0]];
    end

    always_comb begin
      row_above_pair = selected[2];
      for (int level = 3; level < LEVELS - 1; level++) begin
        if (push_level == 3'(level)) begin
          row_above_pair = selected[level];
        end
      end
    end
  end else begin : g_no_rows
    assign row_above_pair = '0;
  end

  // ---------------------------------------------------------------------------
  // Groups for the next level
  // ---------------------------------------------------------------------------

  // An odd pixel of an odd row completes a group one cycle later, once the
  // pair above it from level 1 has been captured
  logic                  push;
  logic                  push_level1;
  pull_tag_t             push_tag;
  logic [GROUP_BITS-1:0] push_group;

  always_ff @(posedge clk) begin
    if (!rst_n || pull_flush) begin
      push <= 1'b0;
    end else begin
      push <= valid && !even_column && odd_row && !coarsest;
    end
  end

  always_ff @(posedge land_clk) begin
    push_level1 <= (tag.level == 3'd1);
    push_tag    <= '{level: tag.level + 3'd1, row: tag.row >> 1, column: tag.column >> 1};
  end

  assign push_group = push_level1 ? {level1_wdata, level1_capture} : {shared_wdata, row_above_pair};

  // ---------------------------------------------------------------------------
  // Group queue
  // ---------------------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [GROUP_BITS-1:0]   queue_entry     [0:QUEUE_DEPTH-1];
  pull_tag_t               queue_entry_tag [0:QUEUE_DEPTH-1];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS:0]   queue_count;

  always_ff @(posedge land_clk) begin
    if (push) begin
      queue_entry[queue_write]     <= push_group;
      queue_entry_tag[queue_write] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pull_flush) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(queue_pop);
    end
  end

  assign queue_valid = (queue_count != '0);
  assign queue_tag   = queue_entry_tag[queue_read];
  assign queue_group = queue_entry[queue_read];

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || pull_flush)
                   push |-> (queue_count < (POINTER_BITS+1)'(QUEUE_DEPTH)) || queue_pop);

  // ---------------------------------------------------------------------------
  // Tile mean
  // ---------------------------------------------------------------------------

  logic [COLOR_BITS-1:0] tile_fill_color;

  always_ff @(posedge land_clk) begin
    if (tile_start) begin
      tile_fill_color <= fill_color;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_done <= 1'b0;
    end else begin
      pull_done <= valid && coarsest && (tag.row == 5'(COARSE_LAST)) && (tag.column == 5'(COARSE_LAST));
    end
  end

  brb_lane_mean u_mean (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tile_start),
    .acc_valid  (valid && coarsest),
    .acc_pixel  (level_pixel),
    .start      (mean_start),
    .fill_color (tile_fill_color),
    .done       (mean_done),
    .mean       (mean)
  );

endmodule
