// Reference model of Wels-RTE

package ref_model_pkg;
  import wels_tb_pkg::*;

  typedef struct {
    int unsigned s;
    int unsigned e;
  } hole_t;

  // Ranges a status register held over time
  class value_history;
    longint when[$];
    bit [31:0] low[$];
    bit [31:0] high[$];

    function void set(longint cycle, bit [31:0] lo, bit [31:0] hi);
      if (when.size() > 0 && low[$] == lo && high[$] == hi)
        return;
      when.push_back(cycle);
      low.push_back(lo);
      high.push_back(hi);
    endfunction

    function bit allows(bit [31:0] value, longint from, longint to);
      for (int i = when.size() - 1; i >= 0; i--) begin
        if (when[i] > to)
          continue;
        if (value >= low[i] && value <= high[i])
          return 1;
        if (when[i] <= from)
          break;
      end
      return 0;
    endfunction

    function string describe(longint from, longint to);
      string s;
      s = "";
      for (int i = when.size() - 1; i >= 0; i--) begin
        if (when[i] > to)
          continue;
        s = {$sformatf(" [%0d: %h..%h]", when[i], low[i], high[i]), s};
        if (when[i] <= from)
          break;
      end
      return s;
    endfunction

    function void prune(longint oldest_kept);
      while (when.size() > 2 && when[1] < oldest_kept) begin
        void'(when.pop_front());
        void'(low.pop_front());
        void'(high.pop_front());
      end
    endfunction
  endclass

  class ref_model;
    longint copy_window;
    longint status_window;
    longint merge_slack;

    // Epoch since the last core reset
    bit [31:0] isn;
    bit isn_open;
    bit [31:0] isn_other;
    bit in_reset;

    // Frames in arrival order
    fc_frame frames[int unsigned];
    int unsigned by_seq[int unsigned];
    int unsigned oldest;
    int unsigned sof_count;
    int unsigned eof_count;
    int unsigned new_sent;
    int unsigned credit_count;
    int unsigned passed;
    int unsigned next_seq_rel;
    bit base_known;
    int unsigned slot_base;

    // Scoreboard state
    int unsigned una;
    int unsigned nxt;
    int unsigned high_sacked;
    hole_t holes[$];
    int holes_peak;
    int extensions;
    int splits_kept;

    // Resend order
    int last_resent;
    int unsigned resend_log[$];

    // Counters
    int unsigned crc_bad_eof;
    int unsigned crc_bad_sent;
    int unsigned resent;
    int unsigned crc_err_resend_seen;
    int unsigned crc_err_resend_armed;
    int unsigned axi_errors;
    value_history stats[8];
    longint una_relaxed_until;
    longint reg_default_until;

    // Configuration copies
    config_t versions[$];
    longint version_low[$];
    longint version_high[$];
    bit version_load[$];
    bit version_optional[$];
    int current_version;
    int reset_version;
    config_t registers;

    // Time stamp
    bit time_anchored;
    longint time_cycle;
    bit [63:0] time_value;
    bit [31:0] time_inc;
    int time_version;
    longint time_resume_after;
    int time_skips;

    // Merge order
    int resends_waiting;

    // Summary
    int unsigned new_frames_total;
    int unsigned resends_total;
    int unsigned credits_total;

    function new(real period);
      copy_window = longint'($ceil(12.0 * 4.0 / period)) + 8 + 6;
      status_window = longint'($ceil(24.0 * 4.0 / period)) + 16 + 16;
      merge_slack = 48;
      isn = 0;
      in_reset = 1;
      registers = config_defaults();
      for (int i = 0; i < 8; i++)
        stats[i] = new();
      una_relaxed_until = 0;
      reg_default_until = 0;
      time_skips = 0;
      time_resume_after = 0;
      new_frames_total = 0;
      resends_total = 0;
      credits_total = 0;
      holes_peak = 0;
      extensions = 0;
      splits_kept = 0;
      clear_epoch(0);
    endfunction

    function void clear_epoch(longint cycle);
      frames.delete();
      by_seq.delete();
      oldest = 0;
      sof_count = 0;
      eof_count = 0;
      new_sent = 0;
      credit_count = 0;
      passed = 0;
      next_seq_rel = 0;
      base_known = 0;
      slot_base = 0;
      una = 0;
      nxt = 0;
      high_sacked = 0;
      holes.delete();
      last_resent = -1;
      resend_log.delete();
      crc_bad_eof = 0;
      crc_bad_sent = 0;
      resent = 0;
      crc_err_resend_seen = 0;
      crc_err_resend_armed = 0;
      axi_errors = 0;
      resends_waiting = 0;
      time_anchored = 0;
      update_stats(cycle);
    endfunction

    // Resets and configuration
    function void core_reset_asserted(longint cycle);
      in_reset = 1;
      una_relaxed_until = 64'h7FFF_FFFF_FFFF_FFFF;
      clear_epoch(cycle);
    endfunction

    // Take the fresh copy the core fetches after its reset
    function void core_reset_released(longint cycle);
      in_reset = 0;
      isn = registers.isn;
      isn_open = 0;
      versions.push_back(registers);
      version_low.push_back(cycle);
      version_high.push_back(cycle + copy_window + 4);
      version_load.push_back(0);
      version_optional.push_back(0);
      current_version = versions.size() - 1;
      reset_version = current_version;
      time_anchored = 0;
      time_inc = registers.ts_inc;
      time_version = current_version;
      una_relaxed_until = cycle + copy_window + status_window + 8;
      clear_epoch(cycle);
    endfunction

    function void reg_reset_asserted(longint cycle);
      registers = config_defaults();

      // Let a copy cut by the reset arrive or not
      for (int v = current_version + 1; v < versions.size(); v++)
        if (version_high[v] >= cycle) begin
          version_optional[v] = 1;
          time_anchored = 0;
          time_resume_after = version_high[v] + 2;
        end

      // Allow a core still waiting for its copy to get either register set
      if (!in_reset && sof_count == 0 && current_version == reset_version) begin
        isn_open = 1;
        isn_other = registers.isn;
        version_optional[reset_version] = 1;
        versions.push_back(registers);
        version_low.push_back(cycle);
        version_high.push_back(cycle + 4 * copy_window);
        version_load.push_back(0);
        version_optional.push_back(1);
      end
    endfunction

    function void reg_reset_released(longint cycle);
      reg_default_until = cycle + status_window + 8;
    endfunction

    function void config_written(config_t regs, bit [9:0] addr, longint cycle);
      longint start;
      registers = regs;
      start = cycle;
      if (versions.size() > 0 && version_high[$] > start && !version_optional[$])
        start = version_high[$];
      versions.push_back(regs);
      version_low.push_back(cycle);
      version_high.push_back(start + copy_window);
      version_load.push_back({addr[9:2], 2'b00} == REG_TS_SEC);
      version_optional.push_back(0);
    endfunction

    function longint config_settled_cycle();
      if (versions.size() == 0)
        return 0;
      return version_high[$];
    endfunction

    function int merge_limit_now();
      int limit;
      limit = 1;
      for (int v = current_version; v < versions.size(); v++) begin
        int value;
        value = versions[v].merge_limit & 32'hFF;
        if (value == 0)
          value = 1;
        if (value > limit)
          limit = value;
      end
      return limit;
    endfunction

    function bit [6:0] region_allowed(bit [6:0] region);
      for (int v = current_version; v < versions.size(); v++)
        if (versions[v].fs_base[31:25] == region)
          return 1;
      return 0;
    endfunction

    // Frames from the switching core
    function void sof_accepted(fc_frame f, longint cycle);
      f.ordinal = sof_count;
      f.seq_rel = next_seq_rel;
      f.sof_cycle = cycle;
      next_seq_rel += HEADER_BYTES + f.len;
      frames[sof_count] = f;
      by_seq[f.seq_rel] = sof_count;
      sof_count++;
      if (sof_count > 2 * RING_FRAMES) begin
        while (oldest < sof_count - 2 * RING_FRAMES) begin
          if (frames.exists(oldest)) begin
            by_seq.delete(frames[oldest].seq_rel);
            frames.delete(oldest);
          end
          oldest++;
        end
      end
      update_stats(cycle);
    endfunction

    function void eof_accepted(fc_frame f, longint cycle);
      f.eof_cycle = cycle;
      f.eof_seen = 1;
      eof_count++;
      if (f.crc_bad)
        crc_bad_eof++;
      update_stats(cycle);
    endfunction

    function fc_frame frame(int unsigned ordinal);
      if (!frames.exists(ordinal))
        return null;
      return frames[ordinal];
    endfunction

    function int unsigned live_frames();
      return sof_count - credit_count;
    endfunction

    function bit new_frame_waiting(longint cycle);
      fc_frame f;
      if (new_sent >= eof_count)
        return 0;
      f = frames[new_sent];
      return f.eof_seen && f.eof_cycle + merge_slack <= cycle;
    endfunction

    // Find the sent frame that holds byte rel
    function int find_frame(int unsigned rel);
      int lo;
      int hi;
      lo = oldest;
      hi = int'(new_sent) - 1;
      if (hi < lo)
        return -1;
      while (lo < hi) begin
        int mid;
        mid = (lo + hi + 1) / 2;
        if (frames[mid].seq_rel <= rel)
          lo = mid;
        else
          hi = mid - 1;
      end
      if (frames[lo].seq_rel <= rel && rel < frames[lo].end_rel())
        return lo;
      return -1;
    endfunction

    // Header bytes 0 to 15
    function bit [127:0] header_beat(fc_frame f, config_t c);
      bit [127:0] beat;
      bit [15:0] word;
      word = {c.hdr_flags[5:0], 10'((HEADER_BYTES + f.len) / 4)};
      for (int i = 0; i < 4; i++) begin
        beat[8 * i +: 8] = c.hdr_proto[31 - 8 * i -: 8];
        beat[8 * (4 + i) +: 8] = c.hdr_spec0[31 - 8 * i -: 8];
        beat[8 * (8 + i) +: 8] = c.hdr_spec1[31 - 8 * i -: 8];
      end
      beat[8 * 12 +: 8] = word[15:8];
      beat[8 * 13 +: 8] = word[7:0];
      beat[8 * 14 +: 8] = ~word[15:8];
      beat[8 * 15 +: 8] = ~word[7:0];
      return beat;
    endfunction

    function bit [63:0] time_at(longint cycle);
      return time_value + 64'(time_inc) * 64'(cycle - time_cycle);
    endfunction

    function void anchor_time(longint cycle, bit [63:0] value, bit [31:0] inc, int version);
      time_anchored = 1;
      time_cycle = cycle;
      time_value = value;
      time_inc = inc;
      time_version = version;
    endfunction

    // Copy that loads the seconds or changes the increment
    function bit time_affects(int v);
      return version_load[v] || versions[v].ts_inc != versions[v - 1].ts_inc;
    endfunction

    function void check_time(fc_frame f, bit [63:0] stamp, output string problem);
      longint c;
      longint settle;
      int next;
      int last;
      int changes;
      bit old_ok;
      bit new_ok;
      problem = "";
      c = f.sof_cycle;

      // Count the copies that may have reached the core
      next = -1;
      last = time_version;
      changes = 0;
      settle = 0;
      for (int v = time_version + 1; v < versions.size(); v++) begin
        if (version_low[v] > c)
          break;
        last = v;
        if (time_affects(v)) begin
          if (next < 0)
            next = v;
          changes++;
          if (version_high[v] > settle)
            settle = version_high[v];
        end
      end

      if (!time_anchored) begin
        if (c <= time_resume_after) begin
          time_skips++;
          return;
        end
        anchor_time(c, stamp, versions[last].ts_inc, last);
        return;
      end
      if (changes == 0) begin
        if (stamp != time_at(c))
          problem = $sformatf("time stamp %h, expected %h (inc %0d over %0d cycles)",
                              stamp, time_at(c), time_inc, c - time_cycle);
        else
          anchor_time(c, stamp, time_inc, time_version);
        return;
      end

      // Leave the time open until overlapping copies have all arrived
      if (changes > 1) begin
        time_anchored = 0;
        time_resume_after = settle + 2;
        time_skips++;
        return;
      end

      old_ok = (c <= version_high[next] + 2 || version_optional[next]) && stamp == time_at(c);
      new_ok = 0;
      for (longint s = version_low[next] - 1; s <= c && s <= version_high[next] + 2; s++) begin
        bit [63:0] base;
        base = version_load[next] ? {versions[next].ts_sec, 32'h0} : time_at(s);
        if (base + 64'(versions[next].ts_inc) * 64'(c - s) == stamp) begin
          new_ok = 1;
          break;
        end
      end

      // Keep a change pending while the stamp fits the running time
      if (old_ok)
        anchor_time(c, stamp, time_inc, time_version);
      else if (new_ok)
        anchor_time(c, stamp, versions[next].ts_inc, next);
      else
        problem = $sformatf("time stamp %h fits neither the running time %h nor the copy written at cycle %0d",
                            stamp, time_at(c), version_low[next]);
    endfunction

    // Check a new frame byte for byte and return its ordinal
    function int check_new(int count, bit [31:0] seq, bit [3:0] last_bytes, longint offer_cycle, longint eof_cycle);
      fc_frame f;
      int n;
      int wire_total;
      int matched;
      int required;
      bit [63:0] stamp;
      bit [127:0] want;
      bit [127:0] mask;
      int bad;
      string problem;

      if (new_sent >= sof_count)
        bench_fail($sformatf("new frame at tcp_tx (seq %h, cycle %0d) with no frame accepted on fc_rx", seq, offer_cycle));
      f = frames[new_sent];
      n = f.beats();
      wire_total = f.wire_bytes();
      if (isn_open && new_sent == 0 && seq == isn_other + f.seq_rel) begin
        isn = isn_other;
        isn_open = 0;
      end
      if (seq != isn + f.seq_rel)
        bench_fail($sformatf("new frame %0d: tcp_tx_seq %h, expected %h (ISN %h + %0d)",
                             f.ordinal, seq, isn + f.seq_rel, isn, f.seq_rel));
      if (count != n)
        bench_fail($sformatf("new frame %0d (length %0d): %0d beats on tcp_tx, expected %0d",
                             f.ordinal, f.len, count, n));
      if (last_bytes != 4'(wire_total % 16))
        bench_fail($sformatf("new frame %0d: tcp_tx_bytes %0d on the last beat, expected %0d",
                             f.ordinal, last_bytes, wire_total % 16));

      // Match the header to a configuration copy the core may hold
      required = current_version;
      for (int v = current_version + 1; v < versions.size(); v++)
        if (!version_optional[v] && version_high[v] < f.sof_cycle)
          required = v;
      matched = -1;
      for (int v = required; v < versions.size(); v++) begin
        if (v > required && version_low[v] > offer_cycle)
          break;
        if (tx_beats[0] == header_beat(f, versions[v])) begin
          matched = v;
          break;
        end
      end
      if (matched < 0) begin
        want = header_beat(f, versions[required]);
        for (int i = 0; i < 16; i++)
          if (tx_beats[0][8 * i +: 8] != want[8 * i +: 8])
            bench_fail($sformatf("new frame %0d (seq %h, SOF accepted at cycle %0d): header byte %0d is %h, expected %h from the configuration in force",
                                 f.ordinal, seq, f.sof_cycle, i, tx_beats[0][8 * i +: 8], want[8 * i +: 8]));
      end
      current_version = matched;
      if (tx_beats[1][95:64] != 0)
        bench_fail($sformatf("new frame %0d: header bytes 24 to 27 are %h, expected 0", f.ordinal, tx_beats[1][95:64]));

      // Check the time stamp in bytes 16 to 23
      for (int i = 0; i < 8; i++)
        stamp[63 - 8 * i -: 8] = tx_beats[1][8 * i +: 8];
      check_time(f, stamp, problem);
      if (problem != "")
        bench_fail($sformatf("new frame %0d (SOF accepted at cycle %0d): %s", f.ordinal, f.sof_cycle, problem));

      // Check the frame bytes, EOFni and the zero padding
      bad = f.new_mismatch();
      if (bad >= 0) begin
        want = f.wire_beat(bad);
        mask = (bad == 1) ? {32'hFFFF_FFFF, 96'h0} : '1;
        for (int i = 0; i < 16; i++)
          if (mask[8 * i] && tx_beats[bad][8 * i +: 8] != want[8 * i +: 8])
            bench_fail($sformatf("new frame %0d (length %0d%s): %s %0d (beat %0d) is %h, expected %h",
                                 f.ordinal, f.len, f.crc_bad ? ", bad CRC" : "",
                                 16 * bad + i < wire_total ? "byte of the frame" : "unused byte of the last beat",
                                 16 * bad + i - HEADER_BYTES, bad, tx_beats[bad][8 * i +: 8], want[8 * i +: 8]));
      end
      f.save_image();
      f.sent = 1;
      new_sent++;
      new_frames_total++;
      nxt = f.end_rel();
      if (f.crc_bad)
        crc_bad_sent++;
      compare_stored(f);
      update_stats(eof_cycle);
      return f.ordinal;
    endfunction

    // Check a resend against the first transmission and return its ordinal
    function int check_resend(int count, bit [31:0] seq, bit [3:0] last_bytes, longint offer_cycle, longint eof_cycle);
      fc_frame f;
      int unsigned rel;
      int corrupt;
      int bad;
      bit [127:0] want;
      rel = seq - isn;
      if (!by_seq.exists(rel))
        bench_fail($sformatf("resend at cycle %0d with tcp_tx_seq %h starts no frame of this epoch", offer_cycle, seq));
      f = frames[by_seq[rel]];
      if (!f.sent)
        bench_fail($sformatf("resend of frame %0d (seq %h) at cycle %0d before its first transmission",
                             f.ordinal, seq, offer_cycle));
      if (count != f.beats())
        bench_fail($sformatf("resend of frame %0d: %0d beats, expected %0d", f.ordinal, count, f.beats()));
      if (last_bytes != 4'(f.wire_bytes() % 16))
        bench_fail($sformatf("resend of frame %0d: tcp_tx_bytes %0d, expected %0d",
                             f.ordinal, last_bytes, f.wire_bytes() % 16));

      corrupt = -1;
      if (f.corrupt_byte.size() > 0)
        corrupt = f.corrupt_byte.pop_front();
      bad = f.resend_mismatch(corrupt, want);
      if (bad >= 0)
        bench_fail($sformatf("resend of frame %0d (seq %h, offered at cycle %0d): beat %0d is %h, expected %h as first sent%s",
                             f.ordinal, seq, offer_cycle, bad, tx_beats[bad], want,
                             corrupt >= 0 ? " with the corrupted read" : ""));
      if (corrupt >= 0)
        crc_err_resend_seen++;

      // Take one walk grant
      if (f.grants > 0)
        f.grants--;
      else
        bench_fail($sformatf("resend of frame %0d (seq %h) at cycle %0d that no hole asked for (resends so far %0d)",
                             f.ordinal, seq, offer_cycle, f.resends));

      // A walk runs upwards, so going back or repeating a frame must start another walk
      if (last_resent >= 0 && int'(f.ordinal) <= last_resent && !f.walk_start)
        bench_fail($sformatf("resend of frame %0d at cycle %0d follows the resend of frame %0d, and no hole ever started in frame %0d",
                             f.ordinal, offer_cycle, last_resent, f.ordinal));
      last_resent = f.ordinal;
      resend_log.push_back(f.ordinal);
      f.resends++;
      resent++;
      resends_total++;
      update_stats(eof_cycle);
      return f.ordinal;
    endfunction

    // Check the merge order at each frame start
    function void frame_started(bit is_resend, longint cycle, longint new_ok_run);
      bit waiting;
      waiting = new_frame_waiting(cycle) && new_ok_run >= merge_slack;
      if (!is_resend || !waiting) begin
        resends_waiting = 0;
        return;
      end
      resends_waiting++;
      if (resends_waiting > merge_limit_now())
        bench_fail($sformatf("resend %0d in a row at cycle %0d while new frame %0d waits (EOF accepted at cycle %0d) with tcp_tx_new_ok high; MERGE_LIMIT %0d",
                             resends_waiting, cycle, new_sent, frames[new_sent].eof_cycle, merge_limit_now()));
    endfunction

    // Scoreboard
    function void mark_start(int unsigned rel);
      int k;
      k = find_frame(rel);
      if (k >= 0)
        frames[k].walk_start = 1;
    endfunction

    function void grant_range(int unsigned from, int unsigned to);
      int k;
      k = find_frame(from);
      if (k < 0)
        return;
      while (k < int'(new_sent) && frames[k].seq_rel < to) begin
        frames[k].grants++;
        k++;
      end
    endfunction

    // Remove a SACK block from the holes. A split that finds every entry in use keeps the whole hole.
    function void sack_remove(int unsigned l, int unsigned r);
      hole_t kept[$];
      int count;
      count = holes.size();
      foreach (holes[i]) begin
        hole_t h;
        h = holes[i];
        if (r <= h.s || l >= h.e)
          kept.push_back(h);
        else if (h.s < l && r < h.e && count >= SB_ENTRIES) begin
          kept.push_back(h);
          splits_kept++;
        end else begin
          if (h.s < l)
            kept.push_back('{h.s, l});
          if (r < h.e) begin
            kept.push_back('{r, h.e});
            mark_start(r);
          end

          // Grant again a frame that spans the split, since each piece may walk it
          if (h.s < l && r < h.e) begin
            int k;
            k = find_frame(l - 1);
            if (k >= 0 && frames[k].end_rel() > r)
              frames[k].grants++;
          end
        end
      end
      holes = kept;
    endfunction

    // Open the hole [high_sacked, l), or extend the highest hole to l and walk it again when every entry is in use.
    // The lowest new hole of a descriptor goes to the lookup at once, so it may be walked even when it finds no entry.
    function void append_hole(int unsigned l, bit lowest_new);
      if (holes.size() < SB_ENTRIES) begin
        holes.push_back('{high_sacked, l});
        grant_range(high_sacked, l);
        mark_start(high_sacked);
      end else begin
        if (lowest_new) begin
          grant_range(high_sacked, l);
          mark_start(high_sacked);
        end
        holes[holes.size() - 1].e = l;
        grant_range(holes[holes.size() - 1].s, l);
        extensions++;
      end
    endfunction

    function void note_holes();
      if (holes.size() > holes_peak)
        holes_peak = holes.size();
    endfunction

    function void ack_accepted(ack_desc_t d, longint cycle);
      int unsigned cum;
      int appended;
      cum = d.cum - isn;
      appended = 0;

      // Apply the cumulative ack
      if (una < cum && cum <= nxt) begin
        hole_t kept[$];
        una = cum;
        foreach (holes[i])
          if (holes[i].e > una) begin
            hole_t h;
            h = holes[i];
            if (h.s < una)
              h.s = una;
            kept.push_back(h);
          end
        holes = kept;
        if (high_sacked < una)
          high_sacked = una;
        mark_start(una);
        while (passed < new_sent && frames[passed].end_rel() <= una) begin
          frames[passed].acked_cycle = cycle;
          passed++;
        end
      end

      if (d.rto) begin
        // Replace every hole by the whole window
        holes.delete();
        mark_start(una);
        if (una != nxt) begin
          holes.push_back('{una, nxt});
          grant_range(una, nxt);
        end
        high_sacked = nxt;
      end else begin
        for (int k = 0; k < d.count && k < 4; k++) begin
          int unsigned l;
          int unsigned r;
          l = d.sack[64 * k +: 32] - isn;
          r = d.sack[64 * k + 32 +: 32] - isn;
          if (!(una <= l && l < r && r <= nxt))
            continue;
          if (l > high_sacked) begin
            append_hole(l, appended == 0);
            appended++;
            note_holes();
          end
          sack_remove(l, r);
          note_holes();
          if (r > high_sacked)
            high_sacked = r;
        end
      end
      update_stats(cycle);
    endfunction

    // Credits
    function void credit(bit [6:0] port, longint cycle);
      fc_frame f;
      if (credit_count >= sof_count)
        bench_fail($sformatf("credit to port %0d at cycle %0d with no frame in the ring", port, cycle));
      f = frames[credit_count];
      if (port != f.port)
        bench_fail($sformatf("credit at cycle %0d to port %0d, expected port %0d for frame %0d",
                             cycle, port, f.port, f.ordinal));
      if (!f.sent || f.acked_cycle < 0 || f.acked_cycle >= cycle)
        bench_fail($sformatf("credit of frame %0d (port %0d, ends at %h) at cycle %0d before the cumulative ack passed it (snd_una %h)",
                             f.ordinal, port, isn + f.end_rel(), cycle, isn + una));
      if (!f.writes_answered || f.last_b_cycle >= cycle)
        bench_fail($sformatf("credit of frame %0d at cycle %0d before all its writes were answered (%0d of %0d bursts)",
                             f.ordinal, cycle, f.bursts_answered, f.bursts()));
      if (f.reads_open != 0 || f.last_r_cycle >= cycle)
        bench_fail($sformatf("credit of frame %0d at cycle %0d with a resend read of it in flight", f.ordinal, cycle));
      f.credited = 1;
      credit_count++;
      credits_total++;
      update_stats(cycle);
    endfunction

    // Frame store image
    function void compare_stored(fc_frame f);
      int bad;
      if (f.stored_checked || !f.sent || f.bursts_written < f.bursts())
        return;
      bad = f.stored_mismatch();
      if (bad >= 0)
        bench_fail($sformatf("frame %0d in slot %0d: stored beat %0d is %h, sent on tcp_tx as %h",
                             f.ordinal, f.slot, bad, f.stored[bad], f.image[bad]));
      f.stored_checked = 1;
    endfunction

    // Find the frame of this epoch that owns a slot
    function fc_frame occupant(int unsigned slot);
      int unsigned first;
      int unsigned k;
      if (!base_known)
        return null;
      first = (slot - slot_base) % RING_FRAMES;
      if (first >= sof_count)
        return null;
      k = first + RING_FRAMES * ((sof_count - 1 - first) / RING_FRAMES);
      return frame(k);
    endfunction

    // Status registers
    function void update_stats(longint cycle);
      stats[0].set(cycle, eof_count, sof_count);
      stats[1].set(cycle, crc_bad_sent, crc_bad_eof);
      stats[2].set(cycle, resent, resent);
      stats[3].set(cycle, crc_err_resend_seen, crc_err_resend_armed);
      stats[4].set(cycle, axi_errors, axi_errors);
      stats[5].set(cycle, isn + una, isn + una);
      stats[6].set(cycle, isn + nxt, isn + nxt);
      stats[7].set(cycle, eof_count - credit_count, sof_count - credit_count);
    endfunction

    function void axi_error(longint cycle);
      axi_errors++;
      update_stats(cycle);
    endfunction

    function void status_read(bit [9:0] addr, bit [31:0] value, longint cycle);
      int index;
      longint from;
      longint to;
      index = (addr - REG_STAT_FRAMES_IN) / 4;
      from = cycle - status_window;
      to = cycle + 8;
      if (cycle <= reg_default_until && value == 0)
        return;
      if ((index == 5 || index == 6) && cycle <= una_relaxed_until)
        return;
      if (!stats[index].allows(value, from, to))
        bench_fail($sformatf("status register %h read %h at cycle %0d; the core held%s", addr, value, cycle,
                             stats[index].describe(from, to)));
      stats[index].prune(from - 4 * status_window);
    endfunction

    function void prune_stats(longint cycle);
      for (int i = 0; i < 8; i++)
        stats[i].prune(cycle - 4 * status_window);
    endfunction

    // Everything sent, acknowledged and credited
    function bit drained();
      return !in_reset && sof_count == eof_count && new_sent == sof_count && una == nxt && credit_count == sof_count;
    endfunction

    function string summary();
      return $sformatf("frames %0d, resends %0d, credits %0d, snd_una %h, snd_nxt %h, live %0d, holes %0d (peak %0d, %0d extended)",
                       sof_count, resent, credit_count, isn + una, isn + nxt, live_frames(), holes.size(), holes_peak,
                       extensions);
    endfunction
  endclass

  ref_model model;

endpackage
