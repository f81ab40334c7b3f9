// -----------------------------------------------------------------------------
// brb_top_gather.sv  Output stream gather of the four lanes
// -----------------------------------------------------------------------------

module brb_top_gather
  import brb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Return buses of the lanes
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES*COLOR_BITS-1:0]   lane_data,
  input  logic [LANES-1:0]              lane_last,
  output logic [LANES-1:0]              lane_credit,

  // Output stream
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic [127:0]                  m_axis_tdata,
  output logic [1:0]                    m_axis_tid,
  output logic                          m_axis_tlast
);

  localparam int BEAT_BITS    = 4 * COLOR_BITS;
  localparam int PAYLOAD_BITS = BEAT_BITS + 3;

  logic [LANES-1:0]        beat_valid_next;
  logic [BEAT_BITS-1:0]    beat_data [LANES];
  logic [LANES-1:0]        beat_last;
  logic [LANES-1:0]        beat_taken;

  logic                    grant_valid;
  logic [1:0]              grant_lane;
  logic                    grant_taken;
  logic [1:0]              previous_lane;
  logic [1:0]              previous_lane_next;
  logic                    next_found;
  logic [1:0]              next_lane;
  logic [1:0]              candidate;
  logic                    slice_ready;
  logic [PAYLOAD_BITS-1:0] slice_payload;
  logic [PAYLOAD_BITS-1:0] out_payload;
  logic [BEAT_BITS-1:0]    out_pixels;

  // ---------------------------------------------------------------------------
  // Lane buffers
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    brb_top_gather_lane u_gather_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .lane_valid      (lane_valid[lane]),
      .lane_data       (lane_data[lane*COLOR_BITS +: COLOR_BITS]),
      .lane_last       (lane_last[lane]),
      .lane_credit     (lane_credit[lane]),
      .beat_valid_next (beat_valid_next[lane]),
      .beat_data       (beat_data[lane]),
      .beat_last       (beat_last[lane]),
      .beat_taken      (beat_taken[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  // The grant for the next cycle is chosen from the queue states that this
  // cycle leaves, so that a register and not the search selects the beat.
  assign grant_taken = grant_valid && slice_ready;

  always_comb begin
    beat_taken = '0;
    beat_taken[grant_lane] = grant_taken;
  end

  assign previous_lane_next = grant_taken ? grant_lane : previous_lane;

  // Search starts at the lane after the one granted last
  always_comb begin
    next_lane  = previous_lane_next;
    next_found = 1'b0;
    candidate  = previous_lane_next;
    for (int step = 1; step <= LANES; step++) begin
      candidate = previous_lane_next + 2'(step);
      if (!next_found && beat_valid_next[candidate]) begin
        next_lane  = candidate;
        next_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_lane    <= 2'd0;
      previous_lane <= 2'd3;
    end else begin
      grant_valid   <= next_found;
      grant_lane    <= next_lane;
      previous_lane <= previous_lane_next;
    end
  end

  assign slice_payload = {beat_last[grant_lane], grant_lane, beat_data[grant_lane]};

  // ---------------------------------------------------------------------------
  // Output register slice
  // ---------------------------------------------------------------------------

  brb_top_output_slice #(
    .WIDTH (PAYLOAD_BITS)
  ) u_output_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (grant_valid),
    .in_ready    (slice_ready),
    .in_payload  (slice_payload),
    .out_valid   (m_axis_tvalid),
    .out_ready   (m_axis_tready),
    .out_payload (out_payload)
  );

  assign out_pixels   = out_payload[BEAT_BITS-1:0];
  assign m_axis_tid   = out_payload[BEAT_BITS +: 2];
  assign m_axis_tlast = out_payload[BEAT_BITS+2];

  // Pixel slots of 32 bits with the top two bits zero
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_slot
    assign m_axis_tdata[32*pixel +: 32] = {2'b00, out_pixels[pixel*COLOR_BITS +: COLOR_BITS]};
  end

endmodule
