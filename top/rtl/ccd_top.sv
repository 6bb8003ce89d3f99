// Stand-in modem top

module ccd_top (
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic        rxa_clk,
  input  logic        rxa_rst_n,
  input  logic [19:0] rxa_llr,
  input  logic        rxa_valid,
  input  logic        rxa_sop,
  input  logic [15:0] rxa_frame,
  input  logic        rxb_clk,
  input  logic        rxb_rst_n,
  input  logic [19:0] rxb_llr,
  input  logic        rxb_valid,
  input  logic        rxb_sop,
  input  logic [15:0] rxb_frame,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [19:0] m_axis_tuser,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [19:0] rxa_llr_q;
  logic rxa_valid_q;
  logic rxa_sop_q;
  logic [15:0] rxa_frame_q;
  logic [19:0] rxb_llr_q;
  logic rxb_valid_q;
  logic rxb_sop_q;
  logic [15:0] rxb_frame_q;
  logic [31:0] block_tdata;
  logic block_tvalid;
  logic block_tready;
  logic block_tlast;
  logic [19:0] block_tuser;
  logic block_req;
  logic block_we;
  logic [11:0] block_addr;
  logic [31:0] block_wdata;
  logic block_ack;
  logic [31:0] block_rdata;
  logic block_scan_en;
  logic [15:0] block_scan_in;
  logic [15:0] block_scan_out;

  // Demodulators
  ccd_top_dem u_dem_a (
    .clk(rxa_clk), .rst_n(rxa_rst_n),
    .llr_in(rxa_llr), .valid_in(rxa_valid), .sop_in(rxa_sop), .frame_in(rxa_frame),
    .llr_out(rxa_llr_q), .valid_out(rxa_valid_q), .sop_out(rxa_sop_q), .frame_out(rxa_frame_q)
  );

  ccd_top_dem u_dem_b (
    .clk(rxb_clk), .rst_n(rxb_rst_n),
    .llr_in(rxb_llr), .valid_in(rxb_valid), .sop_in(rxb_sop), .frame_in(rxb_frame),
    .llr_out(rxb_llr_q), .valid_out(rxb_valid_q), .sop_out(rxb_sop_q), .frame_out(rxb_frame_q)
  );

  // Packet processor
  ccd_top_pp #(.WIDTH(53)) u_pp (
    .clk(pkt_clk), .rst_n(pkt_rst_n),
    .s_data({block_tlast, block_tuser, block_tdata}), .s_valid(block_tvalid), .s_ready(block_tready),
    .m_data({m_axis_tlast, m_axis_tuser, m_axis_tdata}), .m_valid(m_axis_tvalid), .m_ready(m_axis_tready)
  );

  // Register controller
  ccd_top_rc u_rc (
    .clk(cfg_clk), .rst_n(cfg_rst_n),
    .req_in(cfg_req), .we_in(cfg_we), .addr_in(cfg_addr), .wdata_in(cfg_wdata),
    .req_out(block_req), .we_out(block_we), .addr_out(block_addr), .wdata_out(block_wdata),
    .ack_in(block_ack), .rdata_in(block_rdata), .ack_out(cfg_ack), .rdata_out(cfg_rdata)
  );

  // Test controller
  ccd_top_tc u_tc (
    .dec_clk(dec_clk), .pkt_clk(pkt_clk), .rxa_clk(rxa_clk), .rxb_clk(rxb_clk), .cfg_clk(cfg_clk),
    .scan_en_in(scan_en), .scan_in(scan_in), .scan_en_out(block_scan_en), .chain_in(block_scan_in),
    .chain_out(block_scan_out), .scan_out(scan_out)
  );

  // Decoder
  ccd u_ccd (
    .dec_clk(dec_clk),
    .dec_rst_n(dec_rst_n),
    .pkt_clk(pkt_clk),
    .pkt_rst_n(pkt_rst_n),
    .rxa_clk(rxa_clk),
    .rxa_rst_n(rxa_rst_n),
    .rxa_llr(rxa_llr_q),
    .rxa_valid(rxa_valid_q),
    .rxa_sop(rxa_sop_q),
    .rxa_frame(rxa_frame_q),
    .rxb_clk(rxb_clk),
    .rxb_rst_n(rxb_rst_n),
    .rxb_llr(rxb_llr_q),
    .rxb_valid(rxb_valid_q),
    .rxb_sop(rxb_sop_q),
    .rxb_frame(rxb_frame_q),
    .m_axis_tdata(block_tdata),
    .m_axis_tvalid(block_tvalid),
    .m_axis_tready(block_tready),
    .m_axis_tlast(block_tlast),
    .m_axis_tuser(block_tuser),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(block_req),
    .cfg_we(block_we),
    .cfg_addr(block_addr),
    .cfg_wdata(block_wdata),
    .cfg_ack(block_ack),
    .cfg_rdata(block_rdata),
    .scan_en(block_scan_en),
    .scan_in(block_scan_in),
    .scan_out(block_scan_out)
  );

endmodule
