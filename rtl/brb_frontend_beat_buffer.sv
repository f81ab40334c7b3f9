// -----------------------------------------------------------------------------
// brb_frontend_beat_buffer.sv  Two-beat holding buffer of a lane stream
// -----------------------------------------------------------------------------

module brb_frontend_beat_buffer
  import brb_pkg::*;
#(
  localparam int BEAT_BITS = 4 * (COLOR_BITS + DEPTH_BITS)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 write,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic                 write_cancel,
  output logic                 full,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic                 head_cancel
);

  logic [1:0]           entry_valid;
  logic [1:0]           entry_load;
  logic                 read_pointer;
  logic                 write_slot;

  logic                 entry0_clk;
  logic                 entry1_clk;
  logic [BEAT_BITS-1:0] entry0_data;
  logic [BEAT_BITS-1:0] entry1_data;
  logic                 entry0_cancel;
  logic                 entry1_cancel;

  assign write_slot    = entry_valid[read_pointer] ? ~read_pointer : read_pointer;
  assign entry_load[0] = write & ~write_slot;
  assign entry_load[1] = write & write_slot;
  assign full          = &entry_valid;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  brb_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  brb_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1] | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data   <= write_data;
    entry0_cancel <= write_cancel;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data   <= write_data;
    entry1_cancel <= write_cancel;
  end

  assign head_valid  = entry_valid[read_pointer];
  assign head_data   = read_pointer ? entry1_data : entry0_data;
  assign head_cancel = read_pointer ? entry1_cancel : entry0_cancel;

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid  <= '0;
      read_pointer <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry])
          entry_valid[entry] <= 1'b1;
        else if (pop && (read_pointer == entry[0]))
          entry_valid[entry] <= 1'b0;
      end
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

endmodule
