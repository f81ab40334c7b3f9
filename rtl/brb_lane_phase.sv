// -----------------------------------------------------------------------------
// brb_lane_phase.sv  Lane phases and tile framing
// -----------------------------------------------------------------------------

module brb_lane_phase
  import brb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Input buffer head
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  output logic        pop,

  // Land
  output logic        pixel_accept,
  output logic [11:0] pixel_index,
  output logic        tile_start,
  output logic        pull_flush,
  input  logic        pull_done,

  // Later phases
  output logic        mean_start,
  input  logic        mean_done,
  output logic        fill_start,
  input  logic        fill_done,
  output logic        blend_start,
  input  logic        blend_done,

  // Phase flags
  output logic        land_active,
  output logic        mean_active,
  output logic        fill_active,
  output logic        blend_active,
  output logic        status_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LAND,
    DRAIN,
    MEAN,
    FILL,
    BLEND
  } state_t;

  localparam logic [11:0] LAST_INDEX = 12'(TILE_SIZE * TILE_SIZE - 1);

  state_t      state;
  state_t      state_next;
  logic [11:0] pixel_count;

  // ---------------------------------------------------------------------------
  // Tile rules at the pop
  // ---------------------------------------------------------------------------

  logic at_last_index;
  logic tile_complete;
  logic tile_drop;

  assign pop           = head_valid && (state == IDLE || state == LAND);
  assign at_last_index = (pixel_count == LAST_INDEX);

  always_comb begin
    pixel_accept  = 1'b0;
    tile_complete = 1'b0;
    tile_drop     = 1'b0;
    if (pop) begin
      if (head_first) begin
        // The first pixel of a tile never carries a legal LAST
        pixel_accept = !head_last;
        tile_drop    = head_last;
      end else if (state == LAND) begin
        if (head_last && at_last_index) begin
          pixel_accept  = 1'b1;
          tile_complete = 1'b1;
        end else if (head_last || at_last_index) begin
          tile_drop = 1'b1;
        end else begin
          pixel_accept = 1'b1;
        end
      end
    end
  end

  assign pixel_index = (pop && head_first) ? '0 : pixel_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (pixel_accept) begin
      pixel_count <= pixel_index + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      LAND: begin
        if (tile_complete) begin
          state_next = DRAIN;
        end else if (tile_drop) begin
          state_next = IDLE;
        end else if (pixel_accept) begin
          state_next = LAND;
        end
      end
      DRAIN: begin
        if (pull_done) begin
          state_next = MEAN;
        end
      end
      MEAN: begin
        if (mean_done) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_done) begin
          state_next = BLEND;
        end
      end
      BLEND: begin
        if (blend_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      tile_start  <= 1'b0;
      pull_flush  <= 1'b0;
      mean_start  <= 1'b0;
      fill_start  <= 1'b0;
      blend_start <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      state       <= state_next;
      tile_start  <= pop && head_first;
      pull_flush  <= (pop && head_first) || tile_drop;
      mean_start  <= (state == DRAIN) && pull_done;
      fill_start  <= (state == MEAN) && mean_done;
      blend_start <= (state == FILL) && fill_done;
      status_busy <= (state_next != IDLE) && (state_next != LAND);
    end
  end

  // ---------------------------------------------------------------------------
  // Phase flags
  // ---------------------------------------------------------------------------

  // Registered, because they select the level macros' addresses and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_active  <= 1'b1;
      mean_active  <= 1'b0;
      fill_active  <= 1'b0;
      blend_active <= 1'b0;
    end else begin
      land_active  <= (state_next == IDLE) || (state_next == LAND) || (state_next == DRAIN);
      mean_active  <= (state_next == MEAN);
      fill_active  <= (state_next == FILL);
      blend_active <= (state_next == BLEND);
    end
  end

endmodule
