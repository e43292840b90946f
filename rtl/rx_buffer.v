// FC receive buffer

module rx_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_ok,
    input  wire [13:0]  free_count,
    input  wire [31:0]  time_sec,
    input  wire [31:0]  time_frac,

    input  wire         fc_rx_valid,
    output reg          fc_rx_ready,
    input  wire [127:0] fc_rx_data,
    input  wire         fc_rx_sof,
    input  wire         fc_rx_eof,
    input  wire [3:0]   fc_rx_bytes,
    input  wire [11:0]  fc_rx_len,
    input  wire [6:0]   fc_rx_port,

    output wire         head_valid,
    output wire [127:0] head_data,
    output wire         head_eof,
    output wire [3:0]   head_bytes,
    input  wire         head_pop,

    output wire [11:0]  info_len,
    output wire [11:0]  info_total,
    output wire [7:0]   info_last_beat,
    output wire [6:0]   info_port,
    output wire [31:0]  info_sec,
    output wire [31:0]  info_frac,

    output reg          frame_in_pulse
);

    wire accept;

    assign accept = fc_rx_valid & fc_rx_ready;

    // Register the beat at the port
    reg         in_valid;
    reg [127:0] in_data;
    reg         in_sof;
    reg         in_eof;
    reg [3:0]   in_bytes;
    reg [11:0]  in_len;
    reg [6:0]   in_port;
    reg [31:0]  in_sec;
    reg [31:0]  in_frac;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always @(posedge clk) begin
        if (fc_rx_valid) begin
            in_data <= fc_rx_data;
            in_sof <= fc_rx_sof;
            in_eof <= fc_rx_eof;
            in_bytes <= fc_rx_bytes;
        end
    end

    // Sample the time with the SOF beat
    // The fields are pushed in the cycle after the beat is taken, so a load
    // from an idle port after that is harmless and saves a gate on the enable.
    always @(posedge clk) begin
        if (fc_rx_sof) begin
            in_len <= fc_rx_len;
            in_port <= fc_rx_port;
            in_sec <= time_sec;
            in_frac <= time_frac;
        end
    end

    always @(posedge clk) begin
        if (rst)
            frame_in_pulse <= 1'b0;
        else
            frame_in_pulse <= in_valid & in_sof;
    end

    // Queue beats for the realignment
    reg [133:0] beat_mem [0:3];
    reg [1:0]   beat_write;
    reg [1:0]   beat_read;
    reg [2:0]   beat_count;
    wire [2:0]  beat_count_next;
    wire [133:0] head_word;
    wire         head_sof;

    assign beat_count_next = beat_count + {2'd0, in_valid} - {2'd0, head_pop};

    always @(posedge clk) begin
        if (in_valid)
            beat_mem[beat_write] <= {in_bytes, in_eof, in_sof, in_data};
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_write <= 2'd0;
            beat_read <= 2'd0;
            beat_count <= 3'd0;
        end else begin
            if (in_valid)
                beat_write <= beat_write + 2'd1;
            if (head_pop)
                beat_read <= beat_read + 2'd1;
            beat_count <= beat_count_next;
        end
    end

    assign head_word = beat_mem[beat_read];
    assign head_valid = beat_count != 3'd0;
    assign head_data = head_word[127:0];
    assign head_sof = head_word[128];
    assign head_eof = head_word[129];
    assign head_bytes = head_word[133:130];

    // Queue the frame fields
    // Frames are at least three input beats, so the beat FIFO and the input
    // register never hold more than two SOF beats.
    reg [102:0] info_mem [0:1];
    reg         info_write;
    reg         info_read;
    wire [11:0] in_total;
    wire [11:0] in_last_beat;
    wire [102:0] info_word;

    assign in_total = in_len + 12'd28;
    assign in_last_beat = in_len + 12'd27;

    always @(posedge clk) begin
        if (in_valid & in_sof)
            info_mem[info_write] <= {in_sec, in_frac, in_port, in_last_beat[11:4], in_total, in_len};
    end

    always @(posedge clk) begin
        if (rst) begin
            info_write <= 1'b0;
            info_read <= 1'b0;
        end else begin
            if (in_valid & in_sof)
                info_write <= ~info_write;
            if (head_pop & head_sof)
                info_read <= ~info_read;
        end
    end

    assign info_word = info_mem[info_read];
    assign info_len = info_word[11:0];
    assign info_total = info_word[23:12];
    assign info_last_beat = info_word[31:24];
    assign info_port = info_word[38:32];
    assign info_frac = info_word[70:39];
    assign info_sec = info_word[102:71];

    // Count frames against the ring
    // Count SOF beats from the input register, away from the port timing.
    reg  [13:0] frames_taken;
    reg         ring_room1;
    reg         ring_room2;
    wire [13:0] live;

    assign live = frames_taken - free_count;

    always @(posedge clk) begin
        if (rst)
            frames_taken <= 14'd0;
        else if (in_valid & in_sof)
            frames_taken <= frames_taken + 14'd1;
    end

    always @(posedge clk) begin
        ring_room1 <= live < 14'd8192;
        ring_room2 <= live < 14'd8191;
    end

    // Track frames at the port
    // Only a SOF beat needs a free slot. The rest of a frame that took the
    // last slot must still come in, or the ring could never drain.
    reg  in_frame;
    wire in_frame_next;

    assign in_frame_next = accept ? ~fc_rx_eof & (fc_rx_sof | in_frame) : in_frame;

    always @(posedge clk) begin
        if (rst)
            in_frame <= 1'b0;
        else
            in_frame <= in_frame_next;
    end

    // Decide ready for the next cycle
    // The room flags miss the SOF taken two cycles ago, which frame_in_pulse
    // marks. No later SOF can be missing when a SOF is due next, because
    // frames are at least three beats. The FIFO check counts the beat at the
    // port, since it enters the FIFO only after the input register.
    wire fifo_ok;
    wire ring_room;

    assign fifo_ok = accept ? (beat_count_next <= 3'd2) : (beat_count_next <= 3'd3);
    assign ring_room = frame_in_pulse ? ring_room2 : ring_room1;

    always @(posedge clk) begin
        if (rst)
            fc_rx_ready <= 1'b0;
        else
            fc_rx_ready <= cfg_ok & fifo_ok & (in_frame_next | ring_room);
    end

endmodule
