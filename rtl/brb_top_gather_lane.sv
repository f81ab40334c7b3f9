// -----------------------------------------------------------------------------
// brb_top_gather_lane.sv  Return buffer and beat assembly of one lane
// -----------------------------------------------------------------------------

module brb_top_gather_lane
  import brb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Return bus of the lane
  input  logic                    lane_valid,
  input  logic [COLOR_BITS-1:0]   lane_data,
  input  logic                    lane_last,
  output logic                    lane_credit,

  // Assembled beats
  output logic                    beat_valid_next,
  output logic [4*COLOR_BITS-1:0] beat_data,
  output logic                    beat_last,
  input  logic                    beat_taken
);

  localparam int BUFFER_DEPTH = GATHER_CREDITS;
  localparam int POINTER_BITS = 3;

  logic                    input_valid;
  logic [COLOR_BITS-1:0]   input_data;
  logic                    input_last;

  logic [COLOR_BITS-1:0]   buffer_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic                    buffer_empty;

  logic                    assembly_last;
  logic [2:0]              assembly_count;
  logic                    assembly_full;
  logic [1:0]              slot;

  logic [1:0]              queue_last;
  logic                    queue_write_pointer;
  logic                    queue_read_pointer;
  logic [1:0]              queue_count;
  logic [1:0]              queue_count_next;
  logic                    queue_full;

  logic                    take;
  logic                    move;
  logic                    gate_enable;
  logic                    buffer_clk;
  logic [3:0]              slot_clk;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lane_data;
    input_last <= lane_last;
  end

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  assign buffer_empty  = buffer_count == '0;
  assign assembly_full = assembly_count[2];
  assign queue_full    = queue_count[1];

  // A full assembly register moves to the queue while it takes the next pixel
  assign move = assembly_full && !queue_full;
  assign take = !buffer_empty && (!assembly_full || move);

  // Slot 0 after a move, since a full count of 4 has zero low bits
  assign slot = assembly_count[1:0];

  // Datapath clocks, open while anything is stored or arriving. The buffer
  // and each pixel slot get a gate on this enable, because the buffer is
  // placed in the channel beside its lane and each slot beside its output
  // pins. One gate for all of them spread its tree along 300 um.
  assign gate_enable = !rst_n || input_valid || !buffer_empty || assembly_full;

  brb_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  brb_clock_gate u_slot_gate0 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[0])
  );

  brb_clock_gate u_slot_gate1 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[1])
  );

  brb_clock_gate u_slot_gate2 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[2])
  );

  brb_clock_gate u_slot_gate3 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Pixel buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge buffer_clk) begin
    if (input_valid) begin
      buffer_data[write_pointer] <= input_data;
      buffer_last[write_pointer] <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + (POINTER_BITS+1)'(input_valid) - (POINTER_BITS+1)'(take);
    end
  end

  // One credit for every pixel taken from the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Assembly register
  // ---------------------------------------------------------------------------

  // The lane marks its last pixel, which is always the fourth of a beat
  always_ff @(posedge slot_clk[3]) begin
    if (take && slot == 2'd3) begin
      assembly_last <= buffer_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_count <= '0;
    end else if (move) begin
      assembly_count <= take ? 3'd1 : 3'd0;
    end else if (take) begin
      assembly_count <= assembly_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------

  // The last flag reaches m_axis_tlast while tvalid is low, so it is reset
  always_ff @(posedge slot_clk[3]) begin
    if (!rst_n) begin
      queue_last <= 2'b00;
    end else if (move) begin
      queue_last[queue_write_pointer] <= assembly_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= 2'd0;
    end else begin
      if (move) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (beat_taken) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + 2'(move) - 2'(beat_taken);

  assign beat_valid_next = queue_count_next != 2'd0;
  assign beat_last = queue_last[queue_read_pointer];

  // ---------------------------------------------------------------------------
  // Pixel slots of the assembly register and the beat queue
  // ---------------------------------------------------------------------------

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_slot
    logic [COLOR_BITS-1:0] assembly_data;
    logic [COLOR_BITS-1:0] queue_data [2];

    always_ff @(posedge slot_clk[pixel]) begin
      if (take && slot == 2'(pixel)) begin
        assembly_data <= buffer_data[read_pointer];
      end
    end

    always_ff @(posedge slot_clk[pixel]) begin
      if (move) begin
        queue_data[queue_write_pointer] <= assembly_data;
      end
    end

    assign beat_data[pixel*COLOR_BITS +: COLOR_BITS] = queue_data[queue_read_pointer];
  end

endmodule
