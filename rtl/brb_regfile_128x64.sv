// -----------------------------------------------------------------------------
// brb_regfile_128x64.sv  128 x 64 register file with its clock gates
// -----------------------------------------------------------------------------

module brb_regfile_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // The macro takes energy on every edge of each clock, enabled or not, so
  // the read clock runs only in read cycles and the write clock only in
  // write cycles
  logic read_clk;
  logic write_clk;

  brb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren || reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  brb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen || reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
