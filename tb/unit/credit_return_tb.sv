// Credit return unit testbench

`timescale 1ns/1ps

module credit_return_tb;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.345 clk = ~clk;

    wire [13:0]  free_count;
    reg  [13:0]  new_count = 14'd0;
    reg  [13:0]  write_done_count = 14'd0;
    reg  [31:0]  snd_una = 32'd0;
    reg  [7:0]   busy_valid = 8'd0;
    reg  [103:0] busy_pos = 104'd0;
    wire         cr_req_valid;
    reg          cr_req_ready = 1'b1;
    wire [13:0]  cr_req_fn;
    reg          cr_rsp_valid = 1'b0;
    reg  [63:0]  cr_rsp_entry = 64'd0;
    wire         fc_credit_valid;
    wire [6:0]   fc_credit_port;

    credit_return dut (
        .clk(clk),
        .rst(rst),
        .free_count(free_count),
        .new_count(new_count),
        .write_done_count(write_done_count),
        .snd_una(snd_una),
        .busy_valid(busy_valid),
        .busy_pos(busy_pos),
        .cr_req_valid(cr_req_valid),
        .cr_req_ready(cr_req_ready),
        .cr_req_fn(cr_req_fn),
        .cr_rsp_valid(cr_rsp_valid),
        .cr_rsp_entry(cr_rsp_entry),
        .fc_credit_valid(fc_credit_valid),
        .fc_credit_port(fc_credit_port)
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

    // Frames of the ring, by frame number
    bit [31:0] frame_seq [16384];
    bit [11:0] frame_len [16384];
    bit [6:0]  frame_port [16384];
    bit [31:0] next_seq = 32'hFFF0_0000;
    int        next_fn = 0;
    int        credited_fn = 0;
    int        credits = 0;

    function automatic void add_frame();
        frame_len[next_fn % 16384] = 12'(36 + 4 * ($urandom % 529));
        frame_seq[next_fn % 16384] = next_seq;
        frame_port[next_fn % 16384] = 7'($urandom);
        next_seq += 28 + frame_len[next_fn % 16384];
        next_fn++;
    endfunction

    function automatic bit [31:0] frame_end(input int fn);
        return frame_seq[fn % 16384] + 28 + frame_len[fn % 16384];
    endfunction

    // Frame index read port, three cycles of latency
    bit [2:0]  rsp_pipe_valid;
    int        rsp_pipe_fn [3];
    int        ready_percent = 100;

    always @(posedge clk) begin
        if (cr_req_valid && cr_req_ready && !rst) begin
            if (((new_count - cr_req_fn - 14'd1) & 14'h2000) != 0)
                fail($sformatf("read of frame %0d, which is not indexed", cr_req_fn));
        end
        rsp_pipe_valid <= {rsp_pipe_valid[1:0], cr_req_valid && cr_req_ready && !rst};
        rsp_pipe_fn[2] <= rsp_pipe_fn[1];
        rsp_pipe_fn[1] <= rsp_pipe_fn[0];
        rsp_pipe_fn[0] <= cr_req_fn;
        cr_rsp_valid <= rsp_pipe_valid[2] && !rst;
        cr_rsp_entry <= {frame_port[rsp_pipe_fn[2]], 13'(rsp_pipe_fn[2]), frame_len[rsp_pipe_fn[2]], frame_seq[rsp_pipe_fn[2]]};
        cr_req_ready <= ($urandom % 100) < ready_percent;
    end

    // Inputs as they were one and two cycles ago
    bit [31:0]  una_then [2];
    bit [13:0]  done_then [2];
    bit [7:0]   busy_valid_then [2];
    bit [103:0] busy_pos_then [2];

    always @(posedge clk) begin
        una_then[1] <= una_then[0];
        done_then[1] <= done_then[0];
        busy_valid_then[1] <= busy_valid_then[0];
        busy_pos_then[1] <= busy_pos_then[0];
        una_then[0] <= snd_una;
        done_then[0] <= write_done_count;
        busy_valid_then[0] <= busy_valid;
        busy_pos_then[0] <= busy_pos;
    end

    // Check each credit against the inputs that allowed it
    always @(posedge clk) begin
        if (!rst && fc_credit_valid) begin
            int fn;
            bit [31:0] margin;
            fn = credited_fn;
            margin = una_then[1] - frame_end(fn);
            if (fc_credit_port != frame_port[fn % 16384])
                fail($sformatf("credit of frame %0d to port %0d, expected %0d", fn, fc_credit_port, frame_port[fn % 16384]));
            if (margin[31])
                fail($sformatf("frame %0d credited before snd_una passed it", fn));
            if (((done_then[1] - 14'(fn) - 14'd1) & 14'h2000) != 0)
                fail($sformatf("frame %0d credited before its writes were done", fn));
            for (int i = 0; i < 8; i++)
                if (busy_valid_then[1][i] && busy_pos_then[1][13*i +: 13] == 13'(fn))
                    fail($sformatf("frame %0d credited with a read in flight", fn));
            credited_fn++;
            credits++;
        end
        if (!rst && free_count != 14'(credited_fn))
            fail($sformatf("free_count %0d after %0d credits", free_count, credited_fn));
    end

    // Add frames and advance the acknowledgements
    task automatic grow(input int frames);
        for (int i = 0; i < frames; i++) begin
            while (next_fn - credited_fn >= 8192)
                @(posedge clk);
            add_frame();
            @(posedge clk);
            #0.1;
            new_count = 14'(next_fn);
        end
    endtask

    task automatic wait_credits(input int target, input int limit);
        int waited;
        waited = 0;
        while (credited_fn < target && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (credited_fn < target)
            fail($sformatf("%0d frames credited, expected %0d", credited_fn, target));
    endtask

    function automatic bit margin_negative(input bit [31:0] margin);
        return margin[31];
    endfunction

    bit [31:0] candidate;
    int start_credits;
    longint start_cycle;
    int hold_fn;

    initial begin
        $display("credit_return_tb: start");
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;
        snd_una = next_seq;

        // Case 1: nothing acknowledged, nothing credited
        $display("case 1: frames not yet acknowledged");
        grow(20);
        write_done_count = 14'(next_fn);
        repeat (100) @(posedge clk);
        if (credits != 0)
            fail("credit before any acknowledgement");

        // Case 2: the ack walks frame by frame
        $display("case 2: cumulative ack over each frame");
        for (int fn = 0; fn < 20; fn++) begin
            snd_una = frame_end(fn) - 1;
            repeat (20) @(posedge clk);
            if (credited_fn != fn)
                fail($sformatf("%0d frames credited with the ack one byte short of frame %0d", credited_fn, fn));
            snd_una = frame_end(fn);
            repeat (20) @(posedge clk);
            if (credited_fn != fn + 1)
                fail($sformatf("frame %0d not credited once acknowledged", fn));
        end

        // Case 3: writes and resend reads hold credits back
        $display("case 3: open writes and reads in flight");
        grow(30);
        snd_una = next_seq;
        write_done_count = 14'(credited_fn + 5);
        repeat (60) @(posedge clk);
        if (credited_fn != 25)
            fail($sformatf("%0d credited with writes done up to frame 25", credited_fn));
        hold_fn = credited_fn + 3;
        busy_valid = 8'b0000_0100;
        busy_pos[26 +: 13] = 13'(hold_fn);
        busy_pos[0 +: 13] = 13'(hold_fn + 1);
        write_done_count = 14'(next_fn);
        repeat (60) @(posedge clk);
        if (credited_fn != hold_fn)
            fail($sformatf("%0d credited with frame %0d busy", credited_fn, hold_fn));
        busy_valid = 8'd0;
        wait_credits(next_fn, 1000);

        // Case 4: sustained rate with everything acknowledged
        $display("case 4: sustained credit rate");
        grow(400);
        repeat (10) @(posedge clk);
        start_credits = credits;
        start_cycle = cycle;
        snd_una = next_seq;
        write_done_count = 14'(next_fn);
        wait_credits(next_fn, 4000);
        $display("case 4: %0d credits in %0d cycles", credits - start_credits, cycle - start_cycle);
        if ((cycle - start_cycle) > 4 * (credits - start_credits))
            fail("fewer than one credit every four cycles");

        // Case 5: stalled index port, busy slots toggling, lap wrap
        $display("case 5: random stalls across the ring wrap");
        ready_percent = 40;
        fork
            begin
                grow(9000);
            end
            begin
                while (next_fn < 9400 || credited_fn < next_fn - 10) begin
                    @(posedge clk);
                    #0.1;
                    if (credited_fn < next_fn) begin
                        candidate = frame_end(credited_fn + int'($urandom % (next_fn - credited_fn)));
                        if (!margin_negative(candidate - snd_una))
                            snd_una = candidate;
                    end
                    if (((14'(next_fn) - write_done_count) & 14'h2000) == 0 && ($urandom % 3) == 0)
                        write_done_count = 14'(next_fn);
                    for (int i = 0; i < 8; i++) begin
                        busy_valid[i] = ($urandom % 4) == 0;
                        busy_pos[13*i +: 13] = 13'(credited_fn + int'($urandom % 4));
                    end
                end
            end
        join
        busy_valid = 8'd0;
        snd_una = next_seq;
        write_done_count = 14'(next_fn);
        wait_credits(next_fn, 40000);
        ready_percent = 100;

        // Case 6: reset with reads and credits pending
        $display("case 6: reset");
        grow(10);
        repeat (5) @(posedge clk);
        #0.1;
        rst = 1'b1;
        repeat (4) @(posedge clk);
        if (fc_credit_valid || cr_req_valid || free_count != 14'd0)
            fail("credit walk not idle in reset");
        next_fn = 0;
        credited_fn = 0;
        new_count = 14'd0;
        write_done_count = 14'd0;
        #0.1;
        rst = 1'b0;
        grow(10);
        snd_una = next_seq;
        write_done_count = 14'(next_fn);
        wait_credits(10, 1000);

        $display("%0d credits returned", credits);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
