// Resend builder

module resend_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire [6:0]   cfg_fs_base,

    input  wire         deq_valid,
    output wire         deq_ready,
    input  wire [63:0]  deq_desc,

    input  wire [31:0]  snd_una,
    input  wire [13:0]  write_done_count,
    input  wire [13:0]  new_count,

    output wire [3:0]   fs_arid,
    output reg  [31:0]  fs_araddr,
    output reg  [7:0]   fs_arlen,
    output wire [2:0]   fs_arsize,
    output wire [1:0]   fs_arburst,
    output reg          fs_arvalid,
    input  wire         fs_arready,
    input  wire [3:0]   fs_rid,
    input  wire [127:0] fs_rdata,
    input  wire [1:0]   fs_rresp,
    input  wire         fs_rlast,
    input  wire         fs_rvalid,
    output reg          fs_rready,

    output reg          rs_valid,
    input  wire         rs_ready,
    output reg  [127:0] rs_data,
    output reg          rs_sof,
    output reg          rs_eof,
    output reg  [3:0]   rs_bytes,
    output reg  [31:0]  rs_seq,

    output wire [31:0]  busy_valid,
    output wire [415:0] busy_pos,

    output reg          crc_err_resend_pulse,
    output reg          axi_r_err
);

    // Frames from check to last read beat, and read beats in flight
    // A frame keeps its slot through the check, its read latency and its
    // beats, so 32 slots keep one beat a cycle coming for frames of 4 beats
    // with up to 60 cycles of read latency. A 16-beat burst waits for 16 free
    // beats, and 96 beats leave 80 in flight for any burst.
    localparam SLOTS = 32;
    localparam READ_BEATS = 7'd96;

    // EOFni delimiter as a little-endian word (0x49, 0x49, 0xB6, 0xB6)
    localparam EOF_NI = 32'hB6B64949;

    // Frames from check to last read beat, in descriptor order
    reg  [31:0]  frame_valid;
    reg  [12:0]  frame_pos [0:31];
    reg  [31:0]  frame_seq [0:31];
    reg  [7:0]   frame_last [0:31];
    reg  [25:0]  frame_end [0:31];
    reg  [1:0]   frame_words [0:31];
    reg  [4:0]   alloc_ptr;
    wire [4:0]   alloc_next;
    reg  [4:0]   issue_ptr;
    wire [4:0]   read_ptr;
    reg  [31:0]  read_seq;
    reg  [4:0]   read_order [0:31];
    reg  [7:0]   read_order_last [0:31];
    reg  [1:0]   read_order_words [0:31];
    reg  [31:0]  read_order_seq [0:31];
    reg  [4:0]   order_wr;
    reg  [4:0]   order_rd;
    reg  [31:0]  frame_done;
    reg  [4:0]   retire_ptr;
    wire         retire;
    reg  [5:0]   frame_count;
    reg  [5:0]   issue_count;

    // Descriptor check
    reg          check_valid;
    reg          check_first;
    reg          check_second;
    reg  [25:0]  check_seq;
    reg  [11:0]  check_len;
    reg  [12:0]  check_span;
    reg  [12:0]  check_pos;
    reg  [25:0]  check_end;
    reg  [12:0]  check_age;
    reg  [13:0]  check_pending;
    reg          check_passed;
    reg          check_written;
    reg  [25:0]  una_seen;
    reg  [13:0]  new_seen;
    reg  [13:0]  done_seen;
    wire         deq_fire;
    wire [25:0]  check_margin;
    wire         check_drop;
    wire         check_commit;
    wire         check_room;

    // Read bursts
    reg  [3:0]   issue_burst;
    reg  [6:0]   outstanding;
    wire [12:0]  issue_pos;
    reg  [7:0]   issue_last;
    reg  [25:0]  issue_end;
    wire         issue_advance;
    wire         issue_final;
    wire [4:0]   issue_beats;
    wire         issue_go;
    wire         issue_ready;
    wire         issue_skip;
    wire [25:0]  issue_margin;

    // Read beats
    reg          beat_valid;
    reg  [127:0] beat_data;
    reg  [7:0]   beat_index;
    reg  [127:0] beat_masked;
    reg  [7:0]   read_last;
    reg  [1:0]   read_words;
    wire         beat_sof;
    wire         beat_eof;
    wire [1:0]   eof_word;
    wire         beat_keep;
    wire         read_done;
    wire         crc_valid;
    wire         crc_ok;
    integer      word;

    // Beats waiting for their CRC result
    reg  [127:0] fifo_data [0:7];
    reg  [7:0]   fifo_sof;
    reg  [7:0]   fifo_eof;
    reg  [7:0]   fifo_keep;
    reg  [1:0]   fifo_words [0:7];
    reg  [2:0]   fifo_wr;
    reg  [2:0]   fifo_rd;
    reg  [3:0]   fifo_count;
    reg  [31:0]  seq_queue [0:1];
    reg          seq_wr;
    reg          seq_rd;
    reg  [1:0]   result_ok;
    reg          result_wr;
    reg          result_rd;
    reg  [1:0]   result_count;

    // Resend stream
    reg  [127:0] head_data;
    reg          rs_ni;
    reg          head_valid;
    reg          head_sof;
    reg          head_eof;
    reg          head_keep;
    reg  [1:0]   head_words;
    wire [2:0]   head_next;
    wire         write_at_head;
    wire         write_at_next;
    wire [1:0]   head_eof_word;
    wire         result_ready;
    wire         head_ok;
    wire         out_load;
    wire         result_take;

    assign busy_valid = frame_valid;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : busy
            assign busy_pos[13*slot +: 13] = frame_pos[slot];
        end
    endgenerate

    // Take a descriptor into the check
    // Its slot is marked busy from the next cycle, before snd_una is first
    // sampled, so credit_return can never free a frame that is about to be read.
    // The next descriptor enters in the cycle that the check decides, in the
    // slot after a committed frame, so one is taken every three cycles.
    assign check_room = ~frame_count[5] & ~(check_commit & (&frame_count[4:0]));
    assign deq_ready = (~check_valid | check_drop | check_commit) & check_room;
    assign deq_fire = deq_valid & deq_ready;
    assign alloc_next = alloc_ptr + {4'd0, check_commit};

    always @(posedge clk) begin
        if (rst)
            check_valid <= 1'b0;
        else if (deq_fire)
            check_valid <= 1'b1;
        else if (check_drop | check_commit)
            check_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            check_first <= 1'b0;
            check_second <= 1'b0;
        end else begin
            check_first <= deq_fire;
            check_second <= check_first;
        end
    end

    always @(posedge clk) begin
        if (deq_fire) begin
            check_seq <= deq_desc[25:0];
            check_len <= deq_desc[43:32];
            check_span <= {1'b0, deq_desc[43:32]} + 13'd28;
            check_pos <= deq_desc[56:44];
        end
    end

    always @(posedge clk) begin
        if (deq_fire) begin
            frame_pos[alloc_next] <= deq_desc[56:44];
            frame_seq[alloc_next] <= deq_desc[31:0];
        end
    end

    // Size the frame in beats
    always @(posedge clk) begin
        if (check_first) begin
            check_end <= check_seq + {13'd0, check_span};
            frame_last[alloc_ptr] <= check_len[11:4] + {7'd0, check_len[3]} + 8'd1;
            frame_words[alloc_ptr] <= check_len[3:2] + 2'd3;
        end
    end

    // Register the ring pointers and snd_una
    // Both pointers come from one sample, and snd_una is sampled after the
    // slot is marked busy, so the one-cycle delay keeps every check safe.
    always @(posedge clk) begin
        una_seen <= snd_una[25:0];
        new_seen <= new_count;
        done_seen <= write_done_count;
    end

    // Age of the frame against the writes still open
    // The slot holds the frame 1 to 8,192 places below new_count, and it is
    // written once it is further below than write_done_count is.
    always @(posedge clk) begin
        if (check_valid) begin
            check_age <= new_seen[12:0] - check_pos;
            check_pending <= new_seen - done_seen;
        end
    end

    // Compare, then decide a cycle later
    assign check_margin = una_seen - check_end;

    always @(posedge clk) begin
        if (check_valid) begin
            check_passed <= ~check_margin[25];
            check_written <= {check_age == 13'd0, check_age} > check_pending;
        end
    end

    assign check_drop = check_valid & ~check_first & ~check_second & check_passed;
    assign check_commit = check_valid & ~check_first & ~check_second & ~check_passed & check_written;

    // Store the frame's end before the check decides, so that it is in its
    // slot by the time the frame can be issued
    always @(posedge clk) begin
        if (check_second)
            frame_end[alloc_ptr] <= check_end;
    end

    // Track the busy slots
    // A frame skipped at issue is never read, so its slot is freed at once.
    // A descriptor taken as the one before is dropped reuses its slot
    always @(posedge clk) begin
        if (rst) begin
            frame_valid <= 32'd0;
        end else begin
            if (check_drop)
                frame_valid[alloc_ptr] <= 1'b0;
            if (issue_skip)
                frame_valid[issue_ptr] <= 1'b0;
            if (read_done)
                frame_valid[read_ptr] <= 1'b0;
            if (deq_fire)
                frame_valid[alloc_next] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            alloc_ptr <= 5'd0;
        else if (check_commit)
            alloc_ptr <= alloc_ptr + 5'd1;
    end

    // Retire frames in the order they were taken
    // A skipped frame can finish before the frames read ahead of it, so its
    // entry is reused only once every older entry has finished too.
    always @(posedge clk) begin
        if (rst) begin
            frame_done <= 32'd0;
        end else begin
            if (issue_skip)
                frame_done[issue_ptr] <= 1'b1;
            if (read_done)
                frame_done[read_ptr] <= 1'b1;
            if (retire)
                frame_done[retire_ptr] <= 1'b0;
        end
    end

    assign retire = frame_done[retire_ptr];

    always @(posedge clk) begin
        if (rst)
            retire_ptr <= 5'd0;
        else if (retire)
            retire_ptr <= retire_ptr + 5'd1;
    end

    always @(posedge clk) begin
        if (rst)
            frame_count <= 6'd0;
        else if (check_commit != retire)
            frame_count <= check_commit ? frame_count + 6'd1 : frame_count - 6'd1;
    end

    // Issue read bursts
    assign issue_pos = frame_pos[issue_ptr];
    // Hold the next frame's size and end in flops
    // They are taken from the slot that issue_ptr points to in the next cycle,
    // so the late issue decision only picks one of two slots.
    assign issue_advance = (issue_go & issue_final) | issue_skip;

    always @(posedge clk) begin
        issue_last <= issue_advance ? frame_last[issue_ptr + 5'd1] : frame_last[issue_ptr];
        issue_end <= issue_advance ? frame_end[issue_ptr + 5'd1] : frame_end[issue_ptr];
    end

    assign issue_final = issue_burst == issue_last[7:4];
    assign issue_beats = issue_final ? {1'b0, issue_last[3:0]} + 5'd1 : 5'd16;
    assign issue_ready = ~fs_arvalid & (issue_count != 6'd0) & (outstanding <= READ_BEATS - 7'd16);

    // Compare the ack again before the frame's first burst
    // A frame that the ack passed while it waited is skipped without a read.
    assign issue_margin = una_seen - issue_end;
    assign issue_skip = issue_ready & (issue_burst == 4'd0) & ~issue_margin[25];
    assign issue_go = issue_ready & ~issue_skip;

    assign fs_arid = 4'd0;
    assign fs_arsize = 3'd4;
    assign fs_arburst = 2'b01;

    always @(posedge clk) begin
        if (rst)
            fs_arvalid <= 1'b0;
        else if (issue_go)
            fs_arvalid <= 1'b1;
        else if (fs_arready)
            fs_arvalid <= 1'b0;
    end

    always @(posedge clk) begin
        if (issue_go) begin
            fs_araddr <= {cfg_fs_base, issue_pos, issue_burst, 8'h00};
            fs_arlen <= issue_final ? {4'd0, issue_last[3:0]} : 8'd15;
        end
    end

    always @(posedge clk) begin
        if (rst)
            issue_burst <= 4'd0;
        else if (issue_go)
            issue_burst <= issue_final ? 4'd0 : issue_burst + 4'd1;
    end

    always @(posedge clk) begin
        if (rst)
            issue_ptr <= 5'd0;
        else if (issue_advance)
            issue_ptr <= issue_ptr + 5'd1;
    end

    always @(posedge clk) begin
        if (rst)
            issue_count <= 6'd0;
        else if (check_commit != issue_advance)
            issue_count <= check_commit ? issue_count + 6'd1 : issue_count - 6'd1;
    end

    always @(posedge clk) begin
        if (rst)
            outstanding <= 7'd0;
        else if (issue_go | beat_valid)
            outstanding <= outstanding + (issue_go ? {2'd0, issue_beats} : 7'd0) - {6'd0, beat_valid};
    end

    // Land read beats
    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= fs_rvalid & fs_rready;
    end

    always @(posedge clk) begin
        if (fs_rvalid & fs_rready)
            beat_data <= fs_rdata;
    end

    always @(posedge clk) begin
        if (rst)
            axi_r_err <= 1'b0;
        else
            axi_r_err <= fs_rvalid & fs_rready & (fs_rresp != 2'b00);
    end

    // Hold the size of the frame being read in flops
    // A frame's entry is written at its first burst, at least three cycles
    // before its first beat lands, and the late read_done only picks the
    // entry after the current one.
    always @(posedge clk) begin
        read_last <= read_done ? read_order_last[order_rd + 5'd1] : read_order_last[order_rd];
        read_words <= read_done ? read_order_words[order_rd + 5'd1] : read_order_words[order_rd];
        read_seq <= read_done ? read_order_seq[order_rd + 5'd1] : read_order_seq[order_rd];
    end

    // Place the beat in its frame
    assign beat_sof = beat_index == 8'd0;
    assign beat_eof = beat_index == read_last;
    assign read_done = beat_valid & beat_eof;

    // Clear the bytes after the frame
    always @(*) begin
        for (word = 0; word < 4; word = word + 1) begin
            if (beat_eof && read_words != 2'd0 && word >= read_words)
                beat_masked[32*word +: 32] = 32'd0;
            else
                beat_masked[32*word +: 32] = beat_data[32*word +: 32];
        end
    end

    // Find a stored EOFni
    assign eof_word = read_words - 2'd1;
    assign beat_keep = beat_data[32*eof_word +: 32] == EOF_NI;

    always @(posedge clk) begin
        if (rst)
            beat_index <= 8'd0;
        else if (beat_valid)
            beat_index <= beat_eof ? 8'd0 : beat_index + 8'd1;
    end

    // Keep the order of the frames read
    // Skipped frames never enter it, so read beats always find their frame.
    // Each entry also keeps its frame's size and sequence number, so that
    // the read side finds them through one selection rather than two.
    always @(posedge clk) begin
        if (issue_go && issue_burst == 4'd0) begin
            read_order[order_wr] <= issue_ptr;
            read_order_last[order_wr] <= issue_last;
            read_order_words[order_wr] <= frame_words[issue_ptr];
            read_order_seq[order_wr] <= frame_seq[issue_ptr];
        end
    end

    always @(posedge clk) begin
        if (rst)
            order_wr <= 5'd0;
        else if (issue_go && issue_burst == 4'd0)
            order_wr <= order_wr + 5'd1;
    end

    always @(posedge clk) begin
        if (rst)
            order_rd <= 5'd0;
        else if (read_done)
            order_rd <= order_rd + 5'd1;
    end

    assign read_ptr = read_order[order_rd];


    // Check the CRC again
    stream_crc u_crc (
        .clk(clk),
        .rst(rst),
        .beat_valid(beat_valid),
        .beat_sof(beat_sof),
        .beat_eof(beat_eof),
        .beat_bytes({read_words, 2'b00}),
        .beat_data(beat_masked),
        .result_valid(crc_valid),
        .result_ok(crc_ok)
    );

    // Hold beats while the CRC is computed
    always @(posedge clk) begin
        if (beat_valid) begin
            fifo_data[fifo_wr] <= beat_masked;
            fifo_sof[fifo_wr] <= beat_sof;
            fifo_eof[fifo_wr] <= beat_eof;
            fifo_keep[fifo_wr] <= beat_keep;
            fifo_words[fifo_wr] <= read_words;
        end
    end

    always @(posedge clk) begin
        if (rst)
            fifo_wr <= 3'd0;
        else if (beat_valid)
            fifo_wr <= fifo_wr + 3'd1;
    end

    // Accept read data only with room for every beat that can still land
    always @(posedge clk) begin
        if (rst)
            fs_rready <= 1'b1;
        else
            fs_rready <= fifo_count + {3'd0, beat_valid} + {3'd0, fs_rready} < 4'd8;
    end

    // Keep sequence numbers of frames in the FIFO
    // The FIFO holds at most two first beats and two last beats, because a
    // frame has at least four beats.
    always @(posedge clk) begin
        if (beat_valid & beat_sof)
            seq_queue[seq_wr] <= read_seq;
    end

    always @(posedge clk) begin
        if (rst)
            seq_wr <= 1'b0;
        else if (beat_valid & beat_sof)
            seq_wr <= ~seq_wr;
    end

    // Send beats
    assign head_eof_word = head_words - 2'd1;
    assign result_ready = (result_count != 2'd0) | crc_valid;
    assign head_ok = (result_count != 2'd0) ? result_ok[result_rd] : crc_ok;
    assign out_load = head_valid & (~head_eof | result_ready) & (~rs_valid | rs_ready);
    assign result_take = out_load & head_eof;

    // Keep the flags of the FIFO head in flops
    // They are chosen from the current and the next entry, each with the beat
    // being written, so the late out_load only picks one of the two.
    assign head_next = fifo_rd + 3'd1;
    assign write_at_head = beat_valid & (fifo_wr == fifo_rd);
    assign write_at_next = beat_valid & (fifo_wr == head_next);

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= beat_valid | (fifo_count[3:1] != 3'd0) | (fifo_count[0] & ~out_load);
    end

    always @(posedge clk) begin
        if (out_load) begin
            head_sof <= write_at_next ? beat_sof : fifo_sof[head_next];
            head_eof <= write_at_next ? beat_eof : fifo_eof[head_next];
            head_keep <= write_at_next ? beat_keep : fifo_keep[head_next];
            head_words <= write_at_next ? read_words : fifo_words[head_next];
        end else begin
            head_sof <= write_at_head ? beat_sof : fifo_sof[fifo_rd];
            head_eof <= write_at_head ? beat_eof : fifo_eof[fifo_rd];
            head_keep <= write_at_head ? beat_keep : fifo_keep[fifo_rd];
            head_words <= write_at_head ? read_words : fifo_words[fifo_rd];
        end
    end

    // Replace the EOF of a frame that failed its CRC
    // A case on the word keeps each part-select constant, which every reader
    // of the RTL builds alike.
    always @(*) begin
        head_data = fifo_data[fifo_rd];
        if (head_eof && !head_ok && !head_keep) begin
            case (head_eof_word)
                2'd0: head_data[31:0] = EOF_NI;
                2'd1: head_data[63:32] = EOF_NI;
                2'd2: head_data[95:64] = EOF_NI;
                default: head_data[127:96] = EOF_NI;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            rs_valid <= 1'b0;
        else if (out_load)
            rs_valid <= 1'b1;
        else if (rs_ready)
            rs_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (out_load) begin
            rs_data <= head_data;
            rs_sof <= head_sof;
            rs_eof <= head_eof;
            rs_bytes <= head_eof ? {head_words, 2'b00} : 4'd0;
            rs_ni <= head_eof & ~head_ok & ~head_keep;
        end
    end

    always @(posedge clk) begin
        if (out_load & head_sof)
            rs_seq <= seq_queue[seq_rd];
    end

    always @(posedge clk) begin
        if (rst)
            seq_rd <= 1'b0;
        else if (out_load & head_sof)
            seq_rd <= ~seq_rd;
    end

    always @(posedge clk) begin
        if (rst)
            fifo_rd <= 3'd0;
        else if (out_load)
            fifo_rd <= fifo_rd + 3'd1;
    end

    always @(posedge clk) begin
        if (rst)
            fifo_count <= 4'd0;
        else if (beat_valid != out_load)
            fifo_count <= beat_valid ? fifo_count + 4'd1 : fifo_count - 4'd1;
    end

    // Queue CRC results
    always @(posedge clk) begin
        if (crc_valid)
            result_ok[result_wr] <= crc_ok;
    end

    always @(posedge clk) begin
        if (rst)
            result_wr <= 1'b0;
        else if (crc_valid)
            result_wr <= ~result_wr;
    end

    always @(posedge clk) begin
        if (rst)
            result_rd <= 1'b0;
        else if (result_take)
            result_rd <= ~result_rd;
    end

    always @(posedge clk) begin
        if (rst)
            result_count <= 2'd0;
        else if (crc_valid != result_take)
            result_count <= crc_valid ? result_count + 2'd1 : result_count - 2'd1;
    end

    // Count resends given EOFni here
    always @(posedge clk) begin
        if (rst)
            crc_err_resend_pulse <= 1'b0;
        else
            crc_err_resend_pulse <= rs_valid & rs_ready & rs_eof & rs_ni;
    end

endmodule
