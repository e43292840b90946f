// Register block, core side

module cfg_core (
    input  wire         clk,
    input  wire         rst,

    input  wire         copy_send,
    output reg          copy_taken,
    output reg          copy_need,
    input  wire [6:0]   hold_fs_base,
    input  wire [31:0]  hold_isn,
    input  wire [31:0]  hold_hdr_proto,
    input  wire [31:0]  hold_hdr_spec0,
    input  wire [31:0]  hold_hdr_spec1,
    input  wire [5:0]   hold_hdr_flags,
    input  wire [7:0]   hold_merge_limit,
    input  wire [31:0]  hold_ts_inc,
    input  wire [31:0]  hold_ts_sec,
    input  wire         hold_ts_new,

    output reg          cfg_ok,
    output reg  [6:0]   cfg_fs_base,
    output reg  [31:0]  cfg_isn,
    output reg  [31:0]  cfg_hdr_proto,
    output reg  [31:0]  cfg_hdr_spec0,
    output reg  [31:0]  cfg_hdr_spec1,
    output reg  [5:0]   cfg_hdr_flags,
    output reg  [7:0]   cfg_merge_limit,
    output reg  [31:0]  cfg_ts_inc,
    output reg          cfg_ts_load,
    output reg  [31:0]  cfg_ts_sec,

    output reg          snap_send,
    input  wire         snap_taken,
    output reg  [31:0]  snap_frames_in,
    output reg  [31:0]  snap_crc_err_in,
    output reg  [31:0]  snap_resent,
    output reg  [31:0]  snap_crc_err_resend,
    output reg  [31:0]  snap_axi_err,
    output reg  [31:0]  snap_snd_una,
    output reg  [31:0]  snap_snd_nxt,
    output reg  [13:0]  snap_live,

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

    // Configuration copy
    wire        copy_send_sync;
    wire        copy_load;

    // Status snapshot
    reg  [5:0]  snap_hold_off;
    wire        snap_taken_sync;
    wire        snap_start;
    wire        snap_end;

    // Status events
    reg         frame_in_seen;
    reg         crc_err_in_seen;
    reg         resent_seen;
    reg         crc_err_resend_seen;
    reg         axi_b_err_seen;
    reg         axi_r_err_seen;
    reg  [31:0] count_frames_in;
    reg  [31:0] count_crc_err_in;
    reg  [31:0] count_resent;
    reg  [31:0] count_crc_err_resend;
    reg  [31:0] count_axi_err;
    reg  [3:0]  low_full;
    wire [4:0]  step;
    wire [16:0] axi_low_sum;

    // Load a copy
    // The copy stays put while it is offered and until the core answers. When
    // a reset of either side ends an offer early, the register side captures
    // the next copy a reg_clk cycle later at the soonest, after the core has
    // stopped seeing the old offer, because core_clk is over three times faster.
    sync_bit u_copy_send_sync (
        .clk(clk),
        .d(copy_send),
        .q(copy_send_sync)
    );

    assign copy_load = copy_send_sync & ~copy_taken;

    always @(posedge clk) begin
        if (rst)
            copy_taken <= 1'b0;
        else
            copy_taken <= copy_send_sync;
    end

    always @(posedge clk) begin
        if (rst)
            copy_need <= 1'b1;
        else if (copy_load)
            copy_need <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            cfg_ok <= 1'b0;
        else if (copy_load)
            cfg_ok <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            cfg_ts_load <= 1'b0;
        else
            cfg_ts_load <= copy_load & (hold_ts_new | copy_need);
    end

    always @(posedge clk) begin
        if (copy_load) begin
            cfg_fs_base <= hold_fs_base;
            cfg_isn <= hold_isn;
            cfg_hdr_proto <= hold_hdr_proto;
            cfg_hdr_spec0 <= hold_hdr_spec0;
            cfg_hdr_spec1 <= hold_hdr_spec1;
            cfg_hdr_flags <= hold_hdr_flags;
            cfg_merge_limit <= hold_merge_limit;
            cfg_ts_inc <= hold_ts_inc;
            cfg_ts_sec <= hold_ts_sec;
        end
    end

    // Register the status events
    always @(posedge clk) begin
        if (rst) begin
            frame_in_seen <= 1'b0;
            crc_err_in_seen <= 1'b0;
            resent_seen <= 1'b0;
            crc_err_resend_seen <= 1'b0;
            axi_b_err_seen <= 1'b0;
            axi_r_err_seen <= 1'b0;
        end else begin
            frame_in_seen <= frame_in_pulse;
            crc_err_in_seen <= crc_err_in_pulse;
            resent_seen <= resent_done;
            crc_err_resend_seen <= crc_err_resend_pulse;
            axi_b_err_seen <= axi_b_err;
            axi_r_err_seen <= axi_r_err;
        end
    end

    // Count them
    // Each counter keeps a flag for a full low half, so the upper half adds
    // its carry without waiting on a 32-bit chain.
    assign step = {axi_b_err_seen | axi_r_err_seen, crc_err_resend_seen, resent_seen, crc_err_in_seen, frame_in_seen};

    always @(posedge clk) begin
        if (rst)
            count_frames_in <= 32'd0;
        else if (frame_in_seen)
            count_frames_in <= {count_frames_in[31:16] + {15'd0, low_full[0]}, count_frames_in[15:0] + 16'd1};
    end

    always @(posedge clk) begin
        if (rst)
            count_crc_err_in <= 32'd0;
        else if (crc_err_in_seen)
            count_crc_err_in <= {count_crc_err_in[31:16] + {15'd0, low_full[1]}, count_crc_err_in[15:0] + 16'd1};
    end

    always @(posedge clk) begin
        if (rst)
            count_resent <= 32'd0;
        else if (resent_seen)
            count_resent <= {count_resent[31:16] + {15'd0, low_full[2]}, count_resent[15:0] + 16'd1};
    end

    always @(posedge clk) begin
        if (rst)
            count_crc_err_resend <= 32'd0;
        else if (crc_err_resend_seen)
            count_crc_err_resend <= {count_crc_err_resend[31:16] + {15'd0, low_full[3]}, count_crc_err_resend[15:0] + 16'd1};
    end

    // Add both AXI errors of one cycle
    assign axi_low_sum = {1'b0, count_axi_err[15:0]} + {15'd0, axi_b_err_seen & axi_r_err_seen, axi_b_err_seen ^ axi_r_err_seen};

    always @(posedge clk) begin
        if (rst)
            count_axi_err <= 32'd0;
        else if (step[4])
            count_axi_err <= {count_axi_err[31:16] + {15'd0, axi_low_sum[16]}, axi_low_sum[15:0]};
    end

    // Flag the low halves one step before they carry
    always @(posedge clk) begin
        if (rst) begin
            low_full <= 4'd0;
        end else begin
            if (step[0])
                low_full[0] <= count_frames_in[15:0] == 16'hFFFE;
            if (step[1])
                low_full[1] <= count_crc_err_in[15:0] == 16'hFFFE;
            if (step[2])
                low_full[2] <= count_resent[15:0] == 16'hFFFE;
            if (step[3])
                low_full[3] <= count_crc_err_resend[15:0] == 16'hFFFE;
        end
    end

    // Hold off snapshots for 32 cycles after this reset
    // A reset can cut an offer short while the register side still sees it.
    // The register side then loads the old snapshot and answers it up to four
    // reg_clk cycles later, so no new snapshot is captured or offered before
    // that answer has come and gone.
    always @(posedge clk) begin
        if (rst)
            snap_hold_off <= 6'd0;
        else if (~snap_hold_off[5])
            snap_hold_off <= snap_hold_off + 6'd1;
    end

    // Offer snapshots again and again
    sync_bit u_snap_taken_sync (
        .clk(clk),
        .d(snap_taken),
        .q(snap_taken_sync)
    );

    assign snap_start = snap_hold_off[5] & ~snap_send & ~snap_taken_sync;
    assign snap_end = snap_send & snap_taken_sync;

    always @(posedge clk) begin
        if (rst)
            snap_send <= 1'b0;
        else if (snap_start)
            snap_send <= 1'b1;
        else if (snap_end)
            snap_send <= 1'b0;
    end

    always @(posedge clk) begin
        if (snap_start) begin
            snap_frames_in <= count_frames_in;
            snap_crc_err_in <= count_crc_err_in;
            snap_resent <= count_resent;
            snap_crc_err_resend <= count_crc_err_resend;
            snap_axi_err <= count_axi_err;
            snap_snd_una <= snd_una;
            snap_snd_nxt <= snd_nxt;
            snap_live <= live_count;
        end
    end

endmodule
