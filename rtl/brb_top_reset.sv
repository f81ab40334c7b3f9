// -----------------------------------------------------------------------------
// brb_top_reset.sv  Reset synchronizers and partition reset registers
// -----------------------------------------------------------------------------

module brb_top_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       frontend_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       gather_rst_n,
  output logic       register_rst_n,
  output logic       read_stream_enable,
  output logic       output_stream_enable,
  output logic       bridge_core_rst_n,
  output logic       bridge_port_rst_n
);

  logic core_rst_n;

  // Core reset into clk
  brb_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Core reset and register-port reset into reg_clk
  brb_reset_sync u_bridge_core_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (bridge_core_rst_n)
  );

  brb_reset_sync u_bridge_port_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bridge_port_rst_n)
  );

  // One register stage per consumer, so every partition and the top-level
  // logic leave reset in the same cycle. Each is placed next to its consumer.
  always_ff @(posedge clk) begin
    frontend_rst_n <= core_rst_n;
    lane_rst_n     <= {4{core_rst_n}};
    gather_rst_n   <= core_rst_n;
    register_rst_n <= core_rst_n;
  end

  // Stream port enables, one placed at each stream edge. They clear with rst_n
  // itself, because the internal resets act up to two clocks later, and set
  // in the cycle in which the partitions leave reset. Their input is still low
  // when rst_n rises, so its asynchronous release cannot upset them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stream_enable   <= 1'b0;
      output_stream_enable <= 1'b0;
    end else begin
      read_stream_enable   <= core_rst_n;
      output_stream_enable <= core_rst_n;
    end
  end

endmodule
