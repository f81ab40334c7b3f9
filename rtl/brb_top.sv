// -----------------------------------------------------------------------------
// brb_top.sv  Incarnadine-BRB top level
// -----------------------------------------------------------------------------

module brb_top
  import brb_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Read stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 191 to 184 carry no pixel
  input  logic [191:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tid,
  output logic         m_axis_tlast,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                          frontend_rst_n;
  logic [LANES-1:0]              lane_rst_n;
  logic                          gather_rst_n;
  logic                          register_rst_n;
  logic                          read_stream_enable;
  logic                          output_stream_enable;
  logic                          frontend_ready;
  logic                          gather_valid;
  logic                          bridge_core_rst_n;
  logic                          bridge_port_rst_n;

  logic                          access_valid;
  logic                          access_write;
  logic [5:0]                    access_index;
  logic [29:0]                   access_wdata;
  logic [31:0]                   access_rdata;

  logic [15:0]                   cfg_focus;
  logic [15:0]                   cfg_weight_gain;
  logic [15:0]                   cfg_radius_gain;
  logic [15:0]                   cfg_radius_max;
  logic [COLOR_BITS-1:0]         cfg_fill_color;
  logic [LANES-1:0]              status_frame_error;
  logic [LANES-1:0]              status_busy;

  logic [LANES-1:0]              dispatch_valid;
  logic [LANES*PIXEL_BITS-1:0]   dispatch_data;
  logic [LANES-1:0]              dispatch_credit;

  logic [LANES-1:0]              return_valid;
  logic [LANES*COLOR_BITS-1:0]   return_data;
  logic [LANES-1:0]              return_last;
  logic [LANES-1:0]              return_credit;

  logic                          scan_unused;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  brb_top_reset u_reset (
    .clk                  (clk),
    .reg_clk              (reg_clk),
    .rst_n                (rst_n),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .frontend_rst_n       (frontend_rst_n),
    .lane_rst_n           (lane_rst_n),
    .gather_rst_n         (gather_rst_n),
    .register_rst_n       (register_rst_n),
    .read_stream_enable   (read_stream_enable),
    .output_stream_enable (output_stream_enable),
    .bridge_core_rst_n    (bridge_core_rst_n),
    .bridge_port_rst_n    (bridge_port_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  brb_top_reg_bridge u_reg_bridge (
    .reg_clk           (reg_clk),
    .bridge_port_rst_n (bridge_port_rst_n),
    .bridge_core_rst_n (bridge_core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (register_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata)
  );

  brb_top_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (register_rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .frame_error     (status_frame_error),
    .lane_busy       (status_busy),
    .cfg_focus       (cfg_focus),
    .cfg_weight_gain (cfg_weight_gain),
    .cfg_radius_gain (cfg_radius_gain),
    .cfg_radius_max  (cfg_radius_max),
    .cfg_fill_color  (cfg_fill_color)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  brb_frontend u_frontend (
    .clk                (clk),
    .rst_n              (frontend_rst_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (frontend_ready),
    .s_axis_tdata       (s_axis_tdata[READ_BEAT_BITS-1:0]),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tlast       (s_axis_tlast),
    .dispatch_valid     (dispatch_valid),
    .dispatch_data      (dispatch_data),
    .dispatch_credit    (dispatch_credit),
    .cfg_focus          (cfg_focus),
    .cfg_weight_gain    (cfg_weight_gain),
    .cfg_radius_gain    (cfg_radius_gain),
    .cfg_radius_max     (cfg_radius_max),
    .status_frame_error (status_frame_error),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  brb_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .in_valid       (dispatch_valid[0]),
    .in_data        (dispatch_data[0*PIXEL_BITS +: PIXEL_BITS]),
    .in_credit      (dispatch_credit[0]),
    .out_valid      (return_valid[0]),
    .out_data       (return_data[0*COLOR_BITS +: COLOR_BITS]),
    .out_last       (return_last[0]),
    .out_credit     (return_credit[0]),
    .cfg_fill_color (cfg_fill_color),
    .status_busy    (status_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  brb_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .in_valid       (dispatch_valid[1]),
    .in_data        (dispatch_data[1*PIXEL_BITS +: PIXEL_BITS]),
    .in_credit      (dispatch_credit[1]),
    .out_valid      (return_valid[1]),
    .out_data       (return_data[1*COLOR_BITS +: COLOR_BITS]),
    .out_last       (return_last[1]),
    .out_credit     (return_credit[1]),
    .cfg_fill_color (cfg_fill_color),
    .status_busy    (status_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  brb_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .in_valid       (dispatch_valid[2]),
    .in_data        (dispatch_data[2*PIXEL_BITS +: PIXEL_BITS]),
    .in_credit      (dispatch_credit[2]),
    .out_valid      (return_valid[2]),
    .out_data       (return_data[2*COLOR_BITS +: COLOR_BITS]),
    .out_last       (return_last[2]),
    .out_credit     (return_credit[2]),
    .cfg_fill_color (cfg_fill_color),
    .status_busy    (status_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  brb_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .in_valid       (dispatch_valid[3]),
    .in_data        (dispatch_data[3*PIXEL_BITS +: PIXEL_BITS]),
    .in_credit      (dispatch_credit[3]),
    .out_valid      (return_valid[3]),
    .out_data       (return_data[3*COLOR_BITS +: COLOR_BITS]),
    .out_last       (return_last[3]),
    .out_credit     (return_credit[3]),
    .cfg_fill_color (cfg_fill_color),
    .status_busy    (status_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // ---------------------------------------------------------------------------
  // Gather
  // ---------------------------------------------------------------------------

  brb_top_gather u_gather (
    .clk           (clk),
    .rst_n         (gather_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (return_valid),
    .lane_data     (return_data),
    .lane_last     (return_last),
    .lane_credit   (return_credit),
    .m_axis_tvalid (gather_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ---------------------------------------------------------------------------
  // Stream handshakes
  // ---------------------------------------------------------------------------

  // Closed as soon as rst_n falls, so no transfer is made while it is low
  assign s_axis_tready = frontend_ready && read_stream_enable;
  assign m_axis_tvalid = gather_valid && output_stream_enable;

  // ---------------------------------------------------------------------------
  // Top-level scan chains
  // ---------------------------------------------------------------------------

  // The top's own four chains are stitched after placement
  assign scan_unused    = ^scan_in[23:20];
  assign scan_out[23:20] = 4'b0000;

endmodule
