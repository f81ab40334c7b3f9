// -----------------------------------------------------------------------------
// brb_top_reg_file.sv  Configuration and status registers
// -----------------------------------------------------------------------------

module brb_top_reg_file
  import brb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the register bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_index,
  input  logic [29:0] access_wdata,
  output logic [31:0] access_rdata,

  // Status sources
  input  logic [3:0]  frame_error,
  input  logic [3:0]  lane_busy,

  // Configuration
  output logic [15:0] cfg_focus,
  output logic [15:0] cfg_weight_gain,
  output logic [15:0] cfg_radius_gain,
  output logic [15:0] cfg_radius_max,
  output logic [29:0] cfg_fill_color
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] INDEX_ID          = 6'd0;
  localparam logic [5:0] INDEX_FOCUS       = 6'd1;
  localparam logic [5:0] INDEX_WEIGHT_GAIN = 6'd2;
  localparam logic [5:0] INDEX_RADIUS_GAIN = 6'd3;
  localparam logic [5:0] INDEX_RADIUS_MAX  = 6'd4;
  localparam logic [5:0] INDEX_FILL_COLOR  = 6'd5;
  localparam logic [5:0] INDEX_STATUS      = 6'd6;
  localparam logic [5:0] INDEX_FRAME_ERRORS = 6'd7;
  localparam logic [5:0] INDEX_ERROR_MASK   = 6'd8;

  localparam logic [31:0] ID_VALUE = {24'h425242, 8'(PYRAMID_LEVELS)};

  logic       write_valid;
  logic [4:0] write_config;
  logic [4:0] config_enable;
  logic [4:0] config_clk;
  logic [3:0] status_error;
  logic [3:0] status_busy;
  logic [3:0] error_clear;
  logic [3:0] count_clear;
  logic [3:0][7:0] frame_count;
  logic [3:0] error_mask;
  logic [3:0] recorded_error;

  assign write_valid = access_valid && access_write;

  assign write_config[0] = write_valid && access_index == INDEX_FOCUS;
  assign write_config[1] = write_valid && access_index == INDEX_WEIGHT_GAIN;
  assign write_config[2] = write_valid && access_index == INDEX_RADIUS_GAIN;
  assign write_config[3] = write_valid && access_index == INDEX_RADIUS_MAX;
  assign write_config[4] = write_valid && access_index == INDEX_FILL_COLOR;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // Each register has its own clock gate, open for a write to it or a reset
  for (genvar index = 0; index < 5; index++) begin : g_config_gate
    assign config_enable[index] = !rst_n || write_config[index];

    brb_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (config_clk[index])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (!rst_n) begin
      cfg_focus <= 16'h0000;
    end else begin
      cfg_focus <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    if (!rst_n) begin
      cfg_weight_gain <= 16'h0100;
    end else begin
      cfg_weight_gain <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[2]) begin
    if (!rst_n) begin
      cfg_radius_gain <= 16'h0100;
    end else begin
      cfg_radius_gain <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[3]) begin
    if (!rst_n) begin
      cfg_radius_max <= 16'hFFFF;
    end else begin
      cfg_radius_max <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[4]) begin
    if (!rst_n) begin
      cfg_fill_color <= '0;
    end else begin
      cfg_fill_color <= access_wdata[29:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Error mask
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_mask <= 4'b0000;
    end else if (write_valid && access_index == INDEX_ERROR_MASK) begin
      error_mask <= access_wdata[3:0];
    end
  end

  // A masked lane's errors reach neither STATUS nor its count
  assign recorded_error = frame_error & ~error_mask;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign error_clear = (write_valid && access_index == INDEX_STATUS) ? access_wdata[3:0] : 4'b0000;

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 4'b0000;
    end else begin
      status_error <= (status_error & ~error_clear) | recorded_error;
    end
  end

  always_ff @(posedge clk) begin
    status_busy <= lane_busy;
  end

  // ---------------------------------------------------------------------------
  // Framing error counts
  // ---------------------------------------------------------------------------

  assign count_clear = (write_valid && access_index == INDEX_FRAME_ERRORS) ? access_wdata[3:0] : 4'b0000;

  // Each lane counts the errors that set its status bit and stops at 255. A
  // clear and a new error in the same cycle leave a count of 1.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        frame_count[lane] <= 8'h00;
      end else if (count_clear[lane]) begin
        frame_count[lane] <= {7'b0000000, recorded_error[lane]};
      end else if (recorded_error[lane] && frame_count[lane] != 8'hFF) begin
        frame_count[lane] <= frame_count[lane] + 8'h01;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (access_index)
      INDEX_ID:          access_rdata = ID_VALUE;
      INDEX_FOCUS:       access_rdata = {16'h0000, cfg_focus};
      INDEX_WEIGHT_GAIN: access_rdata = {16'h0000, cfg_weight_gain};
      INDEX_RADIUS_GAIN: access_rdata = {16'h0000, cfg_radius_gain};
      INDEX_RADIUS_MAX:  access_rdata = {16'h0000, cfg_radius_max};
      INDEX_FILL_COLOR:  access_rdata = {2'b00, cfg_fill_color};
      INDEX_STATUS:      access_rdata = {24'h000000, status_busy, status_error};
      INDEX_FRAME_ERRORS: access_rdata = frame_count;
      INDEX_ERROR_MASK:   access_rdata = {28'h0000000, error_mask};
      default:           access_rdata = '0;
    endcase
  end

endmodule
