// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  RTL simulation model of the kit clock gate
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_gate;

  // Transparent while CLK is low, as in the cell's state table
  always_latch begin
    if (!CLK)
      open_gate = ENA | SE;
  end

  assign GCLK = CLK & open_gate;

endmodule
