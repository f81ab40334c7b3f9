// -----------------------------------------------------------------------------
// brb_frontend_framing.sv  Beat count and tile framing of one lane
// -----------------------------------------------------------------------------

module brb_frontend_framing
  import brb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic beat_accept,
  input  logic beat_last,

  output logic beat_keep,
  output logic beat_cancel,
  output logic discarding,
  output logic frame_error
);

  localparam int BEATS_PER_TILE = TILE_SIZE * TILE_SIZE / 4;
  localparam int COUNT_BITS     = 10;

  logic [COUNT_BITS-1:0] beat_count;
  logic                  final_beat;

  assign final_beat  = (beat_count == COUNT_BITS'(BEATS_PER_TILE - 1));
  assign beat_keep   = beat_accept & ~discarding;

  // An early TLAST and a missing one both cancel the tile
  assign beat_cancel = final_beat ^ beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count  <= '0;
      discarding  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= beat_keep & beat_cancel;
      if (beat_accept) begin
        if (discarding) begin
          if (beat_last)
            discarding <= 1'b0;
        end else if (final_beat || beat_last) begin
          beat_count <= '0;
          discarding <= final_beat & ~beat_last;
        end else begin
          beat_count <= beat_count + 1'b1;
        end
      end
    end
  end

endmodule
