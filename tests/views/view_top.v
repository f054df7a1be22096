// Chip-level top for the view check

module view_top (
  axi_clk,
  axi_rst_n,
  clk,
  m_axis_llr_tlast,
  m_axis_llr_tvalid,
  rst_n,
  s_axi_arready,
  s_axi_arvalid,
  s_axi_awready,
  s_axi_awvalid,
  s_axi_bready,
  s_axi_bvalid,
  s_axi_rready,
  s_axi_rvalid,
  s_axi_wready,
  s_axi_wvalid,
  s_axis_sym_tlast,
  s_axis_sym_tuser,
  s_axis_sym_tvalid,
  scan_en,
  status_frame_aborted,
  status_header_error,
  status_snr_valid,
  test_mode,
  m_axis_llr_tdata,
  m_axis_llr_tkeep,
  m_axis_llr_tuser,
  s_axi_araddr,
  s_axi_awaddr,
  s_axi_bresp,
  s_axi_rdata,
  s_axi_rresp,
  s_axi_wdata,
  s_axi_wstrb,
  s_axis_sym_tdata,
  scan_in,
  scan_out,
  status_frame,
  status_modcod,
  status_snr
);
  input axi_clk;
  input axi_rst_n;
  input clk;
  output m_axis_llr_tlast;
  output m_axis_llr_tvalid;
  input rst_n;
  output s_axi_arready;
  input s_axi_arvalid;
  output s_axi_awready;
  input s_axi_awvalid;
  input s_axi_bready;
  output s_axi_bvalid;
  input s_axi_rready;
  output s_axi_rvalid;
  output s_axi_wready;
  input s_axi_wvalid;
  input s_axis_sym_tlast;
  input s_axis_sym_tuser;
  input s_axis_sym_tvalid;
  input scan_en;
  output status_frame_aborted;
  output status_header_error;
  output status_snr_valid;
  input test_mode;
  output [47:0] m_axis_llr_tdata;
  output [5:0] m_axis_llr_tkeep;
  output [15:0] m_axis_llr_tuser;
  input [11:0] s_axi_araddr;
  input [11:0] s_axi_awaddr;
  output [1:0] s_axi_bresp;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input [23:0] s_axis_sym_tdata;
  input [15:0] scan_in;
  output [15:0] scan_out;
  output [7:0] status_frame;
  output [6:0] status_modcod;
  output [15:0] status_snr;

  acm_backend u_acm_backend (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .clk(clk),
    .m_axis_llr_tlast(m_axis_llr_tlast),
    .m_axis_llr_tvalid(m_axis_llr_tvalid),
    .rst_n(rst_n),
    .s_axi_arready(s_axi_arready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axis_sym_tlast(s_axis_sym_tlast),
    .s_axis_sym_tuser(s_axis_sym_tuser),
    .s_axis_sym_tvalid(s_axis_sym_tvalid),
    .scan_en(scan_en),
    .status_frame_aborted(status_frame_aborted),
    .status_header_error(status_header_error),
    .status_snr_valid(status_snr_valid),
    .test_mode(test_mode),
    .m_axis_llr_tdata(m_axis_llr_tdata),
    .m_axis_llr_tkeep(m_axis_llr_tkeep),
    .m_axis_llr_tuser(m_axis_llr_tuser),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axis_sym_tdata(s_axis_sym_tdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .status_frame(status_frame),
    .status_modcod(status_modcod),
    .status_snr(status_snr)
  );

endmodule
