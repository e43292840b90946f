// Wels-RTE reset testbench

`timescale 1ns/1ps

module wels_rte_reset_tb;
  import wels_tb_pkg::*;

  // Ports and the block
  `include "wels_rte_hookup.svh"

  // Clocks, frame source and idle inputs
  `include "wels_rte_bench_common.svh"

  // First reg_clk rise, edge counts and failed checks
  real reg_first;
  int core_edges;
  int reg_total;
  int failures;

  // Both resets are asserted from time zero
  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    core_edges = 0;
    reg_total = 0;
    failures = 0;
  end

  always @(posedge core_clk)
    core_edges <= core_rst_n ? core_edges + 1 : 0;

  always @(posedge reg_clk)
    reg_total <= reg_total + 1;

  // Reporting

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d checks failed", test_name, failures);
    $finish;
  endfunction

  // Report a failed check and go on, so that one run shows every miss
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: [%0d] %s: %s", cycle, test_name, reason);
    if (failures >= 40) begin
      $display("%s: stopping after %0d failed checks", test_name, failures);
      finish_run();
    end
  endfunction

  always @(posedge core_clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: still running after %0d core cycles", cycle_limit));
      finish_run();
    end

  function automatic real fraction();
    return 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
  endfunction

  function automatic longint copy_bound();
    return 2 + longint'($ceil(12.0 * reg_period / core_period)) + 8 + 4;
  endfunction

  // What the core must hold

  config_t registers;
  config_t expect_cfg;
  config_t alt_cfg;
  bit alt_ok;
  bit time_fresh;
  bit [31:0] next_seq;
  bit [31:0] acked_to;
  longint core_released_at;
  longint reg_released_at;
  longint fc_ready_cycle;
  longint ack_ready_cycle;
  real core_assert_time;
  real core_release_time;
  real reg_assert_time;
  real reg_release_time;
  bit reg_in_reset_at_release;

  // Frames and transfers since the core's last release
  fc_frame accepted[$];
  int new_since_release;
  bit [31:0] new_seq[$];
  bit [31:0] aw_log[$];
  bit [31:0] ar_log[$];
  bit [31:0] resend_seq[$];
  int credits_since_release;
  bit [12:0] first_slot;

  initial begin
    registers = config_defaults();
    expect_cfg = config_defaults();
    alt_cfg = config_defaults();
    alt_ok = 0;
    time_fresh = 0;
    next_seq = 0;
    acked_to = 0;
    core_released_at = 0;
    reg_released_at = 0;
    fc_ready_cycle = -1;
    ack_ready_cycle = -1;
    core_assert_time = 0.0;
    core_release_time = 0.0;
    reg_assert_time = 0.0;
    reg_release_time = 0.0;
    reg_in_reset_at_release = 0;
    new_since_release = 0;
    credits_since_release = 0;
    first_slot = 0;
  end

  // Bookkeeping at each reset edge, called where the bench drives it so that the test sees it at once

  // Forget the frames of the last release when the core is reset
  function automatic void core_asserted();
    core_rst_n = 0;
    core_assert_time = $realtime;
    accepted.delete();
    new_seq.delete();
    aw_log.delete();
    ar_log.delete();
    resend_seq.delete();
    new_since_release = 0;
    credits_since_release = 0;
    fc_ready_cycle = -1;
    ack_ready_cycle = -1;
  endfunction

  // The core's first copy must hold the registers as they are at its release
  function automatic void core_released();
    core_rst_n = 1;
    reg_in_reset_at_release = !reg_rst_n;
    core_release_time = $realtime;
    core_released_at = cycle;
    expect_cfg = registers;
    alt_ok = 0;
    time_fresh = 1;
    next_seq = registers.isn;
    acked_to = registers.isn;
  endfunction

  function automatic void reg_asserted();
    reg_rst_n = 0;
    reg_assert_time = $realtime;
    registers = config_defaults();
  endfunction

  function automatic void reg_released();
    reg_rst_n = 1;
    reg_release_time = $realtime;
    reg_released_at = cycle;
  endfunction

  // No core port active in reset or before the synchronizer releases
  // Checks start at the third edge of each clock, because a random start state holds until the
  // first edges reach the synchronizers.
  always @(posedge core_clk)
    if (cycle >= 2 && (!core_rst_n || core_edges < 2))
      if (fc_rx_ready || fc_credit_valid || tcp_tx_valid || tcp_ack_ready || fs_awvalid || fs_wvalid
          || fs_bready || fs_arvalid || fs_rready)
        fail($sformatf("core port active at edge %0d after core reset release: fc_rx_ready %b fc_credit_valid %b tcp_tx_valid %b tcp_ack_ready %b fs_awvalid %b fs_wvalid %b fs_bready %b fs_arvalid %b fs_rready %b, expected all low",
                       core_rst_n ? core_edges + 1 : 0, fc_rx_ready, fc_credit_valid, tcp_tx_valid, tcp_ack_ready,
                       fs_awvalid, fs_wvalid, fs_bready, fs_arvalid, fs_rready));

  // No acknowledge in reset or before the third edge after release
  always @(posedge reg_clk)
    if (reg_total >= 2 && cfg_ack && (!reg_rst_n || reg_edges < 3))
      fail($sformatf("cfg_ack high at reg_clk edge %0d after register reset release, expected low before edge 4",
                     reg_rst_n ? reg_edges + 1 : 0));

  // Note when the core's ports first come up
  always @(posedge core_clk)
    if (core_rst_n) begin
      if (fc_rx_ready && fc_ready_cycle < 0)
        fc_ready_cycle = cycle;
      if (tcp_ack_ready && ack_ready_cycle < 0)
        ack_ready_cycle = cycle;
    end

  // Frame source
  int serial;

  initial
    serial = 0;

  // Keep each frame the block takes, until the next core reset
  function automatic void frame_taken(fc_frame frame);
    accepted.push_back(frame);
  endfunction

  function automatic void send_frames(int count);
    for (int i = 0; i < count; i++) begin
      frames_waiting.push_back(make_frame(serial, FRAME_LEN, 7'(serial % 128), 0, SOF_I3, EOF_N));
      serial++;
    end
  endfunction

  // Credits

  always @(posedge core_clk)
    if (core_rst_n && fc_credit_valid)
      credits_since_release++;

  // TCP engine: every beat taken, the window always open

  assign tcp_tx_ready = 1'b1;
  assign tcp_tx_new_ok = 1'b1;

  bit [127:0] rx_beats[$];
  bit [31:0] rx_seq;
  bit rx_resend;
  bit [127:0] first_resend[$];

  initial begin
    rx_seq = 0;
    rx_resend = 0;
  end

  function automatic bit [7:0] rx_byte(int i);
    return rx_beats[i / 16][8 * (i % 16) +: 8];
  endfunction

  function automatic bit [31:0] rx_word(int i);
    return {rx_byte(i), rx_byte(i + 1), rx_byte(i + 2), rx_byte(i + 3)};
  endfunction

  // List the header fields of the frame taken that differ from a configuration
  function automatic string header_diffs(config_t c);
    string s;
    bit [15:0] flags_len;
    bit [15:0] complement;
    s = "";
    flags_len = {rx_byte(12), rx_byte(13)};
    complement = {rx_byte(14), rx_byte(15)};
    if (rx_word(0) != c.hdr_proto)
      s = {s, $sformatf(" HDR_PROTO %h, expected %h;", rx_word(0), c.hdr_proto)};
    if (rx_word(4) != c.hdr_spec0)
      s = {s, $sformatf(" HDR_SPEC0 %h, expected %h;", rx_word(4), c.hdr_spec0)};
    if (rx_word(8) != c.hdr_spec1)
      s = {s, $sformatf(" HDR_SPEC1 %h, expected %h;", rx_word(8), c.hdr_spec1)};
    if (flags_len[15:10] != c.hdr_flags[5:0])
      s = {s, $sformatf(" flags %h, expected %h;", flags_len[15:10], c.hdr_flags[5:0])};
    if (flags_len[9:0] != 10'(WIRE / 4))
      s = {s, $sformatf(" length %0d words, expected %0d;", flags_len[9:0], WIRE / 4)};
    if (complement != ~flags_len)
      s = {s, $sformatf(" bytes 14 and 15 %h, expected %h;", complement, ~flags_len)};
    if (rx_word(16) != c.ts_sec)
      s = {s, $sformatf(" time stamp seconds %h, expected TS_SEC %h;", rx_word(16), c.ts_sec)};
    if (rx_word(24) != 0)
      s = {s, $sformatf(" bytes 24 to 27 %h, expected 0;", rx_word(24))};
    return s;
  endfunction

  // Check a new frame against the frame accepted and the copy the core must hold
  function automatic void check_new_frame();
    fc_frame f;
    int index;
    int bad;
    string diffs;
    bit [31:0] fraction_now;
    longint fraction_limit;

    index = new_since_release;
    new_since_release++;
    new_seq.push_back(rx_seq);
    if (index >= accepted.size()) begin
      fail($sformatf("new frame %0d after the core release at seq %h, but only %0d frames were accepted", index, rx_seq,
                     accepted.size()));
      return;
    end
    f = accepted[index];

    // Frame bytes
    foreach (rx_beats[b])
      tx_beats[b] = rx_beats[b];
    if (rx_beats.size() != f.beats())
      fail($sformatf("new frame %0d after the core release: %0d beats, expected %0d", index, rx_beats.size(), f.beats()));
    else begin
      bad = f.new_mismatch();
      if (bad >= 0)
        fail($sformatf("new frame %0d after the core release: beat %0d is %h, expected %h", index, bad, rx_beats[bad],
                       f.wire_beat(bad)));
      f.save_image();
    end

    // Sequence number
    if (rx_seq != next_seq)
      fail($sformatf("new frame %0d after the core release: tcp_tx_seq %h, expected %h", index, rx_seq, next_seq));
    next_seq = rx_seq + WIRE;

    // Header from the copy
    diffs = header_diffs(expect_cfg);
    if (diffs != "" && alt_ok && header_diffs(alt_cfg) == "") begin
      expect_cfg = alt_cfg;
      diffs = "";
    end
    alt_ok = 0;
    if (diffs != "")
      fail($sformatf("new frame %0d after the core release (SOF accepted at cycle %0d, %0d cycles after release):%s", index,
                     f.sof_cycle, f.sof_cycle - core_released_at, diffs));

    // Fraction cleared by the first copy
    if (time_fresh) begin
      fraction_now = rx_word(20);
      fraction_limit = longint'(expect_cfg.ts_inc) * (f.sof_cycle - core_released_at + 2);
      if (longint'(fraction_now) > fraction_limit)
        fail($sformatf("new frame %0d after the core release: time stamp fraction %h, expected at most %h (TS_INC %0d, %0d cycles after release)",
                       index, fraction_now, fraction_limit, expect_cfg.ts_inc, f.sof_cycle - core_released_at));
    end
  endfunction

  always @(posedge core_clk)
    if (!core_rst_n)
      rx_beats.delete();
    else if (tcp_tx_valid && tcp_tx_ready) begin
      if (tcp_tx_sof) begin
        rx_beats.delete();
        rx_seq = tcp_tx_seq;
        rx_resend = tcp_tx_resend;
      end
      rx_beats.push_back(tcp_tx_data);
      if (tcp_tx_eof) begin
        if (rx_resend) begin
          if (resend_seq.size() == 0)
            first_resend = rx_beats;
          resend_seq.push_back(rx_seq);
        end else
          check_new_frame();
      end
    end

  // ACK descriptors, driven and sampled at the falling edge
  task automatic send_ack(bit [31:0] cum, int count, bit [31:0] left, bit [31:0] right);
    longint start;
    @(negedge core_clk);
    tcp_ack_valid = 1;
    tcp_ack_cum = cum;
    tcp_ack_count = 3'(count);
    tcp_ack_sack = 0;
    tcp_ack_sack[31:0] = left;
    tcp_ack_sack[63:32] = right;
    tcp_ack_rto = 0;
    start = cycle;
    while (!tcp_ack_ready) begin
      @(negedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("tcp_ack_ready low for 2000 cycles with a descriptor offered (cum %h), expected high", cum));
        break;
      end
    end
    @(negedge core_clk);
    tcp_ack_valid = 0;
    acked_to = cum;
  endtask

  // Frame store
  `include "wels_rte_store_model.svh"

  // Check a frame store write address against the copy the core must hold
  function automatic void check_write_address(bit [31:0] addr, int index);
    bit region_ok;
    region_ok = addr[31:25] == expect_cfg.fs_base[31:25] || (alt_ok && addr[31:25] == alt_cfg.fs_base[31:25]);
    if (!region_ok)
      fail($sformatf("write burst %0d after the core release: fs_awaddr %h, expected FS_BASE bits %h",
                     index, addr, {expect_cfg.fs_base[31:25], 25'd0}));
    if (index == 0)
      first_slot = addr[24:12];
    else if (addr[24:12] != 13'(first_slot + index))
      fail($sformatf("write burst %0d after the core release: fs_awaddr %h in slot %0d, expected slot %0d", index, addr,
                     addr[24:12], 13'(first_slot + index)));
    if (addr[11:0] != 0)
      fail($sformatf("write burst %0d after the core release: fs_awaddr %h, expected the start of a slot", index, addr));
  endfunction

  // Log and check each frame store transfer since the core's last release
  always @(posedge core_clk)
    if (core_rst_n) begin
      if (fs_awvalid && fs_awready) begin
        aw_log.push_back(fs_awaddr);
        check_write_address(fs_awaddr, aw_log.size() - 1);
      end
      if (fs_arvalid && fs_arready)
        ar_log.push_back(fs_araddr);
    end

  // Register port, driven and sampled at the falling edge of reg_clk

  bit reg_busy;
  real ack_rise_time;
  real request_time;
  bit pending_write;
  bit [9:0] pending_addr;
  bit [31:0] pending_data;

  initial begin
    reg_busy = 0;
    ack_rise_time = 0.0;
    request_time = 0.0;
    pending_write = 0;
    pending_addr = 0;
    pending_data = 0;
  end

  // A write takes effect on the register in the cycle in which cfg_ack rises
  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    if (pending_write)
      config_write(registers, pending_addr, pending_data);
    pending_write = 0;
  end

  // One four-phase access; a register reset ends it without an answer
  task automatic reg_access(bit write, bit [9:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit done);
    done = 0;
    rdata = 0;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_edges < 2)
      @(negedge reg_clk);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    pending_write = write;
    pending_addr = addr;
    pending_data = wdata;
    request_time = $realtime;

    // Acknowledge in the next cycle
    @(negedge reg_clk);
    pending_write = 0;
    if (!reg_rst_n) begin
      cfg_req = 0;
      reg_busy = 0;
      return;
    end
    if (!cfg_ack)
      fail($sformatf("cfg_ack low one reg_clk cycle after a request to %h, expected high", addr));
    rdata = cfg_rdata;
    cfg_req = 0;

    // Acknowledge falls in the cycle after the request is seen low
    @(negedge reg_clk);
    if (reg_rst_n && cfg_ack)
      fail($sformatf("cfg_ack high after cfg_req was sampled low (addr %h), expected low", addr));
    done = 1;
    reg_busy = 0;
  endtask

  task automatic reg_write(bit [9:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
  endtask

  // Read a register and compare it with the registers written since the last register reset
  task automatic reg_check(bit [9:0] addr);
    bit [31:0] data;
    bit [31:0] expect_value;
    bit done;
    bit known;
    reg_access(0, addr, 0, data, done);
    expect_value = config_read(registers, addr, known);
    if (done && known && data != expect_value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expect_value));
  endtask

  task automatic check_config_registers();
    for (int a = REG_FS_BASE; a <= REG_TS_SEC; a += 4)
      reg_check(10'(a));
  endtask

  // Waits

  // Expect fc_rx_ready and tcp_ack_ready within the copy time after the core and the register block
  // leave reset. The register block answers from its third edge, so its release counts three reg_clk
  // cycles late.
  task automatic expect_core_ready(string what);
    longint released;
    longint bound;
    longint ready_at;
    released = core_released_at;
    if (reg_released_at + longint'($ceil(3.0 * reg_period / core_period)) > released)
      released = reg_released_at + longint'($ceil(3.0 * reg_period / core_period));
    bound = copy_bound();
    while (fc_ready_cycle < 0 || ack_ready_cycle < 0) begin
      @(posedge core_clk);
      if (cycle - released > bound + 200) begin
        fail($sformatf("%s: fc_rx_ready %b and tcp_ack_ready %b still low %0d cycles after release, expected high within %0d",
                       what, fc_rx_ready, tcp_ack_ready, cycle - released, bound));
        return;
      end
    end
    ready_at = fc_ready_cycle > ack_ready_cycle ? fc_ready_cycle : ack_ready_cycle;
    if (reg_in_reset_at_release && ready_at < reg_released_at + longint'($floor(2.0 * reg_period / core_period)))
      fail($sformatf("%s: ports ready at cycle %0d, expected after the register reset released at cycle %0d and its synchronizer",
                     what, ready_at, reg_released_at));
    if (ready_at - released > bound)
      fail($sformatf("%s: ports ready %0d cycles after release (fc_rx_ready at cycle %0d, tcp_ack_ready at %0d), expected within %0d",
                     what, ready_at - released, fc_ready_cycle, ack_ready_cycle, bound));
    else
      note($sformatf("%s: ports ready %0d cycles after the later release (bound %0d)", what, ready_at - released, bound));
  endtask

  // Wait until every frame has left as a new frame and its writes are answered
  task automatic wait_sent(string what);
    longint start;
    start = cycle;
    while (frames_waiting.size() > 0 || frame_now != null || new_since_release < accepted.size() || b_due.size() > 0
           || aw_queue.size() > 0) begin
      @(negedge core_clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: %0d of %0d frames left on tcp_tx, %0d waiting, within 4000 cycles", what, new_since_release,
                       accepted.size(), frames_waiting.size() + (frame_now != null)));
        return;
      end
    end
  endtask

  // Acknowledge every frame sent and wait for the credits, leaving the ring empty
  task automatic ack_all(string what);
    longint start;
    if (next_seq != acked_to)
      send_ack(next_seq, 0, 0, 0);
    start = cycle;
    while (credits_since_release < accepted.size()) begin
      @(negedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d credits for %0d acknowledged frames within 2000 cycles", what, credits_since_release,
                       accepted.size()));
        return;
      end
    end
  endtask

  // Send frames once the ports are up and check them as they leave
  task automatic frames_after(string what, int count);
    send_frames(count);
    wait_sent(what);
    note($sformatf("%s: %0d frames sent from seq %h, FS_BASE %h, HDR_SPEC0 %h, HDR_SPEC1 %h", what, count,
                   new_seq.size() >= count ? new_seq[new_seq.size() - count] : 32'h0,
                   expect_cfg.fs_base, expect_cfg.hdr_spec0, expect_cfg.hdr_spec1));
  endtask

  // Let the copy of the last write reach the core, which then holds the registers
  task automatic settle_write();
    longint start;
    start = cycle;
    while (cycle < start + copy_bound())
      @(negedge core_clk);
    expect_cfg = registers;
    alt_ok = 0;
    time_fresh = 0;
  endtask

  // Resets

  // Power-up as a system does it: the register block leaves reset first
  task automatic power_on();
    #(0.3);
    repeat (6) @(posedge reg_clk);
    #(0.25 * reg_period);
    reg_released();
    @(posedge core_clk);
    #(0.4 * core_period);
    core_released();
    expect_core_ready("power-on");
    frames_after("power-on", 2);
    ack_all("power-on");
  endtask

  // Tell whether now is within 10 ps of an edge of a clock that toggles every half period from start
  function automatic bit near_edge(real half, real start);
    real phase;
    phase = $realtime - start;
    phase = phase - half * $floor(phase / half);
    return phase < 0.01 || phase > half - 0.01;
  endfunction

  // Move each reset edge off its own clock's edges by 20 ps, because a reset that changes in the
  // same time step as a clock edge makes the bench and the synchronizer race for that edge
  task automatic core_pulse(real low_time);
    if (near_edge(core_period / 2.0, 0.0))
      #(0.02);
    core_asserted();
    #(low_time);
    if (near_edge(core_period / 2.0, 0.0))
      #(0.02);
    core_released();
  endtask

  task automatic reg_pulse(real low_time);
    if (near_edge(reg_period / 2.0, reg_first))
      #(0.02);
    reg_asserted();
    #(low_time);
    if (near_edge(reg_period / 2.0, reg_first))
      #(0.02);
    reg_released();
  endtask

  // Write during a long core reset
  // The core is held in reset for 100 cycles while ISN and FS_BASE are written, and the first frame
  // after the release must be sent at the new ISN and stored under the new FS_BASE. A resend of that
  // frame must then read it back from where it was written.
  task automatic test_case_a();
    fc_frame first;
    bit [31:0] seq;
    bit [31:0] time_sec;
    real low_time;
    longint start;

    // Time stamp seconds, which the core's first copy must load again
    time_sec = 32'h00C0_FFEE;
    reg_write(REG_TS_SEC, time_sec);
    settle_write();
    frames_after("TS_SEC written", 1);
    ack_all("TS_SEC written");

    // Write ISN and FS_BASE inside the reset
    @(posedge core_clk);
    #(fraction() * core_period);
    low_time = 100.0 * core_period;
    note($sformatf("core reset for 100 cycles (%0.2f ns), ISN and FS_BASE written in it", low_time));
    fork
      core_pulse(low_time);
      begin
        repeat (5) @(posedge reg_clk);
        reg_write(REG_ISN, 32'h1234_5678);
        if (ack_rise_time <= core_assert_time || core_rst_n)
          fail($sformatf("ISN write acknowledged at %0.3f ns, outside the core reset from %0.3f ns", ack_rise_time,
                         core_assert_time));
        reg_write(REG_FS_BASE, 32'h4C00_0000);
        if (ack_rise_time <= core_assert_time || core_rst_n)
          fail($sformatf("FS_BASE write acknowledged at %0.3f ns, outside the core reset from %0.3f ns", ack_rise_time,
                         core_assert_time));
        note($sformatf("both writes acknowledged and ended inside the core reset (last cfg_ack at %0.3f ns)",
                       ack_rise_time));
      end
    join
    if (cfg_ack !== 1'b0)
      fail("cfg_ack still high at the core release, expected both pulses to have ended in the reset");

    // First frame as soon as the core takes it
    send_frames(1);
    expect_core_ready("release after the writes");
    wait_sent("first frame after the writes");
    if (new_seq.size() > 0)
      note($sformatf("first frame after the release at seq %h, stored at %h", new_seq[0],
                     aw_log.size() > 0 ? aw_log[0] : 32'h0));

    // Read the first frame back once the values have surely reached the core
    wait_cycles(3 * int'(copy_bound()));
    frames_after("two more frames", 2);
    if (accepted.size() != 3 || aw_log.size() != 3 || new_seq.size() != 3) begin
      fail($sformatf("%0d frames accepted and %0d written after the release, expected 3", accepted.size(), aw_log.size()));
      return;
    end
    // Acknowledge from the first frame's start as it was sent
    first = accepted[0];
    seq = new_seq[0];
    for (int b = 0; b < first.beats(); b++)
      first.store_beat(b, store.exists(aw_log[0] + 32'(16 * b)) ? store[aw_log[0] + 32'(16 * b)] : '0);
    if (first.stored_mismatch() >= 0)
      fail($sformatf("first frame stored at %h differs from the frame sent in beat %0d", aw_log[0], first.stored_mismatch()));
    send_ack(seq, 1, seq + WIRE, seq + 2 * WIRE);
    note($sformatf("ACK at %h with a SACK block over the second frame [%h, %h)", seq, seq + WIRE, seq + 2 * WIRE));
    start = cycle;
    while (resend_seq.size() == 0 && cycle - start < 1000)
      @(negedge core_clk);
    if (ar_log.size() == 0)
      fail("no frame store read of the first frame within 1000 cycles of the ACK, expected one");
    else if (ar_log[0] != aw_log[0])
      fail($sformatf("first frame read back from fs_araddr %h, expected %h where it was written", ar_log[0], aw_log[0]));
    else
      note($sformatf("first frame read back from %h, where it was written", ar_log[0]));
    if (resend_seq.size() == 0)
      fail("no resend of the first frame within 1000 cycles of the ACK, expected one");
    else begin
      bit [127:0] want;
      int bad;
      if (resend_seq[0] != seq)
        fail($sformatf("resend at tcp_tx_seq %h, expected %h of the first frame", resend_seq[0], seq));
      foreach (first_resend[b])
        tx_beats[b] = first_resend[b];
      bad = first.resend_mismatch(-1, want);
      if (first_resend.size() != first.beats())
        fail($sformatf("resend of %0d beats, expected %0d", first_resend.size(), first.beats()));
      else if (bad >= 0)
        fail($sformatf("resend beat %0d is %h, expected %h as first sent", bad, first_resend[bad], want));
      else
        note($sformatf("first frame resent at seq %h with its bytes as first sent", resend_seq[0]));
    end
    wait_cycles(100);
    ack_all("after the resend");

    // HDR_SPEC1 written at other points of the reset
    for (int t = 0; t < 8; t++) begin
      bit [31:0] value;
      int lead;
      value = $urandom;
      lead = t % 8;
      @(posedge core_clk);
      #(fraction() * core_period);
      fork
        core_pulse(low_time);
        begin
          repeat (lead) @(posedge reg_clk);
          #(fraction() * reg_period);
          reg_write(REG_HDR_SPEC1, value);
          if (ack_rise_time <= core_assert_time || core_rst_n)
            fail($sformatf("HDR_SPEC1 trial %0d: write acknowledged at %0.3f ns, outside the core reset from %0.3f ns",
                           t, ack_rise_time, core_assert_time));
        end
      join
      send_frames(2);
      expect_core_ready($sformatf("HDR_SPEC1 trial %0d", t));
      wait_sent($sformatf("HDR_SPEC1 trial %0d", t));
      note($sformatf("HDR_SPEC1 trial %0d: %h written %0.3f ns into the reset, frames at seq %h", t, value,
                     ack_rise_time - core_assert_time, new_seq.size() > 0 ? new_seq[0] : 32'h0));
      reg_check(REG_HDR_SPEC1);
      ack_all($sformatf("HDR_SPEC1 trial %0d", t));
    end

    // ISN takes effect at the next core reset only
    reg_write(REG_ISN, 32'hFFFF_FFC0);
    settle_write();
    frames_after("ISN written without a core reset", 1);
    ack_all("ISN written without a core reset");
    @(posedge core_clk);
    #(fraction() * core_period);
    core_pulse(4.0 * core_period);
    send_frames(3);
    expect_core_ready("core reset after the ISN write");
    wait_sent("core reset after the ISN write");
    note($sformatf("frames after the core reset from seq %h, across the wrap", new_seq.size() > 0 ? new_seq[0] : 32'h0));
    ack_all("core reset after the ISN write");
  endtask

  // Both resets just after a copy is offered
  // HDR_SPEC0 is written, and both resets are asserted just after the reg_clk edge at which cfg_ack
  // is seen high, when the write's copy has just been offered. The core reset ends before the next
  // reg_clk edge. The first frame must carry the register defaults.
  task automatic test_case_b();
    for (int t = 0; t < 12; t++) begin
      bit [31:0] value;
      real delay;
      real offer_edge;
      real start;
      bit [31:0] data;
      bit done;
      value = $urandom | 32'h1;
      delay = 0.05 + 0.05 * real'(t);

      // Let the core hold the value first in every other trial
      if (t % 2) begin
        reg_write(REG_HDR_SPEC0, value);
        settle_write();
        frames_after($sformatf("trial %0d, HDR_SPEC0 %h held", t, value), 1);
        ack_all($sformatf("trial %0d", t));
      end

      // Assert both resets just after the copy is offered
      start = $realtime;
      fork
        reg_write(REG_HDR_SPEC0, value);
        begin
          wait (ack_rise_time > start);
          @(posedge reg_clk);
          offer_edge = $realtime;
          #(delay);
          fork
            core_pulse(4.0 * core_period);
            reg_pulse(4.0 * reg_period);
          join
        end
      join
      if (core_release_time >= offer_edge + reg_period)
        fail($sformatf("trial %0d: core reset released %0.3f ns after the offer edge, expected before the next reg_clk edge",
                       t, core_release_time - offer_edge));
      note($sformatf("trial %0d: HDR_SPEC0 %h offered, resets %0.3f ns after the edge, core released %0.3f ns after it",
                     t, value, delay, core_release_time - offer_edge));
      send_frames(1);
      expect_core_ready($sformatf("trial %0d", t));
      wait_sent($sformatf("trial %0d", t));
      reg_access(0, REG_HDR_SPEC0, 0, data, done);
      if (data != 0)
        fail($sformatf("trial %0d: HDR_SPEC0 reads %h after the register reset, expected 0", t, data));
      check_config_registers();
      ack_all($sformatf("trial %0d", t));
    end
  endtask

  // A random configuration register and value
  function automatic void pick_write(bit allow_time, output bit [9:0] addr, output bit [31:0] value);
    int pick;
    pick = $urandom % (allow_time ? 9 : 8);
    addr = 10'(REG_FS_BASE + 4 * pick);
    value = $urandom;
    if (addr == REG_TS_INC)
      value = 1 + $urandom % 64;
  endfunction

  string kind_names[7] = '{"core alone, write before", "core alone, write during", "register alone, write before",
                           "both together", "register first, core inside", "core first, register overlapping",
                           "register first, core overlapping its end"};

  // Raise a write request for one reg_clk cycle inside the register reset, where it must go unanswered
  task automatic request_in_reset(string what, bit [9:0] addr, bit [31:0] value);
    @(negedge reg_clk);
    while (reg_busy)
      @(negedge reg_clk);
    if (reg_rst_n)
      return;
    reg_busy = 1;
    cfg_req = 1;
    cfg_write = 1;
    cfg_addr = addr;
    cfg_wdata = value;
    @(negedge reg_clk);
    if (cfg_ack)
      fail($sformatf("%s: cfg_ack high for a request in the register reset, expected low", what));
    cfg_req = 0;
    reg_busy = 0;
    note($sformatf("%s: write request to %h in the register reset, not answered", what, addr));
  endtask

  // One reset trial at minimum lengths
  task automatic reset_trial(int t, int kind);
    bit [9:0] addr;
    bit [31:0] value;
    real delay;
    real offset;
    string what;
    real start;
    what = $sformatf("trial %0d (%s)", t, kind_names[kind]);
    start = $realtime;
    pick_write(kind != 2, addr, value);
    delay = real'($urandom % 3) * reg_period + 0.05 + 3.85 * real'($urandom % 1000) / 1000.0;

    fork
      reg_write(addr, value);
      case (kind)
        0: begin
          wait (ack_rise_time > start);
          #(delay);
          core_pulse(4.0 * core_period);
        end
        1: begin
          wait (request_time > start);
          offset = 0.1 + 1.8 * real'($urandom % 1000) / 1000.0;
          #(reg_period / 2.0 - offset);
          core_pulse(4.0 * core_period);
        end
        2: begin
          wait (ack_rise_time > start);
          #(delay);
          alt_cfg = expect_cfg;
          config_write(alt_cfg, addr, value);
          alt_ok = 1;
          time_fresh = 0;
          fork
            reg_pulse(4.0 * reg_period);
            request_in_reset(what, addr, ~value);
          join
        end
        3: begin
          wait (ack_rise_time > start);
          #(delay);
          fork
            core_pulse(4.0 * core_period);
            reg_pulse(4.0 * reg_period);
          join
        end
        4: begin
          wait (ack_rise_time > start);
          #(delay);
          offset = 0.5 + 12.0 * real'($urandom % 1000) / 1000.0;
          fork
            reg_pulse(4.0 * reg_period);
            begin
              #(offset);
              core_pulse(4.0 * core_period);
            end
          join
        end
        5: begin
          wait (ack_rise_time > start);
          #(delay);
          offset = 0.1 + 2.5 * real'($urandom % 1000) / 1000.0;
          fork
            core_pulse(4.0 * core_period);
            begin
              #(offset);
              reg_pulse(4.0 * reg_period);
            end
          join
        end
        default: begin
          wait (ack_rise_time > start);
          #(delay);
          offset = 4.0 * reg_period - 0.1 - 2.5 * real'($urandom % 1000) / 1000.0;
          fork
            reg_pulse(4.0 * reg_period);
            begin
              #(offset);
              core_pulse(4.0 * core_period);
            end
          join
        end
      endcase
    join

    wait (core_rst_n && reg_rst_n);

    if (kind == 1 && !(ack_rise_time > core_assert_time && ack_rise_time < core_release_time))
      fail($sformatf("%s: cfg_ack rose at %0.3f ns, outside the core reset from %0.3f to %0.3f ns", what, ack_rise_time,
                     core_assert_time, core_release_time));
    note($sformatf("%s: register %h written with %h; core reset %0.3f to %0.3f ns, register reset %0.3f to %0.3f ns",
                   what, addr, value, core_assert_time, core_release_time, reg_assert_time, reg_release_time));
    if (kind != 2)
      expect_core_ready(what);
    frames_after(what, 2);
    check_config_registers();
    ack_all(what);
    wait_cycles(int'(copy_bound()));
  endtask

  // Random start, then every order of the two resets at their minimum lengths
  // The block starts from random register contents. Both resets are asserted at time zero, the core
  // reset is released before the first reg_clk edge and the register reset at its minimum length, so
  // the first frame must carry the register defaults.
  task automatic test_random_start();
    #(4.0 * core_period + 0.05);
    core_released();
    note($sformatf("core reset released at %0.3f ns, first reg_clk edge at %0.3f ns", $realtime, reg_first));
    #(4.0 * reg_period - $realtime);
    reg_released();
    expect_core_ready("random start");
    frames_after("random start", 2);
    if (aw_log.size() > 0)
      note($sformatf("first frame after the random start stored at %h", aw_log[0]));
    check_config_registers();
    ack_all("random start");
    wait_cycles(int'(copy_bound()));

    for (int t = 0; t < 28; t++)
      reset_trial(t, t % 7);
  endtask

  task automatic run(string name);
    case (name)
      "case_a": begin
        power_on();
        test_case_a();
      end
      "case_b": begin
        power_on();
        test_case_b();
      end
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", name));
    endcase
    note($sformatf("%0d cycles", cycle));
    finish_run();
  endtask

  initial begin
    take_plusargs("case_a");
    crc_init();

    // The random start needs the core released before the first reg_clk edge
    if (test_name == "random_start")
      reg_first = 4.0 * core_period + 0.3 + 0.8 * real'($urandom % 1000) / 1000.0;
    else
      reg_first = 0.1 + 3.8 * real'($urandom % 1000) / 1000.0;
    reg_first = real'(longint'(reg_first * 1000.0)) / 1000.0;
    $display("wels_rte_reset_tb: test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns (first edge %0.3f ns)",
             test_name, seed, core_period, reg_period, reg_first);
    fork
      run_core_clock();
      run_reg_clock(reg_first);
      run(test_name);
    join_none
  end

endmodule
