// Register block unit testbench

`timescale 1ns/1ps

module cfg_regs_tb;

    // Clocks, asynchronous to each other
    localparam real CORE_PERIOD = 0.69;
    localparam real REG_PERIOD = 4.0;

    // Copy and snapshot bounds, less the two synchronizer cycles of each
    // reset that the top adds in front of this unit
    localparam real COPY_BOUND = 12.0 * REG_PERIOD + 8.0 * CORE_PERIOD;
    localparam real CORE_RESET_BOUND = 12.0 * REG_PERIOD + 6.0 * CORE_PERIOD;
    localparam real REG_RESET_BOUND = 10.0 * REG_PERIOD + 8.0 * CORE_PERIOD;
    localparam real SNAPSHOT_AGE = 24.0 * REG_PERIOD + 18.0 * CORE_PERIOD;
    localparam real FIRST_SNAPSHOT = 4.0 * REG_PERIOD + 40.0 * CORE_PERIOD;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst = 1'b1;
    reg reg_rst = 1'b1;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    initial begin
        #0.13;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // Register port
    reg         cfg_req = 1'b0;
    wire        cfg_ack;
    reg         cfg_write = 1'b0;
    reg  [9:0]  cfg_addr = 10'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire [31:0] cfg_rdata;

    // Core side
    wire        cfg_ok;
    wire [6:0]  cfg_fs_base;
    wire [31:0] cfg_isn;
    wire [31:0] cfg_hdr_proto;
    wire [31:0] cfg_hdr_spec0;
    wire [31:0] cfg_hdr_spec1;
    wire [5:0]  cfg_hdr_flags;
    wire [7:0]  cfg_merge_limit;
    wire [31:0] cfg_ts_inc;
    wire        cfg_ts_load;
    wire [31:0] cfg_ts_sec;

    reg         frame_in_pulse = 1'b0;
    reg         crc_err_in_pulse = 1'b0;
    reg         resent_done = 1'b0;
    reg         crc_err_resend_pulse = 1'b0;
    reg         axi_b_err = 1'b0;
    reg         axi_r_err = 1'b0;
    reg  [31:0] snd_una = 32'd0;
    reg  [31:0] snd_nxt = 32'd0;
    reg  [13:0] live_count = 14'd0;

    cfg_regs dut (
        .reg_clk(reg_clk),
        .reg_rst(reg_rst),
        .cfg_req(cfg_req),
        .cfg_ack(cfg_ack),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .clk(clk),
        .rst(rst),
        .cfg_ok(cfg_ok),
        .cfg_fs_base(cfg_fs_base),
        .cfg_isn(cfg_isn),
        .cfg_hdr_proto(cfg_hdr_proto),
        .cfg_hdr_spec0(cfg_hdr_spec0),
        .cfg_hdr_spec1(cfg_hdr_spec1),
        .cfg_hdr_flags(cfg_hdr_flags),
        .cfg_merge_limit(cfg_merge_limit),
        .cfg_ts_inc(cfg_ts_inc),
        .cfg_ts_load(cfg_ts_load),
        .cfg_ts_sec(cfg_ts_sec),
        .frame_in_pulse(frame_in_pulse),
        .crc_err_in_pulse(crc_err_in_pulse),
        .resent_done(resent_done),
        .crc_err_resend_pulse(crc_err_resend_pulse),
        .axi_b_err(axi_b_err),
        .axi_r_err(axi_r_err),
        .snd_una(snd_una),
        .snd_nxt(snd_nxt),
        .live_count(live_count)
    );

    // Error count and watchdog
    int errors = 0;

    initial begin
        #2000000;
        $display("watchdog expired at %0t", $realtime);
        $display("UNIT FAIL");
        $finish;
    end

    task automatic fail(input string text);
        errors++;
        $error("%s (at %0.2f ns)", text, $realtime);
    endtask

    // Register model
    localparam int CONFIG_REGS = 9;

    bit [31:0] config_value [CONFIG_REGS];
    bit [31:0] config_mask [CONFIG_REGS];
    bit [31:0] config_default [CONFIG_REGS];
    bit [9:0]  config_addr [CONFIG_REGS];

    // Configuration as the core sees it, one vector
    typedef bit [212:0] config_t;

    function automatic config_t model_tuple();
        return {config_value[0][31:25], config_value[1], config_value[2], config_value[3], config_value[4],
                config_value[5][5:0], config_value[6][7:0], config_value[7], config_value[8]};
    endfunction

    function automatic config_t core_tuple();
        return {cfg_fs_base, cfg_isn, cfg_hdr_proto, cfg_hdr_spec0, cfg_hdr_spec1,
                cfg_hdr_flags, cfg_merge_limit, cfg_ts_inc, cfg_ts_sec};
    endfunction

    // Every configuration the registers have held
    config_t tuples_seen [$];

    function automatic void note_tuple();
        tuples_seen.push_back(model_tuple());
    endfunction

    function automatic bit tuple_known(input config_t value);
        foreach (tuples_seen[i])
            if (tuples_seen[i] == value)
                return 1;
        return 0;
    endfunction

    function automatic void reset_model();
        for (int i = 0; i < CONFIG_REGS; i++)
            config_value[i] = config_default[i];
        note_tuple();
    endfunction

    // Register port master
    realtime ack_time;
    bit [31:0] read_data;
    bit access_done;

    task automatic access(input bit write, input bit [9:0] address, input bit [31:0] data);
        int waited;
        bit saw_reset;
        access_done = 0;
        saw_reset = reg_rst;
        @(posedge reg_clk);
        #0.5;
        cfg_req <= 1'b1;
        cfg_write <= write;
        cfg_addr <= address;
        cfg_wdata <= data;
        @(negedge reg_clk);
        if (cfg_ack)
            fail("cfg_ack high before the request was sampled");
        waited = 0;
        @(negedge reg_clk);
        while (!cfg_ack && waited < 20) begin
            saw_reset |= reg_rst;
            waited++;
            @(negedge reg_clk);
        end
        if (!cfg_ack) begin
            cfg_req <= 1'b0;
            return;
        end
        if (waited != 0 && !saw_reset)
            fail("cfg_ack late");
        ack_time = $realtime - REG_PERIOD / 2.0;
        read_data = cfg_rdata;
        access_done = 1;
        if (write)
            for (int i = 0; i < CONFIG_REGS; i++)
                if (config_addr[i] == {address[9:2], 2'b00}) begin
                    config_value[i] = data & config_mask[i];
                    note_tuple();
                end
        @(posedge reg_clk);
        #0.5;
        cfg_req <= 1'b0;
        @(negedge reg_clk);
        if (!cfg_ack && !reg_rst)
            fail("cfg_ack fell before the request was seen low");
        @(negedge reg_clk);
        if (cfg_ack)
            fail("cfg_ack still high");
    endtask

    task automatic write_reg(input bit [9:0] address, input bit [31:0] data);
        access(1'b1, address, data);
    endtask

    task automatic read_reg(input bit [9:0] address, output bit [31:0] data);
        access(1'b0, address, 32'd0);
        data = read_data;
    endtask

    task automatic expect_reg(input bit [9:0] address, input bit [31:0] want);
        bit [31:0] got;
        read_reg(address, got);
        if (got !== want)
            fail($sformatf("register %h reads %h, expected %h", address, got, want));
    endtask

    // Status as the core holds it, with its history
    localparam int STATUS_REGS = 8;

    bit [31:0] status_now [STATUS_REGS];
    realtime   history_time [STATUS_REGS][$];
    bit [31:0] history_value [STATUS_REGS][$];

    function automatic void set_status(input int field, input bit [31:0] value);
        if (history_value[field].size() == 0 || history_value[field][$] != value) begin
            history_time[field].push_back($realtime);
            history_value[field].push_back(value);
        end
        while (history_time[field].size() > 2 && history_time[field][1] < $realtime - 4.0 * SNAPSHOT_AGE) begin
            void'(history_time[field].pop_front());
            void'(history_value[field].pop_front());
        end
        status_now[field] = value;
    endfunction

    // A read must give a value the core held within the snapshot age
    function automatic bit status_fresh(input int field, input bit [31:0] value, input realtime when);
        int last;
        last = history_time[field].size() - 1;
        for (int i = 0; i <= last; i++) begin
            if (history_value[field][i] == value && history_time[field][i] <= when &&
                (i == last || history_time[field][i + 1] >= when - SNAPSHOT_AGE))
                return 1;
        end
        return 0;
    endfunction

    // Until the first snapshot after a core reset, the last one from before
    // the reset stands
    realtime core_reset_start = 0.0;
    realtime core_release = 0.0;

    task automatic check_status(input int field, input bit allow_default);
        bit [31:0] got;
        bit fresh;
        read_reg(10'h040 + 10'(4 * field), got);
        if (!access_done)
            return;
        fresh = status_fresh(field, got, ack_time);
        if (ack_time < core_release + FIRST_SNAPSHOT)
            fresh |= status_fresh(field, got, core_reset_start);
        if (!(allow_default && got == 32'd0) && !fresh)
            fail($sformatf("status %0d reads %h, not a snapshot of the last %0.1f ns", field, got, SNAPSHOT_AGE));
    endtask

    // Drive status events on the core clock
    bit pulses_on = 0;
    bit pulse_once = 0;
    int frame_pulses_left = 0;
    bit axi_both_once = 0;
    int pulse_percent = 30;

    always @(negedge clk) begin
        bit [5:0] events;
        events = 6'd0;
        if (pulses_on && !rst)
            for (int i = 0; i < 6; i++)
                events[i] = ($urandom % 100) < pulse_percent;
        if (pulse_once)
            events[0] = 1'b1;
        if (frame_pulses_left > 0 && !rst) begin
            events[0] = 1'b1;
            frame_pulses_left--;
        end
        if (axi_both_once)
            events[5:4] = 2'b11;
        pulse_once = 0;
        axi_both_once = 0;
        frame_in_pulse <= events[0];
        crc_err_in_pulse <= events[1];
        resent_done <= events[2];
        crc_err_resend_pulse <= events[3];
        axi_b_err <= events[4];
        axi_r_err <= events[5];
    end

    // Count them as the core will
    bit [5:0] pending_events;
    bit [5:0] counted_events;

    always @(posedge clk) begin
        if (rst) begin
            pending_events = 6'd0;
            counted_events = 6'd0;
            for (int i = 0; i < 5; i++)
                if (status_now[i] != 32'd0)
                    set_status(i, 32'd0);
        end else begin
            counted_events = pending_events;
            pending_events = {axi_r_err, axi_b_err, crc_err_resend_pulse, resent_done, crc_err_in_pulse, frame_in_pulse};
            for (int i = 0; i < 4; i++)
                if (counted_events[i])
                    set_status(i, status_now[i] + 1);
            if (counted_events[4] || counted_events[5])
                set_status(4, status_now[4] + counted_events[4] + counted_events[5]);
        end
        set_status(5, snd_una);
        set_status(6, snd_nxt);
        set_status(7, {18'd0, live_count});
    end

    // Watch the core side
    config_t core_seen;
    int ts_loads = 0;
    bit ok_seen = 0;
    realtime core_change_time;
    realtime ok_rise_time;

    bit rst_seen = 1;

    always @(posedge clk)
        rst_seen <= rst;

    always @(negedge clk) begin
        if (cfg_ts_load)
            ts_loads++;
        if (cfg_ok && !ok_seen)
            ok_rise_time = $realtime;
        ok_seen = cfg_ok;
        if (rst_seen && cfg_ok)
            fail("cfg_ok high in reset");
        if (cfg_ok && core_tuple() != core_seen) begin
            core_seen = core_tuple();
            core_change_time = $realtime;
            if (!tuple_known(core_seen))
                fail("core holds a configuration that the registers never held");
        end
        if (cfg_ts_load && !cfg_ok)
            fail("cfg_ts_load without a copy");
    end

    // Check that each side loads held data that stood still for a period
    // Zero-delay simulation cannot show a torn load, so the bench checks the
    // condition that prevents one.
    realtime copy_hold_change = 0.0;
    realtime snap_hold_change = 0.0;

    bit copy_offered = 0;
    bit snap_offered = 0;

    always @(posedge reg_clk)
        copy_offered = dut.copy_send;

    always @(posedge clk)
        snap_offered = dut.snap_send;

    always @(dut.hold_fs_base or dut.hold_isn or dut.hold_hdr_proto or dut.hold_hdr_spec0 or dut.hold_hdr_spec1 or
             dut.hold_hdr_flags or dut.hold_merge_limit or dut.hold_ts_inc or dut.hold_ts_sec) begin
        copy_hold_change = $realtime;
        if (copy_offered)
            fail("copy changed while on offer");
    end

    always @(dut.snap_frames_in or dut.snap_crc_err_in or dut.snap_resent or dut.snap_crc_err_resend or
             dut.snap_axi_err or dut.snap_snd_una or dut.snap_snd_nxt or dut.snap_live) begin
        snap_hold_change = $realtime;
        if (snap_offered)
            fail("snapshot changed while on offer");
    end

    always @(posedge clk)
        if (dut.u_core.copy_load && !rst && $realtime - copy_hold_change < CORE_PERIOD)
            fail("core loaded a copy that was still changing");

    always @(posedge reg_clk)
        if (dut.snap_load && !reg_rst && $realtime - snap_hold_change < REG_PERIOD)
            fail("register side loaded a snapshot that was still changing");

    // Wait for the core to hold the register contents
    task automatic wait_core_copy(input realtime since, input realtime bound, input string what);
        realtime limit;
        limit = since + bound;
        while (!(cfg_ok && core_tuple() == model_tuple()) && $realtime < limit + 50.0)
            @(negedge clk);
        if (!(cfg_ok && core_tuple() == model_tuple()))
            fail($sformatf("%s: copy not at the core", what));
        else if (core_change_time > limit && core_tuple() == model_tuple())
            fail($sformatf("%s: copy took %0.2f ns, bound %0.2f ns", what, core_change_time - since, bound));
    endtask

    task automatic settle();
        repeat (40) @(posedge reg_clk);
    endtask

    // Random value for a configuration register
    function automatic bit [31:0] random_value(input int i);
        return $urandom & config_mask[i];
    endfunction

    task automatic core_reset(input int cycles);
        @(negedge clk);
        #(0.05 + 0.5 * ($urandom % 10) / 10.0);
        rst = 1'b1;
        core_reset_start = $realtime;
        repeat (cycles) @(posedge clk);
        #0.1;
        rst = 1'b0;
        core_release = $realtime;
    endtask

    task automatic reg_reset(input int cycles);
        #(0.05 + 0.3 * ($urandom % 10));
        reg_rst = 1'b1;
        reset_model();
        repeat (cycles) @(posedge reg_clk);
        #0.2;
        reg_rst = 1'b0;
    endtask

    realtime release_time;
    realtime worst;
    config_t core_before;
    bit [31:0] value;
    int loads_before;
    int reg_index;

    initial begin
        config_addr = '{10'h004, 10'h008, 10'h00C, 10'h010, 10'h014, 10'h018, 10'h01C, 10'h020, 10'h024};
        config_mask = '{32'hFE000000, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                        32'h0000003F, 32'h000000FF, 32'hFFFFFFFF, 32'hFFFFFFFF};
        config_default = '{32'h0, 32'h0, 32'h0101FEFE, 32'h0, 32'h0, 32'h0, 32'h4, 32'h3, 32'h0};
        reset_model();
        for (int i = 0; i < STATUS_REGS; i++)
            set_status(i, 32'd0);
        core_seen = '0;

        $display("cfg_regs_tb: start");

        // Power up with both resets
        repeat (6) @(posedge reg_clk);
        #0.2;
        reg_rst = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;
        release_time = $realtime;
        wait_core_copy(release_time, CORE_RESET_BOUND + 20.0 * REG_PERIOD, "power-up");
        repeat (2) @(posedge clk);
        if ($isunknown({cfg_ack, cfg_ok, cfg_ts_load}))
            fail("control output unknown after reset");
        if (ts_loads != 1)
            fail($sformatf("%0d time loads after power-up, expected 1", ts_loads));

        // Read every register at its default
        $display("case 1: defaults and decoding");
        expect_reg(10'h000, 32'h57525445);
        for (int i = 0; i < CONFIG_REGS; i++)
            expect_reg(config_addr[i], config_default[i]);
        for (int i = 0; i < STATUS_REGS; i++)
            expect_reg(10'h040 + 10'(4 * i), 32'd0);
        expect_reg(10'h028, 32'd0);
        expect_reg(10'h03C, 32'd0);
        expect_reg(10'h060, 32'd0);
        expect_reg(10'h3FC, 32'd0);
        write_reg(10'h000, 32'hFFFFFFFF);
        write_reg(10'h040, 32'hFFFFFFFF);
        write_reg(10'h2A8, 32'hFFFFFFFF);
        expect_reg(10'h000, 32'h57525445);
        expect_reg(10'h040, 32'd0);
        expect_reg(10'h2A8, 32'd0);

        // Write and read back, with bits 1:0 of the address ignored
        $display("case 2: write, read back and copy latency");
        worst = 0.0;
        loads_before = ts_loads;
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < CONFIG_REGS; i++) begin
                settle();
                value = $urandom;
                write_reg(config_addr[i] | 10'(round), value);
                wait_core_copy(ack_time, COPY_BOUND, $sformatf("write of %h", config_addr[i]));
                if (core_change_time - ack_time > worst)
                    worst = core_change_time - ack_time;
                expect_reg(config_addr[i] | 10'(3 - round), value & config_mask[i]);
            end
        end
        $display("case 2: copy reached the core at most %0.2f ns after cfg_ack (bound %0.2f ns)", worst, COPY_BOUND);
        if (ts_loads - loads_before != 3)
            fail($sformatf("%0d time loads for 3 TS_SEC writes", ts_loads - loads_before));

        // Writes faster than copies, the last one wins
        $display("case 3: back-to-back writes");
        for (int i = 0; i < 30; i++) begin
            reg_index = $urandom % CONFIG_REGS;
            write_reg(config_addr[reg_index], $urandom);
        end
        wait_core_copy(ack_time, 2.0 * COPY_BOUND, "back-to-back writes");

        // Status counters and snapshots
        $display("case 4: status counters");
        snd_una = 32'h1234_5678;
        snd_nxt = 32'h2345_6789;
        live_count = 14'd8192;
        pulses_on = 1;
        for (int i = 0; i < 40; i++) begin
            check_status($urandom % STATUS_REGS, 0);
            snd_una = $urandom;
            snd_nxt = $urandom;
            live_count = 14'($urandom);
        end
        pulses_on = 0;
        repeat (100) @(posedge reg_clk);
        for (int i = 0; i < STATUS_REGS; i++) begin
            read_reg(10'h040 + 10'(4 * i), value);
            if (value != status_now[i])
                fail($sformatf("status %0d reads %h with the core idle, holds %h", i, value, status_now[i]));
        end
        read_reg(10'h050, value);
        axi_both_once = 1;
        repeat (100) @(posedge reg_clk);
        expect_reg(10'h050, value + 32'd2);
        read_reg(10'h040, value);
        #(SNAPSHOT_AGE);
        expect_reg(10'h040, value);

        // Carry into the upper halves
        $display("case 4: counter carry");
        pulse_percent = 100;
        pulses_on = 1;
        repeat (70000) @(posedge clk);
        pulses_on = 0;
        pulse_percent = 30;
        repeat (100) @(posedge reg_clk);
        for (int i = 0; i < 5; i++) begin
            read_reg(10'h040 + 10'(4 * i), value);
            if (value != status_now[i] || value < 32'd65536)
                fail($sformatf("status %0d reads %h after the carry, holds %h", i, value, status_now[i]));
        end
        core_reset(4);
        frame_pulses_left = 65536;
        while (frame_pulses_left > 0)
            @(posedge clk);
        repeat (100) @(posedge reg_clk);
        expect_reg(10'h040, 32'h0001_0000);

        // Core reset alone, once in each cycle of a copy transfer
        $display("case 5: core reset in each cycle of a copy");
        worst = 0.0;
        pulses_on = 1;
        for (int offset = 0; offset < 64; offset++) begin
            settle();
            reg_index = $urandom % CONFIG_REGS;
            write_reg(config_addr[reg_index], $urandom);
            repeat (offset) @(posedge clk);
            pulses_on = 0;
            loads_before = ts_loads;
            core_reset(4 + (offset * 7) % 41);
            release_time = $realtime;
            pulses_on = 1;
            wait_core_copy(release_time, CORE_RESET_BOUND, $sformatf("core reset %0d cycles after the write", offset));
            repeat (2) @(posedge clk);
            if (ok_rise_time - release_time > worst)
                worst = ok_rise_time - release_time;
            if (ok_rise_time - release_time > CORE_RESET_BOUND)
                fail($sformatf("cfg_ok %0.2f ns after a core reset", ok_rise_time - release_time));
            if (ts_loads - loads_before != 1)
                fail($sformatf("%0d time loads after a core reset", ts_loads - loads_before));
            check_status($urandom % 5, 0);
        end
        pulses_on = 0;
        $display("case 5: cfg_ok at most %0.2f ns after release (bound %0.2f ns)", worst, CORE_RESET_BOUND);

        // A status event in the first cycle after a core reset is counted
        core_reset(4);
        pulse_once = 1;
        repeat (100) @(posedge reg_clk);
        expect_reg(10'h040, 32'd1);

        // Register reset alone, once in each cycle of a copy transfer
        $display("case 6: register reset in each cycle of a copy");
        worst = 0.0;
        pulses_on = 1;
        for (int offset = 0; offset < 48; offset++) begin
            settle();
            reg_index = $urandom % CONFIG_REGS;
            write_reg(config_addr[reg_index], $urandom);
            core_before = core_seen;
            for (int i = 0; i < offset / 4; i++)
                @(posedge reg_clk);
            #(CORE_PERIOD * (offset % 4));
            reg_reset(4 + offset % 2);
            release_time = $realtime;
            core_before = core_seen;
            if (!cfg_ok)
                fail("cfg_ok fell in a register reset");
            expect_reg(config_addr[reg_index], config_default[reg_index]);
            value = 32'd0;
            while (value == 32'd0 && $realtime < release_time + 3.0 * REG_RESET_BOUND) begin
                read_reg(10'h040, value);
                if (value == 32'd0 && ack_time >= release_time + REG_RESET_BOUND)
                    fail($sformatf("status still at its default %0.2f ns after a register reset", ack_time - release_time));
                if (value != 32'd0 && !status_fresh(0, value, ack_time))
                    fail("stale status after a register reset");
            end
            if (ack_time - release_time > worst)
                worst = ack_time - release_time;
            repeat (20) @(posedge reg_clk);
            if (core_seen != core_before)
                fail("core copy changed after a register reset with no write");
            for (int i = 0; i < CONFIG_REGS; i++)
                write_reg(config_addr[i], $urandom);
            wait_core_copy(ack_time, 2.0 * COPY_BOUND, "rewrite after a register reset");
        end
        pulses_on = 0;
        $display("case 6: first snapshot read at most %0.2f ns after release (bound %0.2f ns)", worst, REG_RESET_BOUND);

        // An access in the first cycle after a register reset
        $display("case 7: access at the end of a register reset");
        fork
            reg_reset(4);
            begin
                repeat (2) @(posedge reg_clk);
                write_reg(10'h020, 32'h0000_0077);
            end
        join
        expect_reg(10'h020, 32'h0000_0077);
        wait_core_copy(ack_time, COPY_BOUND + 20.0 * REG_PERIOD, "write held across a register reset");
        reg_reset(4);
        write_reg(10'h024, 32'h0000_1234);
        expect_reg(10'h024, 32'h0000_1234);
        wait_core_copy(ack_time, COPY_BOUND + 20.0 * REG_PERIOD, "write at the end of a register reset");

        // Long resets leave no stale snapshot behind
        $display("case 8: long resets");
        worst = 0.0;
        for (int round = 0; round < 6; round++) begin
            pulses_on = 1;
            settle();
            if (round % 2 == 0) begin
                reg_reset(40 + round);
            end else begin
                pulses_on = 0;
                core_reset(200 + 13 * round);
            end
            release_time = $realtime;
            value = 32'hFFFFFFFF;
            while (round % 2 == 1 && value != 32'd0 && $realtime < release_time + 2.0 * SNAPSHOT_AGE) begin
                read_reg(10'h040, value);
                if (value == 32'd0 && ack_time - release_time > worst)
                    worst = ack_time - release_time;
            end
            while ($realtime < release_time + 2.0 * SNAPSHOT_AGE)
                for (int i = 0; i < STATUS_REGS; i++)
                    check_status(i, 1);
        end
        pulses_on = 0;
        $display("case 8: counters read 0 at most %0.2f ns after a core reset (bound %0.2f ns)", worst, FIRST_SNAPSHOT);
        for (int i = 0; i < CONFIG_REGS; i++)
            write_reg(config_addr[i], $urandom);
        wait_core_copy(ack_time, 2.0 * COPY_BOUND, "rewrite after long resets");

        // Both resets together, in several orders
        $display("case 9: both resets");
        for (int order = 0; order < 12; order++) begin
            settle();
            write_reg(config_addr[order % CONFIG_REGS], $urandom);
            repeat (order) @(posedge clk);
            loads_before = ts_loads;
            fork
                begin
                    #(0.7 * (order % 4));
                    reg_reset(4 + order % 3);
                end
                begin
                    #(1.9 * (order % 5));
                    core_reset(4 + 10 * (order % 4));
                end
            join
            release_time = $realtime;
            while (!cfg_ok && $realtime < release_time + CORE_RESET_BOUND + 20.0 * REG_PERIOD)
                @(negedge clk);
            if (!cfg_ok)
                fail("no copy after both resets");
            repeat (2) @(posedge clk);
            if (ts_loads - loads_before != 1)
                fail($sformatf("%0d time loads after both resets", ts_loads - loads_before));
            for (int i = 0; i < CONFIG_REGS; i++)
                expect_reg(config_addr[i], config_default[i]);
            for (int i = 0; i < CONFIG_REGS; i++)
                write_reg(config_addr[i], $urandom);
            wait_core_copy(ack_time, 2.0 * COPY_BOUND, "rewrite after both resets");
        end

        $display("cfg_regs_tb: %0d configurations seen", tuples_seen.size());
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
