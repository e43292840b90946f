// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam real HALF_PERIOD = 2.5;
    localparam int MIN_COMPARED = 100;

    reg shift_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    always #(HALF_PERIOD) shift_clk = ~shift_clk;

    // Hold shift mode with both clocks in phase and the resets released
    wels_rte dut (
        .core_clk(shift_clk),
        .reg_clk(shift_clk),
        .core_rst_n(1'b1),
        .reg_rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .fc_rx_valid(1'b0),
        .fc_rx_data(128'd0),
        .fc_rx_sof(1'b0),
        .fc_rx_eof(1'b0),
        .fc_rx_bytes(4'd0),
        .fc_rx_len(12'd0),
        .fc_rx_port(7'd0),
        .tcp_tx_ready(1'b0),
        .tcp_tx_new_ok(1'b0),
        .tcp_ack_valid(1'b0),
        .tcp_ack_cum(32'd0),
        .tcp_ack_count(3'd0),
        .tcp_ack_sack(256'd0),
        .tcp_ack_rto(1'b0),
        .fs_awready(1'b0),
        .fs_wready(1'b0),
        .fs_bid(4'd0),
        .fs_bresp(2'd0),
        .fs_bvalid(1'b0),
        .fs_arready(1'b0),
        .fs_rid(4'd0),
        .fs_rdata(128'd0),
        .fs_rresp(2'd0),
        .fs_rlast(1'b0),
        .fs_rvalid(1'b0),
        .cfg_req(1'b0),
        .cfg_write(1'b0),
        .cfg_addr(10'd0),
        .cfg_wdata(32'd0)
    );

    // Chain description, indexed by scan port
    int flops [CHAINS];
    int latches [CHAINS];
    bit listed [CHAINS];
    bit inverted [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int unknowns [CHAINS];
    int checked [CHAINS];
    string problems;

    logic [CHAINS-1:0] pattern [];
    int longest;
    int cycles;

    // Stop on a chain file that cannot be used
    task automatic give_up(input string reason);
        $display("SCAN FAIL: %s", reason);
        $fatal(1, "scan shift not run");
    endtask

    // Read the chain file written by the scan stitching step
    task automatic read_chains(input string path);
        int file;
        int chain;
        int port_in;
        int port_out;
        int count;
        int line_number;
        string line;
        string first;
        string second;
        string third;
        string declared;
        int declared_count [CHAINS];

        file = $fopen(path, "r");
        if (file == 0)
            give_up($sformatf("cannot open chain file %s", path));

        chain = -1;
        line_number = 0;
        while ($fgets(line, file) != 0) begin
            line_number++;
            first = "";
            if ($sscanf(line, "%s", first) != 1 || first.substr(0, 0) == "#")
                continue;

            if (first == "chain") begin
                if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d %s",
                            chain, port_in, port_out, count, declared) != 5
                    || port_in != port_out || port_in < 0 || port_in >= CHAINS
                    || listed[port_in])
                    give_up($sformatf("%s line %0d: bad chain header", path, line_number));
                chain = port_in;
                listed[chain] = 1'b1;
                declared_count[chain] = count;
                continue;
            end

            if (chain < 0 || $sscanf(line, "%s %s %s", first, second, third) != 3)
                give_up($sformatf("%s line %0d: cell outside a chain", path, line_number));

            // Invert once per scan flop, which has QN only, and not at a latch
            if (second.substr(0, 3) == "SDFH") begin
                flops[chain]++;
                inverted[chain] = !inverted[chain];
            end else if (second.substr(0, 2) == "DLL" || second.substr(0, 2) == "DHL") begin
                latches[chain]++;
            end else begin
                give_up($sformatf("%s line %0d: unexpected master %s", path, line_number, second));
            end
        end
        $fclose(file);

        for (int c = 0; c < CHAINS; c++) begin
            if (!listed[c])
                give_up($sformatf("chain file lists no chain on scan_in[%0d]", c));
            if (flops[c] != declared_count[c] || flops[c] == 0)
                give_up($sformatf("chain %0d declares %0d flops and lists %0d", c, declared_count[c], flops[c]));
        end
    endtask

    // Compare what scan_out shows after the shift edge of this cycle
    function automatic void compare(input int cycle);
        int source;
        logic [CHAINS-1:0] shifted_in;
        logic expected;

        for (int c = 0; c < CHAINS; c++) begin
            source = cycle - flops[c] + 1;
            if (source < 0)
                continue;
            shifted_in = pattern[source];
            expected = shifted_in[c] ^ inverted[c];
            checked[c]++;
            if (scan_out[c] !== expected) begin
                if (mismatches[c] == 0)
                    first_mismatch[c] = cycle;
                mismatches[c]++;
                if ($isunknown(scan_out[c]))
                    unknowns[c]++;
            end
        end
    endfunction

    initial begin
        string chain_path;
        int total_flops;
        int total_latches;
        int failed;

        if (!$value$plusargs("chains=%s", chain_path))
            give_up("no +chains=FILE given");
        read_chains(chain_path);

        longest = 0;
        total_flops = 0;
        total_latches = 0;
        for (int c = 0; c < CHAINS; c++) begin
            longest = flops[c] > longest ? flops[c] : longest;
            total_flops += flops[c];
            total_latches += latches[c];
            mismatches[c] = 0;
            unknowns[c] = 0;
            checked[c] = 0;
        end
        $display("SCAN read %0d chains, %0d flops, %0d lockup latches from %s",
                 CHAINS, total_flops, total_latches, chain_path);

        // Load a random pattern, then unload it behind a second one
        // (at least MIN_COMPARED bits, as a few random bits can match a broken chain by chance)
        cycles = longest + (longest > MIN_COMPARED ? longest : MIN_COMPARED);
        pattern = new[cycles];
        foreach (pattern[i])
            pattern[i] = CHAINS'($urandom);
        $display("SCAN shifting %0d cycles at %.1f ns", cycles, 2 * HALF_PERIOD);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clk);
            if (cycle > 0)
                compare(cycle - 1);
            scan_in = pattern[cycle];
            if (cycle > 0 && cycle % 500 == 0)
                $display("SCAN shift %0d of %0d", cycle, cycles);
        end
        @(negedge shift_clk);
        compare(cycles - 1);

        // Report each chain
        failed = 0;
        problems = "";
        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] == 0) begin
                $display("SCAN chain %2d: %4d flops, %0d latch, %s, %4d bits match",
                         c, flops[c], latches[c], inverted[c] ? "inverting" : "non-inverting", checked[c]);
            end else begin
                $display("SCAN chain %2d: %4d flops, %0d latch, %s, %4d of %0d bits wrong (%0d unknown), first after shift %0d",
                         c, flops[c], latches[c], inverted[c] ? "inverting" : "non-inverting",
                         mismatches[c], checked[c], unknowns[c], first_mismatch[c]);
                problems = {problems, $sformatf(" %0d", c)};
                failed++;
            end
        end

        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of %0d chains do not return the pattern, chain%s", failed, CHAINS, problems);
            $error("scan shift mismatch");
        end
        $finish;
    end

endmodule
