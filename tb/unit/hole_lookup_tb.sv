// Hole lookup unit testbench

`timescale 1ns/1ps

module hole_lookup_tb;

    localparam int RING = 8192;
    localparam int LAPS = 16384;

    logic        clk = 1'b0;
    logic        rst = 1'b1;

    logic        req_valid;
    logic        req_ready;
    logic [31:0] req_start;
    logic [31:0] req_end;

    logic        gs_wr_valid;
    logic        gs_wr_ready;
    logic [13:0] gs_wr_fn;
    logic [63:0] gs_wr_entry;

    logic        idx_wr_valid;
    logic        idx_wr_ready;
    logic [13:0] idx_wr_fn;
    logic [63:0] idx_wr_entry;

    logic        lk_req_valid;
    logic        lk_req_ready;
    logic [7:0]  lk_req_row;
    logic        lk_req_search;
    logic [31:0] lk_req_key;
    logic [4:0]  lk_req_slot;
    logic        lk_rsp_valid;
    logic        lk_rsp_found;
    logic [13:0] lk_rsp_fn;
    logic [63:0] lk_rsp_entry;

    logic        cr_req_ready;
    logic        cr_rsp_valid;
    logic [63:0] cr_rsp_entry;

    logic        rq_valid;
    logic        rq_ready;
    logic [63:0] rq_desc;

    logic [13:0] new_count;
    logic [13:0] free_count;

    always #0.345 clk = ~clk;

    hole_lookup dut (
        .clk(clk),
        .rst(rst),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_start(req_start),
        .req_end(req_end),
        .gs_wr_valid(gs_wr_valid),
        .gs_wr_ready(gs_wr_ready),
        .gs_wr_fn(gs_wr_fn),
        .gs_wr_entry(gs_wr_entry),
        .lk_req_valid(lk_req_valid),
        .lk_req_ready(lk_req_ready),
        .lk_req_row(lk_req_row),
        .lk_req_search(lk_req_search),
        .lk_req_key(lk_req_key),
        .lk_req_slot(lk_req_slot),
        .lk_rsp_valid(lk_rsp_valid),
        .lk_rsp_found(lk_rsp_found),
        .lk_rsp_fn(lk_rsp_fn),
        .lk_rsp_entry(lk_rsp_entry),
        .rq_valid(rq_valid),
        .rq_ready(rq_ready),
        .rq_desc(rq_desc),
        .new_count(new_count),
        .free_count(free_count)
    );

    frame_index u_index (
        .clk(clk),
        .rst(rst),
        .idx_wr_valid(idx_wr_valid),
        .idx_wr_ready(idx_wr_ready),
        .idx_wr_fn(idx_wr_fn),
        .idx_wr_entry(idx_wr_entry),
        .lk_req_valid(lk_req_valid),
        .lk_req_ready(lk_req_ready),
        .lk_req_row(lk_req_row),
        .lk_req_search(lk_req_search),
        .lk_req_key(lk_req_key),
        .lk_req_slot(lk_req_slot),
        .lk_rsp_valid(lk_rsp_valid),
        .lk_rsp_found(lk_rsp_found),
        .lk_rsp_fn(lk_rsp_fn),
        .lk_rsp_entry(lk_rsp_entry),
        .cr_req_valid(1'b0),
        .cr_req_ready(cr_req_ready),
        .cr_req_fn(14'd0),
        .cr_rsp_valid(cr_rsp_valid),
        .cr_rsp_entry(cr_rsp_entry),
        .new_count(new_count),
        .free_count(free_count)
    );

    // Keep the reference ring
    logic [63:0] ref_entry [0:LAPS-1];
    logic [31:0] next_seq;
    logic [31:0] isn = 32'hfbff_c000;
    int          errors = 0;
    int          cycle = 0;

    // Steer the traffic
    int          write_percent = 0;
    int          ready_percent = 100;
    logic [13:0] free_target;
    logic [13:0] write_limit;

    function automatic logic [31:0] frame_end(input int fn);
        frame_end = ref_entry[fn][31:0] + 32'd28 + {20'd0, ref_entry[fn][43:32]};
    endfunction

    function automatic bit serial_lt(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] d;
        d = a - b;
        serial_lt = d[31];
    endfunction

    // Model ingest, with a group's start written with its first frame or later
    int          gs_delay = 0;
    logic [13:0] gs_queue_fn [$];
    logic [63:0] gs_queue_entry [$];
    int          gs_queue_time [$];

    always @(posedge clk) begin
        if (rst) begin
            idx_wr_valid <= 1'b0;
            new_count <= 14'd0;
            next_seq <= isn;
        end else begin
            if (idx_wr_valid & idx_wr_ready) begin
                ref_entry[idx_wr_fn] <= idx_wr_entry;
                new_count <= new_count + 14'd1;
                idx_wr_valid <= 1'b0;
            end
            if (~idx_wr_valid && ((gs_queue_fn.size() == 0) || (gs_delay != 0)) && (new_count != write_limit) &&
                (((new_count - free_count) & 14'h3fff) < RING) && ($urandom_range(0, 99) < write_percent)) begin
                logic [11:0] length;
                logic [63:0] entry;
                length = 12'd36 + 12'd4 * 12'($urandom_range(0, 528));
                if ($urandom_range(0, 3) == 0)
                    length = 12'd36;
                entry = {7'($urandom), new_count[12:0], length, next_seq};
                idx_wr_valid <= 1'b1;
                idx_wr_fn <= new_count;
                idx_wr_entry <= entry;
                if (new_count[4:0] == 5'd0) begin
                    gs_queue_fn.push_back(new_count);
                    gs_queue_entry.push_back(entry);
                    gs_queue_time.push_back(cycle + gs_delay);
                end
                next_seq <= next_seq + 32'd28 + {20'd0, length};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            gs_wr_valid <= 1'b0;
            gs_queue_fn.delete();
            gs_queue_entry.delete();
            gs_queue_time.delete();
        end else if (gs_wr_valid & gs_wr_ready) begin
            void'(gs_queue_fn.pop_front());
            void'(gs_queue_entry.pop_front());
            void'(gs_queue_time.pop_front());
            gs_wr_valid <= 1'b0;
        end else if (~gs_wr_valid && (gs_queue_fn.size() != 0) && (gs_queue_time[0] <= cycle)) begin
            gs_wr_valid <= 1'b1;
            gs_wr_fn <= gs_queue_fn[0];
            gs_wr_entry <= gs_queue_entry[0];
        end
    end

    // Free frames up to the target, one a cycle at most
    always @(posedge clk) begin
        if (rst)
            free_count <= 14'd0;
        else if ((free_count != free_target) && (free_count != new_count) && ($urandom_range(0, 3) != 0))
            free_count <= free_count + 14'd1;
    end

    // Take descriptors and compare them with the expected frames
    logic [63:0] expect_desc [$];
    int          expect_fn [$];
    int          expect_hole [$];
    int          hole_accept [$];
    int          descriptors = 0;
    int          holes = 0;
    int          latency_max = 0;
    int          latency_fast = 0;
    int          skipped = 0;
    int          last_take = 0;
    int          rate_cycles = 0;
    int          rate_count = 0;
    int          rate_gap_max = 0;
    bit          measure_rate = 0;
    bit          require_fast = 0;
    bit          relaxed = 0;

    function automatic bit is_freed(input int fn);
        int behind;
        behind = (free_count - fn) & (LAPS - 1);
        is_freed = (behind != 0) && (behind <= RING);
    endfunction

    // Drop the expected frame at the front, which credits freed before the walk read it
    function automatic void drop_front;
        void'(expect_desc.pop_front());
        void'(expect_fn.pop_front());
        if (expect_hole.pop_front() >= 0)
            void'(hole_accept.pop_front());
        skipped = skipped + 1;
    endfunction

    always @(posedge clk) begin
        if (rst)
            rq_ready <= 1'b0;
        else
            rq_ready <= $urandom_range(0, 99) < ready_percent;
    end

    always @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;
            if (rq_valid & rq_ready) begin
                while (relaxed && (expect_desc.size() != 0) && (expect_desc[0] !== rq_desc) && is_freed(expect_fn[0]))
                    drop_front();
                if (expect_desc.size() == 0) begin
                    $error("cycle %0d: descriptor for frame %0d not expected", cycle, rq_desc[56:44]);
                    errors <= errors + 1;
                end else begin
                    logic [63:0] e;
                    int hole;
                    e = expect_desc.pop_front();
                    void'(expect_fn.pop_front());
                    hole = expect_hole.pop_front();
                    descriptors <= descriptors + 1;
                    if (rq_desc !== e) begin
                        $error("cycle %0d: descriptor for frame %0d, expected frame %0d", cycle, rq_desc[56:44], e[56:44]);
                        errors <= errors + 1;
                    end
                    last_take <= cycle;
                    if ((hole < 0) && measure_rate) begin
                        rate_cycles <= rate_cycles + (cycle - last_take);
                        rate_count <= rate_count + 1;
                        if (cycle - last_take > rate_gap_max)
                            rate_gap_max <= cycle - last_take;
                    end
                    if (hole >= 0) begin
                        int latency;
                        latency = cycle - hole_accept.pop_front();
                        if (!relaxed && (latency > latency_max))
                            latency_max <= latency;
                        if (!relaxed && (latency == 8))
                            latency_fast <= latency_fast + 1;
                        if (require_fast && (latency != 8)) begin
                            $error("cycle %0d: first descriptor %0d cycles after the request", cycle, latency);
                            errors <= errors + 1;
                        end
                    end
                end
            end
        end
    end

    // Queue the frames that hold a byte of [start, end), the first one marked
    function automatic void expect_walk(input logic [31:0] start, input logic [31:0] stop, input int tag);
        int first;
        first = 1;
        for (int fn = int'(free_count); fn != int'(new_count); fn = (fn + 1) & (LAPS - 1)) begin
            if (serial_lt(ref_entry[fn][31:0], stop) && serial_lt(start, frame_end(fn))) begin
                expect_desc.push_back(ref_entry[fn]);
                expect_fn.push_back(fn);
                expect_hole.push_back(first ? tag : -1);
                if (first)
                    hole_accept.push_back(cycle);
                first = 0;
            end
        end
    endfunction

    // Take the hole at its handshake
    always @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
        end else if (req_valid & req_ready) begin
            expect_walk(req_start, req_end, holes);
            holes <= holes + 1;
            req_valid <= 1'b0;
        end
    end

    // Request one hole and wait for its acceptance
    task automatic hole(input logic [31:0] start, input logic [31:0] stop);
        int count;
        count = holes;
        req_start <= start;
        req_end <= stop;
        req_valid <= 1'b1;
        while (holes == count)
            @(posedge clk);
    endtask

    // Wait until every expected descriptor has left, and a while longer for any extra one
    task automatic settle;
        int quiet;
        quiet = 0;
        while ((expect_desc.size() != 0) || (quiet < 16)) begin
            @(posedge clk);
            if (rq_valid | ~req_ready)
                quiet = 0;
            else
                quiet = quiet + 1;
            if ((quiet >= 16) && (expect_desc.size() != 0)) begin
                if (relaxed && is_freed(expect_fn[0])) begin
                    drop_front();
                end else begin
                    $error("cycle %0d: descriptor for frame %0d never came", cycle, expect_fn[0]);
                    errors = errors + 1;
                    drop_front();
                end
            end
        end
    endtask

    task automatic fill_to(input logic [13:0] target);
        write_limit = target;
        write_percent = 100;
        while (new_count != target)
            @(posedge clk);
        write_percent = 0;
        repeat (12) @(posedge clk);
    endtask

    task automatic free_to(input logic [13:0] target);
        free_target = target;
        while (free_count != target)
            @(posedge clk);
        repeat (3) @(posedge clk);
    endtask

    task automatic report(input string what);
        $display("%s: cycle %0d holes %0d descriptors %0d skipped %0d first-descriptor latency max %0d, %0d at 8 cycles, new_count %0d free_count %0d errors %0d",
                 what, cycle, holes, descriptors, skipped, latency_max, latency_fast, new_count, free_count, errors);
    endtask

    // Pick a byte of a frame, in its header, first, last or anywhere
    function automatic logic [31:0] byte_in(input int fn, input int where);
        case (where)
            0: byte_in = ref_entry[fn][31:0];
            1: byte_in = ref_entry[fn][31:0] + 32'(1 + $urandom_range(0, 26));
            2: byte_in = frame_end(fn) - 32'd1;
            default: byte_in = ref_entry[fn][31:0] + ($urandom % (frame_end(fn) - ref_entry[fn][31:0]));
        endcase
    endfunction

    // Request a hole over frames first to last
    task automatic hole_over(input int first, input int last);
        logic [31:0] start;
        logic [31:0] stop;
        start = byte_in(first & (LAPS - 1), $urandom_range(0, 3));
        stop = byte_in(last & (LAPS - 1), $urandom_range(0, 3)) + 32'd1;
        if (!serial_lt(start, stop))
            stop = start + 32'd1;
        hole(start, stop);
    endtask

    // Request holes at the oldest and newest frames and at every group and word boundary
    task automatic boundary_holes;
        int oldest;
        int newest;
        int live;
        oldest = free_count;
        newest = (new_count - 14'd1) & 14'h3fff;
        live = (new_count - free_count) & 14'h3fff;
        hole(ref_entry[oldest][31:0], ref_entry[oldest][31:0] + 32'd1);
        hole(ref_entry[oldest][31:0] - 32'd100, ref_entry[oldest][31:0] + 32'd1);
        hole(frame_end(newest) - 32'd1, frame_end(newest));
        hole_over(oldest, newest);
        for (int step = 1; step < live; step = step + 1) begin
            int fn;
            fn = (oldest + step) & (LAPS - 1);
            if ((fn % 32 == 0) || (fn % 32 == 31) || (fn % 128 == 127) || (step < 3) || (step > live - 4)) begin
                hole(ref_entry[fn][31:0], ref_entry[fn][31:0] + 32'd1);
                hole(ref_entry[fn][31:0] - 32'd1, ref_entry[fn][31:0] + 32'd1);
                hole(byte_in(fn, 1), byte_in(fn, 2) + 32'd1);
            end
        end
    endtask

    initial begin
        #400000;
        $display("watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

    initial begin
        for (int i = 0; i < LAPS; i++)
            ref_entry[i] = 64'd0;
        free_target = 14'd0;
        write_limit = 14'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // Empty ring and one frame
        $display("case 1: empty ring, then one frame");
        hole(32'hfbff_c000, 32'hfbff_c010);
        settle();
        fill_to(14'd1);
        boundary_holes();
        settle();
        report("case 1");

        // First lookups on a static ring, each descriptor 8 cycles after its request
        $display("case 2: first-descriptor latency on a static ring");
        fill_to(14'd700);
        free_to(14'd37);
        require_fast = 1;
        for (int n = 0; n < 200; n = n + 1) begin
            int fn;
            fn = 37 + $urandom_range(0, 660);
            hole_over(fn, fn + $urandom_range(0, 2));
            settle();
        end
        require_fast = 0;
        report("case 2");

        // Holes over several frames, from inside headers, at every boundary
        $display("case 3: walks and live-range boundaries");
        boundary_holes();
        measure_rate = 1;
        for (int n = 0; n < 100; n = n + 1) begin
            int fn;
            fn = 37 + $urandom_range(0, 600);
            hole_over(fn, fn + $urandom_range(1, 60));
            settle();
        end
        measure_rate = 0;
        $display("walk: %0d descriptors after the first, %0d.%02d cycles each, longest gap %0d cycles",
                 rate_count, rate_cycles / rate_count, (100 * rate_cycles / rate_count) % 100, rate_gap_max);
        if (rate_cycles > 4 * rate_count) begin
            $error("walk slower than one descriptor every 4 cycles");
            errors = errors + 1;
        end
        ready_percent = 30;
        for (int n = 0; n < 60; n = n + 1) begin
            int fn;
            fn = 37 + $urandom_range(0, 600);
            hole_over(fn, fn + $urandom_range(1, 20));
        end
        settle();
        ready_percent = 100;
        report("case 3");

        // Holes while ingest appends and credits free the frames below them
        $display("case 4: holes with traffic around them");
        for (int n = 0; n < 300; n = n + 1) begin
            int oldest;
            int live;
            int fn;
            write_limit = free_count - 14'd1;
            write_percent = 80;
            free_target = free_count + 14'd40;
            oldest = free_target;
            live = (new_count - free_target) & 14'h3fff;
            if (live > 60) begin
                fn = oldest + 4 + $urandom_range(0, live - 60);
                if ($urandom_range(0, 3) == 0)
                    fn = (new_count - 14'd3) & 14'h3fff;
                hole_over(fn, fn + $urandom_range(0, 2));
            end
            ready_percent = $urandom_range(0, 1) ? 100 : 50;
            repeat ($urandom_range(5, 40)) @(posedge clk);
            free_target = free_count;
            settle();
        end
        write_percent = 0;
        ready_percent = 100;
        report("case 4");

        // Ring full on its second lap, oldest frame held at an odd frame inside a group-start word
        $display("case 5: full ring on its second lap, oldest frame odd and held");
        free_to((free_count + 14'd300) & 14'h3f80 | 14'd45);
        fill_to(free_count + 14'd8192);
        $display("ring full: free_count %0d new_count %0d", free_count, new_count);
        begin
            int oldest;
            oldest = free_count;
            require_fast = 1;
            for (int step = 0; step < 83; step = step + 1) begin
                hole_over(oldest + step, oldest + step);
                settle();
            end
            for (int step = 1; step < 45; step = step + 1) begin
                hole_over(oldest - step, oldest - step);
                settle();
            end
            require_fast = 0;
            hole_over(oldest + 1, oldest + 90);
            hole_over(oldest + 8180, oldest + 8191);
            hole(ref_entry[oldest][31:0] - 32'd10, frame_end(oldest + 40));
            settle();
            boundary_holes();
            settle();
        end
        report("case 5");

        // Credits pass the held word while holes keep coming
        $display("case 6: the oldest word is released");
        for (int n = 0; n < 60; n = n + 1) begin
            int oldest;
            free_target = free_count + 14'd2;
            oldest = free_target;
            hole_over(oldest + $urandom_range(0, 20), oldest + $urandom_range(20, 40));
            settle();
        end
        boundary_holes();
        settle();
        report("case 6");

        // Credits overtake a walk, which goes on from the oldest live frame
        $display("case 7: credits overtake a walk");
        relaxed = 1;
        for (int n = 0; n < 24; n = n + 1) begin
            int oldest;
            oldest = free_count;
            hole_over(oldest + 5, oldest + 5 + $urandom_range(60, 150));
            free_target = oldest + 5 + $urandom_range(10, 140);
            settle();
        end
        relaxed = 0;
        report("case 7");

        // Holes that start in a group whose start the lookup does not know yet
        $display("case 8: group starts written late");
        gs_delay = 40;
        for (int n = 0; n < 40; n = n + 1) begin
            logic [13:0] target;
            if (((new_count - free_count) & 14'h3fff) > 7000)
                free_to(new_count - 14'd7000);
            if (n % 4 == 0)
                target = (new_count | 14'd127) + 14'd1 + 14'($urandom_range(0, 3));
            else
                target = (new_count | 14'd31) + 14'd1 + 14'($urandom_range(0, 3));
            fill_to(target);
            hole_over(target - 14'd1 - 14'($urandom_range(0, 5)), target - 14'd1);
            settle();
        end
        gs_delay = 0;
        while (gs_queue_fn.size() != 0)
            @(posedge clk);
        boundary_holes();
        settle();
        report("case 8");

        // Reset in the middle of a walk, then build a new ring over the old contents of the memories
        $display("case 9: core reset during a walk");
        hole_over(free_count + 10, free_count + 400);
        gs_delay = 3;
        write_limit = free_count - 14'd1;
        write_percent = 100;
        repeat (60) @(posedge clk);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        expect_desc.delete();
        expect_fn.delete();
        expect_hole.delete();
        hole_accept.delete();
        write_percent = 0;
        gs_delay = 0;
        free_target = 14'd0;
        isn = 32'h1234_5678;
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        fill_to(14'd900);
        free_to(14'd3);
        require_fast = 1;
        for (int n = 0; n < 100; n = n + 1) begin
            int fn;
            fn = 3 + $urandom_range(0, 890);
            hole_over(fn, fn + $urandom_range(0, 2));
            settle();
        end
        require_fast = 0;
        boundary_holes();
        settle();
        report("case 9");

        if (expect_desc.size() != 0) begin
            $error("%0d descriptors missing", expect_desc.size());
            errors = errors + 1;
        end
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
