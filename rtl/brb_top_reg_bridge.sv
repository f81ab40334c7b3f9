// -----------------------------------------------------------------------------
// brb_top_reg_bridge.sv  Register port handshake across reg_clk and clk
// -----------------------------------------------------------------------------

module brb_top_reg_bridge (
  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        bridge_port_rst_n,
  input  logic        bridge_core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file access, clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [29:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        bridge_active;
  logic        port_running;
  logic        core_running;
  logic        bridge_running;
  logic        ack_flag;
  logic        ack_shown;
  logic        ack_seen;
  logic        request_held;
  logic [31:0] ack_data;
  logic        request;
  logic        acknowledged;
  logic        command_write;
  logic [5:0]  command_index;
  logic [29:0] command_wdata;
  logic        start;
  logic        respond;
  logic        request_sync;
  logic        done;
  logic        done_sync;
  logic [31:0] read_hold;
  logic        port_unused;

  // ---------------------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------------------

  assign bridge_active = bridge_port_rst_n && bridge_core_rst_n;

  // Byte address bits and the top data bits select or hold nothing
  assign port_unused = ^{reg_addr[1:0], reg_wdata[31:30]};

  // The registers below take each reset's assertion two edges late, through
  // a synchronizer, so that they all see it at the same edge. Only reg_ack
  // and reg_rdata follow the asynchronous assertion.
  brb_sync u_port_sync (
    .clk (reg_clk),
    .d   (bridge_port_rst_n),
    .q   (port_running)
  );

  brb_sync u_core_sync (
    .clk (reg_clk),
    .d   (bridge_core_rst_n),
    .q   (core_running)
  );

  assign bridge_running = port_running && core_running;

  // A new access waits for done to fall, which the clk side holds high from
  // its own reset until it has seen the request low.
  assign start   = bridge_running && reg_req && !acknowledged && !request && !done_sync;
  assign respond = bridge_running && reg_req && request && done_sync && !ack_flag && !acknowledged;

  // Command, held while the request is up
  always_ff @(posedge reg_clk) begin
    if (start) begin
      command_write <= reg_write;
      command_index <= reg_addr[7:2];
      command_wdata <= reg_wdata[29:0];
    end
  end

  // Request and acknowledge
  always_ff @(posedge reg_clk) begin
    if (!bridge_running || !reg_req) begin
      request  <= 1'b0;
      ack_flag <= 1'b0;
      ack_data <= '0;
    end else if (start) begin
      request <= 1'b1;
    end else if (respond) begin
      ack_flag <= 1'b1;
      ack_data <= command_write ? '0 : read_hold;
    end
  end

  // Both resets assert asynchronously, so they also clear the port at once
  // rather than at the next reg_clk edge
  assign reg_ack   = ack_flag && bridge_active;
  assign reg_rdata = bridge_active ? ack_data : '0;

  // Whether the host sampled reg_ack high at an edge is known two edges
  // later, when the synchronized resets show the state of that edge. The
  // request must have stayed up since, or a new request raised after the
  // acknowledge fell would be taken as acknowledged.
  always_ff @(posedge reg_clk) begin
    ack_shown    <= ack_flag;
    ack_seen     <= ack_shown;
    request_held <= reg_req;
  end

  // The core reset keeps it, so an acknowledged access is never made again
  // while the host still holds its request
  always_ff @(posedge reg_clk) begin
    if (!port_running || !reg_req) begin
      acknowledged <= 1'b0;
    end else if (ack_seen && bridge_running && request_held) begin
      acknowledged <= 1'b1;
    end
  end

  brb_sync u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  brb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Done follows the synchronized request, so each rising request is taken
  // exactly once. It resets high so that a request raised before the reset
  // ended is not taken until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b1;
    end else begin
      done <= request_sync;
    end
  end

  assign access_valid = request_sync && !done;

  // Command fields are stable in reg_clk flops while the request is up
  assign access_write = command_write;
  assign access_index = command_index;
  assign access_wdata = command_wdata;

  // Read data, held while done is up
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= access_rdata;
    end
  end

endmodule
