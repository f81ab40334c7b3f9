// -----------------------------------------------------------------------------
// brb_frontend_dispatch.sv  Pixel queue and credit counter of a lane
// -----------------------------------------------------------------------------

module brb_frontend_dispatch
  import brb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   issue_emit,
  output logic                   reserve_open,

  input  logic                   product_valid,
  input  logic [PIXEL_BITS-1:0]  product_pixel,

  input  logic                   credit,
  output logic                   dispatch_valid,
  output logic [PIXEL_BITS-1:0]  dispatch_data
);

  // A slot reserves its queue entry when it is issued, four cycles before its
  // pixel is written, so the pipeline never has to stop. Six entries let one
  // slot issue every cycle while credits keep coming.
  localparam int          QUEUE_DEPTH = 6;
  localparam logic [2:0]  LAST_ENTRY  = 3'(QUEUE_DEPTH - 1);
  localparam logic [3:0]  CREDITS     = 4'(LANE_CREDITS);

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic [3:0] credits;
  logic       take;

  assign reserve_open = (reserved != 3'(QUEUE_DEPTH));
  assign take         = (queue_count != 3'd0) & ((credits != 4'd0) | credit);

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] entry_pixel [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [PIXEL_BITS-1:0] stored;

    brb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((product_valid & (write_pointer == 3'(entry))) | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= product_pixel;

    assign entry_pixel[entry] = stored;
  end

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] head_pixel;

  always_comb begin
    head_pixel = entry_pixel[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++)
      if (read_pointer == 3'(entry))
        head_pixel = entry_pixel[entry];
  end

  logic dispatch_clk;

  brb_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk)
    dispatch_data <= head_pixel;

  // ---------------------------------------------------------------------------
  // Pointers and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      queue_count    <= '0;
      reserved       <= '0;
      credits        <= CREDITS;
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= take;
      if (product_valid)
        write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 1'b1;
      if (take)
        read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 1'b1;
      queue_count <= queue_count + 3'(product_valid) - 3'(take);
      reserved    <= reserved + 3'(issue_emit) - 3'(take);
      credits     <= credits + 4'(credit) - 4'(take);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(product_valid && (queue_count == 3'(QUEUE_DEPTH)) && !take));

  credit_return : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(credit && (credits == CREDITS) && !take));

endmodule
