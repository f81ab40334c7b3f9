// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// -----------------------------------------------------------------------------

// The package scan_shift_setup and the module scan_shift_dut are written for
// each netlist. The module holds test_mode and scan_en at 1, drives every
// clock input from clk and ties the other inputs low.

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_setup::*;

  localparam realtime PERIOD = 10ns;
  localparam int      MARGIN = 256;
  localparam int      CYCLES = MAX_LENGTH + MARGIN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] applied  [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Samples of one chain from cycle LENGTH on that differ from the input of
  // LENGTH cycles before, in the given polarity
  function automatic int differences(int chain, int length, bit inverted);
    int count = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (applied[cycle - length][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain);
    int count = 0;
    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[cycle][chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // The length and polarity that the output does follow, for the report of
  // a failed chain
  function automatic string followed(int chain);
    for (int length = 0; length <= CYCLES - MARGIN; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (differences(chain, length, inverted) == 0) begin
          return $sformatf("the output follows the input at length %0d%s", length,
                           inverted ? ", inverted" : "");
        end
      end
    end
    return "the output follows the input at no length";
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each cycle samples scan_out a nanosecond after the new scan_in and before
  // the rising edge, so a chain of N flip-flops shows the input of N cycles
  // earlier
  initial begin
    automatic int failed = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1));
      end
      applied[cycle] = scan_in;
      #1ns;
      observed[cycle] = scan_out;
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int samples = CYCLES - LENGTH[chain];
      automatic int wrong   = differences(chain, LENGTH[chain], INVERTED[chain]);
      if (wrong == 0) begin
        $display("SCAN SHIFT PASS chain %0d length %0d%s, %0d samples", chain, LENGTH[chain],
                 INVERTED[chain] ? " inverted" : "", samples);
      end else begin
        failed++;
        $display("SCAN SHIFT FAIL chain %0d length %0d%s, %0d of %0d samples differ, %0d unknown, %s",
                 chain, LENGTH[chain], INVERTED[chain] ? " inverted" : "", wrong, samples,
                 unknowns(chain), followed(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d of %0d chains shift", CHAINS, CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
