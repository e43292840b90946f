// Wels-RTE top-level testbench

`timescale 1ns/1ps

module wels_rte_tb;
  import wels_tb_pkg::*;
  import ref_model_pkg::*;

  // Clocks and resets
  real core_period;
  real reg_period;
  real reg_phase;
  real core_half;
  real reg_half;
  int seed;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic live;
  bit checks_on;
  longint cycle;
  longint cycle_limit;
  longint stall_limit;
  int core_edges;
  longint core_released_at;
  longint reg_released_at;

  // FC core
  logic         fc_rx_valid;
  logic         fc_rx_ready;
  logic [127:0] fc_rx_data;
  logic         fc_rx_sof;
  logic         fc_rx_eof;
  logic [3:0]   fc_rx_bytes;
  logic [11:0]  fc_rx_len;
  logic [6:0]   fc_rx_port;
  logic         fc_credit_valid;
  logic [6:0]   fc_credit_port;

  // TCP engine
  logic         tcp_tx_valid;
  logic         tcp_tx_ready;
  logic [127:0] tcp_tx_data;
  logic         tcp_tx_sof;
  logic         tcp_tx_eof;
  logic [3:0]   tcp_tx_bytes;
  logic [31:0]  tcp_tx_seq;
  logic         tcp_tx_resend;
  logic         tcp_tx_new_ok;
  logic         tcp_ack_valid;
  logic         tcp_ack_ready;
  logic [31:0]  tcp_ack_cum;
  logic [2:0]   tcp_ack_count;
  logic [255:0] tcp_ack_sack;
  logic         tcp_ack_rto;

  // Frame store
  logic [3:0]   fs_awid;
  logic [31:0]  fs_awaddr;
  logic [7:0]   fs_awlen;
  logic [2:0]   fs_awsize;
  logic [1:0]   fs_awburst;
  logic         fs_awvalid;
  logic         fs_awready;
  logic [127:0] fs_wdata;
  logic [15:0]  fs_wstrb;
  logic         fs_wlast;
  logic         fs_wvalid;
  logic         fs_wready;
  logic [3:0]   fs_bid;
  logic [1:0]   fs_bresp;
  logic         fs_bvalid;
  logic         fs_bready;
  logic [3:0]   fs_arid;
  logic [31:0]  fs_araddr;
  logic [7:0]   fs_arlen;
  logic [2:0]   fs_arsize;
  logic [1:0]   fs_arburst;
  logic         fs_arvalid;
  logic         fs_arready;
  logic [3:0]   fs_rid;
  logic [127:0] fs_rdata;
  logic [1:0]   fs_rresp;
  logic         fs_rlast;
  logic         fs_rvalid;
  logic         fs_rready;

  // Register port and test pins
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  wels_rte dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .fc_rx_valid(fc_rx_valid),
    .fc_rx_ready(fc_rx_ready),
    .fc_rx_data(fc_rx_data),
    .fc_rx_sof(fc_rx_sof),
    .fc_rx_eof(fc_rx_eof),
    .fc_rx_bytes(fc_rx_bytes),
    .fc_rx_len(fc_rx_len),
    .fc_rx_port(fc_rx_port),
    .fc_credit_valid(fc_credit_valid),
    .fc_credit_port(fc_credit_port),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_ready(tcp_tx_ready),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_sof(tcp_tx_sof),
    .tcp_tx_eof(tcp_tx_eof),
    .tcp_tx_bytes(tcp_tx_bytes),
    .tcp_tx_seq(tcp_tx_seq),
    .tcp_tx_resend(tcp_tx_resend),
    .tcp_tx_new_ok(tcp_tx_new_ok),
    .tcp_ack_valid(tcp_ack_valid),
    .tcp_ack_ready(tcp_ack_ready),
    .tcp_ack_cum(tcp_ack_cum),
    .tcp_ack_count(tcp_ack_count),
    .tcp_ack_sack(tcp_ack_sack),
    .tcp_ack_rto(tcp_ack_rto),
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
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  tb_fc_source u_source (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .live(live),
    .cycle(cycle),
    .fc_rx_valid(fc_rx_valid),
    .fc_rx_ready(fc_rx_ready),
    .fc_rx_data(fc_rx_data),
    .fc_rx_sof(fc_rx_sof),
    .fc_rx_eof(fc_rx_eof),
    .fc_rx_bytes(fc_rx_bytes),
    .fc_rx_len(fc_rx_len),
    .fc_rx_port(fc_rx_port)
  );

  tb_tcp_engine u_tcp (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .live(live),
    .cycle(cycle),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_ready(tcp_tx_ready),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_sof(tcp_tx_sof),
    .tcp_tx_eof(tcp_tx_eof),
    .tcp_tx_bytes(tcp_tx_bytes),
    .tcp_tx_seq(tcp_tx_seq),
    .tcp_tx_resend(tcp_tx_resend),
    .tcp_tx_new_ok(tcp_tx_new_ok),
    .tcp_ack_valid(tcp_ack_valid),
    .tcp_ack_ready(tcp_ack_ready),
    .tcp_ack_cum(tcp_ack_cum),
    .tcp_ack_count(tcp_ack_count),
    .tcp_ack_sack(tcp_ack_sack),
    .tcp_ack_rto(tcp_ack_rto)
  );

  tb_frame_store u_store (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .live(live),
    .cycle(cycle),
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
    .fs_rready(fs_rready)
  );

  tb_reg_driver u_reg (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .live(live),
    .core_cycle(cycle),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  initial begin
    core_clk = 0;
    reg_clk = 0;
    core_rst_n = 1;
    reg_rst_n = 1;
    live = 0;
    checks_on = 0;
    cycle = 0;
    core_edges = 0;
    core_released_at = 0;
    reg_released_at = 0;
    cycle_limit = 400000;
    stall_limit = 40000;
  end

  // Monitors

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edges <= core_rst_n ? core_edges + 1 : 0;
  end

  // No core port active in reset or before the synchronizer releases
  always @(posedge core_clk)
    if (checks_on && (!core_rst_n || core_edges < 2)) begin
      if (fc_rx_ready || fc_credit_valid || tcp_tx_valid || tcp_ack_ready || fs_awvalid || fs_wvalid
          || fs_bready || fs_arvalid || fs_rready)
        bench_fail($sformatf("core port active at cycle %0d, edge %0d after core reset release: fc_rx_ready %b fc_credit_valid %b tcp_tx_valid %b tcp_ack_ready %b fs_awvalid %b fs_wvalid %b fs_bready %b fs_arvalid %b fs_rready %b",
                             cycle, core_edges + 1, fc_rx_ready, fc_credit_valid, tcp_tx_valid, tcp_ack_ready,
                             fs_awvalid, fs_wvalid, fs_bready, fs_arvalid, fs_rready));
    end

  // Resend leaving while the window holds new frames back
  bit resend_past_waiting;
  longint new_ok_low_run;
  initial begin
    resend_past_waiting = 0;
    new_ok_low_run = 0;
  end
  always @(posedge core_clk)
    if (live) begin
      new_ok_low_run <= tcp_tx_new_ok ? 0 : new_ok_low_run + 1;
      if (tcp_tx_valid && tcp_tx_sof && tcp_tx_resend && new_ok_low_run >= 48
          && !(u_source.idle() && model.new_sent == model.sof_count))
        resend_past_waiting <= 1;
    end

  // Credits
  longint last_credit;
  initial last_credit = 0;
  always @(posedge core_clk)
    if (live && core_rst_n && fc_credit_valid) begin
      model.credit(fc_credit_port, cycle);
      last_credit = cycle;
    end

  // Watchdog on run length and on stalls with work outstanding
  always @(posedge core_clk)
    if (live) begin
      longint active;
      active = u_source.last_accept_cycle;
      if (u_tcp.last_activity > active)
        active = u_tcp.last_activity;
      if (u_store.last_activity > active)
        active = u_store.last_activity;
      if (last_credit > active)
        active = last_credit;
      if (cycle > cycle_limit)
        bench_fail($sformatf("watchdog: %s still running at cycle %0d; %s", test_name, cycle, model.summary()));
      if (cycle - active > stall_limit)
        if (!(u_source.idle() && model.drained()))
          bench_fail($sformatf("watchdog: no transfer for %0d cycles at cycle %0d; %s", stall_limit, cycle, model.summary()));
      if (cycle % 4096 == 0)
        model.prune_stats(cycle);
    end

  // Helpers

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Wait mid-cycle for long waits, so that the wake-up never meets a clock edge
  task automatic cycles(int n);
    if (n > 24) begin
      #((n - 0.5) * core_period);
      @(posedge core_clk);
    end else
      repeat (n) @(posedge core_clk);
  endtask

  // Look at the bench every 16 cycles in long waits
  task automatic poll();
    #(15.5 * core_period);
    @(posedge core_clk);
  endtask

  function automatic real fraction();
    return 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
  endfunction

  function automatic longint copy_bound();
    return 2 + longint'($ceil(12.0 * reg_period / core_period)) + 8 + 4;
  endfunction

  // Assert the core reset at a random point inside a cycle and release it at the same phase
  task automatic core_reset(int length);
    real phase;
    @(posedge core_clk);
    phase = fraction() * core_period;
    #(phase);
    core_rst_n = 0;
    model.core_reset_asserted(cycle);
    repeat (length) @(posedge core_clk);
    #(phase);
    core_rst_n = 1;
    core_released_at = cycle;
    model.core_reset_released(cycle);
  endtask

  task automatic reg_reset(int length);
    real phase;
    @(posedge reg_clk);
    phase = fraction() * reg_period;
    #(phase);
    reg_rst_n = 0;
    model.reg_reset_asserted(cycle);
    repeat (length) @(posedge reg_clk);
    #(phase);
    reg_rst_n = 1;
    reg_released_at = cycle;
    model.reg_reset_released(cycle);
  endtask

  // Expect the ports back within the copy time after the core and the register block leave reset.
  // The register block answers from its third edge, so its release counts three reg_clk cycles late.
  task automatic expect_core_ready(string what);
    longint released;
    longint bound;
    released = core_released_at;
    if (reg_released_at + longint'($ceil(3.0 * reg_period / core_period)) > released)
      released = reg_released_at + longint'($ceil(3.0 * reg_period / core_period));
    bound = copy_bound();
    while (!(fc_rx_ready && tcp_ack_ready)) begin
      @(posedge core_clk);
      if (cycle - released > bound)
        bench_fail($sformatf("%s: fc_rx_ready %b and tcp_ack_ready %b still low %0d cycles after release (bound %0d)",
                             what, fc_rx_ready, tcp_ack_ready, cycle - released, bound));
    end
    note($sformatf("%s: ports ready %0d cycles after release", what, cycle - released));
  endtask

  task automatic wait_sent(string what, longint limit);
    longint start;
    start = cycle;
    while (!(u_source.idle() && model.sof_count == model.eof_count && model.new_sent == model.sof_count)) begin
      poll();
      if (cycle - start > limit)
        bench_fail($sformatf("%s: frames not all sent after %0d cycles; %s", what, limit, model.summary()));
    end
  endtask

  // Everything sent, acknowledged and credited
  task automatic drain(string what, longint limit);
    longint start;
    start = cycle;
    while (!(u_source.idle() && model.drained() && u_tcp.receiver_complete())) begin
      poll();
      if (cycle - start > limit)
        bench_fail($sformatf("%s: not drained after %0d cycles; %s; receiver at %h", what, limit,
                             model.summary(), model.isn + u_tcp.rcv_nxt));
    end
    cycles(64);
  endtask

  function automatic bit frame_resent(int unsigned ordinal);
    fc_frame f;
    f = model.frame(ordinal);
    if (f == null)
      return 0;
    return f.resends > 0;
  endfunction

  task automatic wait_frame_resent(fc_frame f, int count, longint limit, string what);
    longint start;
    start = cycle;
    while (f.resends < count) begin
      poll();
      if (cycle - start > limit)
        bench_fail($sformatf("%s: frame %0d (seq %h) not resent within %0d cycles; %s", what, f.ordinal,
                             model.isn + f.seq_rel, limit, model.summary()));
    end
  endtask

  task automatic settle_config();
    while (cycle < model.config_settled_cycle())
      @(posedge core_clk);
  endtask

  // Read every status register once the core has been idle for a snapshot
  task automatic check_status_idle(string what);
    cycles(int'(model.status_window) + 16);
    u_reg.read_status();
    note($sformatf("%s: status registers match (%s)", what, model.summary()));
  endtask

  task automatic push_frames(int count, int mode);
    for (int i = 0; i < count; i++) begin
      int unsigned len;
      case (mode)
        0: len = mix_length();
        1: len = MIN_FRAME;
        2: len = MAX_FRAME;
        3: len = short_length();
        default: len = any_length();
      endcase
      u_source.add(len, 7'($urandom), int'($urandom % 100) < int'(u_source.crc_error_percent));
    end
  endtask

  task automatic reset_knobs();
    u_source.gap_percent = 0;
    u_source.crc_error_percent = 0;
    u_tcp.ready_percent = 100;
    u_tcp.new_ok_low_percent = 0;
    u_tcp.window = 64'd1 << 30;
    u_tcp.deliver_delay = 24;
    u_tcp.ack_enable = 1;
    u_tcp.sack_enable = 1;
    u_tcp.ack_step = 0;
    u_tcp.rto_cycles = 0;
    u_tcp.new_loss_permille = 0;
    u_tcp.resend_loss_permille = 0;
    u_store.set_random(90, 8, 12, 5);
    u_store.b_hold_slot = -1;
    u_store.w_hold = 0;
    u_store.r_hold = 0;
    u_store.ar_hold = 0;
  endtask

  function automatic int unsigned ordinal_after(int offset);
    return model.sof_count + u_source.queued() + offset;
  endfunction

  function automatic bit [63:0] block(int unsigned from_rel, int unsigned to_rel);
    return {model.isn + to_rel, model.isn + from_rel};
  endfunction

  // Inject one descriptor and return the cycle in which it was accepted
  task automatic inject_ack(bit [31:0] cum, int count, bit [255:0] sack, bit rto, int tag, output longint accepted);
    longint start;
    u_tcp.push_ack(cum, count, sack, rto, tag);
    start = cycle;
    while (!u_tcp.inject_accept.exists(tag)) begin
      @(posedge core_clk);
      if (cycle - start > 2000)
        bench_fail($sformatf("descriptor %0d not accepted within 2000 cycles", tag));
    end
    accepted = u_tcp.inject_accept[tag];
  endtask

  task automatic wait_first_ar(int unsigned slot, longint limit, string what, output longint at);
    longint start;
    start = cycle;
    while (!u_store.first_ar_cycle.exists(slot)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        bench_fail($sformatf("%s: no read of slot %0d within %0d cycles", what, slot, limit));
    end
    at = u_store.first_ar_cycle[slot];
  endtask

  function automatic string ratio(longint count, longint span);
    return $sformatf("%0.4f", span > 0 ? real'(count) / real'(span) : 0.0);
  endfunction

  // Start with both resets, then wait for the configuration copy

  task automatic power_on();
    #(0.3);
    core_rst_n = 0;
    reg_rst_n = 0;
    model.core_reset_asserted(0);
    model.reg_reset_asserted(0);
    repeat (2) @(posedge core_clk);
    checks_on = 1;
    repeat (6) @(posedge reg_clk);
    #(0.25 * reg_period);
    reg_rst_n = 1;
    reg_released_at = cycle;
    model.reg_reset_released(cycle);
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1;
    core_released_at = cycle;
    model.core_reset_released(cycle);
    live = 1;
    expect_core_ready("power-on");
  endtask

  // Tests

  // Frames, registers, the header and the time stamp
  task automatic test_frames();
    config_t c;
    int unsigned k;
    fc_frame f;
    int unsigned credits_before;
    bit [255:0] sack;
    longint accepted;
    cycle_limit = cycle + 600000;

    note("registers after reset");
    u_reg.check_reg(REG_ID);
    for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
      u_reg.check_reg(10'(a));
    u_reg.read_status();
    u_reg.check_reg(10'h028);
    u_reg.check_reg(10'h03C);
    u_reg.check_reg(10'h060);
    u_reg.check_reg(10'h3FC);

    note("write masks, read-only and unmapped addresses");
    u_reg.write_reg(REG_ID, 32'hFFFF_FFFF);
    u_reg.check_reg(REG_ID);
    u_reg.write_reg(REG_STAT_FRAMES_IN, 32'h0000_1234);
    u_reg.check_reg(REG_STAT_FRAMES_IN);
    u_reg.write_reg(10'h030, 32'hDEAD_BEEF);
    u_reg.check_reg(10'h030);
    u_reg.write_reg(10'h3F0, 32'hDEAD_BEEF);
    u_reg.check_reg(10'h3F0);
    u_reg.write_reg(REG_FS_BASE, 32'hFFFF_FFFF);
    u_reg.check_reg(REG_FS_BASE);
    u_reg.write_reg(REG_HDR_FLAGS, 32'hFFFF_FFFF);
    u_reg.check_reg(REG_HDR_FLAGS);
    u_reg.write_reg(REG_MERGE_LIMIT, 32'hFFFF_FFFF);
    u_reg.check_reg(REG_MERGE_LIMIT);
    u_reg.write_reg(REG_HDR_SPEC0 | 10'h3, 32'h0BAD_F00D);
    u_reg.check_reg(REG_HDR_SPEC0);
    u_reg.check_reg(REG_HDR_SPEC0 | 10'h2);

    note("header, frame store region and an ISN just below the wrap");
    c = config_defaults();
    c.fs_base = 32'hA600_0000;
    c.isn = 32'hFFFF_F000 + 4 * ($urandom % 256);
    c.hdr_proto = 32'h0102_FEFD;
    c.hdr_spec0 = $urandom;
    c.hdr_spec1 = $urandom;
    c.hdr_flags = 32'h2A;
    c.merge_limit = 3;
    c.ts_inc = 12345;
    c.ts_sec = 32'h0000_1234;
    u_reg.write_config(c);
    settle_config();
    core_reset(4);
    expect_core_ready("core reset for the ISN");
    for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
      u_reg.check_reg(10'(a));

    note("every length residue, CRC errors, idle gaps and back-pressure");
    u_source.gap_percent = 20;
    u_source.crc_error_percent = 10;
    u_tcp.ready_percent = 80;
    u_store.set_random(75, 20, 30, 10);
    for (int len = MIN_FRAME; len <= 100; len += 4)
      u_source.add(len, 7'($urandom), ($urandom % 10) == 0);
    for (int len = MAX_FRAME - 12; len <= MAX_FRAME; len += 4)
      u_source.add(len, 7'($urandom), ($urandom % 10) == 0);
    push_frames(40, 4);
    drain("lengths", 200000);
    check_status_idle("lengths");

    note("single and adjacent losses recovered by SACK");
    k = ordinal_after(5);
    u_tcp.drop_new[k] = 1;
    u_tcp.drop_new[k + 17] = 1;
    u_tcp.drop_new[k + 18] = 1;
    push_frames(40, 3);
    drain("losses", 200000);
    for (int i = 0; i < 3; i++) begin
      f = model.frame(k + (i == 0 ? 0 : 16 + i));
      if (f.resends == 0)
        bench_fail($sformatf("lost frame %0d was never resent", f.ordinal));
    end

    note("error responses from the frame store are counted");
    u_store.b_errors_pending = 2;
    u_store.r_errors_pending = 1;
    k = ordinal_after(3);
    u_tcp.drop_new[k] = 1;
    push_frames(20, 3);
    drain("error responses", 200000);
    if (model.axi_errors != 3)
      bench_fail($sformatf("%0d error responses given, expected 3", model.axi_errors));
    check_status_idle("error responses");

    note("a frame that reads back with a bad CRC is resent with EOFni");
    u_source.crc_error_percent = 0;
    u_tcp.ack_enable = 0;
    k = ordinal_after(2);
    u_tcp.drop_new[k] = 1;
    push_frames(10, 0);
    wait_sent("corrupted read", 100000);
    cycles(100);
    f = model.frame(k);
    u_store.corrupt_slot = f.slot;
    u_tcp.ack_enable = 1;
    drain("corrupted read", 200000);
    if (model.crc_err_resend_seen != 1)
      bench_fail("the corrupted read did not produce a resend with EOFni");
    check_status_idle("corrupted read");

    note("descriptors outside the window are ignored");
    u_tcp.ack_enable = 0;
    push_frames(12, 3);
    wait_sent("window checks", 100000);
    cycles(100);
    credits_before = model.credit_count;
    inject_ack(model.isn + model.nxt + 64, 0, 0, 0, 100, accepted);
    inject_ack(model.isn + model.una - 64, 0, 0, 0, 101, accepted);
    sack = '0;
    sack[63:0] = block(model.nxt, model.nxt + 64);
    sack[127:64] = block(model.una - 16, model.una + 64);
    sack[191:128] = block(model.una + 64, model.una + 64);
    sack[255:192] = block(model.una + 128, model.una + 64);
    inject_ack(model.isn + model.una, 4, sack, 0, 102, accepted);
    cycles(300);
    if (model.credit_count != credits_before)
      bench_fail("credits returned after descriptors that the block must ignore");
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("window checks", 100000);

    note("time stamp and header changes in traffic");
    u_source.gap_percent = 30;
    push_frames(150, 3);
    fork
      begin
        cycles(150);
        u_reg.write_reg(REG_TS_INC, 32'd777_777);
        settle_config();
        cycles(150);
        u_reg.write_reg(REG_TS_SEC, 32'h6000_0000);
        settle_config();
        cycles(150);
        u_reg.write_reg(REG_HDR_SPEC1, $urandom);
        settle_config();
        cycles(100);
        u_reg.write_reg(REG_HDR_FLAGS, $urandom);
        settle_config();
        u_reg.read_status();
      end
    join
    drain("time stamp", 200000);
    if (model.time_skips > 0)
      note($sformatf("%0d time stamp checks skipped between overlapping copies", model.time_skips));
    check_status_idle("end");
  endtask

  // R1 full ring with the ack held on an odd frame, and S1 second-lap resend
  task automatic test_ring();
    int unsigned hold;
    int unsigned total;
    int unsigned pushed;
    int low_run;
    longint start;
    longint accepted;
    longint ar;
    fc_frame f;
    int unsigned k;
    int unsigned gap;
    int unsigned base;
    longint rtos;
    localparam int unsigned GAP_SLOT = 59 * 128 + 40;
    localparam int unsigned WRAP_POSITION = 2 * 8192 - 100;
    cycle_limit = cycle + 400000;

    note("filling the ring while the cumulative ack holds on frame 1001");
    u_tcp.sack_enable = 0;
    u_store.set_fast();
    hold = ordinal_after(1001);
    u_tcp.drop_new[hold] = 1;
    total = hold + RING_FRAMES + 40;
    pushed = ordinal_after(0);
    low_run = 0;
    gap = 0;
    start = cycle;
    while (low_run < 300) begin
      @(posedge core_clk);

      // Lose one frame in group-start word 59 once the first slot is known
      if (gap == 0 && model.sof_count > hold + 8) begin
        gap = hold + (GAP_SLOT + RING_FRAMES - (model.slot_base + hold) % RING_FRAMES) % RING_FRAMES;
        u_tcp.drop_new[gap] = 1;
      end
      if (u_source.queued() < 200 && pushed < total) begin
        push_frames(400, 1);
        pushed += 400;
      end
      if (fc_rx_valid && !fc_rx_ready)
        low_run++;
      else
        low_run = 0;
      if (cycle - start > 200000)
        bench_fail($sformatf("ring never filled; %s", model.summary()));
    end
    if (model.live_frames() != RING_FRAMES)
      bench_fail($sformatf("fc_rx_ready held low with %0d frames live, expected the ring of %0d full",
                           model.live_frames(), RING_FRAMES));
    f = model.frame(model.sof_count - 1);
    note($sformatf("ring full: %0d frames live, newest frame %0d in slot %0d, held frame %0d in slot %0d",
                   model.live_frames(), f.ordinal, (model.slot_base + f.ordinal) % RING_FRAMES, hold,
                   (model.slot_base + hold) % RING_FRAMES));

    note("SACK past the held frame");
    cycles(100);
    f = model.frame(hold);
    u_store.first_ar_cycle.delete();
    inject_ack(model.isn + f.seq_rel, 1, {192'h0, block(f.end_rel(), model.frame(gap).seq_rel)}, 0, 1, accepted);
    wait_first_ar(f.slot, 20000, "R1", ar);
    note($sformatf("R1 resend: first read of slot %0d at %0d cycles after the ACK", f.slot, ar - accepted));
    u_tcp.sack_enable = 1;
    u_tcp.ack_dirty = 1;
    wait_frame_resent(f, 1, 20000, "R1");

    // The engine's own SACK now appends the hole of the frame lost in word 59
    wait_frame_resent(model.frame(gap), 1, 20000, "hole in group-start word 59");
    note($sformatf("frame %0d in slot %0d (group-start word 59) resent from SACK", gap, model.frame(gap).slot));
    drain("R1", 300000);
    note($sformatf("every credit returned in order to its port: %s", model.summary()));

    // Find second-lap holes through group-start words rewritten at the lap change
    note("second lap: scattered losses found several words back");
    u_tcp.deliver_delay = 3000;
    base = ordinal_after(0);
    for (int i = 0; i < 12; i++)
      u_tcp.drop_new[base + 40 + 45 * i + i % 4] = 1;
    push_frames(900, 1);
    drain("second-lap losses", 200000);
    for (int i = 0; i < 12; i++)
      if (model.frame(base + 40 + 45 * i + i % 4).resends == 0)
        bench_fail($sformatf("second-lap lost frame %0d was never resent", base + 40 + 45 * i + i % 4));
    u_tcp.deliver_delay = 24;

    note("second lap: resend whose writes are unanswered when the RTO arrives");
    k = ordinal_after(0);
    u_tcp.drop_new[k] = 1;
    u_tcp.rto_cycles = 300;
    u_store.b_hold_slot = (model.slot_base + k) % RING_FRAMES;
    u_store.b_hold_cycles = 3000;
    rtos = u_tcp.rtos_sent;
    u_source.add(1000, 7'($urandom), 0);
    start = cycle;
    while (u_tcp.rtos_sent == rtos) begin
      @(posedge core_clk);
      if (cycle - start > 20000)
        bench_fail("no RTO descriptor for the lost second-lap frame");
    end
    f = model.frame(k);
    if (f.writes_answered)
      bench_fail("scenario not reached: the writes were answered before the RTO");
    note($sformatf("RTO accepted with frame %0d (slot %0d) still waiting for its write responses", k, f.slot));
    wait_frame_resent(f, 1, 20000, "second lap");
    note($sformatf("resend carried frame %0d; its writes were answered at cycle %0d", k, f.last_b_cycle));
    u_store.b_hold_slot = -1;
    u_tcp.rto_cycles = 0;
    drain("second lap", 100000);

    // Lose a frame of the last group-start word before the position wraps after two laps, and a frame
    // and its first resend in the word before, so that the oldest live word is not the hole's. Stop the
    // engine's ACKs before the later loss, so that one descriptor reveals it while the newest frame is
    // past the wrap.
    note("loss just before the position wraps after two laps");
    base = ordinal_after(0);
    gap = base + (WRAP_POSITION + 2 * RING_FRAMES - (model.slot_base + base) % (2 * RING_FRAMES)) % (2 * RING_FRAMES);
    u_tcp.drop_new[gap] = 1;
    u_tcp.drop_new[gap - 150] = 1;
    u_tcp.drop_resend[gap - 150] = 1;
    start = cycle;
    while (ordinal_after(0) < gap + 500) begin
      @(posedge core_clk);
      if (u_source.queued() < 200)
        push_frames(400, 1);
      if (model.new_sent >= gap)
        u_tcp.ack_enable = 0;
      if (cycle - start > 100000)
        bench_fail($sformatf("wrap: frames not sent; %s", model.summary()));
    end
    wait_sent("wrap", 100000);
    cycles(100);
    f = model.frame(gap);
    u_store.first_ar_cycle.delete();
    inject_ack(model.isn + model.frame(gap - 150).seq_rel, 2,
               {128'h0, block(f.end_rel(), model.frame(gap + 20).end_rel()),
                block(model.frame(gap - 149).seq_rel, f.seq_rel)}, 0, 2, accepted);
    wait_first_ar(f.slot, 5000, "loss before the wrap", ar);
    note($sformatf("frame %0d: first read of slot %0d at %0d cycles after the ACK", gap, f.slot, ar - accepted));
    if (ar - accepted > 13 + QUEUE_TO_READ)
      bench_fail($sformatf("loss before the wrap: first read %0d cycles after the ACK, more than %0d", ar - accepted,
                           13 + QUEUE_TO_READ));
    wait_frame_resent(f, 1, 20000, "loss before the wrap");
    u_tcp.rto_cycles = 300;
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("wrap", 100000);
    u_tcp.rto_cycles = 0;

    // Fill the ring again with the ack held on the first frame of group 1 of a word, so that the new
    // lap has entered that word's group 0 only, then find a hole in the old lap's group 2
    note("ring full with the new lap in group 0 of the held frame's word");
    u_tcp.sack_enable = 0;
    base = ordinal_after(200);
    hold = base + (32 + 128 - (model.slot_base + base) % 128) % 128;
    k = hold + 40;
    u_tcp.drop_new[hold] = 1;
    u_tcp.drop_new[k] = 1;
    total = hold + RING_FRAMES + 40;
    pushed = ordinal_after(0);
    low_run = 0;
    start = cycle;
    while (low_run < 300) begin
      @(posedge core_clk);
      if (u_source.queued() < 200 && pushed < total) begin
        push_frames(400, 1);
        pushed += 400;
      end
      if (fc_rx_valid && !fc_rx_ready)
        low_run++;
      else
        low_run = 0;
      if (cycle - start > 200000)
        bench_fail($sformatf("second fill: ring never filled; %s", model.summary()));
    end
    f = model.frame(model.sof_count - 1);
    note($sformatf("ring full: newest frame %0d in slot %0d, held frame %0d in slot %0d, lost frame %0d in slot %0d",
                   f.ordinal, (model.slot_base + f.ordinal) % RING_FRAMES, hold, (model.slot_base + hold) % RING_FRAMES,
                   k, (model.slot_base + k) % RING_FRAMES));
    u_tcp.ack_enable = 0;
    cycles(100);

    // Reveal the held frame's hole, then the lost frame's alone with the lookup idle
    f = model.frame(hold);
    inject_ack(model.isn + f.seq_rel, 1, {192'h0, block(f.end_rel(), model.frame(k).seq_rel)}, 0, 3, accepted);
    wait_frame_resent(f, 1, 20000, "held frame of the second fill");
    cycles(200);
    f = model.frame(k);
    u_store.first_ar_cycle.delete();
    inject_ack(model.isn + model.frame(hold).seq_rel, 2, {128'h0, block(f.end_rel(), u_tcp.new_end),
               block(model.frame(hold).end_rel(), f.seq_rel)}, 0, 4, accepted);
    wait_first_ar(f.slot, 5000, "old-lap hole in a word that the new lap entered", ar);
    note($sformatf("frame %0d of the old lap: first read of slot %0d at %0d cycles after the ACK", k, f.slot, ar - accepted));
    if (ar - accepted > 13 + QUEUE_TO_READ)
      bench_fail($sformatf("old-lap hole in a word that the new lap entered: first read %0d cycles after the ACK, more than %0d",
                           ar - accepted, 13 + QUEUE_TO_READ));
    wait_frame_resent(f, 1, 20000, "old-lap hole in a word that the new lap entered");
    u_tcp.ack_enable = 1;
    u_tcp.sack_enable = 1;
    u_tcp.ack_dirty = 1;
    drain("second fill", 300000);
  endtask

  // R2 loss 40 MB after a SACK episode
  task automatic test_far_ack();
    int unsigned k;
    int unsigned episode_high;
    int unsigned target;
    int unsigned next_report;
    longint start;
    cycle_limit = cycle + 3500000;
    stall_limit = 60000;

    note("SACK episode");
    u_tcp.window = 4 * 1024 * 1024;
    u_tcp.ack_step = 2 * 1024 * 1024;
    u_store.set_fast();
    k = ordinal_after(40);
    u_tcp.drop_new[k] = 1;
    push_frames(120, 2);
    drain("episode", 200000);
    episode_high = model.high_sacked;
    note($sformatf("episode over: highest SACKed byte %h", model.isn + episode_high));

    note("cumulative ack advanced in 2 MB steps to 40 MB");
    target = model.next_seq_rel + 40 * 1000 * 1000;
    next_report = model.una + 8 * 1024 * 1024;
    start = cycle;
    while (model.una < target) begin
      poll();
      if (u_source.queued() < 96 && model.next_seq_rel < target + 4 * MAX_WIRE_BYTES)
        push_frames(128, 2);
      if (model.una >= next_report) begin
        note($sformatf("snd_una %0d MB past the episode", (model.una - episode_high) / (1024 * 1024)));
        next_report += 8 * 1024 * 1024;
      end
      if (u_source.idle() && model.drained() && model.una < target)
        push_frames(1, 2);
      if (cycle - start > 3200000)
        bench_fail($sformatf("40 MB not reached; %s", model.summary()));
    end

    note("a loss 40 MB past the episode");
    k = ordinal_after(2);
    u_tcp.drop_new[k] = 1;
    push_frames(24, 2);
    start = cycle;
    while (!frame_resent(k)) begin
      poll();
      if (cycle - start > 200000)
        bench_fail($sformatf("R2: frame %0d lost 40 MB after the episode was never resent; %s", k, model.summary()));
    end
    note($sformatf("hole at %h created and resent, %0d bytes above the episode's highest SACKed byte",
                   model.isn + model.frame(k).seq_rel, model.frame(k).seq_rel - episode_high));
    drain("R2", 200000);
  endtask

  // Full scoreboard

  int sb_tag;
  initial sb_tag = 6000;

  function automatic string ordinals(int unsigned list[$]);
    string text;
    text = "";
    foreach (list[i])
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", list[i])};
    return (list.size() == 0) ? "none" : text;
  endfunction

  // Wait for exactly the listed resends, in this order, then for any that should not come
  task automatic expect_resends(string what, int unsigned want[$], longint limit);
    longint start;
    bit same;
    start = cycle;
    while (model.resend_log.size() < want.size() && cycle - start <= limit)
      @(posedge core_clk);
    cycles(300);
    same = model.resend_log.size() == want.size();
    foreach (want[i])
      if (same && model.resend_log[i] != want[i])
        same = 0;
    if (!same)
      bench_fail($sformatf("%s: resent frames %s, expected %s", what, ordinals(model.resend_log), ordinals(want)));
    model.resend_log.delete();
  endtask

  // Send one descriptor of up to four blocks, each SACKing one whole frame, and wait for its acceptance
  task automatic sack_frames(bit [31:0] cum, int unsigned sacked[$], output longint accepted);
    bit [255:0] sack;
    sack = '0;
    foreach (sacked[k])
      sack[64 * k +: 64] = block(model.frame(sacked[k]).seq_rel, model.frame(sacked[k]).end_rel());
    inject_ack(cum, sacked.size(), sack, 0, sb_tag++, accepted);
  endtask

  // R3 with every entry in use: one lost frame a hole, then one hole more
  task automatic full_scoreboard();
    int unsigned base;
    int unsigned lost[$];
    int unsigned kept[$];
    int unsigned want[$];
    int unsigned blocks[$];
    int extended;
    bit [31:0] cum;
    longint accepted;

    note($sformatf("scoreboard filled with %0d holes, then one more", SB_ENTRIES));
    u_tcp.ack_enable = 0;
    u_store.set_fast();
    base = ordinal_after(0);
    for (int i = 0; i <= SB_ENTRIES; i++) begin
      lost.push_back(base + 1 + 2 * i);
      kept.push_back(base + 2 + 2 * i);
      u_tcp.drop_new[base + 1 + 2 * i] = 1;
    end
    for (int i = 0; i < 2 * SB_ENTRIES + 6; i++)
      u_source.add(MIN_FRAME, 7'($urandom), 0);
    wait_sent("full scoreboard", 50000);
    cycles(60);
    if (model.holes.size() != 0)
      bench_fail($sformatf("full scoreboard: %0d holes open before the phase", model.holes.size()));
    model.resend_log.delete();

    // Open four holes a descriptor
    extended = model.extensions;
    cum = model.isn + model.frame(lost[0]).seq_rel;
    for (int d = 0; d < SB_ENTRIES / 4; d++) begin
      blocks.delete();
      want.delete();
      for (int k = 0; k < 4; k++) begin
        blocks.push_back(kept[4 * d + k]);
        want.push_back(lost[4 * d + k]);
      end
      sack_frames(cum, blocks, accepted);
      expect_resends($sformatf("full scoreboard, holes %0d to %0d", 4 * d + 1, 4 * d + 4), want, 5000);
    end
    if (model.holes.size() != SB_ENTRIES || model.extensions != extended)
      bench_fail($sformatf("full scoreboard: the model holds %0d holes and extended %0d", model.holes.size(),
                           model.extensions - extended));
    note($sformatf("%0d holes open, each frame resent once, the last hole new", SB_ENTRIES));

    // Offer one hole more. The idle lookup takes it at once as the lowest new hole, then the
    // highest hole is extended over the SACKed frame to it and walked again.
    blocks = '{kept[SB_ENTRIES]};
    want = '{lost[SB_ENTRIES], lost[SB_ENTRIES - 1], kept[SB_ENTRIES - 1], lost[SB_ENTRIES]};
    sack_frames(cum, blocks, accepted);
    expect_resends("full scoreboard, one hole more", want, 5000);
    if (model.extensions != extended + 1)
      bench_fail("full scoreboard: the model did not extend the highest hole");
    note($sformatf("hole %0d resent from the lookup, then the highest hole extended and walked again: frames %s resent",
                   SB_ENTRIES + 1, ordinals(want)));
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("full scoreboard", 50000);
  endtask

  // Full scoreboard built from split pieces. The highest piece lands in entry 24 above the hole in
  // entry 5, and the last free entry goes to a split that follows a descriptor without blocks.
  task automatic full_scoreboard_splits();
    int unsigned pos;
    int unsigned head_lost[24];
    int unsigned middle[24];
    int unsigned tail_lost[24];
    int unsigned sacked[24];
    int unsigned extra_middle;
    int unsigned extra_lost;
    int unsigned last_lost;
    int unsigned last_sacked;
    int unsigned want[$];
    int unsigned blocks[$];
    int kept_before;
    bit [31:0] cum;
    longint accepted;
    longint first;

    note("scoreboard filled with split pieces, the highest from a split, then one more hole");
    u_tcp.ack_enable = 0;
    u_store.set_fast();

    // Lay out holes of a lost, a received and a lost frame, each closed by a received frame.
    // The last hole holds one more received and lost pair.
    pos = ordinal_after(1);
    for (int i = 0; i < 24; i++) begin
      head_lost[i] = pos;
      middle[i] = pos + 1;
      tail_lost[i] = pos + 2;
      pos += 3;
      if (i == 23) begin
        extra_middle = pos;
        extra_lost = pos + 1;
        pos += 2;
      end
      sacked[i] = pos;
      pos++;
      u_tcp.drop_new[head_lost[i]] = 1;
      u_tcp.drop_new[tail_lost[i]] = 1;
    end
    u_tcp.drop_new[extra_lost] = 1;
    last_lost = pos;
    last_sacked = pos + 1;
    u_tcp.drop_new[last_lost] = 1;
    while (ordinal_after(0) < last_sacked + 3)
      u_source.add(MIN_FRAME, 7'($urandom), 0);
    wait_sent("split pieces", 50000);
    cycles(60);
    if (model.holes.size() != 0)
      bench_fail($sformatf("split pieces: %0d holes open before the phase", model.holes.size()));
    model.resend_log.delete();

    // Open the 24 holes, four a descriptor
    cum = model.isn + model.frame(head_lost[0]).seq_rel;
    for (int d = 0; d < 6; d++) begin
      blocks.delete();
      want.delete();
      for (int k = 4 * d; k < 4 * d + 4; k++) begin
        blocks.push_back(sacked[k]);
        want.push_back(head_lost[k]);
        want.push_back(middle[k]);
        want.push_back(tail_lost[k]);
        if (k == 23) begin
          want.push_back(extra_middle);
          want.push_back(extra_lost);
        end
      end
      sack_frames(cum, blocks, accepted);
      expect_resends($sformatf("split pieces, holes %0d to %0d", 4 * d + 1, 4 * d + 4), want, 5000);
    end

    // Split the highest hole, then holes 1 to 14, with nothing resent
    want.delete();
    blocks = '{middle[23]};
    sack_frames(cum, blocks, accepted);
    expect_resends("split pieces, split of the highest hole", want, 5000);
    for (int d = 0; d < 4; d++) begin
      blocks.delete();
      for (int k = 4 * d; k < 4 * d + 4 && k < 14; k++)
        blocks.push_back(middle[k]);
      sack_frames(cum, blocks, accepted);
    end
    expect_resends("split pieces, splits of the lower holes", want, 5000);
    if (model.holes.size() != SB_ENTRIES - 1)
      bench_fail($sformatf("split pieces: the model holds %0d holes, expected %0d", model.holes.size(), SB_ENTRIES - 1));

    // Send a descriptor without blocks, then two splits three cycles later. The first split takes
    // the last free entry, so the second must keep the highest hole whole.
    kept_before = model.splits_kept;
    u_tcp.push_ack(cum, 0, '0, 0, sb_tag);
    u_tcp.push_ack_after(3, cum, 2, {128'h0, block(model.frame(extra_middle).seq_rel, model.frame(extra_middle).end_rel()),
                                     block(model.frame(middle[14]).seq_rel, model.frame(middle[14]).end_rel())}, 0, sb_tag + 1);
    while (!u_tcp.inject_accept.exists(sb_tag + 1))
      @(posedge core_clk);
    first = u_tcp.inject_accept[sb_tag];
    accepted = u_tcp.inject_accept[sb_tag + 1];
    sb_tag += 2;
    if (accepted - first != 3)
      bench_fail($sformatf("split pieces: scenario not reached, the splits came %0d cycles after the empty descriptor",
                           accepted - first));
    expect_resends("split pieces, last free entry", want, 5000);
    if (model.holes.size() != SB_ENTRIES || model.splits_kept != kept_before + 1)
      bench_fail($sformatf("split pieces: the model holds %0d holes and kept %0d splits whole", model.holes.size(),
                           model.splits_kept - kept_before));

    // Offer one hole more, which the highest hole, still whole, must take in
    blocks = '{last_sacked};
    want = '{last_lost, tail_lost[23], extra_middle, extra_lost, sacked[23], last_lost};
    sack_frames(cum, blocks, accepted);
    expect_resends("split pieces, one hole more", want, 5000);
    note($sformatf("the highest hole, a split piece kept whole, extended and walked again: frames %s resent",
                   ordinals(want)));
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("split pieces", 50000);
  endtask

  // R3 scattered losses and S4 byte-range losses
  task automatic test_losses();
    int unsigned base;
    int unsigned lost[$];
    int unsigned start_rel;
    int unsigned starts[$];
    int unsigned pos;
    int count;
    int frames;
    int extensions;
    cycle_limit = cycle + 800000;
    u_tcp.window = 1024 * 1024;
    u_store.set_random(90, 8, 12, 5);

    // Keep every loss of the burst open at once with a long round trip
    u_tcp.deliver_delay = 4000;
    for (int round = 0; round < 2; round++) begin
      count = round == 0 ? 13 : 60;
      frames = round == 0 ? 160 : 360;
      note($sformatf("%0d scattered losses among %0d frames", count, frames));
      base = ordinal_after(0);
      lost.delete();
      while (lost.size() < count) begin
        int unsigned pick;
        pick = base + 1 + $urandom % (frames - 2);
        if (!u_tcp.drop_new.exists(pick) && !u_tcp.drop_new.exists(pick - 1) && !u_tcp.drop_new.exists(pick + 1)) begin
          u_tcp.drop_new[pick] = 1;
          lost.push_back(pick);
        end
      end
      model.holes_peak = 0;
      extensions = model.extensions;
      push_frames(frames, 3);
      drain("scattered losses", 400000);
      foreach (lost[i])
        if (model.frame(lost[i]).resends == 0)
          bench_fail($sformatf("lost frame %0d was never resent", lost[i]));
      if (model.holes_peak < (count < SB_ENTRIES ? count : SB_ENTRIES))
        bench_fail($sformatf("scenario not reached: at most %0d holes open at once, expected %0d", model.holes_peak, count));
      if (count > SB_ENTRIES && model.extensions == extensions)
        bench_fail($sformatf("scenario not reached: %0d losses never filled the %0d entries", count, SB_ENTRIES));
      note($sformatf("every lost frame resent; %0d holes were open at once, %0d appends extended the highest hole",
                     model.holes_peak, model.extensions - extensions));
    end
    u_tcp.deliver_delay = 24;

    note("byte-range losses across frame boundaries, one starting inside an FCIP header");
    start_rel = model.next_seq_rel;
    base = ordinal_after(0);
    pos = start_rel;
    starts.delete();
    for (int i = 0; i < 150; i++) begin
      int unsigned len;
      len = short_length();
      starts.push_back(pos);
      u_source.add(len, 7'($urandom), 0);
      pos += HEADER_BYTES + len;
    end
    for (int i = 0; i < 10; i++) begin
      int unsigned from;
      from = start_rel + 200 + $urandom % (pos - start_rel - 6000);
      u_tcp.drop_bytes(from, from + 50 + $urandom % 2000);
    end
    u_tcp.drop_bytes(starts[75] + 10, starts[75] + 200);
    drain("byte-range losses", 400000);
    if (model.frame(base + 75).resends == 0)
      bench_fail("the frame whose header lost bytes 10 onwards was never resent");
    note("partial header loss repaired by a whole-frame resend");

    // Resend runs of seven-beat frames while the stream and the read data stall
    note("runs of three seven-beat frames resent against back-pressure");
    u_tcp.ready_percent = 50;
    u_store.set_random(80, 8, 12, 40);
    base = ordinal_after(0);
    for (int i = 0; i < 160; i++)
      u_source.add(72 + 4 * ($urandom % 4), 7'($urandom), 0);
    for (int i = 4; i < 150; i += 6)
      for (int j = 0; j < 3; j++)
        u_tcp.drop_new[base + i + j] = 1;
    drain("seven-beat resends", 200000);
    u_tcp.ready_percent = 100;
    note("every seven-beat resend carried its own sequence number");

    u_tcp.deliver_delay = 24;
    u_store.set_random(90, 8, 12, 5);
    full_scoreboard();
    full_scoreboard_splits();
  endtask

  // R4 and S3 recovery by the retransmission timeout
  task automatic test_timeout();
    int unsigned k;
    int unsigned base;
    int unsigned cut;
    longint accepted;
    longint start;
    bit [31:0] value_una;
    bit [31:0] value_nxt;
    cycle_limit = cycle + 600000;
    u_tcp.rto_cycles = 1500;
    u_store.set_random(90, 8, 12, 5);

    note("a frame and its first resend lost");
    k = ordinal_after(20);
    u_tcp.drop_new[k] = 1;
    u_tcp.drop_resend[k] = 1;
    push_frames(60, 3);
    drain("lost resend", 200000);
    if (model.frame(k).resends < 2 || u_tcp.rtos_sent == 0)
      bench_fail("the lost resend was not repaired by an RTO");
    cycles(int'(model.status_window) + 16);
    u_reg.read_reg(REG_STAT_SND_UNA, value_una);
    u_reg.read_reg(REG_STAT_SND_NXT, value_nxt);
    if (value_una != value_nxt)
      bench_fail($sformatf("STAT_SND_UNA %h differs from STAT_SND_NXT %h after recovery", value_una, value_nxt));
    note($sformatf("cum = snd_nxt = %h, %0d credits", value_una, model.credit_count));

    note("the last frame before idle lost");
    push_frames(39, 3);
    k = ordinal_after(0);
    u_tcp.drop_new[k] = 1;
    push_frames(1, 3);
    drain("lost last frame", 200000);
    if (model.frame(k).resends == 0)
      bench_fail("the last frame was never resent");
    check_status_idle("lost last frame");

    note("a receiver that discards data it has SACKed");
    k = ordinal_after(10);
    u_tcp.drop_new[k] = 1;
    u_tcp.drop_resend[k] = 1;
    push_frames(40, 3);
    start = cycle;
    while (!frame_resent(k)) begin
      @(posedge core_clk);
      if (cycle - start > 100000)
        bench_fail("no first resend before reneging");
    end
    cycles(100);
    u_tcp.renege();
    note("receiver reneged on everything above the cumulative ack");
    drain("reneging", 200000);
    if (model.frame(k + 1).resends == 0)
      bench_fail("frames above the cumulative ack were not resent after the RTO");
    check_status_idle("reneging");

    // Keep the lookup busy on a long RTO walk so that a new hole stays unwalked
    note("hole trimmed by the cumulative ack and cut by a block 16 bytes above it");
    u_tcp.rto_cycles = 0;
    u_tcp.ack_enable = 0;
    u_store.set_fast();
    base = ordinal_after(0);
    push_frames(700, 1);
    wait_sent("cut set-up", 100000);
    cycles(100);
    u_store.ar_hold = 1;
    inject_ack(model.isn + model.una, 0, '0, 1, 3000, accepted);
    cycles(100);
    k = ordinal_after(0);
    push_frames(16, 1);
    wait_sent("cut set-up", 100000);
    cycles(60);

    // Occupy the lookup's input with the hole of frame k, then append the hole of frames k + 2 to
    // k + 7 and move the ack into it
    cut = model.frame(k + 4).seq_rel;
    if (cut[4])
      cut += 16;
    u_tcp.push_ack(model.isn + model.frame(base).seq_rel, 1,
                   {192'h0, block(model.frame(k + 1).seq_rel, model.frame(k + 1).end_rel())}, 0, 3001);
    u_tcp.push_ack(model.isn + model.frame(base).seq_rel, 1,
                   {192'h0, block(model.frame(k + 8).seq_rel, model.frame(k + 12).end_rel())}, 0, 3002);
    u_tcp.push_ack(model.isn + cut, 1, {192'h0, block(cut + 16, model.frame(k + 12).end_rel())}, 0, 3003);
    while (!u_tcp.inject_accept.exists(3003))
      @(posedge core_clk);
    cycles(100);
    u_store.ar_hold = 0;
    wait_frame_resent(model.frame(k + 4), 1, 20000, "bytes left below a block 16 bytes above the ack");
    note($sformatf("frame %0d resent for the 16 bytes at %h left below the block", k + 4, model.isn + cut));
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("cut by a block", 200000);
  endtask

  // R5, S2 tight window, and MERGE_LIMIT
  task automatic test_window();
    int unsigned k;
    int unsigned base;
    cycle_limit = cycle + 800000;

    note("window of 24 KB, far smaller than the ring, with one loss");
    u_tcp.window = 24 * 1024;
    u_tcp.ready_percent = 90;
    u_tcp.new_ok_low_percent = 5;

    // Start with the window empty, so that it fills long before the SACK of the loss returns
    u_tcp.deliver_delay = 2500;
    push_frames(20, 0);
    drain("small window", 300000);
    k = ordinal_after(0);
    u_tcp.drop_new[k] = 1;
    push_frames(180, 0);
    drain("small window", 300000);
    if (!resend_past_waiting)
      bench_fail("no resend left while a new frame waited for the window");
    note("the resend left while new frames waited for window room");

    note("window room of 2,176 + 64 bytes: short frames next to maximum frames");
    u_tcp.window = MAX_WIRE_BYTES + 64;
    u_tcp.ready_percent = 100;
    u_tcp.new_ok_low_percent = 0;
    u_tcp.deliver_delay = 16;
    for (int i = 0; i < 12; i++) begin
      u_source.add(MIN_FRAME, 7'($urandom), 0);
      u_source.add(MAX_FRAME, 7'($urandom), 0);
      if (i % 3 == 1)
        u_source.add(MIN_FRAME, 7'($urandom), 0);
    end
    drain("tight window", 200000);
    u_tcp.rto_cycles = 2000;
    k = ordinal_after(1);
    u_tcp.drop_new[k] = 1;
    for (int i = 0; i < 4; i++) begin
      u_source.add(MIN_FRAME, 7'($urandom), 0);
      u_source.add(MAX_FRAME, 7'($urandom), 0);
    end
    drain("tight window with a loss", 200000);
    u_tcp.rto_cycles = 0;
    note("no frame started without room, and no deadlock");

    for (int limit = 0; limit < 3; limit += 2) begin
      note($sformatf("MERGE_LIMIT %0d with 30 resends and new frames waiting", limit));
      u_reg.write_reg(REG_MERGE_LIMIT, limit);
      settle_config();
      u_tcp.window = 64'd1 << 30;
      u_tcp.deliver_delay = 24;
      u_tcp.ack_enable = 0;
      base = ordinal_after(0);
      for (int i = 10; i < 40; i++)
        u_tcp.drop_new[base + i] = 1;
      push_frames(50, 3);
      wait_sent("merge", 100000);
      cycles(50);
      push_frames(120, 3);
      u_tcp.ack_enable = 1;
      drain("merge", 300000);
    end
    u_reg.write_reg(REG_MERGE_LIMIT, 4);
    settle_config();
  endtask

  // Hold a descriptor valid across the reset, so that one waits in the first cycle after release
  task automatic core_reset_with_access(int length, string what);
    fork
      core_reset(length);
      begin
        cycles(1);
        u_tcp.push_ack(model.isn, 0, '0, 0, -1);
      end
    join
    expect_core_ready(what);
  endtask

  // R9, R11 and each reset alone in mid-traffic
  task automatic test_core_reset();
    config_t c;
    int unsigned k;
    longint start;
    bit [31:0] data;
    bit done;
    cycle_limit = cycle + 800000;
    u_store.set_random(85, 10, 16, 5);

    for (int writes = 0; writes < 3; writes++) begin
      if (writes == 1)
        u_reg.write_reg(REG_HDR_SPEC0, $urandom);
      if (writes == 2)
        u_reg.write_reg(REG_ISN, 32'hFFFF_FF00 + 4 * ($urandom % 16));
      settle_config();
      note($sformatf("core reset in mid-traffic, %0d register writes since the register reset", u_reg.writes_since_reset));
      k = ordinal_after(10);
      u_tcp.drop_new[k] = 1;
      push_frames(150, 3);
      cycles(500 + $urandom % 400);
      core_reset_with_access(4, "core reset");
      drain("after core reset", 300000);
      for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
        u_reg.check_reg(10'(a));
      note($sformatf("first frame after the reset at ISN %h with the header from the registers", model.isn));
    end

    note("core reset with an AW accepted and W beats owed");
    u_store.w_hold = 1;
    push_frames(20, 2);
    start = cycle;
    while (!u_store.write_owed()) begin
      @(posedge core_clk);
      if (cycle - start > 5000)
        bench_fail("scenario not reached: no AW accepted with W beats owed");
    end
    cycles(10);
    core_reset_with_access(4, "reset with W owed");
    u_store.w_hold = 0;
    k = ordinal_after(5);
    u_tcp.drop_new[k] = 1;
    push_frames(30, 3);
    drain("after reset with W owed", 200000);

    note("core reset with R beats outstanding");
    u_store.r_hold = 1;
    k = ordinal_after(3);
    u_tcp.drop_new[k] = 1;
    push_frames(20, 3);
    start = cycle;
    while (!u_store.read_outstanding()) begin
      @(posedge core_clk);
      if (cycle - start > 20000)
        bench_fail("scenario not reached: no read outstanding");
    end
    cycles(20);
    core_reset_with_access(4, "reset with R owed");
    u_store.r_hold = 0;
    k = ordinal_after(5);
    u_tcp.drop_new[k] = 1;
    push_frames(30, 3);
    drain("after reset with R owed", 200000);

    note("register reset alone in mid-traffic");
    c = config_defaults();
    c.hdr_spec0 = $urandom;
    c.hdr_spec1 = $urandom;
    c.hdr_flags = 32'h15;
    c.ts_inc = 5;
    u_reg.write_config(c);
    settle_config();
    push_frames(200, 3);
    cycles(300);
    reg_reset(4);
    u_reg.access(0, REG_ID, 0, 1, data, done);
    if (!done)
      bench_fail("the access in the first cycle after the register reset did not complete");
    note("access in the first cycle after release answered from the third edge");
    for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
      u_reg.check_reg(10'(a));
    u_reg.read_status();
    drain("after register reset", 300000);
    note("frames kept the configuration copy the core held");

    note("status read in the first cycle after a register reset, traffic running");
    push_frames(120, 3);
    for (int i = 0; i < 8; i++) begin
      cycles(100 + $urandom % 300);
      reg_reset(4);
      u_reg.access(0, REG_STAT_FRAMES_IN + 10'(4 * (i % 2)), 0, 1, data, done);
      if (!done)
        bench_fail("the status read in the first cycle after the register reset did not complete");
    end
    drain("status after register resets", 300000);
    note("each status read returned its default or a snapshot");

    note("configuration rewritten after the register reset");
    c.hdr_spec0 = $urandom;
    c.hdr_proto = $urandom;
    c.ts_sec = 32'h0000_0042;
    u_reg.write_config(c);
    settle_config();
    push_frames(50, 3);
    drain("rewritten configuration", 200000);
    check_status_idle("core reset");
  endtask

  // R10, both resets together, and resets across a configuration copy
  task automatic test_reset_phase();
    config_t c;
    int unsigned k;
    bit [31:0] data;
    bit done;
    cycle_limit = cycle + 900000;

    note("core resets at random phases with valid high");
    u_store.set_random(70, 30, 40, 20);
    for (int i = 0; i < 10; i++) begin
      k = ordinal_after(5 + $urandom % 20);
      u_tcp.drop_new[k] = 1;
      push_frames(60, 3);
      cycles(100 + $urandom % 600);
      core_reset_with_access(4 + ((i % 3 == 0) ? $urandom % 8 : 0), "random-phase core reset");
      drain("random-phase core reset", 200000);
    end

    note("register resets at random phases with a request pending");
    for (int i = 0; i < 5; i++) begin
      fork
        begin
          u_reg.access(0, REG_HDR_SPEC0, 0, 0, data, done);
        end
        begin
          #(real'($urandom % 4000) / 1000.0);
          reg_reset(4);
          u_reg.access(0, REG_ID, 0, 1, data, done);
          if (!done)
            bench_fail("access in the first cycle after the register reset did not complete");
        end
      join
      c = config_defaults();
      c.hdr_spec0 = $urandom;
      u_reg.write_config(c);
      settle_config();
      push_frames(20, 3);
      drain("random-phase register reset", 100000);
    end

    note("both resets together at their minimum length from a random state");
    for (int i = 0; i < 6; i++) begin
      k = ordinal_after(5);
      u_tcp.drop_new[k] = 1;
      push_frames(80, 3);
      cycles(200 + $urandom % 700);
      fork
        begin
          if (i % 2)
            #(real'($urandom % 12000) / 1000.0);
          core_reset(4);
        end
        begin
          if (!(i % 2))
            #(real'($urandom % 12000) / 1000.0);
          reg_reset(4);
          u_reg.access(0, REG_ID, 0, 1, data, done);
        end
      join
      expect_core_ready("both resets");
      for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
        u_reg.check_reg(10'(a));
      drain("both resets", 200000);
    end

    note("a core reset in each cycle of a configuration copy");
    for (int d = 0; d <= copy_bound() + 4; d++) begin
      fork
        u_reg.write_reg(REG_HDR_SPEC0, $urandom);
      join_none
      @(posedge cfg_ack);
      repeat (d) @(posedge core_clk);
      core_reset(4);
      wait (!u_reg.busy);
      expect_core_ready("core reset in the copy");
      push_frames(2, 1);
      drain("core reset in the copy", 50000);
    end

    note("a register reset in each cycle of a configuration copy");
    for (int d = 0; d < 16; d++) begin
      fork
        u_reg.write_reg(REG_HDR_SPEC1, $urandom);
      join_none
      @(posedge cfg_ack);
      repeat (d) @(posedge reg_clk);
      reg_reset(4);
      wait (!u_reg.busy);
      push_frames(2, 1);
      drain("register reset in the copy", 50000);
      c = config_defaults();
      c.hdr_spec1 = $urandom;
      u_reg.write_config(c);
      settle_config();
      push_frames(2, 1);
      drain("configuration after the register reset", 50000);
    end
    check_status_idle("reset phases");
  endtask

  // Random traffic with every knob moving
  task automatic test_stress();
    config_t c;
    int unsigned k;
    cycle_limit = cycle + 1500000;

    c = config_defaults();
    c.isn = $urandom;
    c.hdr_proto = $urandom;
    c.hdr_spec0 = $urandom;
    c.hdr_spec1 = $urandom;
    c.hdr_flags = $urandom;
    c.merge_limit = $urandom % 6;
    c.ts_inc = $urandom % 100000;
    c.fs_base = $urandom;
    u_reg.write_config(c);
    settle_config();
    core_reset(4);
    expect_core_ready("stress start");

    for (int round = 0; round < 6; round++) begin
      note($sformatf("round %0d", round));
      u_source.gap_percent = $urandom % 15;
      u_source.crc_error_percent = 5;
      u_tcp.ready_percent = 70 + $urandom % 31;
      u_tcp.new_ok_low_percent = $urandom % 4;
      u_tcp.window = 16 * 1024 + $urandom % (1024 * 1024);
      u_tcp.deliver_delay = 10 + $urandom % 70;
      u_tcp.new_loss_permille = 15;
      u_tcp.resend_loss_permille = 30;
      u_tcp.rto_cycles = 4000;
      u_store.set_random(60 + $urandom % 41, 10 + $urandom % 50, 10 + $urandom % 50, $urandom % 15);
      if (round == 1)
        u_store.b_errors_pending = 2;
      push_frames(150, round % 2 ? 0 : 4);
      for (int i = 0; i < 3; i++) begin
        int unsigned from;
        from = model.next_seq_rel + 1000 + $urandom % 60000;
        u_tcp.drop_bytes(from, from + 20 + $urandom % 1500);
      end
      fork
        begin
          cycles(200 + $urandom % 400);
          u_reg.read_status();
          if (round == 2) begin
            u_reg.write_reg(REG_HDR_SPEC0, $urandom);
            settle_config();
          end
          if (round == 3) begin
            cycles(300);
            u_tcp.renege();
          end
          if (round == 4) begin
            cycles($urandom % 500);
            core_reset_with_access(4, "stress core reset");
          end
          if (round == 5) begin
            cycles($urandom % 500);
            reg_reset(4);
            c.hdr_spec1 = $urandom;
            u_reg.write_config(c);
            settle_config();
          end
        end
      join
      drain("stress round", 600000);
    end
    u_tcp.new_loss_permille = 0;
    u_tcp.resend_loss_permille = 0;
    check_status_idle("stress");
  endtask

  // Sustained workload and the throughput and latency figures
  task automatic test_workload();
    int unsigned o;
    int unsigned b2;
    longint span;
    longint accepted;
    longint ar;
    longint worst;
    longint first;
    longint last;
    fc_frame f;
    fc_frame c0;
    bit [255:0] sack;
    real resend_rate;
    real rate;
    cycle_limit = cycle + 900000;

    note("new frames only: 600 frames, a quarter of 36 bytes, a quarter of 2,148, the rest uniform");
    u_store.set_fast();
    cycles(50);
    u_tcp.measure_start();
    push_frames(600, 0);
    wait_sent("new-only phase", 200000);
    span = u_tcp.last_new_eof - u_tcp.first_new_sof + 1;
    note($sformatf("%0d new beats in %0d cycles", u_tcp.phase_new_beats, span));
    $display("FIGURE new_beats_per_cycle %s", ratio(u_tcp.phase_new_beats, span));
    drain("new-only phase", 100000);

    note("resends only: 250 frames of a 300-frame burst lost, fc_rx idle");
    u_tcp.ack_enable = 0;
    o = ordinal_after(0);
    for (int i = 25; i < 275; i++)
      u_tcp.drop_new[o + i] = 1;
    push_frames(300, 0);
    wait_sent("resend phase", 200000);
    cycles(100);
    u_tcp.measure_start();
    u_tcp.ack_enable = 1;
    for (int i = 25; i < 275; i++)
      wait_frame_resent(model.frame(o + i), 1, 200000, "resend phase");
    span = u_tcp.last_resend_eof - u_tcp.first_resend_sof + 1;
    note($sformatf("%0d resend beats in %0d cycles", u_tcp.phase_resend_beats, span));
    resend_rate = real'(u_tcp.phase_resend_beats) / real'(span);
    drain("resend phase", 100000);

    // Resend minimum-size frames against the slowest reads
    // The figure is the lowest of the three phases, since the rate must hold for every frame length
    // at a read latency of 30 to 60 cycles.
    for (int latency = 30; latency <= 60; latency += 30) begin
      note($sformatf("resends only: 250 frames of 36 bytes of a 300-frame burst lost, reads answered after %0d cycles", latency));
      u_store.r_latency_min = latency;
      u_store.r_latency_max = latency;
      u_tcp.ack_enable = 0;
      o = ordinal_after(0);
      for (int i = 25; i < 275; i++)
        u_tcp.drop_new[o + i] = 1;
      push_frames(300, 1);
      wait_sent("short resend phase", 200000);
      cycles(100);
      u_tcp.measure_start();
      u_tcp.ack_enable = 1;
      for (int i = 25; i < 275; i++)
        wait_frame_resent(model.frame(o + i), 1, 200000, "short resend phase");
      span = u_tcp.last_resend_eof - u_tcp.first_resend_sof + 1;
      rate = real'(u_tcp.phase_resend_beats) / real'(span);
      note($sformatf("%0d resend beats in %0d cycles (%0.4f)", u_tcp.phase_resend_beats, span, rate));
      if (rate < resend_rate)
        resend_rate = rate;
      drain("short resend phase", 100000);
    end
    u_store.set_fast();
    $display("FIGURE resend_beats_per_cycle %0.4f", resend_rate);

    note("mixed: new frames with 2% losses, back-pressure and frame store latency");
    u_tcp.new_loss_permille = 20;
    u_tcp.rto_cycles = 3000;
    u_tcp.ready_percent = 95;
    u_store.set_random(95, 8, 12, 5);
    u_tcp.measure_start();
    push_frames(600, 0);
    wait_sent("mixed phase", 300000);

    // Count both kinds of beats while new frames still flow
    first = u_tcp.first_new_sof;
    last = u_tcp.last_new_eof;
    span = last - first + 1;
    $display("FIGURE mixed_beats_per_cycle %s", ratio(u_tcp.phase_new_beats + u_tcp.phase_resend_beats, span));
    note($sformatf("mixed phase: %0d new and %0d resend beats in %0d cycles", u_tcp.phase_new_beats,
                   u_tcp.phase_resend_beats, span));
    drain("mixed phase", 200000);
    u_tcp.new_loss_permille = 0;
    u_tcp.rto_cycles = 0;
    u_tcp.ready_percent = 100;
    u_store.set_fast();

    note("back-to-back four-block ACKs");
    u_tcp.ack_enable = 0;
    o = ordinal_after(0);
    u_tcp.drop_new[o] = 1;
    push_frames(257, 1);
    wait_sent("SACK phase", 100000);
    cycles(100);
    for (int i = 0; i < 64; i++) begin
      sack = '0;
      for (int j = 0; j < 4; j++)
        sack[64 * j +: 64] = block(model.frame(o + 1).seq_rel, model.frame(o + 4 * i + j + 1).end_rel());
      u_tcp.push_ack(model.isn + model.frame(o).seq_rel, 4, sack, 0, 1000 + i);
    end
    while (!u_tcp.inject_accept.exists(1063))
      @(posedge core_clk);
    span = u_tcp.inject_accept[1063] - u_tcp.inject_accept[1000];
    note($sformatf("64 descriptors of four blocks accepted over %0d cycles", span));
    $display("FIGURE sack_blocks_per_cycle %s", ratio(4 * 63, span));

    // Check the two-cycle rate of descriptors with no blocks
    for (int i = 0; i < 32; i++)
      u_tcp.push_ack(model.isn + model.frame(o).seq_rel, 0, '0, 0, 1100 + i);
    while (!u_tcp.inject_accept.exists(1131))
      @(posedge core_clk);
    span = u_tcp.inject_accept[1131] - u_tcp.inject_accept[1100];
    note($sformatf("32 descriptors without blocks accepted over %0d cycles", span));
    if (span > 2 * 31)
      bench_fail($sformatf("32 back-to-back descriptors without blocks took %0d cycles, expected one every 2 cycles", span));
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("SACK phase", 100000);

    note("first resend latency with the only new hole in each slot");
    u_tcp.ack_enable = 0;
    o = ordinal_after(0);
    b2 = o + 2;
    u_tcp.drop_new[b2] = 1;
    u_tcp.drop_resend[b2] = 1;
    push_frames(10, 1);
    wait_sent("latency set-up", 100000);
    cycles(60);
    inject_ack(model.isn + model.frame(b2).seq_rel, 1,
               {192'h0, block(model.frame(b2 + 1).seq_rel, model.frame(o + 9).end_rel())}, 0, 2000, accepted);
    wait_frame_resent(model.frame(b2), 1, 20000, "latency set-up");
    cycles(200);
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      int unsigned c;
      c = ordinal_after(0);
      u_tcp.drop_new[c] = 1;
      u_tcp.drop_new[c + 1] = 1;
      push_frames(5, 1);
      wait_sent("latency case", 100000);
      cycles(200);
      sack = '0;
      for (int j = 0; j < 4; j++)
        if (j == k)
          sack[64 * j +: 64] = block(model.frame(c + 2).seq_rel, model.frame(c + 4).end_rel());
        else
          sack[64 * j +: 64] = block(model.frame(b2 + 1 + j).seq_rel, model.frame(b2 + 3 + j).end_rel());
      c0 = model.frame(c);
      u_store.first_ar_cycle.delete();
      inject_ack(model.isn + model.frame(b2).seq_rel, 4, sack, 0, 2001 + k, accepted);
      wait_first_ar(c0.slot, 5000, "latency case", ar);
      note($sformatf("new hole in slot %0d: first read of frame %0d at %0d cycles after the ACK", k, c, ar - accepted));
      if (ar - accepted > worst)
        worst = ar - accepted;
      wait_frame_resent(c0, 1, 20000, "latency case");
      wait_frame_resent(model.frame(c + 1), 1, 20000, "latency case");
      cycles(200);
    end
    // The queue write is not visible at the ports. The specification makes
    // the first read request follow the queue write by at least
    // QUEUE_TO_READ cycles, so the read cycle less that bounds it.
    $display("FIGURE first_read_cycles %0d", worst);
    $display("FIGURE first_resend_cycles %0d", worst - QUEUE_TO_READ);
    inject_ack(model.isn + model.frame(b2).seq_rel, 0, '0, 1, 2010, accepted);
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("latency cases", 100000);

    note("busy tail: mixed lengths, losses and back-pressure");
    u_tcp.new_loss_permille = 10;
    u_tcp.rto_cycles = 3000;
    u_tcp.ready_percent = 90;
    u_source.gap_percent = 5;
    u_store.set_random(90, 8, 14, 5);
    fork
      push_frames(300, 0);
      begin
        cycles(2000);
        u_reg.read_status();
      end
    join
    drain("busy tail", 300000);
    u_tcp.new_loss_permille = 0;
    check_status_idle("workload");
  endtask

  // Counterexamples of the protocol models

  int model_tag;
  initial model_tag = 5000;

  // Step a quarter cycle past the edge, clear of the components' own updates
  task automatic quarter_past();
    @(posedge core_clk);
    #(0.25 * core_period);
  endtask

  // First ordinal at or after k whose ring position is a multiple of size
  function automatic int unsigned next_aligned(int unsigned k, int unsigned size);
    while ((model.slot_base + k) % size != 0)
      k++;
    return k;
  endfunction

  // Queue a frame whose first transmission reaches the receiver only up to byte kept
  function automatic void add_cut_frame(int unsigned len, int unsigned kept);
    u_tcp.drop_tail[ordinal_after(0)] = kept;
    u_source.add(len, 7'($urandom), 0);
  endfunction

  function automatic int unsigned cut_point(int unsigned len);
    return 20 + 4 * ($urandom % (len / 4));
  endfunction

  task automatic wait_credits(int unsigned count, string what);
    longint start;
    start = cycle;
    while (model.credit_count < count) begin
      @(posedge core_clk);
      if (cycle - start > 5000)
        bench_fail($sformatf("%s: %0d credits after 5000 cycles, expected %0d; %s", what, model.credit_count,
                             count, model.summary()));
    end
  endtask

  // Reveal the hole from byte kept of frame h to its end, with the ACK accepted lead cycles
  // before the SOF of the next new frame, which starts a group. Only frame h may be resent.
  task automatic group_start_trial(string what, int unsigned h, int unsigned kept, int lead, int unsigned len);
    fc_frame f;
    int unsigned n;
    int tag;
    int unsigned resends_before;
    longint start;
    longint accepted;
    longint sof;
    longint ar;
    bit [31:0] cum;
    bit [255:0] sack;
    f = model.frame(h);
    n = ordinal_after(0);
    if ((model.slot_base + n) % 32 != 0)
      bench_fail($sformatf("%s: new frame %0d does not start a group", what, n));
    tag = model_tag++;
    cum = model.isn + f.seq_rel + kept;
    sack = {192'h0, block(f.end_rel(), model.frame(h + 1).end_rel())};
    resends_before = model.resends_total;
    u_store.first_ar_cycle.delete();

    // Launch the ACK and the group's first frame with the chosen lead
    quarter_past();
    if (lead < 0) begin
      u_source.add(len, 7'($urandom), 0);
      repeat (-lead) quarter_past();
      u_tcp.push_ack(cum, 1, sack, 0, tag);
    end else begin
      u_tcp.push_ack(cum, 1, sack, 0, tag);
      repeat (lead) quarter_past();
      u_source.add(len, 7'($urandom), 0);
    end
    start = cycle;
    while (!u_tcp.inject_accept.exists(tag) || model.frame(n) == null) begin
      @(posedge core_clk);
      if (cycle - start > 2000)
        bench_fail($sformatf("%s: ACK or frame %0d not accepted within 2000 cycles", what, n));
    end
    accepted = u_tcp.inject_accept[tag];
    sof = model.frame(n).sof_cycle;

    // Expect the frame that holds the hole's first byte, and nothing else
    wait_first_ar(f.slot, 5000, what, ar);
    if (ar - accepted > 15 + QUEUE_TO_READ)
      bench_fail($sformatf("%s: first read of frame %0d came %0d cycles after the ACK, more than %0d with a group-start write in flight",
                           what, h, ar - accepted, 15 + QUEUE_TO_READ));
    wait_frame_resent(f, 1, 20000, what);
    if (model.resends_total - resends_before != 1)
      bench_fail($sformatf("%s: %0d resends for the hole in frame %0d, expected only that frame",
                           what, model.resends_total - resends_before, h));
    note($sformatf("%s: ACK %0d cycles before the SOF of frame %0d (position %0d); frame %0d resent, first read %0d cycles after the ACK",
                   what, sof - accepted, n, (model.slot_base + n) % RING_FRAMES, h, ar - accepted));
  endtask

  // Lookups that meet the start of a group in the first lap after reset
  task automatic models_first_lap();
    int unsigned start;
    int unsigned cut;
    int unsigned len;
    int unsigned kept;

    note("group-start entries in the first lap: ACKs accepted around the SOF of each group's first frame");
    u_tcp.ack_enable = 0;
    u_store.set_fast();

    // Learn the first slot from the first write
    u_source.add(short_length(), 7'($urandom), 0);
    wait_sent("first frame", 5000);
    while (!model.base_known)
      @(posedge core_clk);

    for (int t = 0; t < 60; t++) begin
      start = next_aligned(ordinal_after(0) + 3, 32);
      cut = start - 3;
      kept = 0;
      while (ordinal_after(0) < start) begin
        len = short_length();
        if (ordinal_after(0) == cut) begin
          kept = cut_point(len);
          add_cut_frame(len, kept);
        end else
          u_source.add(len, 7'($urandom), 0);
      end
      wait_sent("first lap", 20000);
      cycles(40);
      group_start_trial("first lap", cut, kept, t % 15 - 6, short_length());
    end
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("first lap", 50000);
  endtask

  // More holes than any scoreboard holds, then an ACK that splits the highest hole and appends
  // beyond the highest SACKed byte twice
  task automatic models_extended_hole(int delay);
    int unsigned base;
    int unsigned lost[$];
    int unsigned big;
    int unsigned x;
    int unsigned middle;
    int count;
    int waiting;
    int tag;
    longint start;
    bit [31:0] cum;
    bit [255:0] sack;

    note($sformatf("%0d single-frame holes, then an extending ACK %0d cycles after the last of them",
                   LARGEST_HOLES + 4, delay));
    u_tcp.ack_enable = 0;
    base = ordinal_after(0);

    // Lost frames between received ones, a run of 16 lost frames, and one more lost frame
    lost.delete();
    for (int i = 0; i < LARGEST_HOLES + 4; i++)
      lost.push_back(base + 1 + 2 * i);
    big = base + 2 * (LARGEST_HOLES + 4) + 1;
    for (int i = 0; i < 16; i++)
      lost.push_back(big + i);
    x = big + 17;
    lost.push_back(x);
    foreach (lost[i])
      u_tcp.drop_new[lost[i]] = 1;
    push_frames(x + 9 - base, 3);
    wait_sent("extended hole", 50000);
    cycles(60);

    // Open one hole a block, four blocks an ACK, back to back
    cum = model.isn + model.frame(lost[0]).seq_rel;
    count = 0;
    sack = '0;
    for (int i = 0; i < LARGEST_HOLES + 4; i++) begin
      sack[64 * count +: 64] = block(model.frame(lost[i]).end_rel(), model.frame(lost[i] + 1).end_rel());
      count++;
      if (count == 4 || i == LARGEST_HOLES + 3) begin
        tag = model_tag++;
        u_tcp.push_ack(cum, count, sack, 0, tag);
        count = 0;
        sack = '0;
      end
    end
    if (delay > 0) begin
      start = cycle;
      while (!u_tcp.inject_accept.exists(tag)) begin
        @(posedge core_clk);
        if (cycle - start > 2000)
          bench_fail("extended hole: the last opening ACK was not accepted");
      end
      cycles(delay);
    end

    // Split the highest hole at a received frame, then extend it past the run and past frame x
    middle = lost[LARGEST_HOLES + 2] + 1;
    sack = '0;
    sack[63:0] = block(model.frame(middle).seq_rel, model.frame(middle).end_rel());
    sack[127:64] = block(model.frame(big + 15).end_rel(), model.frame(x).seq_rel);
    sack[191:128] = block(model.frame(x).end_rel(), model.frame(x + 8).end_rel());
    tag = model_tag++;
    u_tcp.push_ack(cum, 3, sack, 0, tag);
    start = cycle;
    while (!u_tcp.inject_accept.exists(tag)) begin
      @(posedge core_clk);
      if (cycle - start > 2000)
        bench_fail("extended hole: the extending ACK was not accepted");
    end
    waiting = 0;
    foreach (lost[i])
      if (model.frame(lost[i]).resends == 0)
        waiting++;
    note($sformatf("extending ACK accepted with %0d of %0d lost frames not yet resent", waiting, lost.size()));

    // Every lost frame must come back from the walks alone
    start = cycle;
    foreach (lost[i])
      while (model.frame(lost[i]).resends == 0) begin
        poll();
        if (cycle - start > 30000)
          bench_fail($sformatf("extended hole: lost frame %0d (%0d of the run, seq %h) never resent; %s", lost[i], i,
                               model.isn + model.frame(lost[i]).seq_rel, model.summary()));
      end
    note($sformatf("every one of %0d lost frames resent; the highest hole ended at frame %0d", lost.size(), x));
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("extended hole", 100000);
  endtask

  // Fill the ring from a group-start table word, then restart groups of the new lap with lookups around them
  task automatic models_lap_change(output int unsigned oldest);
    int unsigned first;
    int unsigned total;
    int unsigned starts[$];
    bit same_group[$];
    int unsigned kept[$];
    int unsigned s;
    int unsigned h;
    int unsigned next;
    longint start;
    longint accepted;

    note("group-start entries at a lap change with the ring full");
    first = next_aligned(ordinal_after(0), 128);
    while (ordinal_after(0) < first)
      u_source.add(MIN_FRAME, 7'($urandom), 0);
    drain("lap change set-up", 50000);
    u_tcp.ack_enable = 0;

    // Plan the trials: the hole in the oldest frame of the group being restarted, or in the next group
    s = first;
    for (int t = 0; t < 30; t++) begin
      starts.push_back(s);
      same_group.push_back(t % 2 == 0);
      kept.push_back(cut_point(MIN_FRAME));
      u_tcp.drop_tail[s + (t % 2 == 0 ? 1 : 33)] = kept[t];
      s += (t % 2 == 0) ? 32 : 64;
    end
    starts.push_back(s);

    // Fill the ring with the cumulative ack held at the first frame
    total = first + RING_FRAMES;
    start = cycle;
    while (ordinal_after(0) < total) begin
      @(posedge core_clk);
      if (u_source.queued() < 200)
        for (int i = 0; i < 400 && ordinal_after(0) < total; i++)
          u_source.add(MIN_FRAME, 7'($urandom), 0);
      if (cycle - start > 100000)
        bench_fail($sformatf("lap change: ring not filled; %s", model.summary()));
    end
    wait_sent("ring fill", 100000);
    if (model.live_frames() != RING_FRAMES)
      bench_fail($sformatf("lap change: %0d frames live after the fill, expected %0d", model.live_frames(), RING_FRAMES));
    note($sformatf("ring full from frame %0d (position %0d)", first, (model.slot_base + first) % RING_FRAMES));

    for (int t = 0; t < 30; t++) begin
      s = starts[t];
      h = s + (same_group[t] ? 1 : 33);

      // Credit the group's first frame only, so that its slot is the one free slot
      inject_ack(model.isn + model.frame(s + 1).seq_rel, 0, '0, 0, model_tag++, accepted);
      wait_credits(s + 1, "lap change");
      cycles(30);
      group_start_trial(same_group[t] ? "lap change, hole in the old lap of the same group" :
                        "lap change, hole in the next group", h, kept[t], t / 2 - 6, MIN_FRAME);

      // Credit up to the next trial's group and fill the ring again
      next = starts[t + 1];
      inject_ack(model.isn + model.frame(next).seq_rel, 0, '0, 0, model_tag++, accepted);
      wait_credits(next, "lap change");
      while (ordinal_after(0) < next + RING_FRAMES)
        u_source.add(MIN_FRAME, 7'($urandom), 0);
      wait_sent("lap change refill", 20000);
      if (model.live_frames() != RING_FRAMES)
        bench_fail($sformatf("lap change: %0d frames live after the refill, expected %0d", model.live_frames(), RING_FRAMES));
    end
    oldest = starts[30];
  endtask

  // A held descriptor whose frame the cumulative ack passes while its slot can be reused
  task automatic models_reused_slot(int unsigned oldest);
    fc_frame f;
    fc_frame e;
    int unsigned resends_before;
    int unsigned e_resends;
    int unsigned credits_before;
    longint start;
    longint accepted;
    longint ar;
    longint passed_at;
    longint resend_at;
    bit [31:0] cum;
    bit f_credited_in_hold;

    note("resend of a reused slot: fs_arready low while the builder holds a descriptor");
    f = model.frame(oldest);
    e = model.frame(oldest + 8);

    // Keep fc_rx busy behind the full ring
    push_frames(40, 1);
    start = cycle;
    while (!(fc_rx_valid && !fc_rx_ready)) begin
      @(posedge core_clk);
      if (cycle - start > 200)
        bench_fail("reused slot: fc_rx not held back by the full ring");
    end

    // Walk frame f once, which raises the highest SACKed byte to frame e
    inject_ack(model.isn + f.seq_rel, 1, {192'h0, block(f.end_rel(), e.seq_rel)}, 0, model_tag++, accepted);
    wait_frame_resent(f, 1, 5000, "reused slot");
    cycles(50);

    // Hold the read address channel and let the read of frame e wait there
    u_store.ar_hold = 1;
    u_store.first_ar_cycle.delete();
    inject_ack(model.isn + f.seq_rel, 1, {192'h0, block(e.end_rel(), model.frame(oldest + 9).end_rel())}, 0,
               model_tag++, accepted);
    wait_first_ar(e.slot, 2000, "reused slot", ar);
    note($sformatf("read of frame %0d waits at fs_ar from cycle %0d", e.ordinal, ar));

    // Walk the whole window again from frame f, whose descriptor now waits behind that read
    inject_ack(model.isn + f.seq_rel, 0, '0, 1, model_tag++, accepted);
    cycles(64);

    // Acknowledge everything sent while the descriptor is held
    resends_before = model.resends_total;
    e_resends = e.resends;
    credits_before = model.credit_count;
    cum = model.isn + model.nxt;
    inject_ack(cum, 0, '0, 0, model_tag++, passed_at);
    cycles(300);
    if (!(fs_arvalid && !fs_arready && fs_araddr[24:12] == e.slot))
      bench_fail("reused slot: the read of frame e no longer waits at fs_ar");
    f_credited_in_hold = f.credited;
    note($sformatf("during the hold: %0d credits, frame %0d %s, %0d frames of the new lap taken on fc_rx",
                   model.credit_count - credits_before, f.ordinal, f.credited ? "credited" : "not credited",
                   model.sof_count - (oldest + RING_FRAMES)));

    // Release the channel and watch for a read or resend of frame f
    u_store.ar_hold = 0;
    resend_at = -1;
    start = cycle;
    while (cycle - start < 2000 && resend_at < 0) begin
      @(posedge core_clk);
      if (tcp_tx_valid && tcp_tx_sof && tcp_tx_resend && tcp_tx_seq == model.isn + f.seq_rel)
        resend_at = cycle;
    end
    u_tcp.ack_dirty = 1;
    u_tcp.ack_enable = 1;
    drain("reused slot", 100000);
    if (u_store.first_ar_cycle.exists(f.slot) || f.resends != 1)
      bench_fail($sformatf("reused slot: frame %0d (ends at %h) read at cycle %0d and resent at cycle %0d, after the ACK with cum %h accepted at cycle %0d passed it",
                           f.ordinal, model.isn + f.end_rel(),
                           u_store.first_ar_cycle.exists(f.slot) ? u_store.first_ar_cycle[f.slot] : -1,
                           resend_at, cum, passed_at));
    if (model.resends_total - resends_before != e.resends - e_resends)
      bench_fail($sformatf("reused slot: %0d resends after the ACK passed every frame, of which %0d of frame %0d, whose read was already requested",
                           model.resends_total - resends_before, e.resends - e_resends, e.ordinal));
    note($sformatf("frame %0d not resent, its credit returned once%s; frame %0d resent %0d times from its waiting read",
                   f.ordinal, f_credited_in_hold ? " while its descriptor was held" : " after the hold",
                   e.ordinal, e.resends - e_resends));
  endtask

  task automatic test_models();
    int unsigned oldest;
    int delays[3] = '{0, 24, 200};
    cycle_limit = cycle + 400000;
    models_first_lap();
    foreach (delays[i])
      models_extended_hole(delays[i]);
    models_lap_change(oldest);
    models_reused_slot(oldest);
  endtask

  initial begin
    real value;
    string name;
    core_period = 0.69;
    reg_period = 4.0;
    seed = 1;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("seed=%d", seed))
      ;
    if (!$value$plusargs("test=%s", name))
      name = "frames";
    test_name = name;
    void'($urandom(seed));
    reg_phase = 0.1 + 3.8 * real'($urandom % 1000) / 1000.0;
    crc_init();
    model = new(core_period);
    $display("wels_rte_tb: test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns (phase %0.3f ns)",
             name, seed, core_period, reg_period, reg_phase);
    core_half = core_period / 2.0;
    reg_half = reg_period / 2.0;
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_half) reg_clk = ~reg_clk;
      end
      run(name);
    join_none
  end

  task automatic run(string name);
    power_on();
    reset_knobs();
    case (name)
      "workload": test_workload();
      "frames": test_frames();
      "ring": test_ring();
      "far_ack": test_far_ack();
      "losses": test_losses();
      "timeout": test_timeout();
      "window": test_window();
      "resets": begin
        test_core_reset();
        test_reset_phase();
      end
      "stress": test_stress();
      "models": test_models();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
    note(model.summary());
    $display("%s: %0d new frames, %0d resends, %0d credits, %0d cycles", name, model.new_frames_total,
             model.resends_total, model.credits_total, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
