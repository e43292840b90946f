// Wels-RTE directed testbench

`timescale 1ns/1ps

module wels_rte_directed_tb;
  import wels_tb_pkg::*;

  // Ports and the block
  `include "wels_rte_hookup.svh"

  // Clocks, frame source and idle inputs
  `include "wels_rte_bench_common.svh"

  // reg_clk first rises half a period after this phase, drawn from the seed
  real reg_phase;

  // Frame f of the ring starts at ISN + 64 f
  function automatic bit [31:0] seq_of(int f);
    return 32'(WIRE * f);
  endfunction

  // Both resets high until the run's power-on
  initial begin
    core_rst_n = 1;
    reg_rst_n = 1;
  end

  // Watchdog
  always @(posedge core_clk)
    if (cycle > cycle_limit)
      bench_fail($sformatf("watchdog: no end after %0d core cycles", cycle));

  // Frame source
  int frames_accepted;

  initial
    frames_accepted = 0;

  // Count each frame the block takes
  function automatic void frame_taken(fc_frame frame);
    frames_accepted++;
  endfunction

  task automatic send_frames(int count);
    for (int i = 0; i < count; i++)
      frames_waiting.push_back(make_frame(frames_accepted + frames_waiting.size(), FRAME_LEN, 7'(i % 128), 0,
                                          SOF_I3, EOF_N));
  endtask

  // TCP engine: the window always open, beats taken unless a stall is set
  int new_sent;
  longint resend_cycle[$];
  bit [31:0] resend_seq[$];
  int stall_percent;
  int stall_longest;
  int stall_left;
  bit [31:0] stall_state;

  assign tcp_tx_new_ok = 1'b1;

  initial begin
    new_sent = 0;
    tcp_tx_ready = 1;
    stall_percent = 0;
    stall_longest = 1;
    stall_left = 0;
  end

  // Step the stall generator
  // It keeps its own xorshift state, so that the stalls are the same in every simulator and do
  // not move the frame contents drawn with $urandom.
  function automatic int stall_draw(int range);
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    return int'(stall_state % 32'(range));
  endfunction

  always @(posedge core_clk)
    if (stall_left > 0) begin
      stall_left--;
      tcp_tx_ready <= 0;
    end else if (stall_percent > 0 && stall_draw(100) < stall_percent) begin
      stall_left = stall_draw(stall_longest);
      tcp_tx_ready <= 0;
    end else
      tcp_tx_ready <= 1;

  always @(posedge core_clk)
    if (core_rst_n && tcp_tx_valid && tcp_tx_ready && tcp_tx_sof) begin
      if (tcp_tx_resend) begin
        resend_cycle.push_back(cycle);
        resend_seq.push_back(tcp_tx_seq);
      end else
        new_sent++;
    end

  // Sequence number on every beat of a frame
  bit seq_watch;
  bit seq_held;
  bit seq_in_frame;
  bit [31:0] seq_frame;
  bit seq_frame_resend;
  longint seq_beats;
  longint seq_stalled;
  int seq_new_frames;

  initial begin
    seq_watch = 0;
    seq_new_frames = 0;
    seq_held = 0;
    seq_in_frame = 0;
    seq_beats = 0;
    seq_stalled = 0;
  end

  always @(posedge core_clk)
    if (!core_rst_n) begin
      seq_held = 0;
      seq_in_frame = 0;
      seq_new_frames = 0;
    end else if (seq_watch && tcp_tx_valid) begin
      if (tcp_tx_sof) begin
        if (seq_held && tcp_tx_seq != seq_frame)
          bench_fail($sformatf("tcp_tx_seq moved from %h to %h on a waiting SOF beat", seq_frame, tcp_tx_seq));
        if (!tcp_tx_resend && tcp_tx_seq != seq_of(seq_new_frames))
          bench_fail($sformatf("new frame %0d has tcp_tx_seq %h, expected %h", seq_new_frames, tcp_tx_seq,
                               seq_of(seq_new_frames)));
        if (!tcp_tx_resend && tcp_tx_ready)
          seq_new_frames++;
        seq_frame = tcp_tx_seq;
        seq_frame_resend = tcp_tx_resend;
        seq_in_frame = 1;
      end else if (!seq_in_frame)
        bench_fail("tcp_tx beat offered outside a frame");
      else if (tcp_tx_seq != seq_frame) begin
        string beat;
        string kind;
        string state;
        beat = tcp_tx_eof ? "last" : "middle";
        kind = seq_frame_resend ? "resent" : "new";
        state = tcp_tx_ready ? "taken" : "waiting";
        if (seq_held)
          state = {state, ", held from the cycle before"};
        bench_fail($sformatf("tcp_tx_seq %h on a %s beat of the %s frame at %h (%s)", tcp_tx_seq, beat, kind,
                             seq_frame, state));
      end
      seq_beats++;
      if (!tcp_tx_ready)
        seq_stalled++;
      seq_held = !tcp_tx_ready;
      if (tcp_tx_ready && tcp_tx_eof)
        seq_in_frame = 0;
    end else
      seq_held = 0;

  // ACK descriptors, driven and sampled at the falling edge
  // Offer one descriptor with blocks [left, right) and return the cycle of its acceptance
  task automatic send_ack(bit [31:0] cum, bit [31:0] lefts[$], bit [31:0] rights[$], output longint accepted);
    @(negedge core_clk);
    tcp_ack_valid = 1;
    tcp_ack_cum = cum;
    tcp_ack_count = 3'(lefts.size());
    tcp_ack_sack = 0;
    tcp_ack_rto = 0;
    foreach (lefts[k]) begin
      tcp_ack_sack[64 * k +: 32] = lefts[k];
      tcp_ack_sack[64 * k + 32 +: 32] = rights[k];
    end
    while (!tcp_ack_ready)
      @(negedge core_clk);
    accepted = cycle;
    @(negedge core_clk);
    tcp_ack_valid = 0;
  endtask

  // Credits
  longint credit_cycle[$];

  always @(posedge core_clk)
    if (core_rst_n && fc_credit_valid)
      credit_cycle.push_back(cycle);

  // Frame store
  `include "wels_rte_store_model.svh"

  // Register port, driven and sampled at the falling edge of reg_clk
  // Read a register so that cfg_ack rises at the first reg_clk edge after not_before
  task automatic read_reg_after(bit [9:0] addr, real not_before, output bit [31:0] data, output real ack_time);
    @(negedge reg_clk);
    while ($realtime + reg_period / 2.0 <= not_before || reg_edges < 3)
      @(negedge reg_clk);
    cfg_req = 1;
    cfg_write = 0;
    cfg_addr = addr;
    ack_time = $realtime + reg_period / 2.0;
    @(negedge reg_clk);
    if (!cfg_ack)
      bench_fail($sformatf("cfg_ack low one reg_clk cycle after a read of %h", addr));
    data = cfg_rdata;
    cfg_req = 0;
    @(negedge reg_clk);
  endtask

  task automatic read_reg(bit [9:0] addr, output bit [31:0] data);
    real unused;
    read_reg_after(addr, 0.0, data, unused);
  endtask

  // Resets
  task automatic power_on();
    reg_rst_n = 0;
    core_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1;
    repeat (2) @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1;
    wait_ready();
  endtask

  // Wait until the core has its configuration copy
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!tcp_ack_ready) begin
      @(negedge core_clk);
      if (cycle - start > 2000)
        bench_fail("tcp_ack_ready still low 2000 cycles after reset");
    end
  endtask

  // Wait until every queued frame has left as a new frame and been written
  task automatic wait_sent(int total);
    longint start;
    start = cycle;
    while (new_sent < total || b_due.size() > 0 || aw_queue.size() > 0) begin
      @(negedge core_clk);
      if (cycle - start > 20000)
        bench_fail($sformatf("only %0d of %0d new frames left on tcp_tx", new_sent, total));
    end
  endtask

  task automatic note(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  bit [31:0] no_edges[$];

  // Status snapshot after a core reset
  // The status registers keep the last snapshot from before a core reset until the first one after
  // it, at most 4 reg_clk plus 40 core_clk cycles after release. Each trial counts one frame, resets
  // the core at another phase against reg_clk, and reads STAT_FRAMES_IN in the first reg_clk cycle
  // past that bound, where the counter that the reset cleared must show.
  task automatic test_snapshot_reset();
    int trials;
    trials = 24;
    for (int t = 0; t < trials; t++) begin
      bit [31:0] value;
      real release_time;
      real ack_time;
      longint start;

      // Count one frame and see it in the snapshot
      send_frames(1);
      wait_sent(1);
      start = cycle;
      do begin
        read_reg(REG_STAT_FRAMES_IN, value);
        if (cycle - start > 2000)
          bench_fail($sformatf("trial %0d: STAT_FRAMES_IN reads %0d, not 1, 2000 cycles after the frame", t, value));
      end while (value != 1);

      // Reset the core, releasing it at a new phase
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 0;
      repeat (5) @(posedge core_clk);
      #(0.05 + real'((t * 613) % 3977) / 1000.0);
      core_rst_n = 1;
      release_time = $realtime;
      new_sent = 0;

      // Read in the first reg_clk cycle after the bound
      read_reg_after(REG_STAT_FRAMES_IN, release_time + 4.0 * reg_period + 40.0 * core_period, value, ack_time);
      if (value != 0)
        bench_fail($sformatf("trial %0d: STAT_FRAMES_IN reads %0d %0.3f ns after core reset release, past the bound of 4 reg_clk plus 40 core_clk cycles (%0.3f ns); the snapshot from before the reset is still shown",
                             t, value, ack_time - release_time, 4.0 * reg_period + 40.0 * core_period));
      note($sformatf("snapshot_reset trial %0d: STAT_FRAMES_IN 0 at %0.3f ns after release", t, ack_time - release_time));
      wait_ready();
    end
  endtask

  // Credit walk beside a frame walk in other banks
  // Frame f sits in bank f[4:1], and each bank serves the lookup, then a write, then a credit read.
  // The credits of frames 0 to 35 of a trial read every bank, while a walk of frames 43 to 90 reads
  // about eight banks ahead of them. The walk therefore cannot hold back a credit read, so the
  // credits must come in the same cycles with and without the walk.
  longint credit_offsets[2][$];

  task automatic bank_trial(int base, bit walk, int lead);
    longint accepted;
    longint credit_start;
    int credit_first;
    int ar_first;
    string name;
    name = $sformatf("%s, lead %0d", walk ? "walk" : "still", lead);

    // Open and walk the hole of frames 0 to 35 of the trial
    send_frames(128);
    wait_sent(base + 128);
    wait_cycles(100);
    ar_first = ar_frame.size();
    send_ack(seq_of(base), '{seq_of(base + 36)}, '{seq_of(base + 43)}, accepted);
    for (int i = 0; i < 4000 && ar_frame.size() < ar_first + 36; i++)
      wait_cycles(1);
    if (ar_frame.size() != ar_first + 36)
      bench_fail($sformatf("bank_share %s: %0d reads for the 36 frames of the first hole", name, ar_frame.size() - ar_first));
    wait_cycles(300);

    // Open the hole of frames 43 to 90, or SACK over them
    ar_first = ar_frame.size();
    if (walk)
      send_ack(seq_of(base), '{seq_of(base + 91)}, '{seq_of(base + 128)}, accepted);
    else
      send_ack(seq_of(base), '{seq_of(base + 43)}, '{seq_of(base + 128)}, accepted);

    // Ack frames 0 to 35 a fixed number of cycles later
    credit_first = credit_cycle.size();
    while (cycle < accepted + lead - 1)
      @(negedge core_clk);
    send_ack(seq_of(base + 36), no_edges, no_edges, credit_start);
    if (credit_start != accepted + lead)
      bench_fail($sformatf("bank_share %s: cumulative ack accepted %0d cycles after the block", name, credit_start - accepted));
    wait_cycles(400);
    if (credit_cycle.size() != credit_first + 36)
      bench_fail($sformatf("bank_share %s: %0d credits for the 36 acked frames", name, credit_cycle.size() - credit_first));
    credit_offsets[walk].delete();
    for (int i = credit_first; i < credit_first + 36; i++)
      credit_offsets[walk].push_back(credit_cycle[i] - credit_start);

    // The walk reads frames 43 to 90 in order
    if (walk) begin
      if (ar_frame.size() != ar_first + 48)
        bench_fail($sformatf("bank_share %s: %0d reads for the 48 frames of the walked hole", name, ar_frame.size() - ar_first));
      for (int i = 0; i < 48; i++)
        if (ar_frame[ar_first + i] != (base + 43 + i) % RING_FRAMES)
          bench_fail($sformatf("bank_share %s: read %0d of the walk is frame %0d, not %0d", name, i, ar_frame[ar_first + i], base + 43 + i));
      note($sformatf("bank_share %s: reads of frames %0d to %0d from cycle %0d to %0d, cumulative ack at %0d",
                     name, base + 43, base + 90, ar_cycle[ar_first], ar_cycle[ar_first + 47], credit_start));
    end else if (ar_frame.size() != ar_first)
      bench_fail($sformatf("bank_share %s: %0d reads where no hole was opened", name, ar_frame.size() - ar_first));

    // Ack the rest of the trial
    send_ack(seq_of(base + 128), no_edges, no_edges, accepted);
    wait_cycles(600);
    if (credit_cycle.size() != base + 128)
      bench_fail($sformatf("bank_share %s: %0d credits after the trial, not %0d", name, credit_cycle.size(), base + 128));
  endtask

  // Compare a walk trial with a still one at two leads of the cumulative ack
  task automatic test_bank_share();
    int leads[12] = '{20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31};
    foreach (leads[t]) begin
      string line;
      bank_trial(256 * t, 0, leads[t]);
      bank_trial(256 * t + 128, 1, leads[t]);
      line = "";
      for (int i = 0; i < credit_offsets[1].size(); i++)
        line = {line, $sformatf(" %0d/%0d", credit_offsets[0][i], credit_offsets[1][i])};
      note($sformatf("bank_share lead %0d: credit cycles after the cumulative ack, without/with the walk:%s", leads[t], line));
      for (int i = 0; i < credit_offsets[1].size(); i++)
        if (credit_offsets[1][i] != credit_offsets[0][i])
          bench_fail($sformatf("bank_share lead %0d: credit %0d came %0d cycles after the cumulative ack beside a walk in other banks, %0d cycles without it",
                               leads[t], i, credit_offsets[1][i], credit_offsets[0][i]));
    end
  endtask

  // Order of holes behind a filled resend queue
  // With the read address channel held, hole A of span frames is walked into the resend queue.
  // Then three descriptors open holes Z, X and Y, one frame each. The cumulative ack between X and
  // Y frees the lowest scoreboard entry, so Y takes an entry below X. When every descriptor of A
  // fits in the 256 of the queue, the lookup is idle and each new hole enters the queue within 13
  // cycles, before the next descriptor, so the reads must come as Z, X, Y. When P and A fill the
  // builder's 32 frames, the queue's 256 and the lookup's buffer of three (291 descriptors), the
  // lookup can take no hole, and the scoreboard offers the waiting holes lowest entry first once it
  // can, so the reads must come as Z, Y, X.
  task automatic queue_trial(string name, int span, bit fits);
    longint accepted;
    int hole_z;
    int hole_x;
    int hole_y;
    int expect_frames[$];
    int total;
    string order;

    order = fits ? "idle, so Z, X, Y" : "busy, so Z, then Y below X";
    hole_z = span + 3;
    hole_x = span + 5;
    hole_y = span + 7;
    total = span + 10;
    ar_hold = 1;
    send_frames(total);
    wait_sent(total);
    wait_cycles(50);

    // Hole P of frame 0, then hole A of frames 2 to span + 1
    send_ack(seq_of(0), '{seq_of(1)}, '{seq_of(2)}, accepted);
    wait_cycles(100);
    send_ack(seq_of(0), '{seq_of(span + 2)}, '{seq_of(span + 3)}, accepted);
    wait_cycles(4 * span + 1000);
    note($sformatf("%s: hole A of %0d frames walked with the read address channel held", name, span));

    // Holes Z and X, the cumulative ack that removes P, then hole Y
    send_ack(seq_of(0), '{seq_of(hole_z + 1)}, '{seq_of(hole_z + 2)}, accepted);
    wait_cycles(40);
    send_ack(seq_of(0), '{seq_of(hole_x + 1)}, '{seq_of(hole_x + 2)}, accepted);
    wait_cycles(40);
    send_ack(seq_of(2), no_edges, no_edges, accepted);
    wait_cycles(40);
    send_ack(seq_of(2), '{seq_of(hole_y + 1)}, '{seq_of(hole_y + 2)}, accepted);
    wait_cycles(40);

    // Release the reads and wait for them
    ar_hold = 0;
    expect_frames.push_back(0);
    for (int f = 2; f < span + 2; f++)
      expect_frames.push_back(f);
    expect_frames.push_back(hole_z);
    if (fits) begin
      expect_frames.push_back(hole_x);
      expect_frames.push_back(hole_y);
    end else begin
      expect_frames.push_back(hole_y);
      expect_frames.push_back(hole_x);
    end
    for (int i = 0; i < 20 * total + 2000 && ar_frame.size() < expect_frames.size(); i++)
      wait_cycles(1);
    wait_cycles(200);
    foreach (expect_frames[i]) begin
      if (i >= ar_frame.size())
        bench_fail($sformatf("%s: %0d reads, expected %0d", name, ar_frame.size(), expect_frames.size()));
      if (ar_frame[i] != expect_frames[i])
        bench_fail($sformatf("%s: read %0d is frame %0d, expected frame %0d (holes Z %0d, X %0d, Y %0d, lookup %s)",
                             name, i, ar_frame[i], expect_frames[i], hole_z, hole_x, hole_y, order));
    end
    if (ar_frame.size() != expect_frames.size())
      bench_fail($sformatf("%s: %0d reads, expected %0d", name, ar_frame.size(), expect_frames.size()));
    note($sformatf("%s: %0d reads in order, last three frames %0d %0d %0d", name, ar_frame.size(),
                   ar_frame[$ - 2], ar_frame[$ - 1], ar_frame[$]));
  endtask

  // Sequence number through stalled resends
  // The interface gives tcp_tx_seq only with tcp_tx_sof, but the design holds the frame's number on
  // every beat, and this run checks that in every cycle with tcp_tx_valid high. Each trial loses 64
  // frames, which are read back to back while 32 new frames follow, with tcp_tx_ready low in the
  // given share of cycles. The stalls fill the merge's resend buffer, so a resend's last beat waits
  // in the builder while the next frame's first beat is already at the head of its FIFO.
  task automatic seq_trial(int base, int percent, int longest);
    longint accepted;
    longint start;
    int resend_first;
    longint beats_first;
    longint stalled_first;
    string name;
    name = $sformatf("stall %0d%%, up to %0d cycles", percent, longest);
    stall_percent = percent;
    stall_longest = longest;
    beats_first = seq_beats;
    stalled_first = seq_stalled;

    // Send the trial's frames
    send_frames(96);
    wait_sent(base + 96);
    wait_cycles(100);

    // Lose frames base to base + 63, then offer 32 new frames
    resend_first = resend_seq.size();
    send_ack(seq_of(base), '{seq_of(base + 64)}, '{seq_of(base + 96)}, accepted);
    send_frames(32);
    start = cycle;
    while (resend_seq.size() < resend_first + 64 || new_sent < base + 128) begin
      wait_cycles(1);
      if (cycle - start > 20000)
        bench_fail($sformatf("seq_hold %s: %0d of 64 resends and %0d of 32 new frames after %0d cycles", name,
                             resend_seq.size() - resend_first, new_sent - base - 96, cycle - start));
    end
    wait_sent(base + 128);
    wait_cycles(200);

    // Check the resends against the hole
    if (resend_seq.size() != resend_first + 64)
      bench_fail($sformatf("seq_hold %s: %0d resends for a hole of 64 frames", name, resend_seq.size() - resend_first));
    for (int i = 0; i < 64; i++)
      if (resend_seq[resend_first + i] != seq_of(base + i))
        bench_fail($sformatf("seq_hold %s: resend %0d has tcp_tx_seq %h, expected %h (frame %0d)", name, i,
                             resend_seq[resend_first + i], seq_of(base + i), base + i));

    // Ack the trial
    send_ack(seq_of(base + 128), no_edges, no_edges, accepted);
    wait_cycles(400);
    if (credit_cycle.size() != base + 128)
      bench_fail($sformatf("seq_hold %s: %0d credits after the trial, not %0d", name, credit_cycle.size(), base + 128));
    note($sformatf("seq_hold %s: 64 resends and 128 new frames, %0d beats checked, %0d of them waiting", name,
                   seq_beats - beats_first, seq_stalled - stalled_first));
  endtask

  task automatic test_seq_hold();
    int percents[5] = '{0, 25, 50, 75, 40};
    int longest[5] = '{1, 1, 1, 1, 8};
    stall_state = 32'h9E37_79B9 ^ 32'(seed);
    seq_watch = 1;
    foreach (percents[t])
      seq_trial(128 * t, percents[t], longest[t]);
    stall_percent = 0;
  endtask

  // Credit held behind a late resend read
  // The frame at ring position base is lost and its one read is answered 200 cycles after the
  // read address is taken. The cumulative ack passes the frame while the read is outstanding, so
  // the credit must wait for the read's last beat.
  task automatic busy_trial(int base);
    longint accepted;
    longint acked;
    longint start;
    longint read_end;
    int ar_first;
    int done_first;

    // Send eight frames at positions base to base + 7
    if (credit_cycle.size() != base)
      bench_fail($sformatf("busy_credit: %0d credits before the trial at position %0d", credit_cycle.size(), base));
    send_frames(8);
    wait_sent(base + 8);
    wait_cycles(50);

    // Lose the first frame and answer its read late
    r_delay = 200;
    ar_first = ar_frame.size();
    done_first = r_done_frame.size();
    send_ack(seq_of(base), '{seq_of(base + 1)}, '{seq_of(base + 2)}, accepted);
    start = cycle;
    while (ar_frame.size() == ar_first) begin
      wait_cycles(1);
      if (cycle - start > 200)
        bench_fail($sformatf("busy_credit: no read of frame %0d 200 cycles after its hole", base));
    end
    r_delay = 6;
    if (ar_frame[ar_first] != base)
      bench_fail($sformatf("busy_credit: read of frame %0d for the hole at frame %0d", ar_frame[ar_first], base));

    // Ack all eight while the read is outstanding
    wait_cycles(20);
    send_ack(seq_of(base + 8), no_edges, no_edges, acked);
    start = cycle;
    while (r_done_frame.size() == done_first || credit_cycle.size() < base + 8) begin
      wait_cycles(1);
      if (cycle - start > 2000)
        bench_fail($sformatf("busy_credit: %0d of 8 credits and %0d reads done 2000 cycles after the ack at position %0d",
                             credit_cycle.size() - base, r_done_frame.size() - done_first, base));
    end
    read_end = r_done_cycle[done_first];
    if (r_done_frame[done_first] != base)
      bench_fail($sformatf("busy_credit: read of frame %0d done where frame %0d was expected", r_done_frame[done_first], base));
    if (acked >= read_end)
      bench_fail($sformatf("busy_credit: the read of frame %0d ended at cycle %0d, before the ack at %0d", base, read_end, acked));
    if (credit_cycle[base] <= read_end)
      bench_fail($sformatf("busy_credit: credit of frame %0d (position %h) at cycle %0d, %0d cycles after the cumulative ack and before the last read beat at %0d",
                           base, 13'(base), credit_cycle[base], credit_cycle[base] - acked, read_end));
    note($sformatf("busy_credit position %0d (%h): ack at %0d, last read beat at %0d, credit at %0d", base, 13'(base), acked,
                   read_end, credit_cycle[base]));
  endtask

  // Send and ack frames until the ring's oldest frame is at the given position
  task automatic advance_ring(int position);
    longint accepted;
    longint start;
    while (frames_accepted + frames_waiting.size() < position) begin
      int total;
      int count;
      total = frames_accepted + frames_waiting.size();
      count = position - total < 512 ? position - total : 512;
      send_frames(count);
      wait_sent(total + count);
      send_ack(seq_of(total + count), no_edges, no_edges, accepted);
    end
    start = cycle;
    while (credit_cycle.size() < position) begin
      wait_cycles(1);
      if (cycle - start > 5000)
        bench_fail($sformatf("busy_credit: %0d credits, not %0d, 5000 cycles after the last ack", credit_cycle.size(), position));
    end
    note($sformatf("busy_credit: ring advanced to position %0d", position));
  endtask

  // Run 32 trials in a row from each of three ring positions
  // The credit walk finds a frame's read by comparing the ring position with each of the builder's
  // 32 slots, which take descriptors in turn, so 32 one-frame trials put a late read in every slot.
  // The ranges start at 40, 2100 and 6200, with bits 11 and 12 of the position clear, bit 11 set,
  // and both set.
  task automatic test_busy_credit();
    int starts[3] = '{40, 2100, 6200};
    foreach (starts[r]) begin
      advance_ring(starts[r]);
      for (int t = 0; t < 32; t++)
        busy_trial(starts[r] + 8 * t);
      note($sformatf("busy_credit: 32 trials from position %0d (%h) to %0d (%h)", starts[r], 13'(starts[r]),
                     starts[r] + 255, 13'(starts[r] + 255)));
    end
  endtask

  task automatic run(string name);
    power_on();
    case (name)
      "snapshot_reset": test_snapshot_reset();
      "bank_share": test_bank_share();
      "queue_depth": queue_trial(name, 200, 1);
      "queue_full": queue_trial(name, 290, 0);
      "seq_hold": test_seq_hold();
      "busy_credit": test_busy_credit();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
    $display("%s: %0d frames, %0d resends, %0d credits, %0d cycles", name, frames_accepted, resend_seq.size(),
             credit_cycle.size(), cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    take_plusargs("snapshot_reset");
    reg_phase = 0.1 + 3.8 * real'($urandom % 1000) / 1000.0;
    crc_init();
    $display("wels_rte_directed_tb: test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns (phase %0.3f ns)",
             test_name, seed, core_period, reg_period, reg_phase);
    fork
      run_core_clock();
      run_reg_clock(reg_phase + reg_period / 2.0);
      run(test_name);
    join_none
  end

endmodule
