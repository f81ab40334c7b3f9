// -----------------------------------------------------------------------------
// brb_top_output_slice.sv  Two-entry register slice of the output stream
// -----------------------------------------------------------------------------

module brb_top_output_slice #(
  parameter int WIDTH = 123
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_payload,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_payload;
  logic             accept;
  logic             main_free;

  assign accept    = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid   <= spare_valid || accept;
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end
    end
  end

  // Output register, the only payload that waits for the ready input
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_payload <= spare_valid ? spare_payload : in_payload;
    end
  end

  // The spare entry takes every accepted beat, and counts only when the
  // output register was not free to take it
  always_ff @(posedge clk) begin
    if (accept) begin
      spare_payload <= in_payload;
    end
  end

endmodule
