// -----------------------------------------------------------------------------
// brb_frontend.sv  Front-end partition with four lane streams
// -----------------------------------------------------------------------------

module brb_frontend
  import brb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic [READ_BEAT_BITS-1:0]   s_axis_tdata,
  input  logic [1:0]                  s_axis_tdest,
  input  logic                        s_axis_tlast,

  output logic [LANES-1:0]            dispatch_valid,
  output logic [LANES*PIXEL_BITS-1:0] dispatch_data,
  input  logic [LANES-1:0]            dispatch_credit,

  input  logic [15:0]                 cfg_focus,
  input  logic [15:0]                 cfg_weight_gain,
  input  logic [15:0]                 cfg_radius_gain,
  input  logic [15:0]                 cfg_radius_max,
  output logic [LANES-1:0]            status_frame_error,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic                reset_n;
  logic [15:0]         focus;
  logic [15:0]         weight_gain;
  logic [15:0]         radius_gain;
  logic [15:0]         radius_max;
  logic [LANES-1:0]    credit;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    focus       <= cfg_focus;
    weight_gain <= cfg_weight_gain;
    radius_gain <= cfg_radius_gain;
    radius_max  <= cfg_radius_max;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      credit <= '0;
    else
      credit <= dispatch_credit;
  end

  // ---------------------------------------------------------------------------
  // Receive slice
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]     stream_ready;
  logic [LANES-1:0]     beat_accept;
  logic [READ_BEAT_BITS-1:0] beat_data;
  logic                 beat_last;
  logic [LANES-1:0]     arrival;
  logic                 arrival_last;

  brb_frontend_receive u_receive (
    .clk           (clk),
    .reset_n       (reset_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .stream_ready  (stream_ready),
    .beat_accept   (beat_accept),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .arrival       (arrival),
    .arrival_last  (arrival_last)
  );

  // ---------------------------------------------------------------------------
  // Framing errors
  // ---------------------------------------------------------------------------

  // A second count of each lane's beats, taken as they are accepted at the
  // port, so that an error is recorded within four cycles even while the beat
  // waits behind a lane that is not ready. The lane streams keep their own
  // count for the data.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_port_framing
    brb_frontend_framing u_framing (
      .clk         (clk),
      .reset_n     (reset_n),
      .beat_accept (arrival[lane]),
      .beat_last   (arrival_last),
      .beat_keep   (),
      .beat_cancel (),
      .discarding  (),
      .frame_error (status_frame_error[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane streams
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stream
    brb_frontend_stream u_stream (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_enable     (scan_en),
      .beat_accept     (beat_accept[lane]),
      .beat_data       (beat_data),
      .beat_last       (beat_last),
      .stream_ready    (stream_ready[lane]),
      .cfg_focus       (focus),
      .cfg_weight_gain (weight_gain),
      .cfg_radius_gain (radius_gain),
      .cfg_radius_max  (radius_max),
      .credit          (credit[lane]),
      .dispatch_valid  (dispatch_valid[lane]),
      .dispatch_data   (dispatch_data[lane*PIXEL_BITS +: PIXEL_BITS])
    );
  end

  assign scan_out = '0;

endmodule
