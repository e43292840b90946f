// Wels-RTE top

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

    // Resets
    wire core_run;
    wire reg_run;
    wire rst;
    wire reg_rst;

    reset_sync u_core_rst_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_run)
    );

    reset_sync u_reg_rst_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .test_mode(test_mode),
        .rst_out_n(reg_run)
    );

    assign rst = ~core_run;
    assign reg_rst = ~reg_run;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Configuration copy
    wire         cfg_ok;
    wire [6:0]   cfg_fs_base;
    wire [31:0]  cfg_isn;
    wire [31:0]  cfg_hdr_proto;
    wire [31:0]  cfg_hdr_spec0;
    wire [31:0]  cfg_hdr_spec1;
    wire [5:0]   cfg_hdr_flags;
    wire [7:0]   cfg_merge_limit;
    wire [31:0]  cfg_ts_inc;
    wire         cfg_ts_load;
    wire [31:0]  cfg_ts_sec;

    // Ring pointers
    wire [13:0]  new_count;
    wire [13:0]  free_count;
    wire [13:0]  write_done_count;
    wire [13:0]  live_count;
    wire [31:0]  snd_una;
    wire [31:0]  snd_nxt;

    assign live_count = new_count - free_count;

    // New frame stream
    wire         new_valid;
    wire         new_ready;
    wire [127:0] new_data;
    wire         new_sof;
    wire         new_eof;
    wire [3:0]   new_bytes;
    wire [31:0]  new_seq;
    wire [31:0]  new_end;

    // Resend stream
    wire         rs_valid;
    wire         rs_ready;
    wire [127:0] rs_data;
    wire         rs_sof;
    wire         rs_eof;
    wire [3:0]   rs_bytes;
    wire [31:0]  rs_seq;

    // Index and group-start writes
    wire         idx_wr_valid;
    wire         idx_wr_ready;
    wire [13:0]  idx_wr_fn;
    wire [63:0]  idx_wr_entry;
    wire         gs_wr_valid;
    wire         gs_wr_ready;
    wire [13:0]  gs_wr_fn;
    wire [63:0]  gs_wr_entry;

    // Lookup to index
    wire         lk_req_valid;
    wire         lk_req_ready;
    wire [7:0]   lk_req_row;
    wire         lk_req_search;
    wire [31:0]  lk_req_key;
    wire [4:0]   lk_req_slot;
    wire         lk_rsp_valid;
    wire         lk_rsp_found;
    wire [13:0]  lk_rsp_fn;
    wire [63:0]  lk_rsp_entry;

    // Credit walk to index
    wire         cr_req_valid;
    wire         cr_req_ready;
    wire [13:0]  cr_req_fn;
    wire         cr_rsp_valid;
    wire [63:0]  cr_rsp_entry;

    // Scoreboard to lookup
    wire         hole_valid;
    wire         hole_ready;
    wire [31:0]  hole_start;
    wire [31:0]  hole_end;

    // Lookup to resend queue to builder
    wire         rq_enq_valid;
    wire         rq_enq_ready;
    wire [63:0]  rq_enq_desc;
    wire         rq_deq_valid;
    wire         rq_deq_ready;
    wire [63:0]  rq_deq_desc;

    // Reads in flight
    wire [31:0]  busy_valid;
    wire [415:0] busy_pos;

    // Status events
    wire         frame_in_pulse;
    wire         crc_err_in_pulse;
    wire         resent_done;
    wire         crc_err_resend_pulse;
    wire         axi_b_err;
    wire         axi_r_err;

    // Outputs before reset gating
    wire         fc_rx_ready_int;
    wire         fc_credit_valid_int;
    wire         tcp_tx_valid_int;
    wire         tcp_ack_ready_int;
    wire         fs_awvalid_int;
    wire         fs_wvalid_int;
    wire         fs_bready_int;
    wire         fs_arvalid_int;
    wire         fs_rready_int;
    wire         cfg_ack_int;

    ingest u_ingest (
        .clk(core_clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .cfg_isn(cfg_isn),
        .cfg_fs_base(cfg_fs_base),
        .cfg_hdr_proto(cfg_hdr_proto),
        .cfg_hdr_spec0(cfg_hdr_spec0),
        .cfg_hdr_spec1(cfg_hdr_spec1),
        .cfg_hdr_flags(cfg_hdr_flags),
        .cfg_ts_inc(cfg_ts_inc),
        .cfg_ts_load(cfg_ts_load),
        .cfg_ts_sec(cfg_ts_sec),
        .fc_rx_valid(fc_rx_valid),
        .fc_rx_ready(fc_rx_ready_int),
        .fc_rx_data(fc_rx_data),
        .fc_rx_sof(fc_rx_sof),
        .fc_rx_eof(fc_rx_eof),
        .fc_rx_bytes(fc_rx_bytes),
        .fc_rx_len(fc_rx_len),
        .fc_rx_port(fc_rx_port),
        .new_valid(new_valid),
        .new_ready(new_ready),
        .new_data(new_data),
        .new_sof(new_sof),
        .new_eof(new_eof),
        .new_bytes(new_bytes),
        .new_seq(new_seq),
        .new_end(new_end),
        .fs_awid(fs_awid),
        .fs_awaddr(fs_awaddr),
        .fs_awlen(fs_awlen),
        .fs_awsize(fs_awsize),
        .fs_awburst(fs_awburst),
        .fs_awvalid(fs_awvalid_int),
        .fs_awready(fs_awready),
        .fs_wdata(fs_wdata),
        .fs_wstrb(fs_wstrb),
        .fs_wlast(fs_wlast),
        .fs_wvalid(fs_wvalid_int),
        .fs_wready(fs_wready),
        .fs_bid(fs_bid),
        .fs_bresp(fs_bresp),
        .fs_bvalid(fs_bvalid),
        .fs_bready(fs_bready_int),
        .idx_wr_valid(idx_wr_valid),
        .idx_wr_ready(idx_wr_ready),
        .idx_wr_fn(idx_wr_fn),
        .idx_wr_entry(idx_wr_entry),
        .gs_wr_valid(gs_wr_valid),
        .gs_wr_ready(gs_wr_ready),
        .gs_wr_fn(gs_wr_fn),
        .gs_wr_entry(gs_wr_entry),
        .new_count(new_count),
        .free_count(free_count),
        .write_done_count(write_done_count),
        .frame_in_pulse(frame_in_pulse),
        .crc_err_in_pulse(crc_err_in_pulse),
        .axi_b_err(axi_b_err)
    );

    frame_index u_frame_index (
        .clk(core_clk),
        .rst(rst),
        .idx_wr_valid(idx_wr_valid),
        .idx_wr_ready(idx_wr_ready),
        .idx_wr_fn(idx_wr_fn),
        .idx_wr_entry(idx_wr_entry),
        .lk_req_valid(lk_req_valid),
        .lk_req_ready(lk_req_ready),
        .lk_req_row(lk_req_row),
        .lk_req_search(lk_req_search),
        .lk_req_key(lk_req_key),
        .lk_req_slot(lk_req_slot),
        .lk_rsp_valid(lk_rsp_valid),
        .lk_rsp_found(lk_rsp_found),
        .lk_rsp_fn(lk_rsp_fn),
        .lk_rsp_entry(lk_rsp_entry),
        .cr_req_valid(cr_req_valid),
        .cr_req_ready(cr_req_ready),
        .cr_req_fn(cr_req_fn),
        .cr_rsp_valid(cr_rsp_valid),
        .cr_rsp_entry(cr_rsp_entry),
        .new_count(new_count),
        .free_count(free_count)
    );

    hole_scoreboard #(
        .SB_ENTRIES(SB_ENTRIES)
    ) u_hole_scoreboard (
        .clk(core_clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .isn(cfg_isn),
        .tcp_ack_valid(tcp_ack_valid),
        .tcp_ack_ready(tcp_ack_ready_int),
        .tcp_ack_cum(tcp_ack_cum),
        .tcp_ack_count(tcp_ack_count),
        .tcp_ack_sack(tcp_ack_sack),
        .tcp_ack_rto(tcp_ack_rto),
        .snd_nxt(snd_nxt),
        .lk_valid(hole_valid),
        .lk_ready(hole_ready),
        .lk_start(hole_start),
        .lk_end(hole_end),
        .snd_una(snd_una)
    );

    hole_lookup u_hole_lookup (
        .clk(core_clk),
        .rst(rst),
        .req_valid(hole_valid),
        .req_ready(hole_ready),
        .req_start(hole_start),
        .req_end(hole_end),
        .gs_wr_valid(gs_wr_valid),
        .gs_wr_ready(gs_wr_ready),
        .gs_wr_fn(gs_wr_fn),
        .gs_wr_entry(gs_wr_entry),
        .lk_req_valid(lk_req_valid),
        .lk_req_ready(lk_req_ready),
        .lk_req_row(lk_req_row),
        .lk_req_search(lk_req_search),
        .lk_req_key(lk_req_key),
        .lk_req_slot(lk_req_slot),
        .lk_rsp_valid(lk_rsp_valid),
        .lk_rsp_found(lk_rsp_found),
        .lk_rsp_fn(lk_rsp_fn),
        .lk_rsp_entry(lk_rsp_entry),
        .rq_valid(rq_enq_valid),
        .rq_ready(rq_enq_ready),
        .rq_desc(rq_enq_desc),
        .new_count(new_count),
        .free_count(free_count)
    );

    resend_queue u_resend_queue (
        .clk(core_clk),
        .rst(rst),
        .enq_valid(rq_enq_valid),
        .enq_ready(rq_enq_ready),
        .enq_desc(rq_enq_desc),
        .deq_valid(rq_deq_valid),
        .deq_ready(rq_deq_ready),
        .deq_desc(rq_deq_desc)
    );

    resend_builder u_resend_builder (
        .clk(core_clk),
        .rst(rst),
        .cfg_fs_base(cfg_fs_base),
        .deq_valid(rq_deq_valid),
        .deq_ready(rq_deq_ready),
        .deq_desc(rq_deq_desc),
        .snd_una(snd_una),
        .write_done_count(write_done_count),
        .new_count(new_count),
        .fs_arid(fs_arid),
        .fs_araddr(fs_araddr),
        .fs_arlen(fs_arlen),
        .fs_arsize(fs_arsize),
        .fs_arburst(fs_arburst),
        .fs_arvalid(fs_arvalid_int),
        .fs_arready(fs_arready),
        .fs_rid(fs_rid),
        .fs_rdata(fs_rdata),
        .fs_rresp(fs_rresp),
        .fs_rlast(fs_rlast),
        .fs_rvalid(fs_rvalid),
        .fs_rready(fs_rready_int),
        .rs_valid(rs_valid),
        .rs_ready(rs_ready),
        .rs_data(rs_data),
        .rs_sof(rs_sof),
        .rs_eof(rs_eof),
        .rs_bytes(rs_bytes),
        .rs_seq(rs_seq),
        .busy_valid(busy_valid),
        .busy_pos(busy_pos),
        .crc_err_resend_pulse(crc_err_resend_pulse),
        .axi_r_err(axi_r_err)
    );

    tx_merge u_tx_merge (
        .clk(core_clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .isn(cfg_isn),
        .cfg_merge_limit(cfg_merge_limit),
        .new_valid(new_valid),
        .new_ready(new_ready),
        .new_data(new_data),
        .new_sof(new_sof),
        .new_eof(new_eof),
        .new_bytes(new_bytes),
        .new_seq(new_seq),
        .new_end(new_end),
        .rs_valid(rs_valid),
        .rs_ready(rs_ready),
        .rs_data(rs_data),
        .rs_sof(rs_sof),
        .rs_eof(rs_eof),
        .rs_bytes(rs_bytes),
        .rs_seq(rs_seq),
        .tcp_tx_valid(tcp_tx_valid_int),
        .tcp_tx_ready(tcp_tx_ready),
        .tcp_tx_data(tcp_tx_data),
        .tcp_tx_sof(tcp_tx_sof),
        .tcp_tx_eof(tcp_tx_eof),
        .tcp_tx_bytes(tcp_tx_bytes),
        .tcp_tx_seq(tcp_tx_seq),
        .tcp_tx_resend(tcp_tx_resend),
        .tcp_tx_new_ok(tcp_tx_new_ok),
        .snd_nxt(snd_nxt),
        .resent_done(resent_done)
    );

    credit_return u_credit_return (
        .clk(core_clk),
        .rst(rst),
        .free_count(free_count),
        .new_count(new_count),
        .write_done_count(write_done_count),
        .snd_una(snd_una),
        .busy_valid(busy_valid),
        .busy_pos(busy_pos),
        .cr_req_valid(cr_req_valid),
        .cr_req_ready(cr_req_ready),
        .cr_req_fn(cr_req_fn),
        .cr_rsp_valid(cr_rsp_valid),
        .cr_rsp_entry(cr_rsp_entry),
        .fc_credit_valid(fc_credit_valid_int),
        .fc_credit_port(fc_credit_port)
    );

    cfg_regs u_cfg_regs (
        .reg_clk(reg_clk),
        .reg_rst(reg_rst),
        .cfg_req(cfg_req),
        .cfg_ack(cfg_ack_int),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .clk(core_clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .cfg_fs_base(cfg_fs_base),
        .cfg_isn(cfg_isn),
        .cfg_hdr_proto(cfg_hdr_proto),
        .cfg_hdr_spec0(cfg_hdr_spec0),
        .cfg_hdr_spec1(cfg_hdr_spec1),
        .cfg_hdr_flags(cfg_hdr_flags),
        .cfg_merge_limit(cfg_merge_limit),
        .cfg_ts_inc(cfg_ts_inc),
        .cfg_ts_load(cfg_ts_load),
        .cfg_ts_sec(cfg_ts_sec),
        .frame_in_pulse(frame_in_pulse),
        .crc_err_in_pulse(crc_err_in_pulse),
        .resent_done(resent_done),
        .crc_err_resend_pulse(crc_err_resend_pulse),
        .axi_b_err(axi_b_err),
        .axi_r_err(axi_r_err),
        .snd_una(snd_una),
        .snd_nxt(snd_nxt),
        .live_count(live_count)
    );

    // No handshake while a domain is in reset
    assign fc_rx_ready = fc_rx_ready_int & core_run;
    assign fc_credit_valid = fc_credit_valid_int & core_run;
    assign tcp_tx_valid = tcp_tx_valid_int & core_run;
    assign tcp_ack_ready = tcp_ack_ready_int & core_run;
    assign fs_awvalid = fs_awvalid_int & core_run;
    assign fs_wvalid = fs_wvalid_int & core_run;
    assign fs_bready = fs_bready_int & core_run;
    assign fs_arvalid = fs_arvalid_int & core_run;
    assign fs_rready = fs_rready_int & core_run;
    assign cfg_ack = cfg_ack_int & reg_run;

endmodule
