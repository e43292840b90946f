// Frame index unit testbench

`timescale 1ns/1ps

module frame_index_tb;

    localparam int RING = 8192;
    localparam int LAPS = 16384;

    logic        clk = 1'b0;
    logic        rst = 1'b1;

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

    logic        cr_req_valid;
    logic        cr_req_ready;
    logic [13:0] cr_req_fn;
    logic        cr_rsp_valid;
    logic [63:0] cr_rsp_entry;

    logic [13:0] new_count;
    logic [13:0] free_count;

    always #0.345 clk = ~clk;

    frame_index dut (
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
        .cr_req_valid(cr_req_valid),
        .cr_req_ready(cr_req_ready),
        .cr_req_fn(cr_req_fn),
        .cr_rsp_valid(cr_rsp_valid),
        .cr_rsp_entry(cr_rsp_entry),
        .new_count(new_count),
        .free_count(free_count)
    );

    // Keep the reference ring
    logic [63:0] ref_entry [0:LAPS-1];
    logic [31:0] next_seq;
    int          errors = 0;
    int          searches = 0;
    int          searches_found = 0;
    int          directs = 0;
    int          credits = 0;
    int          cycle = 0;

    // Steer the traffic
    int          phase = 0;
    int          write_percent = 70;
    int          lookup_percent = 40;
    int          credit_percent = 30;
    int          free_hold = 0;
    logic [13:0] free_limit;
    int          live_target = 6000;

    function automatic logic [31:0] frame_end(input logic [63:0] entry);
        frame_end = entry[31:0] + 32'd28 + {20'd0, entry[43:32]};
    endfunction

    function automatic bit is_live(input int fn, input logic [13:0] free_at, input logic [13:0] new_at);
        int offset;
        int count;
        offset = (fn - free_at) & (LAPS - 1);
        count = (new_at - free_at) & (LAPS - 1);
        is_live = offset < count;
    endfunction

    // Frame number of the live frame at a ring position, or -1
    function automatic int live_fn(input int pos, input logic [13:0] free_at, input logic [13:0] new_at);
        live_fn = -1;
        if (is_live(pos, free_at, new_at))
            live_fn = pos;
        else if (is_live(pos + RING, free_at, new_at))
            live_fn = pos + RING;
    endfunction

    function automatic bit serial_le(input logic [31:0] a, input logic [31:0] b);
        logic [25:0] d;
        d = b[25:0] - a[25:0];
        serial_le = ~d[25];
    endfunction

    // Expected answers, in request order
    typedef struct packed {
        logic        found;
        logic [13:0] fn;
        logic [63:0] entry;
        logic        search;
    } answer_t;

    answer_t lookup_expect [$];
    logic [63:0] credit_expect [$];

    function automatic answer_t expect_lookup(input logic search, input logic [7:0] row, input logic [4:0] slot,
                                              input logic [31:0] key, input logic [13:0] free_at,
                                              input logic [13:0] new_at);
        answer_t a;
        int best;
        int best_rank;
        a.found = 1'b0;
        a.fn = 14'd0;
        a.entry = 64'd0;
        a.search = search;
        best = -1;
        best_rank = -1;
        if (search) begin
            for (int i = 0; i < 32; i++) begin
                int f;
                f = live_fn({row, 5'(i)}, free_at, new_at);
                if (f >= 0 && serial_le(ref_entry[f][31:0], key)) begin
                    int rank;
                    rank = (f - free_at) & (LAPS - 1);
                    if (rank > best_rank) begin
                        best = f;
                        best_rank = rank;
                    end
                end
            end
        end else begin
            best = live_fn({row, slot}, free_at, new_at);
        end
        if (best >= 0) begin
            a.found = 1'b1;
            a.fn = 14'(best);
            a.entry = ref_entry[best];
        end
        return a;
    endfunction

    // Pick a key inside, at the edges of, or outside a frame
    function automatic logic [31:0] pick_key(input int fn);
        logic [31:0] start;
        logic [31:0] stop;
        int choice;
        start = ref_entry[fn][31:0];
        stop = frame_end(ref_entry[fn]);
        choice = $urandom_range(0, 5);
        case (choice)
            0: pick_key = start;
            1: pick_key = stop - 32'd1;
            2: pick_key = start - 32'd1;
            3: pick_key = stop;
            4: pick_key = start + 32'd27;
            default: pick_key = start + ($urandom % (stop - start));
        endcase
    endfunction

    // Model ingest, one index write a frame in frame order
    always @(posedge clk) begin
        if (rst) begin
            idx_wr_valid <= 1'b0;
            new_count <= 14'd0;
            next_seq <= 32'h03ff_f000;
        end else begin
            if (idx_wr_valid & idx_wr_ready) begin
                ref_entry[idx_wr_fn] <= idx_wr_entry;
                new_count <= new_count + 14'd1;
                idx_wr_valid <= 1'b0;
            end
            if ((~idx_wr_valid | idx_wr_ready) && ($urandom_range(0, 99) < write_percent)) begin
                logic [13:0] fn;
                logic [11:0] length;
                fn = new_count + ((idx_wr_valid & idx_wr_ready) ? 14'd1 : 14'd0);
                if (((fn - free_count) & 14'h3fff) < RING) begin
                    length = 12'd36 + 12'd4 * 12'($urandom_range(0, 528));
                    idx_wr_valid <= 1'b1;
                    idx_wr_fn <= fn;
                    idx_wr_entry <= {7'($urandom), fn[12:0], length, next_seq};
                    next_seq <= next_seq + 32'd28 + {20'd0, length};
                end
            end
        end
    end

    // Free the oldest frames, or hold the oldest frame
    always @(posedge clk) begin
        if (rst) begin
            free_count <= 14'd0;
        end else if (free_hold == 0) begin
            logic [13:0] live;
            live = new_count - free_count;
            if ((live > live_target) || ((live != 0) && ($urandom_range(0, 99) < 20)))
                free_count <= free_count + 14'd1;
        end else if (free_count != free_limit) begin
            if (new_count != free_count)
                free_count <= free_count + 14'd1;
        end
    end

    // Request searches and direct reads
    always @(posedge clk) begin
        if (rst) begin
            lk_req_valid <= 1'b0;
        end else begin
            if (lk_req_valid & lk_req_ready) begin
                lookup_expect.push_back(expect_lookup(lk_req_search, lk_req_row, lk_req_slot, lk_req_key,
                                                      free_count, new_count));
                lk_req_valid <= 1'b0;
            end
            if ((~lk_req_valid | lk_req_ready) && ($urandom_range(0, 99) < lookup_percent)) begin
                logic [13:0] live;
                int fn;
                live = new_count - free_count;
                if (live != 0)
                    fn = (free_count + $urandom_range(0, live - 1)) & (LAPS - 1);
                else
                    fn = free_count;
                if ($urandom_range(0, 9) == 0)
                    fn = (free_count - 14'd1 - 14'($urandom_range(0, 40))) & (LAPS - 1);
                if ($urandom_range(0, 3) == 0)
                    fn = (new_count - 14'd1 - 14'($urandom_range(0, 3))) & (LAPS - 1);
                if ((phase == 3) && ($urandom_range(0, 1) == 0))
                    fn = (free_count + $urandom_range(0, 31 - free_count[4:0])) & (LAPS - 1);
                lk_req_valid <= 1'b1;
                lk_req_search <= $urandom_range(0, 2) != 0;
                lk_req_row <= 8'(fn >> 5);
                lk_req_slot <= 5'(fn);
                lk_req_key <= pick_key(fn);
            end
        end
    end

    // Credit reads of live frames, oldest and newest among them
    always @(posedge clk) begin
        if (rst) begin
            cr_req_valid <= 1'b0;
        end else begin
            if (cr_req_valid & cr_req_ready) begin
                credit_expect.push_back(ref_entry[cr_req_fn]);
                cr_req_valid <= 1'b0;
            end
            if ((~cr_req_valid | cr_req_ready) && ($urandom_range(0, 99) < credit_percent)) begin
                logic [13:0] live;
                live = new_count - free_count;
                if (live > 24) begin
                    cr_req_valid <= 1'b1;
                    if ($urandom_range(0, 1) == 0)
                        cr_req_fn <= free_count + 14'd16 + 14'($urandom_range(0, 7));
                    else
                        cr_req_fn <= new_count - 14'd1 - 14'($urandom_range(0, 3));
                end
            end
        end
    end

    // Check the answers
    always @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;
            if (lk_rsp_valid) begin
                answer_t a;
                if (lookup_expect.size() == 0) begin
                    $error("lookup answer with no request");
                    errors <= errors + 1;
                end else begin
                    a = lookup_expect.pop_front();
                    if (a.search) begin
                        searches <= searches + 1;
                        if (a.found)
                            searches_found <= searches_found + 1;
                    end else begin
                        directs <= directs + 1;
                    end
                    if ((lk_rsp_found !== a.found) ||
                        (a.found && ((lk_rsp_fn !== a.fn) || (lk_rsp_entry !== a.entry)))) begin
                        $error("cycle %0d: %s answer found %0d fn %0d, expected found %0d fn %0d",
                               cycle, a.search ? "search" : "direct", lk_rsp_found, lk_rsp_fn, a.found, a.fn);
                        errors <= errors + 1;
                    end
                end
            end
            if (cr_rsp_valid) begin
                logic [63:0] e;
                if (credit_expect.size() == 0) begin
                    $error("credit answer with no request");
                    errors <= errors + 1;
                end else begin
                    e = credit_expect.pop_front();
                    credits <= credits + 1;
                    if (cr_rsp_entry !== e) begin
                        $error("cycle %0d: credit entry %h, expected %h", cycle, cr_rsp_entry, e);
                        errors <= errors + 1;
                    end
                end
            end
        end
    end

    // Wait until the ring holds a given number of frames
    task automatic wait_live(input int count);
        while (((new_count - free_count) & 14'h3fff) < count)
            @(posedge clk);
    endtask

    task automatic report(input string what);
        $display("%s: cycle %0d new_count %0d free_count %0d searches %0d (found %0d) directs %0d credits %0d errors %0d",
                 what, cycle, new_count, free_count, searches, searches_found, directs, credits, errors);
    endtask

    initial begin
        #200000;
        $display("watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

    initial begin
        free_limit = 14'd0;
        for (int i = 0; i < LAPS; i++)
            ref_entry[i] = 64'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Fill the first rows with lookups running
        $display("phase 1: first frames");
        phase = 1;
        live_target = 200;
        repeat (2000) @(posedge clk);
        report("phase 1");

        // Run two laps with the ring mostly full
        $display("phase 2: two laps of random traffic");
        phase = 2;
        live_target = 7000;
        write_percent = 90;
        while (free_count < 14'd9000)
            @(posedge clk);
        report("phase 2");

        // Hold the oldest frame on an odd frame inside a word until the ring is full
        $display("phase 3: ring full with the oldest frame held at an odd frame");
        phase = 3;
        free_limit = ((free_count + 14'd300) & 14'h3f80) | 14'd45;
        free_hold = 1;
        while (free_count != free_limit)
            @(posedge clk);
        wait_live(RING);
        $display("ring full: free_count %0d new_count %0d", free_count, new_count);
        write_percent = 0;
        repeat (3000) @(posedge clk);
        report("phase 3");

        // Release the ring slowly so each boundary passes under the lookups
        $display("phase 4: release the ring");
        phase = 4;
        write_percent = 60;
        free_hold = 0;
        live_target = 8100;
        repeat (6000) @(posedge clk);
        write_percent = 0;
        live_target = 0;
        while (new_count != free_count)
            @(posedge clk);
        lookup_percent = 0;
        credit_percent = 0;
        repeat (20) @(posedge clk);
        report("phase 4");

        if (lookup_expect.size() != 0 || credit_expect.size() != 0) begin
            $error("answers missing: %0d lookups, %0d credits", lookup_expect.size(), credit_expect.size());
            errors = errors + 1;
        end
        if (errors == 0 && searches_found > 1000)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
