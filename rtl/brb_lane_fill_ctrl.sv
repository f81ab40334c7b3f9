// -----------------------------------------------------------------------------
// brb_lane_fill_ctrl.sv  Push schedule from the coarsest level to level 1
// -----------------------------------------------------------------------------

module brb_lane_fill_ctrl
  import brb_pkg::*;
  import brb_lane_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                   clk,
  input  logic                   fill_clk,
  input  logic                   rst_n,
  input  logic                   fill_start,
  output logic                   fill_done,

  // Tile mean
  input  logic                   mean_done,
  input  logic [PARENT_BITS-1:0] mean,

  // Level macros
  output logic [1:0]             level1_ce,
  output logic                   level1_we,
  output logic [7:0]             level1_address,
  input  logic [WORD_BITS-1:0]   level1_capture,
  output logic                   shared_ce,
  output logic                   shared_we,
  output logic [7:0]             shared_address,
  input  logic [WORD_BITS-1:0]   shared_capture,
  output logic [WORD_BITS-1:0]   wdata
);

  localparam int LEVELS = PYRAMID_LEVELS;

  // A read decided in cycle c is captured for the fill in c + 3, and its word
  // is written back at the end of c + 3 + FILL_LATENCY. A read decided
  // CONFLICT cycles after another would meet that one's write at the macro.
  localparam int CONFLICT = 2 + FILL_LATENCY;
  localparam int HISTORY  = 3 + FILL_LATENCY;

  typedef struct packed {
    logic       level1;
    logic       bank;
    logic [7:0] address;
  } write_tag_t;

  localparam int WRITE_TAG_BITS = $bits(write_tag_t);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  logic       running;
  logic       issued_all;
  logic [2:0] level;
  logic       level1;
  logic       coarsest;
  logic [4:0] row;
  logic [3:0] word;
  logic [1:0] parent_word;
  logic [4:0] row_limit;
  logic [3:0] word_limit;
  logic [1:0] parent_limit;
  logic       load_parents;

  // Reads of level words in the last cycles, by the macro they write back to
  logic [HISTORY:1] history_level1;
  logic [HISTORY:1] history_shared;
  logic             busy;

  logic last_word;
  logic last_row;
  logic last_parent;
  logic issue;
  logic issue_word;
  logic issue_parent;

  assign last_word   = (word == word_limit);
  assign last_row    = (row == row_limit);
  assign last_parent = (parent_word == parent_limit);
  assign busy        = (history_level1 != '0) || (history_shared != '0);

  // Levels 2 and up share one port with their parents, and level 1 has one
  // address for both banks, so every read waits for a cycle in which no
  // write falls on its macros
  always_comb begin
    issue = 1'b0;
    if (running && !issued_all) begin
      if (load_parents || !level1) begin
        issue = !history_shared[CONFLICT];
      end else begin
        issue = !history_level1[CONFLICT];
      end
    end
  end

  assign issue_parent = issue && load_parents;
  assign issue_word   = issue && !load_parents;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      issued_all   <= 1'b0;
      level        <= '0;
      level1       <= 1'b0;
      coarsest     <= 1'b0;
      row          <= '0;
      word         <= '0;
      parent_word  <= '0;
      row_limit    <= '0;
      word_limit   <= '0;
      parent_limit <= '0;
      load_parents <= 1'b0;
      fill_done    <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      if (fill_start) begin
        running      <= 1'b1;
        issued_all   <= 1'b0;
        level        <= 3'(LEVELS - 1);
        level1       <= 1'b0;
        coarsest     <= 1'b1;
        row_limit    <= 5'((TILE_SIZE >> (LEVELS - 1)) - 1);
        word_limit   <= 4'((TILE_SIZE >> LEVELS) - 1);
        load_parents <= 1'b0;
      end else if (running && issued_all && !busy) begin
        // Next level once every write of this one has landed
        if (level1) begin
          running   <= 1'b0;
          fill_done <= 1'b1;
        end else begin
          issued_all   <= 1'b0;
          level        <= level - 3'd1;
          level1       <= (level == 3'd2);
          coarsest     <= 1'b0;
          row_limit    <= 5'((row_limit << 1) + 5'd1);
          word_limit   <= 4'((word_limit << 1) + 4'd1);
          parent_limit <= 2'(word_limit);
          load_parents <= (level > 3'd2);
        end
      end else if (issue_parent) begin
        parent_word <= last_parent ? 2'd0 : parent_word + 2'd1;
        if (last_parent) begin
          load_parents <= 1'b0;
        end
      end else if (issue_word) begin
        word <= last_word ? 4'd0 : word + 4'd1;
        if (last_word) begin
          row <= last_row ? 5'd0 : row + 5'd1;
          if (last_row) begin
            issued_all <= 1'b1;
          end else if (row[0] && !coarsest) begin
            load_parents <= !level1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_level1 <= '0;
      history_shared <= '0;
    end else begin
      history_level1 <= {history_level1[HISTORY-1:1], issue_word && level1};
      history_shared <= {history_shared[HISTORY-1:1], issue_word && !level1};
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  logic [1:0] read_level1_ce;
  logic       read_shared_ce;
  logic [7:0] read_level1_address;
  logic [7:0] read_shared_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_level1_ce <= '0;
      read_shared_ce <= 1'b0;
    end else begin
      read_level1_ce <= '0;
      read_shared_ce <= 1'b0;
      if (issue_word && level1) begin
        read_level1_ce[row[0]] <= 1'b1;
        // One parent word serves two level-1 words
        read_shared_ce <= !word[0];
      end
      if (issue_parent || (issue_word && !level1)) begin
        read_shared_ce <= 1'b1;
      end
    end
  end

  // The addresses follow the schedule every cycle; the enables pick them up
  always_ff @(posedge fill_clk) begin
    read_level1_address <= {row[4:1], word};
    if (load_parents) begin
      read_shared_address <= shared_word(level + 3'd1, row[4:1], 3'(parent_word));
    end else if (level1) begin
      read_shared_address <= {1'b0, row[4:1], word[3:1]};
    end else begin
      read_shared_address <= shared_word(level, row[3:0], word[2:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Capture stages
  // ---------------------------------------------------------------------------

  logic [3:1] stage_valid;
  logic [3:1] stage_parent;
  logic       stage_level1   [1:3];
  logic       stage_coarsest [1:3];
  logic [3:0] stage_word     [1:3];
  logic [1:0] stage_pair     [1:3];
  logic       stage_bank;
  write_tag_t stage_tag      [2:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_parent <= '0;
    end else begin
      stage_valid  <= {stage_valid[2:1], issue};
      stage_parent <= {stage_parent[2:1], issue_parent};
    end
  end

  always_ff @(posedge fill_clk) begin
    stage_level1[1]   <= level1;
    stage_coarsest[1] <= coarsest;
    stage_word[1]     <= word;
    stage_pair[1]     <= parent_word;
    stage_bank        <= row[0];
    for (int stage = 2; stage <= 3; stage++) begin
      stage_level1[stage]   <= stage_level1[stage-1];
      stage_coarsest[stage] <= stage_coarsest[stage-1];
      stage_word[stage]     <= stage_word[stage-1];
      stage_pair[stage]     <= stage_pair[stage-1];
    end

    // A word goes back to the address it was read from
    stage_tag[2] <= '{level1: stage_level1[1], bank: stage_bank,
                      address: stage_level1[1] ? read_level1_address : read_shared_address};
    stage_tag[3] <= stage_tag[2];
  end

  // ---------------------------------------------------------------------------
  // Parents
  // ---------------------------------------------------------------------------

  logic [PARENT_BITS-1:0] mean_copy;
  logic [PARENT_BITS-1:0] parent;
  logic [PARENT_BITS-1:0] shared_even;
  logic [PARENT_BITS-1:0] shared_odd;
  logic [WORD_BITS-1:0]   word_data;

  // Color and radius of the two pixels of a shared word
  assign shared_even = {shared_capture[LEVEL_PIXEL_BITS-1 -: RADIUS_BITS], shared_capture[3*LEVEL_COLOR_BITS-1:0]};
  assign shared_odd  = {shared_capture[WORD_BITS-1 -: RADIUS_BITS],
                        shared_capture[LEVEL_PIXEL_BITS +: 3*LEVEL_COLOR_BITS]};

  always_ff @(posedge fill_clk) begin
    if (mean_done) begin
      mean_copy <= mean;
    end
  end

  // Levels 2 to L-2 take parents from a row of the next level held here
  if (LEVELS > 3) begin : g_parent_row
    logic [PARENT_BITS-1:0] parent_row [0:7];

    always_ff @(posedge fill_clk) begin
      if (stage_valid[3] && stage_parent[3]) begin
        parent_row[{stage_pair[3], 1'b0}] <= shared_even;
        parent_row[{stage_pair[3], 1'b1}] <= shared_odd;
      end
    end

    always_comb begin
      if (stage_coarsest[3]) begin
        parent = mean_copy;
      end else if (stage_level1[3]) begin
        parent = stage_word[3][0] ? shared_odd
                                  : shared_even;
      end else begin
        parent = parent_row[stage_word[3][2:0]];
      end
    end
  end else begin : g_no_parent_row
    always_comb begin
      if (stage_coarsest[3]) begin
        parent = mean_copy;
      end else begin
        parent = stage_word[3][0] ? shared_odd
                                  : shared_even;
      end
    end
  end

  assign word_data = stage_level1[3] ? level1_capture : shared_capture;

  // ---------------------------------------------------------------------------
  // Fill of both pixels of a word
  // ---------------------------------------------------------------------------

  logic                        fill_valid;
  logic                        even_valid;
  logic                        odd_valid;
  logic [WRITE_TAG_BITS-1:0]   even_tag;
  logic [WRITE_TAG_BITS-1:0]   odd_tag;
  logic [LEVEL_PIXEL_BITS-1:0] even_pixel;
  logic [LEVEL_PIXEL_BITS-1:0] odd_pixel;

  assign fill_valid = stage_valid[3] && !stage_parent[3];

  brb_lane_fill #(
    .TAG_BITS (WRITE_TAG_BITS)
  ) u_fill_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fill_valid),
    .in_tag    (stage_tag[3]),
    .in_pixel  (word_data[LEVEL_PIXEL_BITS-1:0]),
    .in_parent (parent),
    .out_valid (even_valid),
    .out_tag   (even_tag),
    .out_pixel (even_pixel)
  );

  brb_lane_fill #(
    .TAG_BITS (WRITE_TAG_BITS)
  ) u_fill_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fill_valid),
    .in_tag    (stage_tag[3]),
    .in_pixel  (word_data[WORD_BITS-1:LEVEL_PIXEL_BITS]),
    .in_parent (parent),
    .out_valid (odd_valid),
    .out_tag   (odd_tag),
    .out_pixel (odd_pixel)
  );

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  // The write flags come from the read history, so the macro selects start
  // at flip-flops; the fill results carry the address
  logic       write_level1;
  logic       write_shared;
  write_tag_t write_tag;

  assign write_level1 = history_level1[HISTORY];
  assign write_shared = history_shared[HISTORY];
  assign write_tag    = even_tag;
  assign wdata        = {odd_pixel, even_pixel};

  always_comb begin
    level1_ce      = read_level1_ce;
    level1_we      = write_level1;
    level1_address = read_level1_address;
    if (write_level1) begin
      level1_ce                 = '0;
      level1_ce[write_tag.bank] = 1'b1;
      level1_address            = write_tag.address;
    end
    shared_ce      = read_shared_ce || write_shared;
    shared_we      = write_shared;
    shared_address = write_shared ? write_tag.address : read_shared_address;
  end

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A read and a write never meet at one macro
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_level1 |-> (read_level1_ce == '0));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_shared |-> !read_shared_ce);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) odd_valid == even_valid);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) even_valid == (write_level1 || write_shared));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) even_valid |-> (write_tag.level1 == write_level1));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) even_valid |-> (odd_tag == even_tag));

endmodule
