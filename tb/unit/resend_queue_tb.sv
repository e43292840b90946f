// Resend queue unit testbench

`timescale 1ns/1ps

module resend_queue_tb;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.345 clk = ~clk;

    reg         enq_valid = 1'b0;
    wire        enq_ready;
    reg  [63:0] enq_desc = 64'd0;
    wire        deq_valid;
    reg         deq_ready = 1'b0;
    wire [63:0] deq_desc;

    resend_queue dut (
        .clk(clk),
        .rst(rst),
        .enq_valid(enq_valid),
        .enq_ready(enq_ready),
        .enq_desc(enq_desc),
        .deq_valid(deq_valid),
        .deq_ready(deq_ready),
        .deq_desc(deq_desc)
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

    // Model of the queue
    bit [63:0] model [$];
    int idle_held = 0;
    bit [1:0] into_empty = 0;
    bit enq_before = 0;
    int enq_percent = 50;
    int deq_percent = 50;
    int pops = 0;

    always @(posedge clk) begin
        if (rst) begin
            model.delete();
            enq_valid <= 1'b0;
            deq_ready <= 1'b0;
        end else begin
            if (enq_ready !== (model.size() < 256))
                fail($sformatf("enq_ready %b with %0d held", enq_ready, model.size()));
            if (deq_valid && model.size() == 0)
                fail("deq_valid with nothing held");
            // Writes take the SRAM port first, so only a pause in them
            // guarantees that a held descriptor is offered
            idle_held = (model.size() != 0 && !deq_valid && !(enq_valid && enq_ready) && !enq_before) ? idle_held + 1 : 0;
            if (idle_held > 3)
                fail("descriptors held but not offered");
            if (into_empty[1] && !deq_valid)
                fail("descriptor written into an empty queue not offered two cycles later");
            into_empty = {into_empty[0], enq_valid && enq_ready && model.size() == 0};
            enq_before = enq_valid && enq_ready;
            if (deq_valid && deq_ready) begin
                if (deq_desc !== model[0])
                    fail($sformatf("popped %h, expected %h", deq_desc, model[0]));
                void'(model.pop_front());
                pops++;
            end
            if (enq_valid && enq_ready)
                model.push_back(enq_desc);
            if (!enq_valid || enq_ready) begin
                enq_valid <= ($urandom % 100) < enq_percent;
                enq_desc <= {$urandom, $urandom};
            end
            deq_ready <= ($urandom % 100) < deq_percent;
        end
    end

    task automatic run(input int cycles, input int enq, input int deq);
        enq_percent = enq;
        deq_percent = deq;
        repeat (cycles) @(posedge clk);
    endtask

    int start_pops;

    initial begin
        $display("resend_queue_tb: start");
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;

        $display("case 1: random traffic");
        run(3000, 50, 50);

        $display("case 2: fill to 256 and hold");
        run(1000, 100, 0);
        if (model.size() != 256)
            fail($sformatf("%0d held after filling, expected 256", model.size()));

        $display("case 3: pop every cycle from a full queue");
        start_pops = pops;
        run(200, 0, 100);
        $display("case 3: %0d pops in 200 cycles", pops - start_pops);
        if (pops - start_pops < 196)
            fail("queue did not pop every cycle");

        $display("case 4: push and pop together");
        run(3000, 100, 100);
        run(3000, 25, 100);
        run(3000, 90, 60);
        run(2000, 0, 100);
        if (model.size() != 0)
            fail("queue not empty at the end");

        $display("case 5: reset with descriptors held");
        run(500, 80, 20);
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(posedge clk);
        if (deq_valid || !enq_ready)
            fail("queue not empty in reset");
        #0.1;
        rst = 1'b0;
        run(3000, 50, 50);

        $display("%0d descriptors popped", pops);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
