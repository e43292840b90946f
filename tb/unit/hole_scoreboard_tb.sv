// Hole scoreboard unit testbench

`timescale 1ns/1ps

module hole_scoreboard_tb;

    parameter SB_ENTRIES = 40;

    // DUT ports
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         cfg_ok = 1'b0;
    logic [31:0]  isn = 32'd0;
    logic         tcp_ack_valid = 1'b0;
    wire          tcp_ack_ready;
    logic [31:0]  tcp_ack_cum = 32'd0;
    logic [2:0]   tcp_ack_count = 3'd0;
    logic [255:0] tcp_ack_sack = 256'd0;
    logic         tcp_ack_rto = 1'b0;
    logic [31:0]  snd_nxt = 32'd0;
    wire          lk_valid;
    logic         lk_ready = 1'b1;
    wire  [31:0]  lk_start;
    wire  [31:0]  lk_end;
    wire  [31:0]  snd_una;

    always #0.345 clk = ~clk;

    hole_scoreboard #(
        .SB_ENTRIES(SB_ENTRIES)
    ) dut (
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .isn(isn),
        .tcp_ack_valid(tcp_ack_valid),
        .tcp_ack_ready(tcp_ack_ready),
        .tcp_ack_cum(tcp_ack_cum),
        .tcp_ack_count(tcp_ack_count),
        .tcp_ack_sack(tcp_ack_sack),
        .tcp_ack_rto(tcp_ack_rto),
        .snd_nxt(snd_nxt),
        .lk_valid(lk_valid),
        .lk_ready(lk_ready),
        .lk_start(lk_start),
        .lk_end(lk_end),
        .snd_una(snd_una)
    );

    int errors = 0;
    longint cycle = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, text);
        if (errors >= 20)
            finish_run();
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $error("hole_scoreboard unit bench failed");
        end
        $finish;
    endtask

    // Stop a run that hangs
    initial begin
        int descriptors;
        if (!$value$plusargs("descriptors=%d", descriptors))
            descriptors = 1500;
        #(300000.0 + 10.0 * descriptors);
        fail("watchdog expired");
        finish_run();
    end

    // Byte ranges, kept unwrapped in 64 bits and sorted
    function automatic void span_add(ref longint qs[$], ref longint qe[$], input longint s, input longint e);
        longint ns;
        longint ne;
        int i;
        if (s >= e)
            return;
        ns = s;
        ne = e;
        i = 0;
        while (i < qs.size()) begin
            if (qe[i] < ns || qs[i] > ne) begin
                i++;
            end else begin
                if (qs[i] < ns)
                    ns = qs[i];
                if (qe[i] > ne)
                    ne = qe[i];
                qs.delete(i);
                qe.delete(i);
            end
        end
        i = 0;
        while (i < qs.size() && qs[i] < ns)
            i++;
        qs.insert(i, ns);
        qe.insert(i, ne);
    endfunction

    function automatic void span_sub(ref longint qs[$], ref longint qe[$], input longint s, input longint e);
        longint os[$];
        longint oe[$];
        for (int i = 0; i < qs.size(); i++) begin
            if (qe[i] <= s || qs[i] >= e) begin
                os.push_back(qs[i]);
                oe.push_back(qe[i]);
            end else begin
                if (qs[i] < s) begin
                    os.push_back(qs[i]);
                    oe.push_back(s);
                end
                if (qe[i] > e) begin
                    os.push_back(e);
                    oe.push_back(qe[i]);
                end
            end
        end
        qs = os;
        qe = oe;
    endfunction

    function automatic bit span_overlaps(input longint qs[$], input longint qe[$], input longint s, input longint e);
        for (int i = 0; i < qs.size(); i++)
            if (qs[i] < e && s < qe[i])
                return 1'b1;
        return 1'b0;
    endfunction

    // True when every byte of range set a lies in range set b
    function automatic bit span_inside(input longint as[$], input longint ae[$], input longint bs[$], input longint be[$]);
        longint here;
        bit moved;
        for (int i = 0; i < as.size(); i++) begin
            here = as[i];
            moved = 1'b1;
            while (here < ae[i] && moved) begin
                moved = 1'b0;
                for (int j = 0; j < bs.size(); j++) begin
                    if (bs[j] <= here && here < be[j]) begin
                        here = be[j];
                        moved = 1'b1;
                    end
                end
            end
            if (here < ae[i])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit range_inside(input longint s, input longint e, input longint bs[$], input longint be[$]);
        longint one_s[$];
        longint one_e[$];
        one_s.push_back(s);
        one_e.push_back(e);
        return span_inside(one_s, one_e, bs, be);
    endfunction

    function automatic longint unwrap(input logic [31:0] value, input longint near);
        logic [31:0] offset;
        offset = value - near[31:0];
        return near + longint'($signed(offset));
    endfunction

    // Reference model of the descriptor rules
    longint model_una;
    longint model_high;
    longint model_nxt;
    longint hole_s[$];
    longint hole_e[$];

    // Bytes that must still be requested, and the bookkeeping of one descriptor
    longint pending_s[$];
    longint pending_e[$];
    longint armed_s[$];
    longint armed_e[$];
    longint asked_s[$];
    longint asked_e[$];
    longint all_asked_s[$];
    longint all_asked_e[$];
    bit     model_extended;
    bit     model_fast;
    longint model_fast_start;
    longint model_fast_end;
    int     duplicates;
    longint walked_s[$];
    longint walked_e[$];
    bit     watch_repeats = 1'b0;
    int     repeats = 0;
    int     extensions;
    int     keeps;
    int     splits;
    int     appends;

    function automatic void arm(input longint s, input longint e);
        span_sub(walked_s, walked_e, s, e);
        span_add(armed_s, armed_e, s, e);
        span_add(pending_s, pending_e, s, e);
    endfunction

    function automatic void model_reset(input logic [31:0] start);
        model_una = longint'(start);
        model_high = model_una;
        hole_s.delete();
        hole_e.delete();
        pending_s.delete();
        pending_e.delete();
        walked_s.delete();
        walked_e.delete();
    endfunction

    function automatic void note_fast(input longint s, input longint e);
        if (!model_fast) begin
            model_fast = 1'b1;
            model_fast_start = s;
            model_fast_end = e;
        end
    endfunction

    function automatic void model_apply(input logic [31:0] cum32, input logic [2:0] count3, input logic [255:0] sack, input logic rto);
        longint cum;
        longint left;
        longint right;
        longint keep_s[$];
        longint keep_e[$];
        int blocks;
        int i;
        model_extended = 1'b0;
        model_fast = 1'b0;

        // Apply the cumulative ack
        cum = unwrap(cum32, model_una);
        if (cum > model_una && cum <= model_nxt) begin
            model_una = cum;
            i = 0;
            while (i < hole_s.size()) begin
                if (hole_e[i] <= cum) begin
                    hole_s.delete(i);
                    hole_e.delete(i);
                end else begin
                    if (hole_s[i] < cum)
                        hole_s[i] = cum;
                    i++;
                end
            end
            if (model_high < cum)
                model_high = cum;
        end

        // Apply the timeout
        if (rto) begin
            hole_s.delete();
            hole_e.delete();
            if (model_una < model_nxt) begin
                hole_s.push_back(model_una);
                hole_e.push_back(model_nxt);
                arm(model_una, model_nxt);
                note_fast(model_una, model_nxt);
            end
            model_high = model_nxt;
        end else begin
            blocks = (count3 > 3'd4) ? 4 : int'(count3);
            for (int k = 0; k < blocks; k++) begin
                left = unwrap(sack[64*k +: 32], model_una);
                right = unwrap(sack[64*k+32 +: 32], model_una);
                if (!(model_una <= left && left < right && right <= model_nxt))
                    continue;
                if (left > model_high) begin
                    note_fast(model_high, left);
                    if (hole_s.size() < SB_ENTRIES) begin
                        hole_s.push_back(model_high);
                        hole_e.push_back(left);
                        arm(model_high, left);
                        appends++;
                    end else begin
                        hole_e[hole_e.size()-1] = left;
                        arm(hole_s[hole_s.size()-1], left);
                        model_extended = 1'b1;
                        extensions++;
                    end
                end else begin
                    i = 0;
                    while (i < hole_s.size()) begin
                        if (right <= hole_s[i] || left >= hole_e[i]) begin
                            i++;
                        end else if (left <= hole_s[i] && right >= hole_e[i]) begin
                            hole_s.delete(i);
                            hole_e.delete(i);
                        end else if (left <= hole_s[i]) begin
                            hole_s[i] = right;
                            i++;
                        end else if (right >= hole_e[i]) begin
                            hole_e[i] = left;
                            i++;
                        end else if (hole_s.size() < SB_ENTRIES) begin
                            hole_s.insert(i + 1, right);
                            hole_e.insert(i + 1, hole_e[i]);
                            hole_e[i] = left;
                            splits++;
                            i += 2;
                        end else begin
                            keeps++;
                            i++;
                        end
                    end
                end
                if (right > model_high)
                    model_high = right;
            end
        end

        // Keep only pending bytes that are still in holes
        for (i = 0; i < pending_s.size(); i++)
            for (int h = 0; h < hole_s.size(); h++)
                if (pending_s[i] < hole_e[h] && hole_s[h] < pending_e[i])
                    span_add(keep_s, keep_e, (pending_s[i] > hole_s[h]) ? pending_s[i] : hole_s[h], (pending_e[i] < hole_e[h]) ? pending_e[i] : hole_e[h]);
        pending_s = keep_s;
        pending_e = keep_e;
    endfunction

    // Monitor every edge: lookup requests first, then descriptors
    longint accepted_at = -1;
    logic [31:0] una_history[4];
    int     history_cycles = 0;
    int     stale_requests = 0;
    longint open_at = -1;
    longint fast_at = -1;
    longint fast_start_expected;
    longint fast_end_expected;
    bit     strict = 1'b0;
    bit     expect_fast = 1'b0;
    bit     held_valid = 1'b0;
    logic [63:0] held_request;
    int     accepts = 0;
    int     requests = 0;
    int     seen_meet = 0;
    int     seen_blocked = 0;
    int     seen_reuse = 0;
    int     seen_extend_fast = 0;
    int     seen_walk_held = 0;
    logic [2:0] count_clamped;

    always @(posedge clk) begin
        longint s;
        longint e;
        cycle <= cycle + 1;

        // Check that a new request starts no lower than snd_una four cycles before
        // The ack trims the holes four cycles after it moves snd_una, so a walk may trail it that long.
        if (lk_valid && !held_valid && !rst && history_cycles >= 4) begin
            logic [31:0] behind;
            behind = lk_start - una_history[3];
            if (behind[31]) begin
                stale_requests++;
                fail($sformatf("request %h..%h starts below snd_una %h of four cycles before", lk_start, lk_end, una_history[3]));
            end
        end
        una_history[3] = una_history[2];
        una_history[2] = una_history[1];
        una_history[1] = una_history[0];
        una_history[0] = snd_una;
        history_cycles = (rst || !dut.running) ? 0 : history_cycles + 1;

        // Keep a waiting request unchanged
        if (rst)
            held_valid = 1'b0;
        if (held_valid && !(lk_valid && {lk_start, lk_end} == held_request))
            fail("lookup request changed while waiting");
        held_valid = lk_valid && !lk_ready;
        held_request = {lk_start, lk_end};

        // Record each request taken by the lookup
        if (lk_valid && lk_ready && !rst) begin
            requests++;
            s = unwrap(lk_start, model_una);
            e = unwrap(lk_end, model_una);
            if (e <= s)
                fail($sformatf("empty request %h..%h", lk_start, lk_end));
            if (strict && span_overlaps(asked_s, asked_e, s, e))
                duplicates++;
            if (watch_repeats && span_overlaps(walked_s, walked_e, s, e))
                repeats++;
            span_add(walked_s, walked_e, s, e);
            span_add(asked_s, asked_e, s, e);
            span_add(all_asked_s, all_asked_e, s, e);
            span_sub(pending_s, pending_e, s, e);
        end

        // Check the first request of a new hole in cycle 3
        if (cycle == fast_at) begin
            if (!(lk_valid && lk_start == fast_start_expected[31:0] && lk_end == fast_end_expected[31:0]))
                fail($sformatf("fast path: expected %h..%h in cycle 3, got valid %b %h..%h", fast_start_expected[31:0], fast_end_expected[31:0], lk_valid, lk_start, lk_end));
        end

        // Check the port occupancy
        if (!rst && open_at >= 0) begin
            if (cycle < open_at && tcp_ack_ready)
                fail("tcp_ack_ready high inside the occupancy of a descriptor");
            if (cycle == open_at && !tcp_ack_ready)
                fail("tcp_ack_ready low after the occupancy of a descriptor");
        end

        // Count the corner cases reached
        if (!rst) begin
            if (dut.fast_request && dut.walk_hit && dut.room && !dut.stage_b)
                seen_meet++;
            if (dut.fast_request && !dut.room)
                seen_blocked++;
            if (dut.stage_b && !dut.free_any && dut.kill_any && dut.need_alloc && !dut.slot_rto)
                seen_reuse++;
            if (dut.stage_b && (dut.extend_pick != '0) && dut.slot_launch)
                seen_extend_fast++;
            if (dut.stage_b && dut.walk_hit && dut.room && !dut.fast_request)
                seen_walk_held++;
        end

        // Apply an accepted descriptor to the model
        if (tcp_ack_valid && tcp_ack_ready && !rst) begin
            accepts++;
            accepted_at = cycle;
            count_clamped = tcp_ack_count[2] ? 3'd4 : tcp_ack_count;
            open_at = cycle + ((count_clamped < 3'd1) ? 2 : 2 * count_clamped);
            model_nxt = unwrap(snd_nxt, model_una);
            model_apply(tcp_ack_cum, tcp_ack_count, tcp_ack_sack, tcp_ack_rto);
            if (expect_fast && model_fast) begin
                fast_at = cycle + 3;
                fast_start_expected = model_fast_start;
                fast_end_expected = model_fast_end;
            end
        end
    end

    // Drive the lookup ready: 0 always, 1 random, 2 stalled
    int ready_mode = 0;
    int ready_percent = 60;

    always @(negedge clk) begin
        case (ready_mode)
            0: lk_ready <= 1'b1;
            1: lk_ready <= ($urandom % 100) < ready_percent;
            default: lk_ready <= 1'b0;
        endcase
    end

    // Descriptor driver
    task automatic drive_ack(input logic [31:0] cum, input int count, input logic [255:0] sack, input logic rto);
        @(negedge clk);
        tcp_ack_valid = 1'b1;
        tcp_ack_cum = cum;
        tcp_ack_count = count[2:0];
        tcp_ack_sack = sack;
        tcp_ack_rto = rto;
        @(posedge clk);
        while (!tcp_ack_ready)
            @(posedge clk);
    endtask

    task automatic release_ack();
        @(negedge clk);
        tcp_ack_valid = 1'b0;
    endtask

    function automatic logic [255:0] blocks4(input longint l0, input longint r0, input longint l1, input longint r1,
                                             input longint l2, input longint r2, input longint l3, input longint r3);
        return {r3[31:0], l3[31:0], r2[31:0], l2[31:0], r1[31:0], l1[31:0], r0[31:0], l0[31:0]};
    endfunction

    function automatic bit pipeline_idle();
        return !dut.ack_valid && !dut.check_valid && !dut.plan_pending && !dut.stage_a && !dut.stage_b;
    endfunction

    function automatic bit walks_done();
        return !lk_valid && ((dut.hole_valid & ~dut.hole_walked) == '0);
    endfunction

    task automatic wait_idle();
        int calm;
        calm = 0;
        while (calm < 3) begin
            @(posedge clk);
            calm = pipeline_idle() ? calm + 1 : 0;
        end
    endtask

    task automatic wait_quiet();
        int calm;
        calm = 0;
        while (calm < 4) begin
            @(posedge clk);
            calm = (pipeline_idle() && walks_done()) ? calm + 1 : 0;
        end
    endtask

    // Compare the scoreboard with the model
    task automatic check_table(input string where);
        longint ds[$];
        longint de[$];
        longint s;
        longint e;
        int i;
        bit same;
        for (int n = 0; n < SB_ENTRIES; n++) begin
            if (dut.hole_valid[n]) begin
                s = unwrap(dut.hole_start[32*n +: 32], model_una);
                e = unwrap(dut.hole_end[32*n +: 32], model_una);
                i = 0;
                while (i < ds.size() && ds[i] < s)
                    i++;
                ds.insert(i, s);
                de.insert(i, e);
            end
        end
        same = ds.size() == hole_s.size();
        for (i = 0; same && i < ds.size(); i++)
            same = ds[i] == hole_s[i] && de[i] == hole_e[i];
        if (!same) begin
            fail($sformatf("%s: scoreboard holds %0d holes, model %0d", where, ds.size(), hole_s.size()));
            for (i = 0; i < ds.size() && i < 8; i++)
                $display("    scoreboard [%0d, %0d)", ds[i] - model_una, de[i] - model_una);
            for (i = 0; i < hole_s.size() && i < 8; i++)
                $display("    model      [%0d, %0d)", hole_s[i] - model_una, hole_e[i] - model_una);
        end
        if (snd_una != model_una[31:0])
            fail($sformatf("%s: snd_una %h, model %h", where, snd_una, model_una[31:0]));
        if (dut.high_q != model_high[31:0])
            fail($sformatf("%s: H %h, model %h", where, dut.high_q, model_high[31:0]));
    endtask

    // Send one descriptor on a quiet scoreboard and check its walks exactly
    task automatic quiet_ack(input longint cum, input int count, input logic [255:0] sack, input logic rto, input string where);
        longint need_s[$];
        longint need_e[$];
        wait_quiet();
        armed_s.delete();
        armed_e.delete();
        asked_s.delete();
        asked_e.delete();
        duplicates = 0;
        strict = 1'b1;
        expect_fast = 1'b1;
        drive_ack(cum[31:0], count, sack, rto);
        release_ack();
        wait_quiet();
        strict = 1'b0;
        expect_fast = 1'b0;
        check_table(where);
        for (int i = 0; i < armed_s.size(); i++)
            for (int h = 0; h < hole_s.size(); h++)
                if (armed_s[i] < hole_e[h] && hole_s[h] < armed_e[i])
                    span_add(need_s, need_e, (armed_s[i] > hole_s[h]) ? armed_s[i] : hole_s[h], (armed_e[i] < hole_e[h]) ? armed_e[i] : hole_e[h]);
        if (!span_inside(need_s, need_e, asked_s, asked_e))
            fail($sformatf("%s: a new hole was not requested", where));
        if (!span_inside(asked_s, asked_e, armed_s, armed_e))
            fail($sformatf("%s: a request covers bytes of no new hole", where));
        if (duplicates != 0 && !model_extended)
            fail($sformatf("%s: %0d requests repeat bytes", where, duplicates));
    endtask

    // Bring the scoreboard out of reset with a given ISN
    task automatic start_up(input logic [31:0] start, input longint window);
        rst = 1'b1;
        cfg_ok = 1'b0;
        tcp_ack_valid = 1'b0;
        open_at = -1;
        repeat (4) @(posedge clk);
        if (tcp_ack_ready || lk_valid)
            fail("a valid or ready output is high in reset");
        @(negedge clk);
        rst = 1'b0;
        isn = start;
        model_reset(start);
        model_nxt = model_una + window;
        snd_nxt = model_nxt[31:0];
        repeat (5) begin
            @(posedge clk);
            if (tcp_ack_ready)
                fail("tcp_ack_ready high before a configuration copy");
        end
        @(negedge clk);
        cfg_ok = 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        if (!tcp_ack_ready)
            fail("tcp_ack_ready low two cycles after cfg_ok");
        if (snd_una != start || dut.high_q != start)
            fail("snd_una or H differs from ISN after start-up");
    endtask

    task automatic set_nxt(input longint value);
        @(negedge clk);
        model_nxt = value;
        snd_nxt = value[31:0];
    endtask

    // Classification cases on a quiet scoreboard
    task automatic test_basic();
        longint u;
        $display("basic: append, split, head, tail, whole, trim");
        start_up(32'hFFFF_8000, 200000);
        u = model_una;
        quiet_ack(u + 1000, 1, blocks4(u + 5000, u + 6000, 0, 0, 0, 0, 0, 0), 0, "append");
        quiet_ack(u + 1000, 1, blocks4(u + 2000, u + 3000, 0, 0, 0, 0, 0, 0), 0, "split");
        quiet_ack(u + 1000, 1, blocks4(u + 1000, u + 1500, 0, 0, 0, 0, 0, 0), 0, "head");
        quiet_ack(u + 1000, 1, blocks4(u + 4500, u + 5500, 0, 0, 0, 0, 0, 0), 0, "tail");
        quiet_ack(u + 1000, 1, blocks4(u + 10000, u + 11000, 0, 0, 0, 0, 0, 0), 0, "append far");
        quiet_ack(u + 1000, 1, blocks4(u + 6000, u + 10000, 0, 0, 0, 0, 0, 0), 0, "whole");
        quiet_ack(u + 1800, 0, 0, 0, "trim by ack");
        quiet_ack(u + 3500, 2, blocks4(u + 3500, u + 3800, u + 12000, u + 13000, 0, 0, 0, 0), 0, "kill and head at the ack");
        quiet_ack(u + 3500, 4, blocks4(u + 14000, u + 15000, u + 16000, u + 17000, u + 14500, u + 16500, u + 18000, u + 19000), 0, "four blocks");
        quiet_ack(u + 3500, 7, blocks4(u + 20000, u + 21000, u + 22000, u + 23000, u + 24000, u + 25000, u + 26000, u + 27000), 0, "count above four");
        quiet_ack(u + 3500, 2, blocks4(u + 30000, u + 31000, u + 40000, u + 41000, u + 50000, u + 51000, 0, 0), 0, "count below the blocks");
        quiet_ack(u + 3500, 4, blocks4(u + 3000, u + 60000, u + 50000, u + 300000, u + 51000, u + 51000, u + 60000, u + 52000), 0, "dropped blocks");
        quiet_ack(u + 300000, 1, blocks4(u + 55000, u + 56000, 0, 0, 0, 0, 0, 0), 0, "ack beyond snd_nxt");
        quiet_ack(u + 100, 1, blocks4(u + 57000, u + 57500, 0, 0, 0, 0, 0, 0), 0, "ack behind snd_una");
        quiet_ack(u + 23000, 1, blocks4(u + 23000, u + 23500, 0, 0, 0, 0, 0, 0), 0, "block at the new snd_una");
        quiet_ack(u + 24500, 1, blocks4(u + 24200, u + 24800, 0, 0, 0, 0, 0, 0), 0, "block below the new snd_una");
        quiet_ack(u + 60000, 2, blocks4(u + 60000, u + 61000, u + 70000, u + 71000, 0, 0, 0, 0), 0, "ack raises H");
        quiet_ack(u + 200000, 0, 0, 0, "ack to snd_nxt");
        if (hole_s.size() != 0)
            fail("holes left after the ack reached snd_nxt");

        // One block that starts at the new snd_una inside a hole: head, then whole
        set_nxt(model_nxt + 100000);
        u = model_una;
        quiet_ack(u, 1, blocks4(u + 5000, u + 6000, 0, 0, 0, 0, 0, 0), 0, "hole for the ack");
        quiet_ack(u + 1000, 1, blocks4(u + 1000, u + 2000, 0, 0, 0, 0, 0, 0), 0, "head at the new snd_una");
        quiet_ack(u + 3000, 1, blocks4(u + 3000, u + 5500, 0, 0, 0, 0, 0, 0), 0, "whole from the new snd_una");
        if (hole_s.size() != 0)
            fail("a block from the new snd_una left a hole");

        // The walk of the second new hole falls due in the update cycle of the split by block 2
        u = model_una;
        quiet_ack(u, 3, blocks4(u + 1000, u + 2000, u + 10000, u + 11000, u + 5000, u + 6000, 0, 0), 0, "walk beside a split");
        quiet_ack(u, 4, blocks4(u + 12000, u + 13000, u + 20000, u + 21000, u + 15000, u + 16000, u + 17000, u + 18000), 0, "walk beside two splits");
    endtask

    // Fast path with the only new hole in each slot
    task automatic test_fast_path();
        longint u;
        longint l[4];
        longint r[4];
        $display("fast path: the only new hole in each slot");
        for (int k = 0; k < 4; k++) begin
            start_up(32'h0012_3400 + k * 32'h0100_0000, 400000);
            u = model_una;
            quiet_ack(u, 2, blocks4(u + 10000, u + 20000, u + 30000, u + 40000, 0, 0, 0, 0), 0, "set up");
            for (int j = 0; j < 4; j++) begin
                l[j] = u + 11000 + 1000 * j;
                r[j] = u + 11500 + 1000 * j;
            end
            // Earlier slots raise H without a new hole, later ones fall below it
            if (k > 0) begin
                l[0] = u + 35000;
                r[0] = u + 45000;
            end
            if (k > 1) begin
                l[1] = u + 999000;
                r[1] = u + 999500;
            end
            l[k] = u + 50000 + 1000 * k;
            r[k] = u + 60000;
            quiet_ack(u + 500, 4, blocks4(l[0], r[0], l[1], r[1], l[2], r[2], l[3], r[3]), 0, $sformatf("new hole in slot %0d", k));
            if (!model_fast)
                fail("fast path case revealed no new hole");
            quiet_ack(u + 500, 1, blocks4(u + 70000 + k * 100, u + 71000, 0, 0, 0, 0, 0, 0), 0, "next hole");
        end
    endtask

    // H follows the ack through 40 MB without loss
    task automatic test_high_with_ack();
        longint u;
        $display("H raised with the ack over 40 MB, then a loss");
        start_up(32'hF000_0000, 4000000);
        u = model_una;
        quiet_ack(u, 2, blocks4(u + 100000, u + 200000, u + 300000, u + 400000, 0, 0, 0, 0), 0, "SACK episode");
        quiet_ack(u + 400000, 0, 0, 0, "episode repaired");
        for (int step = 1; step <= 20; step++) begin
            set_nxt(model_nxt + 2000000);
            quiet_ack(model_una + 2000000, 0, 0, 0, $sformatf("ack at %0d MB", 2 * step));
        end
        if (model_una - u < 40000000)
            fail("the ack did not pass 40 MB");
        quiet_ack(model_una, 1, blocks4(model_una + 5000, model_una + 9000, 0, 0, 0, 0, 0, 0), 0, "loss after 40 MB");
        if (hole_s.size() != 1 || hole_e[0] - hole_s[0] != 5000)
            fail("the loss after 40 MB made no 5000-byte hole");
    endtask

    // Timeout rebuilds one hole
    task automatic test_timeout();
        longint u;
        $display("timeout");
        start_up(32'h7FFF_F000, 100000);
        u = model_una;
        quiet_ack(u, 4, blocks4(u + 1000, u + 2000, u + 3000, u + 4000, u + 5000, u + 6000, u + 7000, u + 8000), 0, "holes");
        quiet_ack(u + 500, 4, blocks4(u + 90000, u + 91000, 0, 0, 0, 0, 0, 0), 1, "timeout with blocks");
        if (hole_s.size() != 1 || hole_s[0] != model_una || hole_e[0] != model_nxt || model_high != model_nxt)
            fail("timeout did not leave one hole [snd_una, snd_nxt) with H = snd_nxt");
        quiet_ack(u + 500, 2, blocks4(u + 20000, u + 21000, u + 40000, u + 41000, 0, 0, 0, 0), 0, "blocks after timeout");
        quiet_ack(u + 600, 0, 0, 1, "timeout again");
        quiet_ack(model_nxt, 0, 0, 1, "timeout with nothing outstanding");
        if (hole_s.size() != 0)
            fail("timeout with snd_una = snd_nxt made a hole");

        // Hold the lookup so that the fast path cannot launch
        set_nxt(model_nxt + 50000);
        ready_mode = 2;
        armed_s.delete();
        armed_e.delete();
        asked_s.delete();
        asked_e.delete();
        drive_ack(model_una[31:0], 1, blocks4(model_una + 100, model_una + 200, 0, 0, 0, 0, 0, 0), 0);
        release_ack();
        drive_ack(model_una[31:0], 0, 0, 1);
        release_ack();
        repeat (30) @(posedge clk);
        if (!lk_valid)
            fail("no request waits while the lookup is stalled");
        ready_mode = 0;
        wait_quiet();
        check_table("timeout behind a stalled lookup");
        if (!span_inside(hole_s, hole_e, asked_s, asked_e))
            fail("timeout hole not requested after the lookup stall");
    endtask

    // Lookup stalls: requests wait and each hole is requested once
    task automatic test_stalls();
        longint u;
        $display("lookup stalls");
        start_up(32'h0000_1000, 300000);
        u = model_una;
        armed_s.delete();
        armed_e.delete();
        asked_s.delete();
        asked_e.delete();
        duplicates = 0;
        strict = 1'b1;
        ready_mode = 2;
        for (int n = 0; n < 3; n++) begin
            drive_ack(u[31:0], 4, blocks4(u + n * 40000 + 1000, u + n * 40000 + 2000, u + n * 40000 + 5000, u + n * 40000 + 6000,
                                          u + n * 40000 + 9000, u + n * 40000 + 10000, u + n * 40000 + 1500, u + n * 40000 + 1600), 0);
        end
        release_ack();
        repeat (40) @(posedge clk);
        ready_mode = 1;
        ready_percent = 20;
        wait_quiet();
        strict = 1'b0;
        check_table("after stalls");
        if (!span_inside(hole_s, hole_e, asked_s, asked_e))
            fail("a hole was not requested after the stalls");
        if (duplicates != 0)
            fail($sformatf("%0d requests repeat bytes after the stalls", duplicates));
        ready_mode = 0;
        ready_percent = 60;
    endtask

    // Scattered losses in one window, with SACK blocks as a receiver sends them
    task automatic test_losses(input int losses);
        longint frame_s[$];
        longint frame_e[$];
        bit     lost[$];
        longint got_s[$];
        longint got_e[$];
        longint u;
        longint here;
        longint cum;
        longint l[4];
        longint r[4];
        int frames;
        int made;
        int picked;
        int f;
        int blocks;
        int newest;
        $display("%0d scattered losses with %0d entries", losses, SB_ENTRIES);
        start_up($urandom, 0);
        u = model_una;
        frames = 5 * losses + 20;
        here = u;
        for (f = 0; f < frames; f++) begin
            frame_s.push_back(here);
            here += 64 + longint'($urandom) % 2113;
            frame_e.push_back(here);
            lost.push_back(1'b0);
        end
        set_nxt(here);
        picked = 0;
        while (picked < losses) begin
            f = $urandom % (frames - 2);
            if (!lost[f] && !lost[f + 1] && (f == 0 || !lost[f - 1])) begin
                lost[f] = 1'b1;
                picked++;
            end
        end
        all_asked_s.delete();
        all_asked_e.delete();
        ready_mode = 1;
        repeats = 0;
        watch_repeats = 1'b1;
        made = extensions;

        // Deliver every frame once, losses excepted, and repair them after
        for (int pass = 0; pass < 2; pass++) begin
            for (f = 0; f < frames; f++) begin
                if (lost[f] == (pass == 0))
                    continue;
                span_add(got_s, got_e, frame_s[f], frame_e[f]);
                cum = (got_s[0] == u) ? got_e[0] : u;
                blocks = 0;
                newest = -1;
                for (int g = 0; g < got_s.size(); g++)
                    if (got_s[g] <= frame_s[f] && frame_s[f] < got_e[g])
                        newest = g;
                if (got_s[newest] > cum) begin
                    l[0] = got_s[newest];
                    r[0] = got_e[newest];
                    blocks = 1;
                end
                for (int g = got_s.size() - 1; g >= 0 && blocks < 4; g--) begin
                    if (g != newest && got_s[g] > cum) begin
                        l[blocks] = got_s[g];
                        r[blocks] = got_e[g];
                        blocks++;
                    end
                end
                for (int g = blocks; g < 4; g++) begin
                    l[g] = 0;
                    r[g] = 0;
                end
                drive_ack(cum[31:0], blocks, blocks4(l[0], r[0], l[1], r[1], l[2], r[2], l[3], r[3]), 0);
            end
            release_ack();
            wait_quiet();
            check_table($sformatf("losses pass %0d", pass));
            if (pass == 0) begin
                for (f = 0; f < frames; f++) begin
                    if (lost[f]) begin
                        if (!range_inside(frame_s[f], frame_e[f], hole_s, hole_e))
                            fail($sformatf("lost frame %0d is not in a hole", f));
                        if (!range_inside(frame_s[f], frame_e[f], all_asked_s, all_asked_e))
                            fail($sformatf("lost frame %0d was never requested", f));
                    end
                end
                if (pending_s.size() != 0)
                    fail("bytes of a hole were never requested after it was made");
            end
        end
        if (hole_s.size() != 0)
            fail("holes left after every loss was repaired");
        if (repeats != 0 && extensions == made)
            fail($sformatf("%0d requests repeat walked bytes", repeats));
        watch_repeats = 1'b0;
        ready_mode = 0;
    endtask

    // Every entry in use: reuse of entries freed by the ack, and the extension of the highest hole
    task automatic test_full_table();
        longint u;
        longint l[4];
        longint r[4];
        int made;
        $display("full table: %0d holes", SB_ENTRIES);
        start_up(32'hABCD_0000, 2000000);
        u = model_una;

        // Fill the table with holes [u + 1000 n, u + 1000 n + 500)
        made = 0;
        while (made < SB_ENTRIES) begin
            for (int k = 0; k < 4; k++) begin
                l[k] = u + 1000 * made + 500;
                r[k] = u + 1000 * made + 1000;
                if (made < SB_ENTRIES)
                    made++;
            end
            quiet_ack(u, 4, blocks4(l[0], r[0], l[1], r[1], l[2], r[2], l[3], r[3]), 0, "fill");
        end
        if (hole_s.size() != SB_ENTRIES)
            fail("the table is not full");

        // Split with no free entry keeps the hole
        quiet_ack(u, 1, blocks4(u + 5100, u + 5200, 0, 0, 0, 0, 0, 0), 0, "split on a full table");

        // The ack frees the lowest hole in the slot of a split
        quiet_ack(u + 600, 1, blocks4(u + 1100, u + 1200, 0, 0, 0, 0, 0, 0), 0, "split into the entry the ack frees");

        // The ack frees the lowest holes in the slot of an append
        quiet_ack(u + 1600, 1, blocks4(u + 1000 * SB_ENTRIES + 2000, u + 1000 * SB_ENTRIES + 2500, 0, 0, 0, 0, 0, 0), 0, "append into the entry the ack frees");

        // Remove the highest hole, then fill its entry with a low piece
        quiet_ack(u + 1600, 1, blocks4(u + 1000 * SB_ENTRIES - 600, u + 1000 * SB_ENTRIES + 2500, 0, 0, 0, 0, 0, 0), 0, "remove the highest hole");
        quiet_ack(u + 1600, 2, blocks4(u + 3100, u + 3200, u + 4100, u + 4200, 0, 0, 0, 0), 0, "split low holes");
        if (hole_s.size() != SB_ENTRIES)
            fail("the table is not full before the extension");

        // Append on a full table extends the highest hole, four times in one descriptor
        quiet_ack(u + 1600, 4, blocks4(u + 1000 * SB_ENTRIES + 4000, u + 1000 * SB_ENTRIES + 4100,
                                      u + 1000 * SB_ENTRIES + 5000, u + 1000 * SB_ENTRIES + 5100,
                                      u + 1000 * SB_ENTRIES + 6000, u + 1000 * SB_ENTRIES + 6100,
                                      u + 1000 * SB_ENTRIES + 2900, u + 1000 * SB_ENTRIES + 3000), 0, "extend the highest hole");

        // Remove holes from the top down and split low ones, then extend again
        for (int n = 0; n < 3; n++) begin
            quiet_ack(u + 1600, 1, blocks4(hole_s[hole_s.size() - 1] - 10, u + 1000 * SB_ENTRIES + 6100, 0, 0, 0, 0, 0, 0), 0, "remove the highest hole again");
            quiet_ack(u + 1600, 1, blocks4(hole_s[n + 4] + 50, hole_s[n + 4] + 60, 0, 0, 0, 0, 0, 0), 0, "split a low hole");
            quiet_ack(u + 1600, 1, blocks4(u + 1000 * SB_ENTRIES + 7000 + 1000 * n, u + 1000 * SB_ENTRIES + 7100 + 1000 * n, 0, 0, 0, 0, 0, 0), 0, "extend after splits");
        end
        quiet_ack(model_nxt, 0, 0, 0, "ack to snd_nxt");
    endtask

    // Walk of an unwalked hole that the ack trims, with the lookup freed around the trim
    task automatic test_trim_walk();
        longint u;
        longint l[4];
        longint r[4];
        int made;
        $display("walk of a trimmed hole: lookup freed 2 to 10 cycles after the ack");
        for (int delay = 2; delay <= 10; delay++) begin
            start_up(32'h0F00_0000 + delay * 32'h0010_0000, 400000);
            u = model_una;

            // Fill entries 0 to 22, each hole walked
            made = 0;
            while (made < 23) begin
                for (int k = 0; k < 4; k++) begin
                    l[k] = (made < 23) ? u + 1000 * made + 500 : 0;
                    r[k] = (made < 23) ? u + 1000 * made + 1000 : 0;
                    if (made < 23)
                        made++;
                end
                quiet_ack(u, (made % 4 == 0) ? 4 : made % 4, blocks4(l[0], r[0], l[1], r[1], l[2], r[2], l[3], r[3]), 0, "fill 23 entries");
            end

            // Hold the lookup on the fast hole in entry 23, so the hole in entry 24 stays unwalked
            ready_mode = 2;
            repeat (2) @(posedge clk);
            drive_ack(u[31:0], 2, blocks4(u + 23500, u + 24000, u + 30000, u + 31000, 0, 0, 0, 0), 0);
            release_ack();
            wait_idle();
            if (!lk_valid || dut.hole_walked[24] || !dut.hole_valid[24])
                fail($sformatf("delay %0d: entry 24 is not an unwalked hole behind a held request", delay));

            // Trim it by the ack and free the lookup delay cycles after the accept
            drive_ack(u[31:0] + 32'd26000, 0, 0, 0);
            release_ack();
            repeat (delay - 1) @(posedge clk);
            ready_mode = 0;
            wait_quiet();
            check_table($sformatf("trimmed walk, delay %0d", delay));
            if (pending_s.size() != 0)
                fail($sformatf("delay %0d: the trimmed hole was never requested", delay));
        end
    endtask

    // Back-to-back descriptors: occupancy and block rate
    task automatic test_rate();
        longint u;
        longint first;
        longint last;
        int count;
        $display("rate: back-to-back descriptors");
        start_up(32'h4000_0000, 8000000);
        u = model_una;
        ready_mode = 1;
        for (int n = 0; n < 64; n++) begin
            drive_ack(u[31:0], 4, blocks4(u + n * 100000 + 1000, u + n * 100000 + 2000, u + n * 100000 + 5000, u + n * 100000 + 6000,
                                          u + n * 100000 + 1200, u + n * 100000 + 1300, u + n * 100000 + 9000, u + n * 100000 + 9500), 0);
            if (n == 0)
                first = cycle;
            last = cycle;
        end
        release_ack();
        $display("  sack blocks per cycle %0.3f", 256.0 / real'(last - first + 8));
        if (last - first != 63 * 8)
            fail("four-block descriptors were not accepted one every eight cycles");
        for (int n = 0; n < 200; n++) begin
            count = $urandom % 8;
            drive_ack(u[31:0], count, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 0);
        end
        release_ack();
        wait_quiet();
        check_table("rate");
        ready_mode = 0;
    endtask

    // Random descriptors, with a reset in the middle
    task automatic test_random(input int descriptors);
        longint u;
        longint l[4];
        longint r[4];
        longint cum;
        longint span;
        int pick;
        int burst;
        $display("random: %0d descriptors", descriptors);
        start_up($urandom, 300000);
        for (int n = 0; n < descriptors; n++) begin
            u = model_una;
            span = model_nxt - u;
            for (int k = 0; k < 4; k++) begin
                pick = $urandom % 16;
                l[k] = u + longint'($urandom) % (span + 2000) - 1000;
                r[k] = l[k] + 1 + longint'($urandom) % ((pick < 12) ? 3000 : 40000);
                if (pick == 15) begin
                    l[k] = longint'($urandom);
                    r[k] = longint'($urandom);
                end
            end
            pick = $urandom % 10;
            cum = u;
            if (pick < 3)
                cum = u + longint'($urandom) % (span + 1);
            else if (pick == 3)
                cum = longint'($urandom);
            else if (pick == 4)
                cum = model_nxt + 1 + longint'($urandom) % 1000;
            ready_mode = (n % 64 < 16) ? 2 : 1;
            drive_ack(cum[31:0], $urandom % 8, blocks4(l[0], r[0], l[1], r[1], l[2], r[2], l[3], r[3]), ($urandom % 50) == 0);
            if ($urandom % 4 == 0) begin
                release_ack();
                set_nxt(model_nxt + longint'($urandom) % 20000);
            end
            if (n % 16 == 15) begin
                release_ack();
                ready_mode = 1;
                if (n % 64 == 63) begin
                    wait_quiet();
                    if (pending_s.size() != 0)
                        fail($sformatf("random descriptor %0d: bytes of a hole were never requested after it was made", n));
                end else begin
                    wait_idle();
                end
                check_table($sformatf("random descriptor %0d", n));
            end

            // Reset in the middle of a burst
            if (n == descriptors / 2) begin
                burst = $urandom % 6;
                repeat (burst) @(posedge clk);
                $display("  core reset in mid-traffic");
                start_up($urandom, 100000);
            end
        end
        release_ack();
        ready_mode = 1;
        wait_quiet();
        check_table("random end");
        if (pending_s.size() != 0)
            fail("random: bytes of a hole were never requested after it was made");
        ready_mode = 0;
    endtask

    initial begin
        int seed;
        int descriptors;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!$value$plusargs("descriptors=%d", descriptors))
            descriptors = 1500;
        $display("hole_scoreboard unit bench, %0d entries", SB_ENTRIES);
        test_basic();
        test_fast_path();
        test_high_with_ack();
        test_timeout();
        test_stalls();
        test_full_table();
        test_trim_walk();
        test_losses(13);
        test_losses(60);
        test_rate();
        test_random(descriptors);
        $display("  %0d descriptors, %0d requests, %0d appends, %0d splits, %0d extensions, %0d splits kept whole",
                 accepts, requests, appends, splits, extensions, keeps);
        $display("  corners: %0d fast loads beside a walk, %0d fast paths blocked, %0d entries reused in the ack slot, %0d extensions after a fast path, %0d walks held by an update",
                 seen_meet, seen_blocked, seen_reuse, seen_extend_fast, seen_walk_held);
        finish_run();
    end

endmodule
