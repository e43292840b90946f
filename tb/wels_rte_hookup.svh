// Wels-RTE ports and instance for the directed and reset testbenches

  // Clocks and resets
  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;

  // FC core
  logic         fc_rx_valid;
  logic         fc_rx_ready;
  logic [127:0] fc_rx_data;
  logic         fc_rx_sof;
  logic         fc_rx_eof;
  logic [3:0]   fc_rx_bytes;
  logic [11:0]  fc_rx_len;
  logic [6:0]   fc_rx_port;
  logic         fc_credit_valid;
  logic [6:0]   fc_credit_port;

  // TCP engine
  logic         tcp_tx_valid;
  logic         tcp_tx_ready;
  logic [127:0] tcp_tx_data;
  logic         tcp_tx_sof;
  logic         tcp_tx_eof;
  logic [3:0]   tcp_tx_bytes;
  logic [31:0]  tcp_tx_seq;
  logic         tcp_tx_resend;
  logic         tcp_tx_new_ok;
  logic         tcp_ack_valid;
  logic         tcp_ack_ready;
  logic [31:0]  tcp_ack_cum;
  logic [2:0]   tcp_ack_count;
  logic [255:0] tcp_ack_sack;
  logic         tcp_ack_rto;

  // Frame store
  logic [3:0]   fs_awid;
  logic [31:0]  fs_awaddr;
  logic [7:0]   fs_awlen;
  logic [2:0]   fs_awsize;
  logic [1:0]   fs_awburst;
  logic         fs_awvalid;
  logic         fs_awready;
  logic [127:0] fs_wdata;
  logic [15:0]  fs_wstrb;
  logic         fs_wlast;
  logic         fs_wvalid;
  logic         fs_wready;
  logic [3:0]   fs_bid;
  logic [1:0]   fs_bresp;
  logic         fs_bvalid;
  logic         fs_bready;
  logic [3:0]   fs_arid;
  logic [31:0]  fs_araddr;
  logic [7:0]   fs_arlen;
  logic [2:0]   fs_arsize;
  logic [1:0]   fs_arburst;
  logic         fs_arvalid;
  logic         fs_arready;
  logic [3:0]   fs_rid;
  logic [127:0] fs_rdata;
  logic [1:0]   fs_rresp;
  logic         fs_rlast;
  logic         fs_rvalid;
  logic         fs_rready;

  // Register port and test pins
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  wels_rte dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .fc_rx_valid(fc_rx_valid),
    .fc_rx_ready(fc_rx_ready),
    .fc_rx_data(fc_rx_data),
    .fc_rx_sof(fc_rx_sof),
    .fc_rx_eof(fc_rx_eof),
    .fc_rx_bytes(fc_rx_bytes),
    .fc_rx_len(fc_rx_len),
    .fc_rx_port(fc_rx_port),
    .fc_credit_valid(fc_credit_valid),
    .fc_credit_port(fc_credit_port),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_ready(tcp_tx_ready),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_sof(tcp_tx_sof),
    .tcp_tx_eof(tcp_tx_eof),
    .tcp_tx_bytes(tcp_tx_bytes),
    .tcp_tx_seq(tcp_tx_seq),
    .tcp_tx_resend(tcp_tx_resend),
    .tcp_tx_new_ok(tcp_tx_new_ok),
    .tcp_ack_valid(tcp_ack_valid),
    .tcp_ack_ready(tcp_ack_ready),
    .tcp_ack_cum(tcp_ack_cum),
    .tcp_ack_count(tcp_ack_count),
    .tcp_ack_sack(tcp_ack_sack),
    .tcp_ack_rto(tcp_ack_rto),
    .fs_awid(fs_awid),
    .fs_awaddr(fs_awaddr),
    .fs_awlen(fs_awlen),
    .fs_awsize(fs_awsize),
    .fs_awburst(fs_awburst),
    .fs_awvalid(fs_awvalid),
    .fs_awready(fs_awready),
    .fs_wdata(fs_wdata),
    .fs_wstrb(fs_wstrb),
    .fs_wlast(fs_wlast),
    .fs_wvalid(fs_wvalid),
    .fs_wready(fs_wready),
    .fs_bid(fs_bid),
    .fs_bresp(fs_bresp),
    .fs_bvalid(fs_bvalid),
    .fs_bready(fs_bready),
    .fs_arid(fs_arid),
    .fs_araddr(fs_araddr),
    .fs_arlen(fs_arlen),
    .fs_arsize(fs_arsize),
    .fs_arburst(fs_arburst),
    .fs_arvalid(fs_arvalid),
    .fs_arready(fs_arready),
    .fs_rid(fs_rid),
    .fs_rdata(fs_rdata),
    .fs_rresp(fs_rresp),
    .fs_rlast(fs_rlast),
    .fs_rvalid(fs_rvalid),
    .fs_rready(fs_rready),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );
