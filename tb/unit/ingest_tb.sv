// Ingest unit testbench

`timescale 1ns/1ps

module ingest_tb;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.345 clk = ~clk;

    // Configuration
    reg         cfg_ok = 1'b0;
    reg [31:0]  cfg_isn = 32'h0;
    reg [6:0]   cfg_fs_base = 7'h0;
    reg [31:0]  cfg_hdr_proto = 32'h0101FEFE;
    reg [31:0]  cfg_hdr_spec0 = 32'h0;
    reg [31:0]  cfg_hdr_spec1 = 32'h0;
    reg [5:0]   cfg_hdr_flags = 6'h0;
    reg [31:0]  cfg_ts_inc = 32'd3;
    reg         cfg_ts_load = 1'b0;
    reg [31:0]  cfg_ts_sec = 32'h0;

    // Frames in
    reg         fc_rx_valid = 1'b0;
    wire        fc_rx_ready;
    reg [127:0] fc_rx_data = 128'h0;
    reg         fc_rx_sof = 1'b0;
    reg         fc_rx_eof = 1'b0;
    reg [3:0]   fc_rx_bytes = 4'h0;
    reg [11:0]  fc_rx_len = 12'h0;
    reg [6:0]   fc_rx_port = 7'h0;

    // New stream
    wire         new_valid;
    reg          new_ready = 1'b1;
    wire [127:0] new_data;
    wire         new_sof;
    wire         new_eof;
    wire [3:0]   new_bytes;
    wire [31:0]  new_seq;
    wire [31:0]  new_end;

    // Frame store
    wire [3:0]   fs_awid;
    wire [31:0]  fs_awaddr;
    wire [7:0]   fs_awlen;
    wire [2:0]   fs_awsize;
    wire [1:0]   fs_awburst;
    wire         fs_awvalid;
    reg          fs_awready = 1'b1;
    wire [127:0] fs_wdata;
    wire [15:0]  fs_wstrb;
    wire         fs_wlast;
    wire         fs_wvalid;
    reg          fs_wready = 1'b1;
    reg  [3:0]   fs_bid = 4'h0;
    reg  [1:0]   fs_bresp = 2'b00;
    reg          fs_bvalid = 1'b0;
    wire         fs_bready;

    // Index and group start
    wire         idx_wr_valid;
    reg          idx_wr_ready = 1'b1;
    wire [13:0]  idx_wr_fn;
    wire [63:0]  idx_wr_entry;
    wire         gs_wr_valid;
    reg          gs_wr_ready = 1'b1;
    wire [13:0]  gs_wr_fn;
    wire [63:0]  gs_wr_entry;

    wire [13:0]  new_count;
    reg  [13:0]  free_count = 14'h0;
    wire [13:0]  write_done_count;
    wire         frame_in_pulse;
    wire         crc_err_in_pulse;
    wire         axi_b_err;

    ingest dut (
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .cfg_isn(cfg_isn),
        .cfg_fs_base(cfg_fs_base),
        .cfg_hdr_proto(cfg_hdr_proto),
        .cfg_hdr_spec0(cfg_hdr_spec0),
        .cfg_hdr_spec1(cfg_hdr_spec1),
        .cfg_hdr_flags(cfg_hdr_flags),
        .cfg_ts_inc(cfg_ts_inc),
        .cfg_ts_load(cfg_ts_load),
        .cfg_ts_sec(cfg_ts_sec),
        .fc_rx_valid(fc_rx_valid),
        .fc_rx_ready(fc_rx_ready),
        .fc_rx_data(fc_rx_data),
        .fc_rx_sof(fc_rx_sof),
        .fc_rx_eof(fc_rx_eof),
        .fc_rx_bytes(fc_rx_bytes),
        .fc_rx_len(fc_rx_len),
        .fc_rx_port(fc_rx_port),
        .new_valid(new_valid),
        .new_ready(new_ready),
        .new_data(new_data),
        .new_sof(new_sof),
        .new_eof(new_eof),
        .new_bytes(new_bytes),
        .new_seq(new_seq),
        .new_end(new_end),
        .fs_awid(fs_awid),
        .fs_awaddr(fs_awaddr),
        .fs_awlen(fs_awlen),
        .fs_awsize(fs_awsize),
        .fs_awburst(fs_awburst),
        .fs_awvalid(fs_awvalid),
        .fs_awready(fs_awready),
        .fs_wdata(fs_wdata),
        .fs_wstrb(fs_wstrb),
        .fs_wlast(fs_wlast),
        .fs_wvalid(fs_wvalid),
        .fs_wready(fs_wready),
        .fs_bid(fs_bid),
        .fs_bresp(fs_bresp),
        .fs_bvalid(fs_bvalid),
        .fs_bready(fs_bready),
        .idx_wr_valid(idx_wr_valid),
        .idx_wr_ready(idx_wr_ready),
        .idx_wr_fn(idx_wr_fn),
        .idx_wr_entry(idx_wr_entry),
        .gs_wr_valid(gs_wr_valid),
        .gs_wr_ready(gs_wr_ready),
        .gs_wr_fn(gs_wr_fn),
        .gs_wr_entry(gs_wr_entry),
        .new_count(new_count),
        .free_count(free_count),
        .write_done_count(write_done_count),
        .frame_in_pulse(frame_in_pulse),
        .crc_err_in_pulse(crc_err_in_pulse),
        .axi_b_err(axi_b_err)
    );

    // Error count and watchdog
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 200000) begin
            $display("watchdog expired at cycle %0d", cycle);
            $display("UNIT FAIL");
            $finish;
        end
    end

    task automatic fail(input string text);
        errors++;
        $error("%s (cycle %0d)", text, cycle);
    endtask

    // Reference CRC-32, reflected
    function automatic [31:0] crc_step(input [31:0] c, input [7:0] b);
        for (int i = 0; i < 8; i++)
            c = (c >> 1) ^ (32'hEDB88320 & {32{c[0] ^ b[i]}});
        return c;
    endfunction

    // Frame records
    class Frame;
        byte unsigned body[$];
        int len;
        int port;
        bit good;
        byte unsigned image[$];
        int fn;
        int unsigned seq;
        int beats;
    endclass

    // Build a frame of len bytes with SOF, header, payload, CRC and EOF
    function automatic Frame make_frame(input int len, input bit good);
        Frame f = new();
        bit [31:0] c;
        byte unsigned code;
        int flip;
        f.len = len;
        f.port = $urandom_range(0, 127);
        f.good = good;
        code = $urandom_range(0, 255);
        f.body.push_back(code);
        f.body.push_back(code);
        f.body.push_back(~code);
        f.body.push_back(~code);
        for (int j = 4; j < len - 8; j++)
            f.body.push_back($urandom_range(0, 255));
        c = 32'hFFFFFFFF;
        for (int j = 4; j < len - 8; j++)
            c = crc_step(c, f.body[j]);
        c = ~c;
        flip = $urandom_range(0, 31);
        if (!good)
            c[flip] = ~c[flip];
        for (int j = 0; j < 4; j++)
            f.body.push_back(c[8*j +: 8]);
        f.body.push_back(8'h42);
        f.body.push_back(8'h42);
        f.body.push_back(8'hBD);
        f.body.push_back(8'hBD);
        return f;
    endfunction

    // Model of the core time
    bit [31:0] model_sec = 0;
    bit [31:0] model_frac = 0;

    always @(posedge clk) begin
        if (rst) begin
            model_sec <= 0;
            model_frac <= 0;
        end else if (cfg_ts_load) begin
            model_sec <= cfg_ts_sec;
            model_frac <= 0;
        end else begin
            {model_sec, model_frac} <= {model_sec, model_frac} + {32'd0, cfg_ts_inc};
        end
    end

    // Frames offered, frames expected at each output
    Frame offered[$];
    Frame expect_new[$];
    Frame expect_w[$];
    Frame expect_idx[$];
    Frame expect_gs[$];
    Frame expect_aw[$];
    int frames_accepted = 0;
    int bad_frames = 0;
    bit [31:0] model_seq;

    // Index entry of a frame
    function automatic [63:0] entry_of(input Frame f);
        bit [6:0] port = f.port;
        bit [12:0] slot = f.fn;
        bit [11:0] len = f.len;
        return {port, slot, len, f.seq};
    endfunction

    function automatic void push_be32(ref byte unsigned q[$], input bit [31:0] v);
        q.push_back(v[31:24]);
        q.push_back(v[23:16]);
        q.push_back(v[15:8]);
        q.push_back(v[7:0]);
    endfunction

    // Take a frame at its SOF beat and build its expected image
    always @(posedge clk) begin
        if (!rst && fc_rx_valid && fc_rx_ready && fc_rx_sof) begin
            Frame f;
            bit [15:0] word;
            int total;
            if (offered.size() == 0) begin
                fail("SOF accepted with no frame offered");
            end else begin
                f = offered.pop_front();
                total = 28 + f.len;
                word = {cfg_hdr_flags, total[11:2]};
                f.fn = frames_accepted;
                f.seq = model_seq;
                f.beats = (total + 15) / 16;
                model_seq = model_seq + total;
                push_be32(f.image, cfg_hdr_proto);
                push_be32(f.image, cfg_hdr_spec0);
                push_be32(f.image, cfg_hdr_spec1);
                push_be32(f.image, {word, ~word});
                push_be32(f.image, model_sec);
                push_be32(f.image, model_frac);
                push_be32(f.image, 32'd0);
                foreach (f.body[j])
                    f.image.push_back(f.body[j]);
                if (!f.good) begin
                    f.image[total - 4] = 8'h49;
                    f.image[total - 3] = 8'h49;
                    f.image[total - 2] = 8'hB6;
                    f.image[total - 1] = 8'hB6;
                    bad_frames++;
                end
                frames_accepted++;
                expect_new.push_back(f);
                expect_w.push_back(f);
                expect_idx.push_back(f);
                expect_aw.push_back(f);
                if (f.fn % 32 == 0)
                    expect_gs.push_back(f);
            end
        end
    end

    // Check the new stream
    byte unsigned new_bytes_seen[$];
    Frame new_frame;
    int new_frames = 0;
    reg         new_hold = 1'b0;
    reg [127:0] new_hold_data;

    always @(posedge clk) begin
        if (!rst) begin
            if (new_hold && !new_valid)
                fail("new_valid dropped before the beat was taken");
            if (new_hold && new_valid && new_data !== new_hold_data)
                fail("new_data changed while waiting");
            new_hold <= new_valid && !new_ready;
            new_hold_data <= new_data;
        end
        if (!rst && new_valid && new_ready) begin
            if (new_sof) begin
                if (new_bytes_seen.size() != 0)
                    fail("new SOF inside a frame");
                if (expect_new.size() == 0) begin
                    fail("new frame with none expected");
                    new_frame = null;
                end else begin
                    new_frame = expect_new.pop_front();
                    if (new_seq !== new_frame.seq)
                        fail($sformatf("new_seq %h expected %h", new_seq, new_frame.seq));
                    if (new_end !== new_frame.seq + 28 + new_frame.len)
                        fail("new_end wrong");
                end
            end
            for (int j = 0; j < 16; j++)
                new_bytes_seen.push_back(new_data[8*j +: 8]);
            if (new_eof) begin
                if (new_frame != null) begin
                    automatic int total = 28 + new_frame.len;
                    if (new_bytes !== total[3:0])
                        fail("new_bytes wrong");
                    if (new_bytes_seen.size() != 16 * new_frame.beats)
                        fail($sformatf("new frame %0d has %0d bytes", new_frame.fn, new_bytes_seen.size()));
                    for (int j = 0; j < new_bytes_seen.size(); j++) begin
                        automatic byte unsigned e = (j < total) ? new_frame.image[j] : 8'h00;
                        if (new_bytes_seen[j] !== e) begin
                            fail($sformatf("new frame %0d byte %0d is %h, expected %h", new_frame.fn, j, new_bytes_seen[j], e));
                            break;
                        end
                    end
                    new_frames++;
                end
                new_bytes_seen.delete();
            end
        end
    end

    // Check the write data
    byte unsigned w_bytes_seen[$];
    int w_burst_beats = 0;
    int w_frames = 0;
    int w_lengths[$];

    always @(posedge clk) begin
        if (!rst && fs_wvalid && fs_wready) begin
            Frame f;
            w_burst_beats++;
            for (int j = 0; j < 16; j++)
                w_bytes_seen.push_back(fs_wdata[8*j +: 8]);
            if (expect_w.size() == 0) begin
                fail("write beat with no frame expected");
            end else begin
                int total;
                bit last;
                f = expect_w[0];
                total = 28 + f.len;
                last = w_bytes_seen.size() == 16 * f.beats;
                if (!last && fs_wstrb !== 16'hFFFF)
                    fail("wstrb not all ones inside a frame");
                if (last && fs_wstrb !== ((total % 16 == 0) ? 16'hFFFF : (16'hFFFF >> (16 - total % 16))))
                    fail($sformatf("last wstrb %h for %0d bytes", fs_wstrb, total));
                if (fs_wlast !== (last || w_burst_beats == 16))
                    fail("wlast in the wrong place");
                if (fs_wlast) begin
                    w_lengths.push_back(w_burst_beats);
                    w_burst_beats = 0;
                end
                if (last) begin
                    for (int j = 0; j < total; j++) begin
                        if (w_bytes_seen[j] !== f.image[j]) begin
                            fail($sformatf("write frame %0d byte %0d is %h, expected %h", f.fn, j, w_bytes_seen[j], f.image[j]));
                            break;
                        end
                    end
                    void'(expect_w.pop_front());
                    w_bytes_seen.delete();
                    w_frames++;
                end
            end
        end
    end

    // Check the write addresses and answer the bursts
    int aw_lengths[$];
    int aw_burst = 0;
    longint b_due[$];
    int b_bad_sent = 0;
    int b_bad_seen = 0;
    int bursts_answered = 0;
    int frame_bursts[$];
    int frames_answered = 0;
    int b_delay_max = 8;
    bit b_hold = 1'b0;
    int aw_taken = 0;

    always @(posedge clk) begin
        if (!rst && fs_awvalid && fs_awready) begin
            if (expect_aw.size() == 0) begin
                fail("write address with no frame expected");
            end else begin
                automatic Frame f = expect_aw[0];
                automatic int bursts = (f.beats + 15) / 16;
                automatic int length = (aw_burst == bursts - 1) ? f.beats - 16 * aw_burst : 16;
                automatic bit [12:0] slot = f.fn;
                automatic bit [3:0] burst = aw_burst;
                if (fs_awaddr !== {cfg_fs_base, slot, burst, 8'h00})
                    fail($sformatf("awaddr %h for frame %0d burst %0d", fs_awaddr, f.fn, aw_burst));
                if (fs_awlen !== length - 1)
                    fail("awlen wrong");
                if (fs_awid !== 0 || fs_awsize !== 3'd4 || fs_awburst !== 2'd1)
                    fail("awid, awsize or awburst wrong");
                aw_lengths.push_back(length);
                aw_taken++;
                if (aw_taken - bursts_answered > 64)
                    fail("more than 64 write bursts without a response");
                aw_burst++;
                if (aw_burst == bursts) begin
                    frame_bursts.push_back(bursts);
                    void'(expect_aw.pop_front());
                    aw_burst = 0;
                end
            end
        end
    end

    // Pair addresses with data bursts and schedule the responses
    always @(posedge clk) begin
        if (!rst) begin
            while (aw_lengths.size() > 0 && w_lengths.size() > 0) begin
                automatic int a = aw_lengths.pop_front();
                automatic int d = w_lengths.pop_front();
                if (a != d)
                    fail($sformatf("burst of %0d beats for an address of %0d", d, a));
                b_due.push_back(cycle + $urandom_range(1, b_delay_max));
            end
            if (fs_bvalid && fs_bready) begin
                bursts_answered++;
                if (fs_bresp != 2'b00)
                    b_bad_sent++;
                if (frame_bursts.size() > 0) begin
                    frame_bursts[0]--;
                    if (frame_bursts[0] == 0) begin
                        void'(frame_bursts.pop_front());
                        frames_answered++;
                    end
                end
            end
            if (!b_hold && b_due.size() > 0 && b_due[0] <= cycle && !(fs_bvalid && !fs_bready)) begin
                void'(b_due.pop_front());
                fs_bvalid <= 1'b1;
                fs_bresp <= ($urandom_range(0, 15) == 0) ? 2'b10 : 2'b00;
            end else if (fs_bready) begin
                fs_bvalid <= 1'b0;
            end
            if (axi_b_err)
                b_bad_seen++;
            if (write_done_count > frames_answered[13:0])
                fail("write_done_count ahead of the responses");
        end
    end

    // Check index and group-start writes
    int idx_seen = 0;
    int crc_err_seen = 0;
    int frame_in_seen = 0;

    always @(posedge clk) begin
        if (!rst && idx_wr_valid && idx_wr_ready) begin
            if (expect_idx.size() == 0) begin
                fail("index write with no frame expected");
            end else begin
                automatic Frame f = expect_idx.pop_front();
                if (idx_wr_fn !== 14'(f.fn))
                    fail("idx_wr_fn wrong");
                if (idx_wr_entry !== entry_of(f))
                    fail($sformatf("index entry %h for frame %0d", idx_wr_entry, f.fn));
                idx_seen++;
                if (new_count !== idx_seen - 1)
                    fail("new_count wrong");
            end
        end
        if (!rst && gs_wr_valid && gs_wr_ready) begin
            if (expect_gs.size() == 0) begin
                fail("group-start write with no frame expected");
            end else begin
                automatic Frame f = expect_gs.pop_front();
                if (gs_wr_fn !== 14'(f.fn) || gs_wr_entry !== entry_of(f))
                    fail("group-start write wrong");
            end
        end
        if (!rst && crc_err_in_pulse)
            crc_err_seen++;
        if (!rst && frame_in_pulse)
            frame_in_seen++;
    end

    // Drive one frame, with idle cycles between beats when gaps is set
    // Inputs change at the falling edge, where fc_rx_ready already shows
    // whether the next rising edge takes the beat.
    task automatic send_frame(input Frame f, input bit gaps);
        int beats = (f.len + 15) / 16;
        bit taken;
        offered.push_back(f);
        for (int k = 0; k < beats; k++) begin
            @(negedge clk);
            if (gaps) begin
                while ($urandom_range(0, 3) == 0) begin
                    fc_rx_valid = 1'b0;
                    fc_rx_data = {4{$urandom}};
                    @(negedge clk);
                end
            end
            fc_rx_valid = 1'b1;
            fc_rx_sof = (k == 0);
            fc_rx_eof = (k == beats - 1);
            fc_rx_bytes = f.len % 16;
            fc_rx_len = (k == 0) ? f.len : $urandom;
            fc_rx_port = (k == 0) ? f.port : $urandom;
            for (int j = 0; j < 16; j++)
                fc_rx_data[8*j +: 8] = (16 * k + j < f.len) ? f.body[16 * k + j] : $urandom_range(0, 255);
            taken = fc_rx_ready;
            while (!taken) begin
                @(negedge clk);
                taken = fc_rx_ready;
            end
        end
    endtask

    // Drop valid after the last beat taken
    task automatic stop_sending();
        @(negedge clk);
        fc_rx_valid = 1'b0;
    endtask

    function automatic int random_length();
        case ($urandom_range(0, 3))
            0: return 36;
            1: return 4 * $urandom_range(9, 64);
            2: return 2148;
            default: return 4 * $urandom_range(9, 537);
        endcase
    endfunction

    task automatic wait_drained();
        int guard = 0;
        while ((new_frames < frames_accepted || w_frames < frames_accepted || frames_answered < frames_accepted) && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        repeat (10) @(posedge clk);
    endtask

    // Random back-pressure on every output
    bit stall_outputs = 1'b0;

    always @(posedge clk) begin
        if (stall_outputs) begin
            new_ready <= $urandom_range(0, 3) != 0;
            fs_wready <= $urandom_range(0, 3) != 0;
            fs_awready <= $urandom_range(0, 2) != 0;
            idx_wr_ready <= $urandom_range(0, 2) != 0;
            gs_wr_ready <= $urandom_range(0, 1) != 0;
        end else begin
            new_ready <= 1'b1;
            fs_wready <= 1'b1;
            fs_awready <= 1'b1;
            idx_wr_ready <= 1'b1;
            gs_wr_ready <= 1'b1;
        end
    end

    // Throughput window
    bit measure = 1'b0;
    longint window_cycles = 0;
    longint window_beats = 0;

    always @(posedge clk) begin
        if (measure) begin
            window_cycles++;
            if (new_valid && new_ready)
                window_beats++;
        end
    end

    initial begin
        int good_frames;
        int taken;
        real rate;

        $display("ingest_tb: reset");
        cfg_isn = $urandom;
        model_seq = cfg_isn;
        cfg_fs_base = $urandom;
        cfg_hdr_spec0 = $urandom;
        cfg_hdr_spec1 = $urandom;
        cfg_hdr_flags = $urandom;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Ready stays low until the configuration arrives
        $display("ingest_tb: waiting for configuration");
        fc_rx_valid <= 1'b1;
        fc_rx_sof <= 1'b1;
        for (int k = 0; k < 20; k++) begin
            @(posedge clk);
            if (fc_rx_ready)
                fail("fc_rx_ready high before cfg_ok");
        end
        fc_rx_valid <= 1'b0;
        cfg_ts_sec <= 32'h12345678;
        cfg_ts_load <= 1'b1;
        cfg_ok <= 1'b1;
        @(posedge clk);
        cfg_ts_load <= 1'b0;

        // Good and bad frames with gaps and back-pressure
        $display("ingest_tb: mixed frames under back-pressure");
        stall_outputs = 1'b1;
        b_delay_max = 40;
        for (int n = 0; n < 40; n++)
            send_frame(make_frame(random_length(), n % 3 != 1), 1'b1);
        stop_sending();
        wait_drained();
        stall_outputs = 1'b0;
        b_delay_max = 8;
        $display("ingest_tb: %0d frames, %0d with a bad CRC", frames_accepted, bad_frames);

        // Reload the time and change the header fields
        $display("ingest_tb: time stamp load");
        @(posedge clk);
        cfg_ts_sec <= 32'hCAFE0001;
        cfg_ts_inc <= 32'hF0000000;
        cfg_hdr_proto <= $urandom;
        cfg_ts_load <= 1'b1;
        @(posedge clk);
        cfg_ts_load <= 1'b0;
        for (int n = 0; n < 6; n++)
            send_frame(make_frame(random_length(), 1'b1), 1'b0);
        stop_sending();
        wait_drained();

        // Back-to-back frames with every output taking each cycle
        $display("ingest_tb: back-to-back throughput");
        taken = new_frames + 60;
        fork
            begin
                for (int n = 0; n < 60; n++)
                    send_frame(make_frame(random_length(), 1'b1), 1'b0);
                stop_sending();
            end
            begin
                while (!(new_valid && new_sof))
                    @(posedge clk);
                measure = 1'b1;
                while (new_frames < taken)
                    @(posedge clk);
                measure = 1'b0;
            end
        join
        wait_drained();
        rate = real'(window_beats) / real'(window_cycles);
        $display("ingest_tb: %0d beats in %0d cycles, %f beats a cycle", window_beats, window_cycles, rate);
        if (rate < 0.99)
            fail("new stream below 0.99 beats a cycle");

        // Responses held back: addresses stop at 64 open bursts
        $display("ingest_tb: responses held");
        b_hold = 1'b1;
        fork
            begin
                for (int n = 0; n < 80; n++)
                    send_frame(make_frame(36, n % 5 != 2), 1'b0);
                stop_sending();
            end
            begin
                repeat (600) @(posedge clk);
                if (aw_taken - bursts_answered != 64)
                    fail($sformatf("%0d bursts open while responses are held", aw_taken - bursts_answered));
                b_hold = 1'b0;
            end
        join
        wait_drained();

        // Ring full: room for exactly three more frames
        $display("ingest_tb: ring full");
        free_count <= frames_accepted - 8192 + 3;
        @(posedge clk);
        taken = frames_accepted;
        fork
            begin
                for (int n = 0; n < 4; n++)
                    send_frame(make_frame(4 * $urandom_range(25, 80), 1'b1), 1'b0);
                stop_sending();
            end
            begin
                repeat (300) @(posedge clk);
                if (frames_accepted != taken + 3)
                    fail($sformatf("%0d frames taken with room for 3", frames_accepted - taken));
                if (new_count - free_count != 14'd8192)
                    fail("new_count - free_count is not 8192 when full");
                free_count <= free_count + 1;
            end
        join
        wait_drained();
        if (frames_accepted != taken + 4)
            fail("frame after the ring full stall not taken");

        // Ring full with back-to-back three-beat frames
        for (int room = 1; room <= 3; room++) begin
            free_count <= frames_accepted - 8192 + room;
            @(posedge clk);
            taken = frames_accepted;
            fork
                begin
                    for (int n = 0; n < room + 1; n++)
                        send_frame(make_frame(36, 1'b1), 1'b0);
                    stop_sending();
                end
                begin
                    repeat (100) @(posedge clk);
                    if (frames_accepted != taken + room)
                        fail($sformatf("%0d short frames taken with room for %0d", frames_accepted - taken, room));
                    free_count <= free_count + 1;
                end
            join
            wait_drained();
        end

        // Final counts
        if (write_done_count !== frames_accepted[13:0])
            fail($sformatf("write_done_count %0d, expected %0d", write_done_count, frames_accepted));
        if (crc_err_seen != bad_frames)
            fail($sformatf("%0d CRC error pulses for %0d bad frames", crc_err_seen, bad_frames));
        if (frame_in_seen != frames_accepted)
            fail("frame_in_pulse count wrong");
        if (b_bad_seen != b_bad_sent)
            fail("axi_b_err count wrong");
        if (idx_seen != frames_accepted)
            fail("index write count wrong");
        good_frames = frames_accepted - bad_frames;
        $display("ingest_tb: %0d frames (%0d good, %0d EOFni), %0d bursts, %0d error responses",
                 frames_accepted, good_frames, bad_frames, bursts_answered, b_bad_sent);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
