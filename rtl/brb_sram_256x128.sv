// -----------------------------------------------------------------------------
// brb_sram_256x128.sv  256 x 128 single-port SRAM with its clock gate
// -----------------------------------------------------------------------------

module brb_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro takes energy on every clock edge, selected or not, so its
  // clock runs only in cycles with an access
  logic macro_clk;

  brb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce || reset),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
