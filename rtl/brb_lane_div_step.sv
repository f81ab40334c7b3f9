// -----------------------------------------------------------------------------
// brb_lane_div_step.sv  One step of restoring division
// -----------------------------------------------------------------------------

module brb_lane_div_step #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0] remainder,
  input  logic             next_bit,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH-1:0] remainder_out,
  output logic             quotient_bit
);

  logic [WIDTH:0]   shifted;
  logic [WIDTH+1:0] difference;

  assign shifted    = {remainder, next_bit};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  assign quotient_bit  = ~difference[WIDTH+1];
  assign remainder_out = quotient_bit ? difference[WIDTH-1:0] : shifted[WIDTH-1:0];

endmodule
