// Top with an unreset ready output, a bad input for the reset check

module wels_rte #(
    parameter SB_ENTRIES = 40
) (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         fc_rx_valid,
    output wire         fc_rx_ready,
    input  wire [127:0] fc_rx_data,
    input  wire         fc_rx_sof,
    input  wire         fc_rx_eof,
    input  wire [3:0]   fc_rx_bytes,
    input  wire [11:0]  fc_rx_len,
    input  wire [6:0]   fc_rx_port,
    output wire         fc_credit_valid,
    output wire [6:0]   fc_credit_port,

    output wire         tcp_tx_valid,
    input  wire         tcp_tx_ready,
    output wire [127:0] tcp_tx_data,
    output wire         tcp_tx_sof,
    output wire         tcp_tx_eof,
    output wire [3:0]   tcp_tx_bytes,
    output wire [31:0]  tcp_tx_seq,
    output wire         tcp_tx_resend,
    input  wire         tcp_tx_new_ok,

    input  wire         tcp_ack_valid,
    output wire         tcp_ack_ready,
    input  wire [31:0]  tcp_ack_cum,
    input  wire [2:0]   tcp_ack_count,
    input  wire [255:0] tcp_ack_sack,
    input  wire         tcp_ack_rto,

    output wire [3:0]   fs_awid,
    output wire [31:0]  fs_awaddr,
    output wire [7:0]   fs_awlen,
    output wire [2:0]   fs_awsize,
    output wire [1:0]   fs_awburst,
    output wire         fs_awvalid,
    input  wire         fs_awready,
    output wire [127:0] fs_wdata,
    output wire [15:0]  fs_wstrb,
    output wire         fs_wlast,
    output wire         fs_wvalid,
    input  wire         fs_wready,
    input  wire [3:0]   fs_bid,
    input  wire [1:0]   fs_bresp,
    input  wire         fs_bvalid,
    output wire         fs_bready,
    output wire [3:0]   fs_arid,
    output wire [31:0]  fs_araddr,
    output wire [7:0]   fs_arlen,
    output wire [2:0]   fs_arsize,
    output wire [1:0]   fs_arburst,
    output wire         fs_arvalid,
    input  wire         fs_arready,
    input  wire [3:0]   fs_rid,
    input  wire [127:0] fs_rdata,
    input  wire [1:0]   fs_rresp,
    input  wire         fs_rlast,
    input  wire         fs_rvalid,
    output wire         fs_rready,

    input  wire         cfg_req,
    output wire         cfg_ack,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata
);

    // Deliberate fault: a ready output from a flop that no reset reaches
    reg ready_q;

    always @(posedge core_clk)
        ready_q <= ready_q;

    assign scan_out = 16'd0;
    assign fc_rx_ready = ready_q;
    assign fc_credit_valid = 1'b0;
    assign fc_credit_port = 7'd0;
    assign tcp_tx_valid = 1'b0;
    assign tcp_tx_data = 128'd0;
    assign tcp_tx_sof = 1'b0;
    assign tcp_tx_eof = 1'b0;
    assign tcp_tx_bytes = 4'd0;
    assign tcp_tx_seq = 32'd0;
    assign tcp_tx_resend = 1'b0;
    assign tcp_ack_ready = 1'b0;
    assign fs_awid = 4'd0;
    assign fs_awaddr = 32'd0;
    assign fs_awlen = 8'd0;
    assign fs_awsize = 3'd0;
    assign fs_awburst = 2'd0;
    assign fs_awvalid = 1'b0;
    assign fs_wdata = 128'd0;
    assign fs_wstrb = 16'd0;
    assign fs_wlast = 1'b0;
    assign fs_wvalid = 1'b0;
    assign fs_bready = 1'b0;
    assign fs_arid = 4'd0;
    assign fs_araddr = 32'd0;
    assign fs_arlen = 8'd0;
    assign fs_arsize = 3'd0;
    assign fs_arburst = 2'd0;
    assign fs_arvalid = 1'b0;
    assign fs_rready = 1'b0;
    assign cfg_ack = cfg_req;
    assign cfg_rdata = 32'd0;

endmodule
