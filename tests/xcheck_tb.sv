// -----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset check of brb_top
// -----------------------------------------------------------------------------

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES  = 64;
  localparam int CHECK_CYCLES  = 6000;
  localparam int ASSERT_CYCLES = 8;

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Offset from clk, because the two clocks are asynchronous
  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;

  brb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (192'd0),
    .s_axis_tdest  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  int unsigned checked_signals;
  int unsigned unknown_signals;
  int unsigned unknown_samples [string];
  int unsigned first_unknown   [string];
  int unsigned cycle;

  task automatic check(input string name, input logic [3:0] value);
    checked_signals++;
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name]   = cycle;
        unknown_signals++;
      end
      unknown_samples[name]++;
    end
  endtask

  task automatic check_outputs();
    checked_signals = 0;

    check("s_axis_tready", s_axis_tready);
    check("m_axis_tvalid", m_axis_tvalid);
    check("m_axis_tlast",  m_axis_tlast);
    check("m_axis_tid",    m_axis_tid);
    check("reg_ack",       reg_ack);

    check("u_frontend.dispatch_valid",     dut.u_frontend.dispatch_valid);
    check("u_frontend.status_frame_error", dut.u_frontend.status_frame_error);

    check("u_lane0.out_valid",   dut.u_lane0.out_valid);
    check("u_lane0.in_credit",   dut.u_lane0.in_credit);
    check("u_lane0.status_busy", dut.u_lane0.status_busy);
    check("u_lane1.out_valid",   dut.u_lane1.out_valid);
    check("u_lane1.in_credit",   dut.u_lane1.in_credit);
    check("u_lane1.status_busy", dut.u_lane1.status_busy);
    check("u_lane2.out_valid",   dut.u_lane2.out_valid);
    check("u_lane2.in_credit",   dut.u_lane2.in_credit);
    check("u_lane2.status_busy", dut.u_lane2.status_busy);
    check("u_lane3.out_valid",   dut.u_lane3.out_valid);
    check("u_lane3.in_credit",   dut.u_lane3.in_credit);
    check("u_lane3.status_busy", dut.u_lane3.status_busy);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    // A disable iff that sees an unknown reset does not disable, so the
    // design's assertions wait until every partition reset register is low.
    $assertoff(0, dut);
    repeat (ASSERT_CYCLES) @(negedge clk);
    $asserton(0, dut);

    repeat (RESET_CYCLES - ASSERT_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Sampled at the falling edge, half a cycle clear of every register
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    foreach (unknown_samples[name]) begin
      $display("unknown %s from cycle %0d, in %0d of %0d cycles",
               name, first_unknown[name], unknown_samples[name], CHECK_CYCLES);
    end

    if (checked_signals == 0) begin
      $display("XCHECK FAIL: no control output was sampled");
      $fatal(1);
    end else if (unknown_signals != 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown within %0d cycles after reset",
               unknown_signals, checked_signals, CHECK_CYCLES);
      $fatal(1);
    end else begin
      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset",
               checked_signals, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
