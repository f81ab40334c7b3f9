// -----------------------------------------------------------------------------
// brb_lane_blend_ctrl.sv  Core pixel order and level reads for the blend
// -----------------------------------------------------------------------------

module brb_lane_blend_ctrl
  import brb_pkg::*;
  import brb_lane_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                          clk,
  input  logic                          blend_clk,
  input  logic                          rst_n,
  input  logic                          blend_start,
  input  logic                          space_available,
  output logic                          issue,

  // Level macros
  output logic [7:0]                    level0_ce,
  output logic [7:0]                    level0_address,
  input  logic [WORD_BITS-1:0]          level0_capture,
  output logic [1:0]                    level1_ce,
  output logic [7:0]                    level1_address,
  input  logic [WORD_BITS-1:0]          level1_capture,
  output logic                          shared_ce,
  output logic [7:0]                    shared_address,
  input  logic [6*LEVEL_COLOR_BITS-1:0] shared_colors,

  // Blended pixels
  output logic                          pixel_valid,
  output logic [COLOR_BITS-1:0]         pixel_color,
  output logic                          pixel_last
);

  localparam int         LEVELS      = PYRAMID_LEVELS;
  localparam int         COLOR_FIELD = 3 * LEVEL_COLOR_BITS;
  localparam int         PAIR_COLORS = 2 * COLOR_FIELD;
  localparam logic [5:0] CORE_START  = 6'(CORE_FIRST);
  localparam logic [5:0] CORE_END    = 6'(CORE_LAST);

  // ---------------------------------------------------------------------------
  // Core position
  // ---------------------------------------------------------------------------

  logic       running;
  logic [5:0] x;
  logic [5:0] y;
  logic       ready;

  assign issue = running && space_available && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      x       <= CORE_START;
      y       <= CORE_START;
    end else if (blend_start) begin
      running <= 1'b1;
      x       <= CORE_START;
      y       <= CORE_START;
    end else if (issue) begin
      x <= (x == CORE_END) ? CORE_START : x + 6'd1;
      if (x == CORE_END) begin
        y <= y + 6'd1;
        if (y == CORE_END) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Levels 0 and 1, read as the pixels are issued
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_ce <= '0;
      level1_ce <= '0;
    end else begin
      level0_ce <= '0;
      level1_ce <= '0;
      if (issue && !x[0]) begin
        level0_ce[y[2:0]] <= 1'b1;
      end
      if (issue && (x[1:0] == 2'd0)) begin
        level1_ce[y[1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge blend_clk) begin
    level0_address <= {y[5:3], x[5:1]};
    level1_address <= {y[5:2], x[5:2]};
  end

  // ---------------------------------------------------------------------------
  // Levels 2 and up, fetched ahead
  // ---------------------------------------------------------------------------

  // Each of these levels keeps the word in use and the next one. A word of
  // level k serves 2^(k+1) pixels of a row, so the shared macro is read at
  // most once in four cycles.
  logic [LEVELS-1:2]      boundary;
  logic [LEVELS-1:2]      fetch_request;
  logic [LEVELS-1:2]      fetch_grant;
  logic [LEVELS-1:2]      next_valid;
  logic [3:1]             fetch_stage_valid;
  logic [2:0]             fetch_stage_level [1:3];
  logic [COLOR_FIELD-1:0] level_color       [2:LEVELS-1];
  logic [7:0]             fetch_address     [2:LEVELS-1];

  always_comb begin
    fetch_grant = '0;
    for (int level = LEVELS - 1; level >= 2; level--) begin
      if (fetch_request[level]) begin
        fetch_grant        = '0;
        fetch_grant[level] = 1'b1;
      end
    end
  end

  for (genvar level = 2; level < LEVELS; level++) begin : g_level
    localparam logic [2:0] FIRST_WORD = 3'(CORE_FIRST >> (level + 1));
    localparam logic [2:0] LAST_WORD  = 3'(CORE_LAST >> (level + 1));

    logic [5:0]             fetch_row;
    logic [2:0]             fetch_word;
    logic                   fetch_done;
    logic                   word_valid;
    logic                   word_pending;
    logic [PAIR_COLORS-1:0] current_word;
    logic [PAIR_COLORS-1:0] next_word;
    logic [PAIR_COLORS-1:0] selected_word;

    assign boundary[level]      = (x == CORE_START) || (x[level:0] == '0);
    assign fetch_request[level] = !fetch_done && !word_valid && !word_pending;
    assign fetch_address[level] = shared_word(3'(level), 4'(fetch_row >> level), fetch_word);
    assign next_valid[level]    = word_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_row    <= CORE_START;
        fetch_word   <= FIRST_WORD;
        fetch_done   <= 1'b1;
        word_valid   <= 1'b0;
        word_pending <= 1'b0;
      end else if (blend_start) begin
        fetch_row    <= CORE_START;
        fetch_word   <= FIRST_WORD;
        fetch_done   <= 1'b0;
        word_valid   <= 1'b0;
        word_pending <= 1'b0;
      end else begin
        if (fetch_grant[level]) begin
          word_pending <= 1'b1;
          fetch_word   <= (fetch_word == LAST_WORD) ? FIRST_WORD : fetch_word + 3'd1;
          if (fetch_word == LAST_WORD) begin
            fetch_row  <= fetch_row + 6'd1;
            fetch_done <= (fetch_row == CORE_END);
          end
        end
        if (fetch_stage_valid[3] && (fetch_stage_level[3] == 3'(level))) begin
          word_pending <= 1'b0;
          word_valid   <= 1'b1;
        end
        if (issue && boundary[level]) begin
          word_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge blend_clk) begin
      if (fetch_stage_valid[3] && (fetch_stage_level[3] == 3'(level))) begin
        next_word <= shared_colors;
      end
      if (issue && boundary[level]) begin
        current_word <= next_word;
      end
    end

    assign selected_word      = boundary[level] ? next_word : current_word;
    assign level_color[level] = x[level] ? selected_word[PAIR_COLORS-1:COLOR_FIELD]
                                         : selected_word[COLOR_FIELD-1:0];
  end

  always_comb begin
    ready = 1'b1;
    for (int level = 2; level < LEVELS; level++) begin
      if (boundary[level] && !next_valid[level]) begin
        ready = 1'b0;
      end
    end
  end

  // Fetch address of the granted level
  logic [7:0] granted_address;

  always_comb begin
    granted_address = '0;
    for (int level = 2; level < LEVELS; level++) begin
      if (fetch_grant[level]) begin
        granted_address = fetch_address[level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_ce         <= 1'b0;
      fetch_stage_valid <= '0;
    end else begin
      shared_ce         <= (fetch_grant != '0);
      fetch_stage_valid <= {fetch_stage_valid[2:1], fetch_grant != '0};
    end
  end

  always_ff @(posedge blend_clk) begin
    shared_address       <= granted_address;
    fetch_stage_level[1] <= '0;
    for (int level = 2; level < LEVELS; level++) begin
      if (fetch_grant[level]) begin
        fetch_stage_level[1] <= 3'(level);
      end
    end
    fetch_stage_level[2] <= fetch_stage_level[1];
    fetch_stage_level[3] <= fetch_stage_level[2];
  end

  // ---------------------------------------------------------------------------
  // Pixel stages up to the capture
  // ---------------------------------------------------------------------------

  logic [3:1]             stage_valid;
  logic [1:0]             stage_column [1:3];
  logic                   stage_last   [1:3];
  logic [COLOR_FIELD-1:0] stage_color  [1:3][2:LEVELS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
    end
  end

  always_ff @(posedge blend_clk) begin
    stage_column[1] <= x[1:0];
    stage_last[1]   <= (x == CORE_END) && (y == CORE_END);
    stage_color[1]  <= level_color;
    for (int stage = 2; stage <= 3; stage++) begin
      stage_column[stage] <= stage_column[stage-1];
      stage_last[stage]   <= stage_last[stage-1];
      stage_color[stage]  <= stage_color[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Blend
  // ---------------------------------------------------------------------------

  logic [LEVEL_PIXEL_BITS-1:0]             level0_pixel;
  logic [LEVELS-1:1][LEVEL_PIXEL_BITS-1:0] filled;

  assign level0_pixel = stage_column[3][0] ? level0_capture[WORD_BITS-1:LEVEL_PIXEL_BITS]
                                           : level0_capture[LEVEL_PIXEL_BITS-1:0];

  always_comb begin
    filled[1] = stage_column[3][1] ? level1_capture[WORD_BITS-1:LEVEL_PIXEL_BITS]
                                   : level1_capture[LEVEL_PIXEL_BITS-1:0];
    for (int level = 2; level < LEVELS; level++) begin
      filled[level] = LEVEL_PIXEL_BITS'(stage_color[3][level]);
    end
  end

  brb_lane_blend #(
    .TAG_BITS (1)
  ) u_blend (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid[3]),
    .in_tag    (stage_last[3]),
    .in_pixel  (level0_pixel),
    .in_filled (filled),
    .out_valid (pixel_valid),
    .out_tag   (pixel_last),
    .out_color (pixel_color)
  );

endmodule
