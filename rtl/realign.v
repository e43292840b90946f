// FCIP header and realignment

module realign (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_ok,
    input  wire [31:0]  cfg_isn,
    input  wire [31:0]  cfg_hdr_proto,
    input  wire [31:0]  cfg_hdr_spec0,
    input  wire [31:0]  cfg_hdr_spec1,
    input  wire [5:0]   cfg_hdr_flags,

    input  wire         head_valid,
    input  wire [127:0] head_data,
    input  wire         head_eof,
    input  wire [3:0]   head_bytes,
    output wire         head_pop,
    input  wire [11:0]  info_len,
    input  wire [11:0]  info_total,
    input  wire [7:0]   info_last_beat,
    input  wire [6:0]   info_port,
    input  wire [31:0]  info_sec,
    input  wire [31:0]  info_frac,

    output wire         push_valid,
    output reg  [127:0] push_data,
    output wire         push_sof,
    output wire         push_eof,
    output reg  [3:0]   push_bytes,
    output wire [31:0]  push_seq,
    output wire [31:0]  push_end,
    input  wire         hold_room,
    input  wire         frame_room,

    output reg          idx_wr_valid,
    input  wire         idx_wr_ready,
    output reg  [13:0]  idx_wr_fn,
    output reg  [63:0]  idx_wr_entry,
    output reg          gs_wr_valid,
    input  wire         gs_wr_ready,
    output reg  [13:0]  gs_wr_fn,
    output reg  [63:0]  gs_wr_entry,
    output reg  [13:0]  new_count,

    output wire         request_valid,
    input  wire         request_ready,
    output wire [12:0]  request_fn,
    output wire [7:0]   request_last_beat
);

    localparam HEADER = 2'd0;
    localparam STAMP = 2'd1;
    localparam BODY = 2'd2;
    localparam FLUSH = 2'd3;

    // Put a field in network byte order
    function [31:0] wire_order;
        input [31:0] value;
        begin
            wire_order = {value[7:0], value[15:8], value[23:16], value[31:24]};
        end
    endfunction

    reg [1:0]  state;
    reg [95:0] previous;
    reg [3:0]  flush_bytes;
    reg [31:0] next_seq;
    reg        isn_taken;
    reg [13:0] frame_next;

    // Decide what each state emits
    wire start;
    wire stamp;
    wire body;
    wire flush;

    assign start = (state == HEADER) & head_valid & hold_room & frame_room & ~idx_wr_valid & ~gs_wr_valid & request_ready;
    assign stamp = (state == STAMP) & hold_room;
    assign body = (state == BODY) & head_valid & hold_room;
    assign flush = (state == FLUSH) & hold_room;

    assign head_pop = stamp | body;
    assign push_valid = start | stamp | body | flush;
    assign push_sof = start;
    assign push_eof = flush | (body & head_eof & (head_bytes == 4'd4));

    // Build the header beats
    wire [15:0] length_field;
    wire [127:0] header_beat;
    wire [127:0] stamp_beat;
    wire [127:0] flush_beat;
    integer w;

    assign length_field = {cfg_hdr_flags, info_total[11:2]};
    assign header_beat = {wire_order({length_field, ~length_field}), wire_order(cfg_hdr_spec1), wire_order(cfg_hdr_spec0), wire_order(cfg_hdr_proto)};
    assign stamp_beat = {head_data[31:0], 32'd0, wire_order(info_frac), wire_order(info_sec)};

    // Zero the bytes after the EOF
    reg [95:0] flush_words;

    always @(*) begin
        for (w = 0; w < 3; w = w + 1) begin
            if (w < flush_bytes[3:2])
                flush_words[32*w +: 32] = previous[32*w +: 32];
            else
                flush_words[32*w +: 32] = 32'd0;
        end
    end

    assign flush_beat = {32'd0, flush_words};

    // Select the beat
    always @(*) begin
        case (state)
            HEADER: push_data = header_beat;
            STAMP: push_data = stamp_beat;
            BODY: push_data = {head_data[31:0], previous};
            default: push_data = flush_beat;
        endcase
    end

    always @(*) begin
        if (state == FLUSH)
            push_bytes = flush_bytes;
        else
            push_bytes = 4'd0;
    end

    // Step through the frame
    always @(posedge clk) begin
        if (rst) begin
            state <= HEADER;
        end else begin
            if (start)
                state <= STAMP;
            if (stamp)
                state <= BODY;
            if (body & head_eof)
                state <= (head_bytes == 4'd4) ? HEADER : FLUSH;
            if (flush)
                state <= HEADER;
        end
    end

    // Keep the last 12 bytes of each beat for the next
    always @(posedge clk) begin
        if (head_pop) begin
            previous <= head_data[127:32];
            flush_bytes <= head_bytes - 4'd4;
        end
    end

    // Assign sequence numbers
    assign push_seq = next_seq;
    assign push_end = next_seq + {20'd0, info_total};

    always @(posedge clk) begin
        if (rst)
            isn_taken <= 1'b0;
        else if (cfg_ok)
            isn_taken <= 1'b1;
    end

    always @(posedge clk) begin
        if (cfg_ok & ~isn_taken)
            next_seq <= cfg_isn;
        else if (start)
            next_seq <= push_end;
    end

    always @(posedge clk) begin
        if (rst)
            frame_next <= 14'd0;
        else if (start)
            frame_next <= frame_next + 14'd1;
    end

    // Write the index entry of each frame
    always @(posedge clk) begin
        if (rst)
            idx_wr_valid <= 1'b0;
        else if (start)
            idx_wr_valid <= 1'b1;
        else if (idx_wr_ready)
            idx_wr_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (start) begin
            idx_wr_fn <= frame_next;
            idx_wr_entry <= {info_port, frame_next[12:0], info_len, next_seq};
        end
    end

    always @(posedge clk) begin
        if (rst)
            new_count <= 14'd0;
        else if (idx_wr_valid & idx_wr_ready)
            new_count <= new_count + 14'd1;
    end

    // Write the group start at the first frame of a group
    always @(posedge clk) begin
        if (rst)
            gs_wr_valid <= 1'b0;
        else if (start)
            gs_wr_valid <= frame_next[4:0] == 5'd0;
        else if (gs_wr_ready)
            gs_wr_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (start & (frame_next[4:0] == 5'd0)) begin
            gs_wr_fn <= frame_next;
            gs_wr_entry <= {info_port, frame_next[12:0], info_len, next_seq};
        end
    end

    // Request the frame store bursts
    assign request_valid = start;
    assign request_fn = frame_next[12:0];
    assign request_last_beat = info_last_beat;

endmodule
