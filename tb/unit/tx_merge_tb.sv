// Transmit merge unit testbench

`timescale 1ns/1ps

module tx_merge_tb;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.345 clk = ~clk;

    reg         cfg_ok = 1'b0;
    reg [31:0]  isn = 32'h0;
    reg [7:0]   cfg_merge_limit = 8'd4;

    reg          new_valid = 1'b0;
    wire         new_ready;
    reg  [127:0] new_data = 128'h0;
    reg          new_sof = 1'b0;
    reg          new_eof = 1'b0;
    reg  [3:0]   new_bytes = 4'h0;
    reg  [31:0]  new_seq = 32'h0;
    reg  [31:0]  new_end = 32'h0;

    reg          rs_valid = 1'b0;
    wire         rs_ready;
    reg  [127:0] rs_data = 128'h0;
    reg          rs_sof = 1'b0;
    reg          rs_eof = 1'b0;
    reg  [3:0]   rs_bytes = 4'h0;
    reg  [31:0]  rs_seq = 32'h0;

    wire         tcp_tx_valid;
    reg          tcp_tx_ready = 1'b1;
    wire [127:0] tcp_tx_data;
    wire         tcp_tx_sof;
    wire         tcp_tx_eof;
    wire [3:0]   tcp_tx_bytes;
    wire [31:0]  tcp_tx_seq;
    wire         tcp_tx_resend;
    reg          tcp_tx_new_ok = 1'b1;
    wire [31:0]  snd_nxt;
    wire         resent_done;

    tx_merge dut (
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .isn(isn),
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
        .tcp_tx_valid(tcp_tx_valid),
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

    // Error count and watchdog
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 100000) begin
            $display("watchdog expired at cycle %0d", cycle);
            $display("UNIT FAIL");
            $finish;
        end
    end

    task automatic fail(input string text);
        errors++;
        $error("%s (cycle %0d)", text, cycle);
    endtask

    // Beats as the sources offer them
    typedef struct packed {
        logic [127:0] data;
        logic         sof;
        logic         eof;
        logic [3:0]   bytes;
        logic [31:0]  seq;
        logic [31:0]  fend;
    } beat_t;

    beat_t new_queue[$];
    beat_t rs_queue[$];
    beat_t new_sent[$];
    beat_t rs_sent[$];
    bit [31:0] next_seq;

    // Frame sources, each a queue of beats driven at the falling edge
    int new_gap = 0;
    int rs_gap = 0;
    bit new_on = 1'b0;
    bit rs_on = 1'b0;

    function automatic void add_frame(input bit resend, input int beats);
        bit [31:0] seq;
        bit [31:0] fend;
        seq = resend ? $urandom : next_seq;
        fend = seq + 16 * beats;
        for (int k = 0; k < beats; k++) begin
            beat_t b;
            b.data = {$urandom, $urandom, $urandom, $urandom};
            b.sof = (k == 0);
            b.eof = (k == beats - 1);
            b.bytes = (k == beats - 1) ? 4'($urandom_range(0, 15)) : 4'd0;
            b.seq = seq;
            b.fend = fend;
            if (resend)
                rs_queue.push_back(b);
            else
                new_queue.push_back(b);
        end
        if (!resend)
            next_seq = fend;
    endfunction

    bit new_took = 1'b0;
    bit rs_took = 1'b0;

    always @(negedge clk) begin
        if (new_took)
            void'(new_queue.pop_front());
        if (new_on && new_queue.size() > 0 && ((new_valid && !new_took) || $urandom_range(0, 99) >= new_gap)) begin
            automatic beat_t b = new_queue[0];
            new_valid = 1'b1;
            new_data = b.data;
            new_sof = b.sof;
            new_eof = b.eof;
            new_bytes = b.bytes;
            new_seq = b.seq;
            new_end = b.fend;
        end else begin
            new_valid = 1'b0;
        end
        if (rs_took)
            void'(rs_queue.pop_front());
        if (rs_on && rs_queue.size() > 0 && ((rs_valid && !rs_took) || $urandom_range(0, 99) >= rs_gap)) begin
            automatic beat_t b = rs_queue[0];
            rs_valid = 1'b1;
            rs_data = b.data;
            rs_sof = b.sof;
            rs_eof = b.eof;
            rs_bytes = b.bytes;
            rs_seq = b.seq;
        end else begin
            rs_valid = 1'b0;
        end
    end

    // Record what each source handed over
    always @(posedge clk) begin
        new_took <= !rst && new_valid && new_ready;
        rs_took <= !rst && rs_valid && rs_ready;
        if (!rst && new_valid && new_ready)
            new_sent.push_back({new_data, new_sof, new_eof, new_bytes, new_seq, new_end});
        if (!rst && rs_valid && rs_ready)
            rs_sent.push_back({rs_data, rs_sof, rs_eof, rs_bytes, rs_seq, 32'd0});
    end

    // Engine side: ready and the window flag change at the falling edge
    int ready_low = 0;
    int new_ok_low = 0;
    bit new_ok_pulse = 1'b0;

    always @(negedge clk) begin
        tcp_tx_ready = $urandom_range(0, 99) >= ready_low;
        if (new_ok_pulse) begin
            tcp_tx_new_ok = 1'b1;
            new_ok_pulse = 1'b0;
        end else if (new_ok_low >= 100)
            tcp_tx_new_ok = 1'b0;
        else if (new_ok_low > 0)
            tcp_tx_new_ok = $urandom_range(0, 99) >= new_ok_low;
        else
            tcp_tx_new_ok = 1'b1;
    end

    // Check the transmit stream
    bit        in_frame = 1'b0;
    bit        frame_resend;
    bit        waiting = 1'b0;
    bit        new_ok_before = 1'b0;
    reg [127:0] held_data;
    bit [31:0] last_new_end;
    bit        snd_nxt_due = 1'b0;
    string     order = "";
    int        new_frames = 0;
    int        rs_frames = 0;
    int        resent_seen = 0;
    int        beats_out = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (waiting && !tcp_tx_valid)
                fail("tcp_tx_valid dropped before the beat was taken");
            if (waiting && tcp_tx_valid && tcp_tx_data !== held_data)
                fail("tcp_tx_data changed while waiting");
            if (tcp_tx_valid && !waiting && tcp_tx_sof && !tcp_tx_resend && !new_ok_before)
                fail("new frame offered without tcp_tx_new_ok in the cycle before");
            if (snd_nxt_due && snd_nxt !== last_new_end)
                fail($sformatf("snd_nxt %h, expected %h", snd_nxt, last_new_end));
            snd_nxt_due <= 1'b0;
            if (resent_done)
                resent_seen++;
            if (tcp_tx_valid && tcp_tx_ready) begin
                beat_t b;
                beats_out++;
                if (tcp_tx_sof) begin
                    if (in_frame)
                        fail("SOF inside a frame");
                    in_frame = 1'b1;
                    frame_resend = tcp_tx_resend;
                    if (tcp_tx_resend) begin
                        rs_frames++;
                        order = {order, "R"};
                    end else begin
                        new_frames++;
                        order = {order, "N"};
                    end
                end else if (!in_frame) begin
                    fail("beat outside a frame");
                end
                if (frame_resend) begin
                    if (rs_sent.size() == 0) begin
                        fail("resend beat never offered");
                    end else begin
                        b = rs_sent.pop_front();
                        if ({tcp_tx_data, tcp_tx_sof, tcp_tx_eof, tcp_tx_bytes} !== {b.data, b.sof, b.eof, b.bytes})
                            fail("resend beat differs");
                        if (tcp_tx_sof && tcp_tx_seq !== b.seq)
                            fail("resend seq differs");
                    end
                end else begin
                    if (new_sent.size() == 0) begin
                        fail("new beat never offered");
                    end else begin
                        b = new_sent.pop_front();
                        if ({tcp_tx_data, tcp_tx_sof, tcp_tx_eof, tcp_tx_bytes} !== {b.data, b.sof, b.eof, b.bytes})
                            fail("new beat differs");
                        if (tcp_tx_sof && tcp_tx_seq !== b.seq)
                            fail("new seq differs");
                        if (tcp_tx_eof) begin
                            last_new_end <= b.fend;
                            snd_nxt_due <= 1'b1;
                        end
                    end
                end
                if (tcp_tx_eof)
                    in_frame = 1'b0;
            end
            waiting <= tcp_tx_valid && !tcp_tx_ready;
            held_data <= tcp_tx_data;
        end
        new_ok_before <= tcp_tx_new_ok;
    end

    task automatic wait_idle();
        int guard = 0;
        while ((new_queue.size() > 0 || rs_queue.size() > 0 || new_sent.size() > 0 || rs_sent.size() > 0 || tcp_tx_valid) && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        if (guard == 20000)
            fail("streams did not drain");
        repeat (4) @(posedge clk);
    endtask

    // Saturate both sources and check the order of frames
    task automatic check_limit(input int limit_value);
        int effective;
        string expected;
        effective = (limit_value == 0) ? 1 : limit_value;
        expected = "";
        cfg_merge_limit = limit_value;
        order = "";
        new_on = 1'b0;
        rs_on = 1'b0;
        for (int n = 0; n < 4; n++)
            add_frame(1'b0, 4);
        for (int n = 0; n < 4 * effective; n++)
            add_frame(1'b1, 4);
        repeat (2) @(posedge clk);
        rs_on = 1'b1;
        new_on = 1'b1;
        wait_idle();
        for (int n = 0; n < 4; n++) begin
            for (int k = 0; k < effective; k++)
                expected = {expected, "R"};
            expected = {expected, "N"};
        end
        $display("tx_merge_tb: MERGE_LIMIT %0d gives %s", limit_value, order);
        if (order != expected)
            fail($sformatf("order %s, expected %s", order, expected));
    endtask

    initial begin
        longint start_cycle;
        longint start_beats;
        real rate;

        $display("tx_merge_tb: reset");
        isn = $urandom;
        next_seq = isn;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);
        if (snd_nxt !== 32'd0)
            fail("snd_nxt not zero before the configuration");
        cfg_ok <= 1'b1;
        repeat (2) @(posedge clk);
        if (snd_nxt !== isn)
            fail("snd_nxt does not start at ISN");

        // Back-to-back new frames at full rate
        $display("tx_merge_tb: back-to-back new frames");
        for (int n = 0; n < 40; n++)
            add_frame(1'b0, $urandom_range(4, 20));
        new_on = 1'b1;
        while (!tcp_tx_valid)
            @(posedge clk);
        start_cycle = cycle;
        start_beats = beats_out;
        while (new_queue.size() > 0)
            @(posedge clk);
        rate = real'(beats_out - start_beats) / real'(cycle - start_cycle);
        $display("tx_merge_tb: %0d beats in %0d cycles", beats_out - start_beats, cycle - start_cycle);
        if (rate < 0.99)
            fail("bubbles between new frames");
        wait_idle();
        if (snd_nxt !== next_seq)
            fail("snd_nxt is not the end of the last new frame");

        // Resend bound against a waiting new frame
        check_limit(4);
        check_limit(1);
        check_limit(0);
        check_limit(3);

        // Resends go out while the window holds the new frames back
        $display("tx_merge_tb: resends pass new frames held by the window");
        cfg_merge_limit = 2;
        new_ok_low = 100;
        ready_low = 40;
        order = "";
        for (int n = 0; n < 6; n++)
            add_frame(1'b0, $urandom_range(4, 9));
        repeat (40) @(posedge clk);
        for (int n = 0; n < 5; n++)
            add_frame(1'b1, $urandom_range(4, 9));
        while (rs_queue.size() > 0 || rs_sent.size() > 0)
            @(posedge clk);
        repeat (20) @(posedge clk);
        $display("tx_merge_tb: order with the window closed %s", order);
        if (order != "RRRRR")
            fail("resends did not pass the waiting new frames");
        new_ok_low = 0;
        wait_idle();

        // One cycle of new_ok starts a waiting frame in the next cycle
        $display("tx_merge_tb: new_ok pulse");
        new_ok_low = 100;
        repeat (2) @(posedge clk);
        add_frame(1'b0, 5);
        repeat (20) @(posedge clk);
        if (tcp_tx_valid)
            fail("new frame offered with the window closed");
        new_ok_pulse = 1'b1;
        @(posedge clk);
        @(negedge clk);
        if (!(tcp_tx_valid && tcp_tx_sof && !tcp_tx_resend))
            fail("new frame not offered in the cycle after tcp_tx_new_ok");
        new_ok_low = 0;
        wait_idle();

        // Random traffic on every input
        $display("tx_merge_tb: random traffic");
        new_gap = 30;
        rs_gap = 30;
        ready_low = 30;
        new_ok_low = 30;
        for (int round = 0; round < 6; round++) begin
            cfg_merge_limit = $urandom_range(0, 5);
            for (int n = 0; n < 15; n++)
                add_frame($urandom_range(0, 1), $urandom_range(4, 12));
            wait_idle();
        end
        new_ok_low = 0;
        ready_low = 0;

        if (resent_seen != rs_frames)
            fail($sformatf("%0d resent_done pulses for %0d resends", resent_seen, rs_frames));
        if (snd_nxt !== next_seq)
            fail("snd_nxt is not the end of the last new frame");
        $display("tx_merge_tb: %0d new frames, %0d resends", new_frames, rs_frames);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
