// -----------------------------------------------------------------------------
// brb_chip.v  Chip-level wrapper of the block's hard macro
// -----------------------------------------------------------------------------

module brb_chip (
  input          clk,
  input          rst_n,

  input          s_axis_tvalid,
  output         s_axis_tready,
  input  [191:0] s_axis_tdata,
  input  [1:0]   s_axis_tdest,
  input          s_axis_tlast,

  output         m_axis_tvalid,
  input          m_axis_tready,
  output [127:0] m_axis_tdata,
  output [1:0]   m_axis_tid,
  output         m_axis_tlast,

  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  input          test_mode,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  brb_top u_brb (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
