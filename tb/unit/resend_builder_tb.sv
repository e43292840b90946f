// Resend builder unit testbench

`timescale 1ns/1ps

module resend_builder_tb;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.345 clk = ~clk;

    // Descriptors
    reg          deq_valid = 1'b0;
    wire         deq_ready;
    reg  [63:0]  deq_desc = 64'd0;

    reg  [6:0]   cfg_fs_base = 7'h15;
    reg  [31:0]  snd_una = 32'd0;
    reg  [13:0]  write_done_count = 14'd0;
    reg  [13:0]  new_count = 14'd0;

    // Frame store read channels
    wire [3:0]   fs_arid;
    wire [31:0]  fs_araddr;
    wire [7:0]   fs_arlen;
    wire [2:0]   fs_arsize;
    wire [1:0]   fs_arburst;
    wire         fs_arvalid;
    reg          fs_arready = 1'b1;
    reg  [3:0]   fs_rid = 4'd0;
    reg  [127:0] fs_rdata = 128'd0;
    reg  [1:0]   fs_rresp = 2'b00;
    reg          fs_rlast = 1'b0;
    reg          fs_rvalid = 1'b0;
    wire         fs_rready;

    // Resend stream
    wire         rs_valid;
    reg          rs_ready = 1'b1;
    wire [127:0] rs_data;
    wire         rs_sof;
    wire         rs_eof;
    wire [3:0]   rs_bytes;
    wire [31:0]  rs_seq;

    wire [7:0]   busy_valid;
    wire [103:0] busy_pos;
    wire         crc_err_resend_pulse;
    wire         axi_r_err;

    resend_builder dut (
        .clk(clk),
        .rst(rst),
        .cfg_fs_base(cfg_fs_base),
        .deq_valid(deq_valid),
        .deq_ready(deq_ready),
        .deq_desc(deq_desc),
        .snd_una(snd_una),
        .write_done_count(write_done_count),
        .new_count(new_count),
        .fs_arid(fs_arid),
        .fs_araddr(fs_araddr),
        .fs_arlen(fs_arlen),
        .fs_arsize(fs_arsize),
        .fs_arburst(fs_arburst),
        .fs_arvalid(fs_arvalid),
        .fs_arready(fs_arready),
        .fs_rid(fs_rid),
        .fs_rdata(fs_rdata),
        .fs_rresp(fs_rresp),
        .fs_rlast(fs_rlast),
        .fs_rvalid(fs_rvalid),
        .fs_rready(fs_rready),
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

    // Error count and watchdog
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 400000) begin
            $display("watchdog expired at cycle %0d", cycle);
            $display("UNIT FAIL");
            $finish;
        end
    end

    task automatic fail(input string text);
        errors++;
        $error("%s (cycle %0d)", text, cycle);
    endtask

    // Frames, indexed by a bench number
    localparam FRAMES = 4096;

    int unsigned frame_seq [FRAMES];
    int          frame_len [FRAMES];
    int          frame_fn [FRAMES];
    int          frame_port [FRAMES];
    bit          frame_bad [FRAMES];
    bit          frame_ni [FRAMES];
    int          frame_taken [FRAMES];
    bit          frame_gap [FRAMES];
    bit          frame_drop [FRAMES];
    bit          checking [int];
    int          frame_count = 0;

    // Frame store image, one entry a 16-byte beat
    bit [127:0] store [int unsigned];

    function automatic int unsigned slot_base(input int fn);
        return {cfg_fs_base, fn[12:0], 12'h000};
    endfunction

    function automatic bit [31:0] crc_byte(input bit [31:0] crc, input bit [7:0] value);
        bit [31:0] c;
        c = crc ^ {24'd0, value};
        for (int i = 0; i < 8; i++)
            c = (c >> 1) ^ (32'hEDB88320 & {32{c[0]}});
        return c;
    endfunction

    function automatic void put_byte(input int unsigned base, input int index, input bit [7:0] value);
        int unsigned address;
        bit [127:0] beat;
        address = (base >> 4) + index / 16;
        beat = store[address];
        beat[8*(index % 16) +: 8] = value;
        store[address] = beat;
    endfunction

    function automatic bit [7:0] get_byte(input int unsigned base, input int index);
        bit [127:0] beat;
        beat = store[(base >> 4) + index / 16];
        return beat[8*(index % 16) +: 8];
    endfunction

    // Write a frame image with its header, delimiters and CRC
    function automatic void build_frame(input int k);
        int unsigned base;
        int total;
        bit [31:0] crc;
        bit [31:0] fcs;
        bit [7:0] code;
        bit [7:0] value;
        int flip;
        base = slot_base(frame_fn[k]);
        total = 28 + frame_len[k];
        for (int j = 0; j < (total + 15) / 16; j++)
            store[(base >> 4) + j] = {$urandom, $urandom, $urandom, $urandom};
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < 32; i++)
            put_byte(base, i, 8'($urandom));
        for (int i = 32; i < total - 8; i++) begin
            value = 8'($urandom);
            put_byte(base, i, value);
            crc = crc_byte(crc, value);
        end
        fcs = ~crc;
        for (int i = 0; i < 4; i++)
            put_byte(base, total - 8 + i, fcs[8*i +: 8]);
        code = frame_ni[k] ? 8'h49 : 8'h42;
        put_byte(base, total - 4, code);
        put_byte(base, total - 3, code);
        put_byte(base, total - 2, ~code);
        put_byte(base, total - 1, ~code);
        if (frame_bad[k]) begin
            flip = 32 + int'($urandom % (total - 40));
            put_byte(base, flip, get_byte(base, flip) ^ 8'h10);
        end
    endfunction

    function automatic int new_frame(input int fn, input int len, input bit bad, input bit ni);
        int k;
        k = frame_count;
        frame_count++;
        frame_fn[k] = fn;
        frame_len[k] = len;
        frame_seq[k] = $urandom;
        frame_port[k] = $urandom % 128;
        frame_bad[k] = bad;
        frame_ni[k] = ni;
        frame_taken[k] = 0;
        frame_gap[k] = 0;
        frame_drop[k] = 0;
        build_frame(k);
        return k;
    endfunction

    function automatic int random_len();
        return 36 + 4 * int'($urandom % 529);
    endfunction

    // Expected resends in order
    int expect_q [$];
    int crc_fail_expected = 0;
    int crc_fail_seen = 0;
    int resent_frames = 0;

    // Offer descriptors
    int offer_q [$];

    always @(posedge clk) begin
        if (deq_valid && deq_ready && !rst) begin
            frame_taken[offer_q[0]] = 1;
            checking[offer_q[0]] = 1;
            void'(offer_q.pop_front());
        end
        if (!deq_valid || deq_ready) begin
            if (offer_q.size() != 0 && !rst) begin
                deq_valid <= 1'b1;
                deq_desc <= {7'(frame_port[offer_q[0]]), 13'(frame_fn[offer_q[0]]), 12'(frame_len[offer_q[0]]), frame_seq[offer_q[0]]};
            end else begin
                deq_valid <= 1'b0;
            end
        end
    end

    // Frame store read slave
    int unsigned burst_addr [$];
    int          burst_beats [$];
    longint      burst_due [$];
    int          burst_frame [$];
    bit          burst_final [$];
    int          latency_min = 30;
    int          latency_max = 60;
    int          arready_percent = 100;
    int          rresp_error_percent = 0;
    int          r_error_expected = 0;
    int          r_error_seen = 0;
    int          beats_in_flight = 0;
    int          max_beats_in_flight = 0;
    int          frame_in_flight [int];
    int          beat_count = 0;

    // Match an AR to the frame the builder is reading
    function automatic int find_frame(input int unsigned address);
        for (int k = frame_count - 1; k >= 0; k--)
            if (slot_base(frame_fn[k]) == (address & 32'hFFFFF000) && (frame_taken[k] == 1 || frame_taken[k] == 2))
                return k;
        return -1;
    endfunction

    always @(posedge clk) begin
        if (fs_arvalid && fs_arready && !rst) begin
            int k;
            int beats;
            int total_beats;
            k = find_frame(fs_araddr);
            beats = fs_arlen + 1;
            if (k < 0) begin
                fail($sformatf("read of an unknown slot at %h", fs_araddr));
            end else begin
                total_beats = (28 + frame_len[k] + 15) / 16;
                if (fs_araddr[11:0] == 12'h000) begin
                    if (frame_gap[k])
                        fail($sformatf("frame %0d was not busy from its check on", k));
                    if (((write_done_count - 14'(frame_fn[k]) - 14'd1) & 14'h2000) != 0)
                        fail($sformatf("frame %0d read before its writes were done", k));
                    frame_taken[k] = 2;
                    checking.delete(k);
                    frame_in_flight[frame_fn[k] % 8192] = 1;
                end
                if (fs_araddr[7:0] != 8'h00 || fs_arsize != 3'd4 || fs_arburst != 2'b01 || fs_arid != 4'd0)
                    fail("bad read burst fields");
                if (beats != ((total_beats - fs_araddr[11:8] * 16 >= 16) ? 16 : total_beats - fs_araddr[11:8] * 16))
                    fail($sformatf("burst %0d of frame %0d has %0d beats", fs_araddr[11:8], k, beats));
                burst_addr.push_back(fs_araddr);
                burst_beats.push_back(beats);
                burst_due.push_back(cycle + latency_min + int'($urandom % (latency_max - latency_min + 1)));
                burst_frame.push_back(k);
                burst_final.push_back(fs_araddr[11:8] * 16 + beats == total_beats);
                beats_in_flight += beats;
                if (beats_in_flight > max_beats_in_flight)
                    max_beats_in_flight = beats_in_flight;
            end
        end
        fs_arready <= ($urandom % 100) < arready_percent;
    end

    always @(posedge clk) begin
        if (rst) begin
            burst_addr.delete();
            burst_beats.delete();
            burst_due.delete();
            burst_frame.delete();
            burst_final.delete();
            frame_in_flight.delete();
            beats_in_flight = 0;
            beat_count = 0;
            fs_rvalid <= 1'b0;
            fs_rlast <= 1'b0;
        end else begin
            if (fs_rvalid && fs_rready) begin
                beats_in_flight--;
                if (fs_rresp != 2'b00)
                    r_error_expected++;
                if (fs_rlast) begin
                    if (burst_final[0])
                        frame_in_flight.delete(frame_fn[burst_frame[0]] % 8192);
                    void'(burst_addr.pop_front());
                    void'(burst_beats.pop_front());
                    void'(burst_due.pop_front());
                    void'(burst_frame.pop_front());
                    void'(burst_final.pop_front());
                    beat_count = 0;
                end else begin
                    beat_count++;
                end
            end
            if (!fs_rvalid || fs_rready) begin
                if (burst_addr.size() != 0 && burst_due[0] <= cycle) begin
                    fs_rvalid <= 1'b1;
                    fs_rdata <= store[(burst_addr[0] >> 4) + beat_count];
                    fs_rlast <= beat_count == burst_beats[0] - 1;
                    fs_rresp <= (($urandom % 100) < rresp_error_percent) ? 2'b10 : 2'b00;
                end else begin
                    fs_rvalid <= 1'b0;
                    fs_rlast <= 1'b0;
                end
            end
        end
    end

    // Check busy slots and limits
    always @(negedge clk) begin
        int held;
        if (!rst) begin
            foreach (frame_in_flight[pos]) begin
                held = 0;
                for (int i = 0; i < 8; i++)
                    if (busy_valid[i] && busy_pos[13*i +: 13] == 13'(pos))
                        held = 1;
                if (!held)
                    fail($sformatf("slot %0d has a read in flight but is not busy", pos));
            end
            foreach (checking[k]) begin
                held = 0;
                for (int i = 0; i < 8; i++)
                    if (busy_valid[i] && busy_pos[13*i +: 13] == 13'(frame_fn[k]))
                        held = 1;
                if (!held && frame_drop[k])
                    checking.delete(k);
                else if (!held)
                    frame_gap[k] = 1;
            end
            if (beats_in_flight > 80)
                fail($sformatf("%0d read beats in flight", beats_in_flight));
        end
    end

    // Check the resend stream
    bit [127:0] out_beats [$];
    int         out_seq = 0;
    longint     first_beat_cycle = 0;
    longint     last_beat_cycle = 0;
    int         stream_beats = 0;

    task automatic check_frame(input int k);
        int unsigned base;
        int total;
        int beats;
        bit [127:0] want;
        int bytes;
        base = slot_base(frame_fn[k]);
        total = 28 + frame_len[k];
        beats = (total + 15) / 16;
        if (out_beats.size() != beats)
            fail($sformatf("frame %0d has %0d beats, expected %0d", k, out_beats.size(), beats));
        if (out_seq != frame_seq[k])
            fail($sformatf("frame %0d sequence %h, expected %h", k, out_seq, frame_seq[k]));
        for (int j = 0; j < beats && j < out_beats.size(); j++) begin
            want = store[(base >> 4) + j];
            if (j == beats - 1) begin
                bytes = total % 16;
                if (bytes != 0)
                    for (int i = bytes; i < 16; i++)
                        want[8*i +: 8] = 8'h00;
                if (frame_bad[k] && !frame_ni[k])
                    want[8*((total - 4) % 16) +: 32] = 32'hB6B64949;
            end
            if (out_beats[j] != want)
                fail($sformatf("frame %0d beat %0d is %h, expected %h", k, j, out_beats[j], want));
        end
        if (frame_bad[k] && !frame_ni[k])
            crc_fail_expected++;
    endtask

    always @(posedge clk) begin
        if (crc_err_resend_pulse && !rst)
            crc_fail_seen++;
        if (axi_r_err && !rst)
            r_error_seen++;
        if (rst)
            out_beats.delete();
        if (rs_valid && rs_ready && !rst) begin
            if (stream_beats == 0)
                first_beat_cycle = cycle;
            last_beat_cycle = cycle;
            stream_beats++;
            if (rs_sof) begin
                if (out_beats.size() != 0)
                    fail("first beat inside a frame");
                out_seq = rs_seq;
            end
            out_beats.push_back(rs_data);
            if (rs_eof) begin
                if (expect_q.size() == 0) begin
                    fail("resend with no descriptor due");
                end else begin
                    if (rs_bytes != 4'((28 + frame_len[expect_q[0]]) % 16))
                        fail($sformatf("frame %0d ends with %0d bytes", expect_q[0], rs_bytes));
                    check_frame(expect_q[0]);
                    void'(expect_q.pop_front());
                end
                resent_frames++;
                out_beats.delete();
            end
        end
    end

    // Hold the stream still while it waits
    bit [127:0] held_data;
    bit         held_valid = 0;

    always @(posedge clk) begin
        if (held_valid && !rst && (!rs_valid || rs_data != held_data))
            fail("resend beat changed before it was taken");
        held_valid <= rs_valid && !rs_ready;
        held_data <= rs_data;
    end

    // Wait until every expected resend has left
    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((expect_q.size() != 0 || offer_q.size() != 0 || deq_valid) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (100) @(posedge clk);
        if (expect_q.size() != 0)
            fail($sformatf("%0d resends still missing", expect_q.size()));
    endtask

    // Queue a frame that the builder must send
    task automatic offer_sent(input int k);
        offer_q.push_back(k);
        expect_q.push_back(k);
    endtask

    int k;
    int first;
    int base_fn;
    real rate;

    initial begin
        $display("resend_builder_tb: start");
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        new_count <= 14'd4000;
        write_done_count <= 14'd4000;
        snd_una <= 32'h0000_0000;
        repeat (4) @(posedge clk);

        // Case 1: frames of every length class, in order
        $display("case 1: plain resends");
        for (int i = 0; i < 24; i++) begin
            k = new_frame(100 + i, (i < 4) ? 36 + 4 * i : random_len(), 0, 0);
            frame_seq[k] = 32'h1000_0000 + i * 4096;
            offer_sent(k);
        end
        k = new_frame(130, 2148, 0, 0);
        frame_seq[k] = 32'h1100_0000;
        offer_sent(k);
        drain(20000);

        // Case 2: frames already passed by the cumulative ack are dropped
        $display("case 2: descriptors passed by snd_una");
        snd_una <= 32'h2000_0000;
        @(posedge clk);
        for (int i = 0; i < 16; i++) begin
            k = new_frame(200 + i, random_len(), 0, 0);
            if (i % 3 == 0) begin
                frame_seq[k] = 32'h2000_0000 - 28 - frame_len[k] - i * 64;
                frame_drop[k] = 1;
                offer_q.push_back(k);
            end else if (i % 3 == 1) begin
                frame_seq[k] = 32'h2000_0000 - 28 - frame_len[k] + 4;
                offer_sent(k);
            end else begin
                frame_seq[k] = 32'h2000_0000 + i * 4096;
                offer_sent(k);
            end
        end
        drain(20000);
        for (int j = 0; j < 16; j += 3)
            if (frame_taken[k - 15 + j] == 2)
                fail($sformatf("frame %0d was read after snd_una passed it", k - 15 + j));

        // Case 3: reads wait for the frame's writes, across the lap
        $display("case 3: reads wait for writes");
        new_count <= 14'd6;
        write_done_count <= 14'd16370;
        snd_una <= 32'h3000_0000;
        @(posedge clk);
        first = frame_count;
        for (int i = 0; i < 8; i++) begin
            k = new_frame((16372 + 2 * i) % 16384, random_len(), 0, 0);
            frame_seq[k] = 32'h3000_0000 + i * 4096;
            offer_sent(k);
        end
        repeat (300) @(posedge clk);
        for (int i = 0; i < 8; i++)
            if (frame_taken[first + i] == 2)
                fail($sformatf("frame %0d read before its writes were done", first + i));
        for (int step = 0; step < 8; step++) begin
            new_count <= new_count + 14'd3;
            write_done_count <= write_done_count + 14'd2;
            repeat (40) @(posedge clk);
        end
        write_done_count <= new_count;
        drain(20000);

        // Oldest frame of a full ring, 8,192 places below new_count
        new_count <= 14'd8300;
        write_done_count <= 14'd108;
        @(posedge clk);
        k = new_frame(108, random_len(), 0, 0);
        frame_seq[k] = 32'h3100_0000;
        offer_sent(k);
        repeat (200) @(posedge clk);
        if (frame_taken[k] == 2)
            fail("oldest frame read before its writes were done");
        write_done_count <= 14'd109;
        drain(20000);

        // Case 4: CRC failures with and without a stored EOFni
        $display("case 4: CRC check of frames read back");
        new_count <= 14'd6000;
        write_done_count <= 14'd6000;
        snd_una <= 32'h4000_0000;
        @(posedge clk);
        for (int i = 0; i < 24; i++) begin
            k = new_frame(1000 + i, (i < 8) ? 36 + 4 * i : random_len(), i % 2, (i / 2) % 2);
            frame_seq[k] = 32'h4000_0000 + i * 4096;
            offer_sent(k);
        end
        drain(20000);

        // Case 5: stalls on every channel and error responses
        $display("case 5: back-pressure and error responses");
        rresp_error_percent = 5;
        arready_percent = 40;
        for (int i = 0; i < 60; i++) begin
            k = new_frame(1100 + i, random_len(), ($urandom % 5) == 0, ($urandom % 3) == 0);
            frame_seq[k] = 32'h4100_0000 + i * 4096;
            offer_sent(k);
        end
        fork
            begin
                while (expect_q.size() != 0) begin
                    rs_ready <= ($urandom % 100) < 60;
                    @(posedge clk);
                end
                rs_ready <= 1'b1;
            end
            drain(60000);
        join
        rresp_error_percent = 0;
        arready_percent = 100;

        // Case 6: sustained rate with the queue never empty
        $display("case 6: sustained resend rate");
        stream_beats = 0;
        for (int i = 0; i < 300; i++) begin
            k = new_frame(2000 + i, random_len(), 0, 0);
            frame_seq[k] = 32'h5000_0000 + i * 4096;
            offer_sent(k);
        end
        drain(60000);
        rate = real'(stream_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
        $display("case 6: %0d beats in %0d cycles, %0.3f beats a cycle, at most %0d beats in flight",
                 stream_beats, last_beat_cycle - first_beat_cycle + 1, rate, max_beats_in_flight);
        if (rate < 0.99)
            fail($sformatf("resend rate %0.3f below 0.99", rate));

        // Case 7: short frames, where eight frames in flight set the rate
        $display("case 7: rate of 36-byte frames");
        latency_min = 30;
        latency_max = 30;
        stream_beats = 0;
        for (int i = 0; i < 100; i++) begin
            k = new_frame(2400 + i, 36, 0, 0);
            frame_seq[k] = 32'h6000_0000 + i * 4096;
            offer_sent(k);
        end
        drain(60000);
        rate = real'(stream_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
        $display("case 7: %0.3f beats a cycle at 30 cycles of read latency", rate);
        latency_min = 30;
        latency_max = 60;

        // Case 8: core reset in mid-traffic
        $display("case 8: reset with reads in flight");
        for (int i = 0; i < 20; i++) begin
            k = new_frame(2600 + i, random_len(), 0, 0);
            frame_seq[k] = 32'h7000_0000 + i * 4096;
            offer_sent(k);
        end
        repeat (150) @(posedge clk);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        if (rs_valid || fs_arvalid || busy_valid != 8'd0 || !fs_rready)
            fail("outputs not idle in reset");
        offer_q.delete();
        expect_q.delete();
        foreach (checking[j])
            frame_taken[j] = 3;
        checking.delete();
        @(posedge clk);
        rst <= 1'b0;
        for (int i = 0; i < 10; i++) begin
            k = new_frame(2700 + i, random_len(), i % 2, 0);
            frame_seq[k] = 32'h7100_0000 + i * 4096;
            offer_sent(k);
        end
        drain(20000);

        if (crc_fail_seen != crc_fail_expected)
            fail($sformatf("%0d CRC failures counted, expected %0d", crc_fail_seen, crc_fail_expected));
        if (r_error_seen != r_error_expected)
            fail($sformatf("%0d read errors counted, expected %0d", r_error_seen, r_error_expected));
        $display("%0d frames resent, %0d CRC failures, %0d read errors", resent_frames, crc_fail_seen, r_error_seen);

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
