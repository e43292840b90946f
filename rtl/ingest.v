// Frame ingest

module ingest (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_ok,
    input  wire [31:0]  cfg_isn,
    input  wire [6:0]   cfg_fs_base,
    input  wire [31:0]  cfg_hdr_proto,
    input  wire [31:0]  cfg_hdr_spec0,
    input  wire [31:0]  cfg_hdr_spec1,
    input  wire [5:0]   cfg_hdr_flags,
    input  wire [31:0]  cfg_ts_inc,
    input  wire         cfg_ts_load,
    input  wire [31:0]  cfg_ts_sec,

    input  wire         fc_rx_valid,
    output wire         fc_rx_ready,
    input  wire [127:0] fc_rx_data,
    input  wire         fc_rx_sof,
    input  wire         fc_rx_eof,
    input  wire [3:0]   fc_rx_bytes,
    input  wire [11:0]  fc_rx_len,
    input  wire [6:0]   fc_rx_port,

    output wire         new_valid,
    input  wire         new_ready,
    output wire [127:0] new_data,
    output wire         new_sof,
    output wire         new_eof,
    output wire [3:0]   new_bytes,
    output wire [31:0]  new_seq,
    output wire [31:0]  new_end,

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

    output wire         idx_wr_valid,
    input  wire         idx_wr_ready,
    output wire [13:0]  idx_wr_fn,
    output wire [63:0]  idx_wr_entry,
    output wire         gs_wr_valid,
    input  wire         gs_wr_ready,
    output wire [13:0]  gs_wr_fn,
    output wire [63:0]  gs_wr_entry,

    output wire [13:0]  new_count,
    input  wire [13:0]  free_count,
    output wire [13:0]  write_done_count,

    output wire         frame_in_pulse,
    output wire         crc_err_in_pulse,
    output wire         axi_b_err
);

    // Keep the core time
    wire [31:0] time_sec;
    wire [31:0] time_frac;

    fcip_time u_time (
        .clk(clk),
        .rst(rst),
        .ts_inc(cfg_ts_inc),
        .ts_load(cfg_ts_load),
        .ts_sec(cfg_ts_sec),
        .time_sec(time_sec),
        .time_frac(time_frac)
    );

    // Buffer the incoming beats
    wire         head_valid;
    wire [127:0] head_data;
    wire         head_eof;
    wire [3:0]   head_bytes;
    wire         head_pop;
    wire [11:0]  info_len;
    wire [11:0]  info_total;
    wire [7:0]   info_last_beat;
    wire [6:0]   info_port;
    wire [31:0]  info_sec;
    wire [31:0]  info_frac;

    rx_buffer u_rx_buffer (
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .free_count(free_count),
        .time_sec(time_sec),
        .time_frac(time_frac),
        .fc_rx_valid(fc_rx_valid),
        .fc_rx_ready(fc_rx_ready),
        .fc_rx_data(fc_rx_data),
        .fc_rx_sof(fc_rx_sof),
        .fc_rx_eof(fc_rx_eof),
        .fc_rx_bytes(fc_rx_bytes),
        .fc_rx_len(fc_rx_len),
        .fc_rx_port(fc_rx_port),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_eof(head_eof),
        .head_bytes(head_bytes),
        .head_pop(head_pop),
        .info_len(info_len),
        .info_total(info_total),
        .info_last_beat(info_last_beat),
        .info_port(info_port),
        .info_sec(info_sec),
        .info_frac(info_frac),
        .frame_in_pulse(frame_in_pulse)
    );

    // Build the header and realign
    wire         push_valid;
    wire [127:0] push_data;
    wire         push_sof;
    wire         push_eof;
    wire [3:0]   push_bytes;
    wire [31:0]  push_seq;
    wire [31:0]  push_end;
    wire         hold_room;
    wire         frame_room;
    wire         request_valid;
    wire         request_ready;
    wire [12:0]  request_fn;
    wire [7:0]   request_last_beat;

    realign u_realign (
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .cfg_isn(cfg_isn),
        .cfg_hdr_proto(cfg_hdr_proto),
        .cfg_hdr_spec0(cfg_hdr_spec0),
        .cfg_hdr_spec1(cfg_hdr_spec1),
        .cfg_hdr_flags(cfg_hdr_flags),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_eof(head_eof),
        .head_bytes(head_bytes),
        .head_pop(head_pop),
        .info_len(info_len),
        .info_total(info_total),
        .info_last_beat(info_last_beat),
        .info_port(info_port),
        .info_sec(info_sec),
        .info_frac(info_frac),
        .push_valid(push_valid),
        .push_data(push_data),
        .push_sof(push_sof),
        .push_eof(push_eof),
        .push_bytes(push_bytes),
        .push_seq(push_seq),
        .push_end(push_end),
        .hold_room(hold_room),
        .frame_room(frame_room),
        .idx_wr_valid(idx_wr_valid),
        .idx_wr_ready(idx_wr_ready),
        .idx_wr_fn(idx_wr_fn),
        .idx_wr_entry(idx_wr_entry),
        .gs_wr_valid(gs_wr_valid),
        .gs_wr_ready(gs_wr_ready),
        .gs_wr_fn(gs_wr_fn),
        .gs_wr_entry(gs_wr_entry),
        .new_count(new_count),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_fn(request_fn),
        .request_last_beat(request_last_beat)
    );

    // Check the CRC and fork
    holdback u_holdback (
        .clk(clk),
        .rst(rst),
        .push_valid(push_valid),
        .push_data(push_data),
        .push_sof(push_sof),
        .push_eof(push_eof),
        .push_bytes(push_bytes),
        .push_seq(push_seq),
        .push_end(push_end),
        .hold_room(hold_room),
        .frame_room(frame_room),
        .new_valid(new_valid),
        .new_ready(new_ready),
        .new_data(new_data),
        .new_sof(new_sof),
        .new_eof(new_eof),
        .new_bytes(new_bytes),
        .new_seq(new_seq),
        .new_end(new_end),
        .fs_wdata(fs_wdata),
        .fs_wstrb(fs_wstrb),
        .fs_wlast(fs_wlast),
        .fs_wvalid(fs_wvalid),
        .fs_wready(fs_wready),
        .crc_err_in_pulse(crc_err_in_pulse)
    );

    // Issue write addresses and count responses
    fs_writer u_fs_writer (
        .clk(clk),
        .rst(rst),
        .cfg_fs_base(cfg_fs_base),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_fn(request_fn),
        .request_last_beat(request_last_beat),
        .fs_awid(fs_awid),
        .fs_awaddr(fs_awaddr),
        .fs_awlen(fs_awlen),
        .fs_awsize(fs_awsize),
        .fs_awburst(fs_awburst),
        .fs_awvalid(fs_awvalid),
        .fs_awready(fs_awready),
        .fs_bid(fs_bid),
        .fs_bresp(fs_bresp),
        .fs_bvalid(fs_bvalid),
        .fs_bready(fs_bready),
        .write_done_count(write_done_count),
        .axi_b_err(axi_b_err)
    );

endmodule
