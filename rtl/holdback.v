// Holdback buffer with EOF replacement

module holdback (
    input  wire         clk,
    input  wire         rst,

    input  wire         push_valid,
    input  wire [127:0] push_data,
    input  wire         push_sof,
    input  wire         push_eof,
    input  wire [3:0]   push_bytes,
    input  wire [31:0]  push_seq,
    input  wire [31:0]  push_end,
    output wire         hold_room,
    output wire         frame_room,

    output reg          new_valid,
    input  wire         new_ready,
    output reg  [127:0] new_data,
    output reg          new_sof,
    output reg          new_eof,
    output reg  [3:0]   new_bytes,
    output reg  [31:0]  new_seq,
    output reg  [31:0]  new_end,

    output reg  [127:0] fs_wdata,
    output wire [15:0]  fs_wstrb,
    output reg          fs_wlast,
    output reg          fs_wvalid,
    input  wire         fs_wready,

    output reg          crc_err_in_pulse
);

    // Replace the EOF code by EOFni
    // A case on the word keeps the part-select constant, which every reader
    // of the RTL builds alike.
    function [127:0] eof_invalid;
        input [127:0] data;
        input [3:0]   bytes;
        begin
            case (bytes[3:2])
                2'd1: eof_invalid = {data[127:32], 32'hB6B64949};
                2'd2: eof_invalid = {data[127:64], 32'hB6B64949, data[31:0]};
                2'd3: eof_invalid = {data[127:96], 32'hB6B64949, data[63:0]};
                default: eof_invalid = {32'hB6B64949, data[95:0]};
            endcase
        end
    endfunction

    // Mark the valid bytes of a last beat above byte 0
    function [15:1] last_strobe;
        input [3:0] bytes;
        integer i;
        begin
            for (i = 1; i < 16; i = i + 1)
                last_strobe[i] = (bytes == 4'd0) | (i < bytes);
        end
    endfunction

    // Store beats for both ports
    reg [127:0] data_mem [0:7];
    reg [5:0]   flag_mem [0:7];
    reg [7:0]   known;
    reg [7:0]   good;
    reg [3:0]   write_pointer;
    reg [3:0]   new_pointer;
    reg [3:0]   w_pointer;
    wire [3:0]  new_count;
    wire [3:0]  w_count;

    assign new_count = write_pointer - new_pointer;
    assign w_count = write_pointer - w_pointer;
    assign hold_room = ~new_count[3] & ~w_count[3];

    always @(posedge clk) begin
        if (push_valid) begin
            data_mem[write_pointer[2:0]] <= push_data;
            flag_mem[write_pointer[2:0]] <= {push_bytes, push_eof, push_sof};
        end
    end

    always @(posedge clk) begin
        if (rst)
            write_pointer <= 4'd0;
        else if (push_valid)
            write_pointer <= write_pointer + 4'd1;
    end

    // Check the CRC as beats enter
    wire crc_valid;
    wire crc_ok;

    stream_crc u_crc (
        .clk(clk),
        .rst(rst),
        .beat_valid(push_valid),
        .beat_sof(push_sof),
        .beat_eof(push_eof),
        .beat_bytes(push_bytes),
        .beat_data(push_data),
        .result_valid(crc_valid),
        .result_ok(crc_ok)
    );

    // Delay the slot of each beat to meet its CRC result
    // Four stages, matching the stream_crc latency.
    reg [2:0] slot_delay [0:3];
    integer d;

    always @(posedge clk) begin
        slot_delay[0] <= write_pointer[2:0];
        for (d = 1; d < 4; d = d + 1)
            slot_delay[d] <= slot_delay[d - 1];
    end

    always @(posedge clk) begin
        if (rst) begin
            known <= 8'd0;
        end else begin
            if (push_valid)
                known[write_pointer[2:0]] <= 1'b0;
            if (crc_valid)
                known[slot_delay[3]] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (crc_valid)
            good[slot_delay[3]] <= crc_ok;
    end

    always @(posedge clk) begin
        if (rst)
            crc_err_in_pulse <= 1'b0;
        else
            crc_err_in_pulse <= crc_valid & ~crc_ok;
    end

    // Queue the sequence numbers of held frames
    reg [63:0] frame_mem [0:1];
    reg        frame_write;
    reg        frame_read;
    reg [1:0]  frame_count;
    wire       frame_pop;

    assign frame_room = ~frame_count[1];

    always @(posedge clk) begin
        if (push_valid & push_sof)
            frame_mem[frame_write] <= {push_end, push_seq};
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_write <= 1'b0;
            frame_read <= 1'b0;
            frame_count <= 2'd0;
        end else begin
            if (push_valid & push_sof)
                frame_write <= ~frame_write;
            if (frame_pop)
                frame_read <= ~frame_read;
            frame_count <= frame_count + {1'b0, push_valid & push_sof} - {1'b0, frame_pop};
        end
    end

    // Feed the new stream
    // A last beat leaves only once its CRC result is known.
    wire [2:0]   new_slot;
    wire [5:0]   new_flags;
    wire         new_take;
    wire [63:0]  new_frame;

    assign new_slot = new_pointer[2:0];
    assign new_flags = flag_mem[new_slot];
    assign new_take = (new_count != 4'd0) & (~new_flags[1] | known[new_slot]) & (~new_valid | new_ready);
    assign frame_pop = new_take & new_flags[0];
    assign new_frame = frame_mem[frame_read];

    always @(posedge clk) begin
        if (rst) begin
            new_pointer <= 4'd0;
            new_valid <= 1'b0;
        end else begin
            if (new_take)
                new_pointer <= new_pointer + 4'd1;
            if (new_take)
                new_valid <= 1'b1;
            else if (new_ready)
                new_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (new_take) begin
            if (new_flags[1] & ~good[new_slot])
                new_data <= eof_invalid(data_mem[new_slot], new_flags[5:2]);
            else
                new_data <= data_mem[new_slot];
            new_sof <= new_flags[0];
            new_eof <= new_flags[1];
            new_bytes <= new_flags[5:2];
        end
    end

    always @(posedge clk) begin
        if (frame_pop) begin
            new_seq <= new_frame[31:0];
            new_end <= new_frame[63:32];
        end
    end

    // Feed the frame store writes
    wire [2:0]  w_slot;
    wire [5:0]  w_flags;
    wire        w_take;
    reg  [3:0]  w_beat;
    wire [3:0]  w_index;
    reg  [15:1] w_strobe;

    assign w_slot = w_pointer[2:0];
    assign w_flags = flag_mem[w_slot];
    assign w_take = (w_count != 4'd0) & (~w_flags[1] | known[w_slot]) & (~fs_wvalid | fs_wready);
    assign w_index = w_flags[0] ? 4'd0 : w_beat;

    always @(posedge clk) begin
        if (rst) begin
            w_pointer <= 4'd0;
            fs_wvalid <= 1'b0;
        end else begin
            if (w_take)
                w_pointer <= w_pointer + 4'd1;
            if (w_take)
                fs_wvalid <= 1'b1;
            else if (fs_wready)
                fs_wvalid <= 1'b0;
        end
    end

    // Byte 0 of a beat is always valid
    assign fs_wstrb = {w_strobe, 1'b1};

    // Close a burst every 16 beats and at the end of the frame
    always @(posedge clk) begin
        if (w_take) begin
            if (w_flags[1] & ~good[w_slot])
                fs_wdata <= eof_invalid(data_mem[w_slot], w_flags[5:2]);
            else
                fs_wdata <= data_mem[w_slot];
            w_strobe <= w_flags[1] ? last_strobe(w_flags[5:2]) : 15'h7FFF;
            fs_wlast <= w_flags[1] | (w_index == 4'd15);
            w_beat <= w_index + 4'd1;
        end
    end

endmodule
