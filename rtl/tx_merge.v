// Transmit merge of new frames and resends

module tx_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_ok,
    input  wire [31:0]  isn,
    input  wire [7:0]   cfg_merge_limit,

    input  wire         new_valid,
    output wire         new_ready,
    input  wire [127:0] new_data,
    input  wire         new_sof,
    input  wire         new_eof,
    input  wire [3:0]   new_bytes,
    input  wire [31:0]  new_seq,
    input  wire [31:0]  new_end,

    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [127:0] rs_data,
    input  wire         rs_sof,
    input  wire         rs_eof,
    input  wire [3:0]   rs_bytes,
    input  wire [31:0]  rs_seq,

    output reg          tcp_tx_valid,
    input  wire         tcp_tx_ready,
    output reg  [127:0] tcp_tx_data,
    output reg          tcp_tx_sof,
    output reg          tcp_tx_eof,
    output reg  [3:0]   tcp_tx_bytes,
    output reg  [31:0]  tcp_tx_seq,
    output reg          tcp_tx_resend,
    input  wire         tcp_tx_new_ok,

    output reg  [31:0]  snd_nxt,
    output reg          resent_done
);

    // Buffer both inputs
    wire         new_head_valid;
    wire         new_pop;
    wire [197:0] new_head;
    wire         rs_head_valid;
    wire         rs_pop;
    wire [165:0] rs_head;

    merge_buffer #(
        .WIDTH(198)
    ) u_new_buffer (
        .clk(clk),
        .rst(rst),
        .in_valid(new_valid),
        .in_ready(new_ready),
        .in_word({new_end, new_seq, new_bytes, new_eof, new_sof, new_data}),
        .out_valid(new_head_valid),
        .out_pop(new_pop),
        .out_word(new_head)
    );

    merge_buffer #(
        .WIDTH(166)
    ) u_rs_buffer (
        .clk(clk),
        .rst(rst),
        .in_valid(rs_valid),
        .in_ready(rs_ready),
        .in_word({rs_seq, rs_bytes, rs_eof, rs_sof, rs_data}),
        .out_valid(rs_head_valid),
        .out_pop(rs_pop),
        .out_word(rs_head)
    );

    // Choose the source at each frame boundary
    // tcp_tx_new_ok goes straight into the choice, so a new SOF offered in
    // cycle t always had new_ok high in cycle t - 1. The output register is
    // the one register that samples it.
    reg        in_frame;
    reg        from_resend;
    reg  [7:0] run;
    wire [7:0] limit;
    wire       slot_free;
    wire       pick_new;
    wire       take_new;
    wire       take_rs;
    wire       take;

    // The source is chosen without tcp_tx_ready, which only enables the
    // output register. This keeps the port off the data multiplexer.
    wire       use_rs;
    wire       ready_new;
    wire       ready_rs;

    assign limit = (cfg_merge_limit == 8'd0) ? 8'd1 : cfg_merge_limit;
    assign slot_free = ~tcp_tx_valid | tcp_tx_ready;
    assign pick_new = new_head_valid & tcp_tx_new_ok & (~rs_head_valid | (run >= limit));
    assign use_rs = in_frame ? from_resend : ~pick_new;
    assign ready_new = in_frame ? ~from_resend & new_head_valid : pick_new;
    assign ready_rs = in_frame ? from_resend & rs_head_valid : rs_head_valid & ~pick_new;
    assign take_new = slot_free & ready_new;
    assign take_rs = slot_free & ready_rs;
    assign take = take_new | take_rs;
    assign new_pop = take_new;
    assign rs_pop = take_rs;

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            from_resend <= 1'b0;
        end else if (take) begin
            in_frame <= use_rs ? ~rs_head[129] : ~new_head[129];
            from_resend <= use_rs;
        end
    end

    // Count resends in a row since the last new frame
    always @(posedge clk) begin
        if (rst)
            run <= 8'd0;
        else if (take & ~in_frame)
            run <= use_rs ? run + {7'd0, run != 8'hFF} : 8'd0;
    end

    // Register the output
    always @(posedge clk) begin
        if (rst)
            tcp_tx_valid <= 1'b0;
        else if (take)
            tcp_tx_valid <= 1'b1;
        else if (tcp_tx_ready)
            tcp_tx_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (take) begin
            if (use_rs) begin
                tcp_tx_data <= rs_head[127:0];
                tcp_tx_sof <= rs_head[128];
                tcp_tx_eof <= rs_head[129];
                tcp_tx_bytes <= rs_head[133:130];
                tcp_tx_seq <= rs_head[165:134];
            end else begin
                tcp_tx_data <= new_head[127:0];
                tcp_tx_sof <= new_head[128];
                tcp_tx_eof <= new_head[129];
                tcp_tx_bytes <= new_head[133:130];
                tcp_tx_seq <= new_head[165:134];
            end
            tcp_tx_resend <= use_rs;
        end
    end

    // Advance snd_nxt when a frame's last beat is taken
    // frame_end holds the end of the newest new frame, so a resend's last
    // beat leaves snd_nxt where it is.
    reg [31:0] frame_end;
    reg        isn_taken;
    wire       isn_load;
    wire       last_taken;

    assign isn_load = cfg_ok & ~isn_taken;
    assign last_taken = tcp_tx_valid & tcp_tx_ready & tcp_tx_eof;

    always @(posedge clk) begin
        if (rst)
            isn_taken <= 1'b0;
        else if (cfg_ok)
            isn_taken <= 1'b1;
    end

    always @(posedge clk) begin
        if (isn_load)
            frame_end <= isn;
        else if (take_new & new_head[128])
            frame_end <= new_head[197:166];
    end

    always @(posedge clk) begin
        if (rst)
            snd_nxt <= 32'd0;
        else if (isn_load)
            snd_nxt <= isn;
        else if (last_taken)
            snd_nxt <= frame_end;
    end

    always @(posedge clk) begin
        if (rst)
            resent_done <= 1'b0;
        else
            resent_done <= last_taken & tcp_tx_resend;
    end

endmodule
