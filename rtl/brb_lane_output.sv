// -----------------------------------------------------------------------------
// brb_lane_output.sv  Output buffer, return port and gather credits
// -----------------------------------------------------------------------------

module brb_lane_output
  import brb_pkg::*;
  import brb_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  blend_clk,
  input  logic                  rst_n,

  // Blend
  input  logic                  issue,
  output logic                  space_available,
  input  logic                  pixel_valid,
  input  logic [COLOR_BITS-1:0] pixel_color,
  input  logic                  pixel_last,

  // Return port
  input  logic                  credit_return,
  output logic                  out_valid,
  output logic [COLOR_BITS-1:0] out_data,
  output logic                  out_last
);

  // A pixel reaches the buffer 3 + BLEND_LATENCY cycles after its issue and
  // can leave one cycle later. Gather credits are spent at the port, so the
  // blend pipeline stays out of the return credit loop, and the blend is
  // issued only with room here.
  localparam int DEPTH        = BLEND_LATENCY + 5;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(GATHER_CREDITS + 1);

  logic [COLOR_BITS:0]     entry         [0:DEPTH-1];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   reserved_next;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;
  logic [COLOR_BITS:0]     head;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge blend_clk) begin
    if (pixel_valid) begin
      entry[write_pointer] <= {pixel_last, pixel_color};
    end
  end

  assign head = entry[read_pointer];
  assign send = (count != '0) && (credits != '0);

  // Room counts the pixels in the blend pipeline as well as those stored
  assign reserved_next = reserved + COUNT_BITS'(issue) - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      reserved        <= '0;
      space_available <= 1'b1;
      credits         <= CREDIT_BITS'(GATHER_CREDITS);
    end else begin
      if (pixel_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count    <= count + COUNT_BITS'(pixel_valid) - COUNT_BITS'(send);
      reserved        <= reserved_next;
      space_available <= (reserved_next < COUNT_BITS'(DEPTH));
      credits  <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pixel_valid |-> count < COUNT_BITS'(DEPTH) || send);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit_return |-> credits < CREDIT_BITS'(GATHER_CREDITS) || send);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= send;
      out_last  <= send && head[COLOR_BITS];
    end
  end

  always_ff @(posedge blend_clk) begin
    if (send) begin
      out_data <= head[COLOR_BITS-1:0];
    end
  end

endmodule
