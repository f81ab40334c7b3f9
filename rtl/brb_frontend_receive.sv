// -----------------------------------------------------------------------------
// brb_frontend_receive.sv  Two-entry receive slice of the read stream
// -----------------------------------------------------------------------------

module brb_frontend_receive
  import brb_pkg::*;
#(
  localparam int BEAT_BITS = 4 * (COLOR_BITS + DEPTH_BITS)
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic [1:0]           s_axis_tdest,
  input  logic                 s_axis_tlast,

  input  logic [LANES-1:0]     stream_ready,
  output logic [LANES-1:0]     beat_accept,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_last,

  output logic [LANES-1:0]     arrival,
  output logic                 arrival_last
);

  logic [1:0]           entry_valid;
  logic [1:0]           entry_load;
  logic                 read_pointer;
  logic                 write_slot;
  logic                 head_valid;
  logic [1:0]           head_dest;
  logic                 head_take;
  logic [1:0]           occupancy;
  logic [1:0]           expected;
  logic                 arrival_valid;
  logic                 arrival_slot;
  logic [1:0]           arrival_dest;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The write slot is the empty entry, so port data lands in a flop without
  // passing through any logic first.
  assign write_slot    = entry_valid[read_pointer] ? ~read_pointer : read_pointer;
  assign entry_load[0] = s_axis_tready & ~write_slot;
  assign entry_load[1] = s_axis_tready & write_slot;

  logic [BEAT_BITS-1:0] entry0_data;
  logic [BEAT_BITS-1:0] entry1_data;
  logic [1:0]           entry0_dest;
  logic [1:0]           entry1_dest;
  logic                 entry0_last;
  logic                 entry1_last;

  // The entries load under an enable on the ungated clock. Behind a clock gate
  // their flip-flops were clocked up to 34 ps after the partition's mean at FF,
  // which the port inputs paid for with hold buffers at SS.
  always_ff @(posedge clk) begin
    if (entry_load[0] || !reset_n) begin
      entry0_data <= s_axis_tdata;
      entry0_dest <= s_axis_tdest;
      entry0_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load[1] || !reset_n) begin
      entry1_data <= s_axis_tdata;
      entry1_dest <= s_axis_tdest;
      entry1_last <= s_axis_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Head beat to its lane stream
  // ---------------------------------------------------------------------------

  assign head_valid = entry_valid[read_pointer];
  assign head_dest  = read_pointer ? entry1_dest : entry0_dest;
  assign beat_data  = read_pointer ? entry1_data : entry0_data;
  assign beat_last  = read_pointer ? entry1_last : entry0_last;
  assign head_take  = head_valid & stream_ready[head_dest];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      beat_accept[lane] = head_valid & (head_dest == lane[1:0]) & stream_ready[lane];
  end

  // ---------------------------------------------------------------------------
  // Beat accepted at the port, in the cycle after the handshake
  // ---------------------------------------------------------------------------

  // Framing errors are judged here rather than at the head, because a beat
  // can wait in the slice behind a beat for a lane that is not ready.
  assign arrival_dest = arrival_slot ? entry1_dest : entry0_dest;
  assign arrival_last = arrival_slot ? entry1_last : entry0_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      arrival[lane] = arrival_valid & (arrival_dest == lane[1:0]);
  end

  // ---------------------------------------------------------------------------
  // Valid flags and ready
  // ---------------------------------------------------------------------------

  // Ready is planned as if a beat arrived whenever ready is high, so that
  // s_axis_tvalid reaches nothing but the valid flags.
  assign occupancy = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign expected  = occupancy + {1'b0, s_axis_tready} - {1'b0, head_take};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      read_pointer  <= 1'b0;
      s_axis_tready <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= s_axis_tready & s_axis_tvalid;
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry])
          entry_valid[entry] <= s_axis_tvalid;
        else if (head_take && (read_pointer == entry[0]))
          entry_valid[entry] <= 1'b0;
      end
      if (head_take)
        read_pointer <= ~read_pointer;
      s_axis_tready <= (expected < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= write_slot;
  end

endmodule
