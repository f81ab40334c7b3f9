// -----------------------------------------------------------------------------
// brb_lane_input.sv  Input buffer and dispatch credits
// -----------------------------------------------------------------------------

module brb_lane_input
  import brb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [PIXEL_BITS-1:0] head_data,
  output logic                  in_credit
);

  localparam int DEPTH        = LANE_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [PIXEL_BITS-1:0]   entry         [0:DEPTH-1];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_pointer];

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_credit     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count     <= count + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(pop);
      in_credit <= pop;
    end
  end

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Overflow means the front end sent without a credit
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_valid |-> count < (POINTER_BITS+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pop |-> head_valid);

endmodule
