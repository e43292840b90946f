// Register block

module cfg_regs (
    input  wire         reg_clk,
    input  wire         reg_rst,
    input  wire         cfg_req,
    output reg          cfg_ack,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg  [31:0]  cfg_rdata,

    input  wire         clk,
    input  wire         rst,
    output wire         cfg_ok,
    output wire [6:0]   cfg_fs_base,
    output wire [31:0]  cfg_isn,
    output wire [31:0]  cfg_hdr_proto,
    output wire [31:0]  cfg_hdr_spec0,
    output wire [31:0]  cfg_hdr_spec1,
    output wire [5:0]   cfg_hdr_flags,
    output wire [7:0]   cfg_merge_limit,
    output wire [31:0]  cfg_ts_inc,
    output wire         cfg_ts_load,
    output wire [31:0]  cfg_ts_sec,

    input  wire         frame_in_pulse,
    input  wire         crc_err_in_pulse,
    input  wire         resent_done,
    input  wire         crc_err_resend_pulse,
    input  wire         axi_b_err,
    input  wire         axi_r_err,
    input  wire [31:0]  snd_una,
    input  wire [31:0]  snd_nxt,
    input  wire [13:0]  live_count
);

    // Configuration registers
    reg  [6:0]  fs_base;
    reg  [31:0] isn;
    reg  [31:0] hdr_proto;
    reg  [31:0] hdr_spec0;
    reg  [31:0] hdr_spec1;
    reg  [5:0]  hdr_flags;
    reg  [7:0]  merge_limit;
    reg  [31:0] ts_inc;
    reg  [31:0] ts_sec;

    // Status registers
    reg  [31:0] stat_frames_in;
    reg  [31:0] stat_crc_err_in;
    reg  [31:0] stat_resent;
    reg  [31:0] stat_crc_err_resend;
    reg  [31:0] stat_axi_err;
    reg  [31:0] stat_snd_una;
    reg  [31:0] stat_snd_nxt;
    reg  [13:0] stat_live;

    // Configuration copy sent to the core
    reg         copy_send;
    reg         copy_dirty;
    reg         ts_dirty;
    reg  [6:0]  hold_fs_base;
    reg  [31:0] hold_isn;
    reg  [31:0] hold_hdr_proto;
    reg  [31:0] hold_hdr_spec0;
    reg  [31:0] hold_hdr_spec1;
    reg  [5:0]  hold_hdr_flags;
    reg  [7:0]  hold_merge_limit;
    reg  [31:0] hold_ts_inc;
    reg  [31:0] hold_ts_sec;
    reg         hold_ts_new;
    wire        copy_taken;
    wire        copy_need;
    wire        copy_taken_sync;
    wire        copy_need_sync;
    wire        copy_start;
    wire        copy_end;

    // Status snapshot from the core
    reg         snap_taken;
    reg         snap_armed;
    wire        snap_send;
    wire        snap_send_sync;
    wire        snap_load;
    wire [31:0] snap_frames_in;
    wire [31:0] snap_crc_err_in;
    wire [31:0] snap_resent;
    wire [31:0] snap_crc_err_resend;
    wire [31:0] snap_axi_err;
    wire [31:0] snap_snd_una;
    wire [31:0] snap_snd_nxt;
    wire [13:0] snap_live;

    // Register access
    wire        access;
    wire        write;
    wire [7:0]  word;
    wire        config_write;
    reg  [31:0] read_value;

    assign access = cfg_req & ~cfg_ack;
    assign write = access & cfg_write;
    assign word = cfg_addr[9:2];
    assign config_write = write & (word >= 8'h01) & (word <= 8'h09);

    // Acknowledge in the cycle after each request level is seen
    always @(posedge reg_clk) begin
        if (reg_rst)
            cfg_ack <= 1'b0;
        else
            cfg_ack <= cfg_req;
    end

    // Write the configuration
    always @(posedge reg_clk) begin
        if (reg_rst)
            fs_base <= 7'd0;
        else if (write && word == 8'h01)
            fs_base <= cfg_wdata[31:25];
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            isn <= 32'd0;
        else if (write && word == 8'h02)
            isn <= cfg_wdata;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            hdr_proto <= 32'h0101FEFE;
        else if (write && word == 8'h03)
            hdr_proto <= cfg_wdata;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            hdr_spec0 <= 32'd0;
        else if (write && word == 8'h04)
            hdr_spec0 <= cfg_wdata;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            hdr_spec1 <= 32'd0;
        else if (write && word == 8'h05)
            hdr_spec1 <= cfg_wdata;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            hdr_flags <= 6'd0;
        else if (write && word == 8'h06)
            hdr_flags <= cfg_wdata[5:0];
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            merge_limit <= 8'd4;
        else if (write && word == 8'h07)
            merge_limit <= cfg_wdata[7:0];
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            ts_inc <= 32'd3;
        else if (write && word == 8'h08)
            ts_inc <= cfg_wdata;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            ts_sec <= 32'd0;
        else if (write && word == 8'h09)
            ts_sec <= cfg_wdata;
    end

    // Read a register
    always @(*) begin
        case (word)
            8'h00: read_value = 32'h57525445;
            8'h01: read_value = {fs_base, 25'd0};
            8'h02: read_value = isn;
            8'h03: read_value = hdr_proto;
            8'h04: read_value = hdr_spec0;
            8'h05: read_value = hdr_spec1;
            8'h06: read_value = {26'd0, hdr_flags};
            8'h07: read_value = {24'd0, merge_limit};
            8'h08: read_value = ts_inc;
            8'h09: read_value = ts_sec;
            8'h10: read_value = stat_frames_in;
            8'h11: read_value = stat_crc_err_in;
            8'h12: read_value = stat_resent;
            8'h13: read_value = stat_crc_err_resend;
            8'h14: read_value = stat_axi_err;
            8'h15: read_value = stat_snd_una;
            8'h16: read_value = stat_snd_nxt;
            8'h17: read_value = {18'd0, stat_live};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge reg_clk) begin
        if (access & ~cfg_write)
            cfg_rdata <= read_value;
    end

    // Send a copy after each write and on the core's request
    assign copy_start = ~copy_send & ~copy_taken_sync & (copy_dirty | copy_need_sync);
    assign copy_end = copy_send & copy_taken_sync;

    always @(posedge reg_clk) begin
        if (reg_rst)
            copy_send <= 1'b0;
        else if (copy_start)
            copy_send <= 1'b1;
        else if (copy_end)
            copy_send <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            copy_dirty <= 1'b0;
        else if (config_write)
            copy_dirty <= 1'b1;
        else if (copy_start)
            copy_dirty <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            ts_dirty <= 1'b0;
        else if (write && word == 8'h09)
            ts_dirty <= 1'b1;
        else if (copy_start)
            ts_dirty <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (copy_start) begin
            hold_fs_base <= fs_base;
            hold_isn <= isn;
            hold_hdr_proto <= hdr_proto;
            hold_hdr_spec0 <= hdr_spec0;
            hold_hdr_spec1 <= hdr_spec1;
            hold_hdr_flags <= hdr_flags;
            hold_merge_limit <= merge_limit;
            hold_ts_inc <= ts_inc;
            hold_ts_sec <= ts_sec;
            hold_ts_new <= ts_dirty;
        end
    end

    sync_bit u_copy_taken_sync (
        .clk(reg_clk),
        .d(copy_taken),
        .q(copy_taken_sync)
    );

    sync_bit u_copy_need_sync (
        .clk(reg_clk),
        .d(copy_need),
        .q(copy_need_sync)
    );

    // Take status snapshots
    // After this reset the first snapshot on offer is answered without a
    // load, because it may have been captured long before.
    sync_bit u_snap_send_sync (
        .clk(reg_clk),
        .d(snap_send),
        .q(snap_send_sync)
    );

    assign snap_load = snap_send_sync & snap_armed & ~snap_taken;

    always @(posedge reg_clk) begin
        if (reg_rst)
            snap_taken <= 1'b0;
        else
            snap_taken <= snap_send_sync;
    end

    always @(posedge reg_clk) begin
        if (reg_rst)
            snap_armed <= 1'b0;
        else if (~snap_send_sync)
            snap_armed <= 1'b1;
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            stat_frames_in <= 32'd0;
            stat_crc_err_in <= 32'd0;
            stat_resent <= 32'd0;
            stat_crc_err_resend <= 32'd0;
            stat_axi_err <= 32'd0;
            stat_snd_una <= 32'd0;
            stat_snd_nxt <= 32'd0;
            stat_live <= 14'd0;
        end else if (snap_load) begin
            stat_frames_in <= snap_frames_in;
            stat_crc_err_in <= snap_crc_err_in;
            stat_resent <= snap_resent;
            stat_crc_err_resend <= snap_crc_err_resend;
            stat_axi_err <= snap_axi_err;
            stat_snd_una <= snap_snd_una;
            stat_snd_nxt <= snap_snd_nxt;
            stat_live <= snap_live;
        end
    end

    // Core side
    cfg_core u_core (
        .clk(clk),
        .rst(rst),
        .copy_send(copy_send),
        .copy_taken(copy_taken),
        .copy_need(copy_need),
        .hold_fs_base(hold_fs_base),
        .hold_isn(hold_isn),
        .hold_hdr_proto(hold_hdr_proto),
        .hold_hdr_spec0(hold_hdr_spec0),
        .hold_hdr_spec1(hold_hdr_spec1),
        .hold_hdr_flags(hold_hdr_flags),
        .hold_merge_limit(hold_merge_limit),
        .hold_ts_inc(hold_ts_inc),
        .hold_ts_sec(hold_ts_sec),
        .hold_ts_new(hold_ts_new),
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
        .snap_send(snap_send),
        .snap_taken(snap_taken),
        .snap_frames_in(snap_frames_in),
        .snap_crc_err_in(snap_crc_err_in),
        .snap_resent(snap_resent),
        .snap_crc_err_resend(snap_crc_err_resend),
        .snap_axi_err(snap_axi_err),
        .snap_snd_una(snap_snd_una),
        .snap_snd_nxt(snap_snd_nxt),
        .snap_live(snap_live),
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

endmodule
