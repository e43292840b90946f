// TCP engine model

`timescale 1ns/1ps

module tb_tcp_engine (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         live,
    input  longint       cycle,

    input  logic         tcp_tx_valid,
    output logic         tcp_tx_ready,
    input  logic [127:0] tcp_tx_data,
    input  logic         tcp_tx_sof,
    input  logic         tcp_tx_eof,
    input  logic [3:0]   tcp_tx_bytes,
    input  logic [31:0]  tcp_tx_seq,
    input  logic         tcp_tx_resend,
    output logic         tcp_tx_new_ok,

    output logic         tcp_ack_valid,
    input  logic         tcp_ack_ready,
    output logic [31:0]  tcp_ack_cum,
    output logic [2:0]   tcp_ack_count,
    output logic [255:0] tcp_ack_sack,
    output logic         tcp_ack_rto
);
  import wels_tb_pkg::*;
  import ref_model_pkg::*;

  typedef struct {
    int unsigned s;
    int unsigned e;
    longint stamp;
  } island_t;

  typedef struct {
    longint due;
    int unsigned s;
    int unsigned e;
  } delivery_t;

  // Knobs
  int ready_percent;
  int new_ok_low_percent;
  longint window;
  int deliver_delay;
  bit ack_enable;
  bit sack_enable;
  int unsigned ack_step;
  longint rto_cycles;
  int new_loss_permille;
  int resend_loss_permille;

  // Losses chosen by the tests
  bit drop_new [int unsigned];
  int unsigned drop_tail [int unsigned];
  int drop_resend [int unsigned];
  int unsigned drop_from[$];
  int unsigned drop_to[$];

  // Transmit side
  bit frame_open;
  bit frame_resend;
  bit [31:0] frame_seq;
  int frame_count;
  longint frame_offer_cycle;
  longint frame_total;
  longint frame_taken;
  bit offer_waiting;
  bit [127:0] seen_data;
  bit seen_sof;
  bit seen_eof;
  bit [3:0] seen_bytes;
  bit [31:0] seen_seq;
  bit seen_resend;
  bit new_ok_q;
  longint new_ok_run;
  bit new_ok_noise;
  int unsigned new_end;
  int unsigned una_seen;
  bit open_q;
  bit open_new_q;
  longint rest_q;
  longint used_q;

  // Measurements
  longint first_new_sof;
  longint last_new_eof;
  longint first_resend_sof;
  longint last_resend_eof;
  longint phase_new_beats;
  longint phase_resend_beats;
  longint last_activity;

  // Receiver
  int unsigned rcv_nxt;
  island_t islands[$];
  longint stamp_counter;
  delivery_t deliveries[$];
  bit ack_dirty;
  int unsigned last_cum_sent;
  longint last_delivery;
  longint last_progress;
  bit rto_due;
  longint rtos_sent;

  // Scratch lists kept at module level, so that no cycle builds them
  island_t merged_islands[$];
  island_t recent_islands[$];
  int unsigned pieces_start[$];
  int unsigned pieces_end[$];
  int unsigned next_start[$];
  int unsigned next_end[$];

  // ACK descriptors
  ack_desc_t inject[$];
  longint inject_accept [int];
  longint last_accept;
  ack_desc_t presented;

  initial begin
    tcp_tx_ready = 0;
    tcp_ack_valid = 0;
    tcp_ack_cum = 0;
    tcp_ack_count = 0;
    tcp_ack_sack = 0;
    tcp_ack_rto = 0;
    ready_percent = 100;
    new_ok_low_percent = 0;
    window = 64'd1 << 30;
    deliver_delay = 24;
    ack_enable = 1;
    sack_enable = 1;
    ack_step = 0;
    rto_cycles = 0;
    new_loss_permille = 0;
    resend_loss_permille = 0;
    new_ok_q = 0;
    new_ok_run = 0;
    new_ok_noise = 0;
    open_q = 0;
    open_new_q = 0;
    rest_q = 0;
    used_q = 0;
    presented.tag = -1;
    last_accept = 0;
    last_activity = 0;
    rtos_sent = 0;
    clear_stream();
    measure_start();
  end

  function automatic void clear_stream();
    frame_open = 0;
    frame_resend = 0;
    frame_seq = 0;
    frame_count = 0;
    frame_offer_cycle = 0;
    frame_total = 0;
    frame_taken = 0;
    offer_waiting = 0;
    new_end = 0;
    una_seen = 0;
    rcv_nxt = 0;
    islands.delete();
    stamp_counter = 0;
    deliveries.delete();
    ack_dirty = 0;
    last_cum_sent = 0;
    last_delivery = 0;
    last_progress = cycle;
    rto_due = 0;
    drop_new.delete();
    drop_tail.delete();
    drop_resend.delete();
    drop_from.delete();
    drop_to.delete();
  endfunction

  function automatic void measure_start();
    first_new_sof = -1;
    last_new_eof = -1;
    first_resend_sof = -1;
    last_resend_eof = -1;
    phase_new_beats = 0;
    phase_resend_beats = 0;
  endfunction

  function automatic longint header_length(bit [127:0] beat);
    bit [15:0] word;
    word = {beat[103:96], beat[111:104]};
    return 4 * longint'(word[9:0]);
  endfunction

  // Window rule: room for the rest of the frame in progress plus one maximum frame.
  // A new frame offered but not yet taken is the frame in progress. The state comes from
  // registered copies, so that the block samples this cycle's value at the clock edge.
  always_comb begin
    longint rest;
    longint room;
    rest = 0;
    if (open_new_q)
      rest = rest_q;
    else if (!open_q && tcp_tx_valid && tcp_tx_sof && !tcp_tx_resend)
      rest = header_length(tcp_tx_data);
    room = window - used_q;
    tcp_tx_new_ok = !new_ok_noise && room >= rest + MAX_WIRE_BYTES;
  end

  function automatic bit in_flight();
    return new_end != una_seen;
  endfunction

  function automatic bit receiver_complete();
    return rcv_nxt == new_end && deliveries.size() == 0 && !frame_open;
  endfunction

  // Merge received bytes into the islands above rcv_nxt, newest stamp first for SACK
  function automatic void receive(int unsigned s, int unsigned e);
    island_t merged;
    bit placed;
    last_delivery = cycle;
    ack_dirty = 1;
    if (e <= rcv_nxt)
      return;
    if (s < rcv_nxt)
      s = rcv_nxt;
    stamp_counter++;
    merged = '{s, e, stamp_counter};
    merged_islands.delete();
    foreach (islands[i]) begin
      if (islands[i].e < merged.s || islands[i].s > merged.e)
        merged_islands.push_back(islands[i]);
      else begin
        if (islands[i].s < merged.s)
          merged.s = islands[i].s;
        if (islands[i].e > merged.e)
          merged.e = islands[i].e;
      end
    end
    placed = 0;
    islands.delete();
    foreach (merged_islands[i]) begin
      if (!placed && merged.s < merged_islands[i].s) begin
        islands.push_back(merged);
        placed = 1;
      end
      islands.push_back(merged_islands[i]);
    end
    if (!placed)
      islands.push_back(merged);
    while (islands.size() > 0 && islands[0].s <= rcv_nxt) begin
      if (islands[0].e > rcv_nxt)
        rcv_nxt = islands[0].e;
      void'(islands.pop_front());
    end
  endfunction

  // Discard data already SACKed
  function automatic void renege();
    islands.delete();
    ack_dirty = 1;
  endfunction

  function automatic void drop_bytes(int unsigned from, int unsigned to);
    drop_from.push_back(from);
    drop_to.push_back(to);
  endfunction

  // Decide the losses of a frame taken on tcp_tx
  function automatic void deliver(fc_frame f, bit is_resend);
    if (!is_resend) begin
      if (drop_new.exists(f.ordinal) || (new_loss_permille > 0 && int'($urandom % 1000) < new_loss_permille))
        return;

      // Keep only the first bytes of a frame whose tail is lost
      if (drop_tail.exists(f.ordinal)) begin
        deliveries.push_back('{cycle + deliver_delay, f.seq_rel, f.seq_rel + drop_tail[f.ordinal]});
        return;
      end
    end else begin
      if (resend_loss_permille > 0 && int'($urandom % 1000) < resend_loss_permille)
        return;
      if (drop_resend.exists(f.ordinal))
        if (drop_resend[f.ordinal] > 0) begin
          drop_resend[f.ordinal]--;
          return;
        end
    end
    if (is_resend || drop_from.size() == 0) begin
      deliveries.push_back('{cycle + deliver_delay, f.seq_rel, f.end_rel()});
      return;
    end

    // Cut the chosen byte ranges out of a first transmission
    pieces_start.delete();
    pieces_end.delete();
    pieces_start.push_back(f.seq_rel);
    pieces_end.push_back(f.end_rel());
    foreach (drop_from[k]) begin
      next_start.delete();
      next_end.delete();
      foreach (pieces_start[i]) begin
        if (drop_to[k] <= pieces_start[i] || drop_from[k] >= pieces_end[i]) begin
          next_start.push_back(pieces_start[i]);
          next_end.push_back(pieces_end[i]);
        end else begin
          if (pieces_start[i] < drop_from[k]) begin
            next_start.push_back(pieces_start[i]);
            next_end.push_back(drop_from[k]);
          end
          if (drop_to[k] < pieces_end[i]) begin
            next_start.push_back(drop_to[k]);
            next_end.push_back(pieces_end[i]);
          end
        end
      end
      pieces_start = next_start;
      pieces_end = next_end;
    end
    foreach (pieces_start[i])
      deliveries.push_back('{cycle + deliver_delay, pieces_start[i], pieces_end[i]});
  endfunction

  // Cumulative ack and up to four islands, most recently received first
  function automatic ack_desc_t build_ack();
    ack_desc_t d;
    d.cum = model.isn + rcv_nxt;
    d.count = 0;
    d.sack = '0;
    d.rto = rto_due;
    d.tag = -1;
    d.gap = 0;
    if (sack_enable && !rto_due) begin
      recent_islands = islands;
      recent_islands.rsort(x) with (x.stamp);
      foreach (recent_islands[i]) begin
        if (i >= 4)
          break;
        d.sack[64 * i +: 32] = model.isn + recent_islands[i].s;
        d.sack[64 * i + 32 +: 32] = model.isn + recent_islands[i].e;
        d.count = 3'(i + 1);
      end
    end
    return d;
  endfunction

  // Coalesce cumulative acks into ack_step bytes unless there is SACK news or the stream pauses
  function automatic bit ack_wanted();
    if (rto_due)
      return 1;
    if (!ack_dirty)
      return 0;
    if (ack_step > 0 && islands.size() == 0 && rcv_nxt - last_cum_sent < ack_step && cycle < last_delivery + 256)
      return 0;
    return 1;
  endfunction

  task automatic present(ack_desc_t d);
    presented = d;
    tcp_ack_valid <= 1;
    tcp_ack_cum <= d.cum;
    tcp_ack_count <= d.count;
    tcp_ack_sack <= d.sack;
    tcp_ack_rto <= d.rto;
  endtask

  // Queue a descriptor built by a test; it goes ahead of the engine's own
  function automatic void push_ack(bit [31:0] cum, int count, bit [255:0] sack, bit rto, int tag);
    ack_desc_t d;
    d.cum = cum;
    d.count = 3'(count);
    d.sack = sack;
    d.rto = rto;
    d.tag = tag;
    d.gap = 0;
    inject.push_back(d);
  endfunction

  // Queue a descriptor to be accepted no sooner than gap cycles after the one before
  function automatic void push_ack_after(int gap, bit [31:0] cum, int count, bit [255:0] sack, bit rto, int tag);
    push_ack(cum, count, sack, rto, tag);
    inject[inject.size() - 1].gap = gap;
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    bit ack_go;
    taken = live && tcp_tx_valid && tcp_tx_ready;
    ack_go = live && tcp_ack_valid && tcp_ack_ready;

    if (!core_rst_n) begin
      clear_stream();
    end else if (live) begin
      // Check that an offered beat stays until taken
      if (offer_waiting) begin
        if (!tcp_tx_valid)
          bench_fail($sformatf("tcp_tx_valid fell at cycle %0d before the beat was taken", cycle));
        if (tcp_tx_data != seen_data || tcp_tx_sof != seen_sof || tcp_tx_eof != seen_eof
            || (seen_eof && tcp_tx_bytes != seen_bytes) || (seen_sof && (tcp_tx_seq != seen_seq || tcp_tx_resend != seen_resend)))
          bench_fail($sformatf("tcp_tx beat changed at cycle %0d while waiting for tcp_tx_ready", cycle));
      end

      // Check the first cycle of a frame offer
      if (tcp_tx_valid && !offer_waiting && tcp_tx_sof) begin
        if (frame_open)
          bench_fail($sformatf("tcp_tx SOF at cycle %0d inside a frame (seq %h)", cycle, frame_seq));
        if (!tcp_tx_resend && !new_ok_q)
          bench_fail($sformatf("new frame (seq %h) started at cycle %0d without tcp_tx_new_ok in the cycle before",
                               tcp_tx_seq, cycle));
        model.frame_started(tcp_tx_resend, cycle, new_ok_run);
        frame_offer_cycle = cycle;
      end
      if (tcp_tx_valid && !tcp_tx_sof && !frame_open)
        bench_fail($sformatf("tcp_tx beat at cycle %0d outside a frame", cycle));

      // Take a beat
      if (taken) begin
        longint bytes;
        last_activity = cycle;
        if (tcp_tx_sof) begin
          frame_open = 1;
          frame_resend = tcp_tx_resend;
          frame_seq = tcp_tx_seq;
          frame_count = 0;
          frame_total = header_length(tcp_tx_data);
          frame_taken = 0;
          if (tcp_tx_resend) begin
            if (first_resend_sof < 0)
              first_resend_sof = cycle;
          end else if (first_new_sof < 0)
            first_new_sof = cycle;
        end
        if (frame_count >= MAX_BEATS)
          bench_fail($sformatf("tcp_tx frame (seq %h) longer than %0d beats at cycle %0d", frame_seq, MAX_BEATS, cycle));
        tx_beats[frame_count] = tcp_tx_data;
        frame_count++;
        bytes = (tcp_tx_eof && tcp_tx_bytes != 0) ? tcp_tx_bytes : 16;
        frame_taken += bytes;
        if (!frame_resend) begin
          new_end += int'(bytes);
          phase_new_beats++;
          if (longint'(new_end - una_seen) > window)
            bench_fail($sformatf("new bytes in flight %0d exceed the window of %0d at cycle %0d",
                                 new_end - una_seen, window, cycle));
        end else
          phase_resend_beats++;
        if (tcp_tx_eof) begin
          int ordinal;
          if (frame_resend) begin
            ordinal = model.check_resend(frame_count, frame_seq, tcp_tx_bytes, frame_offer_cycle, cycle);
            last_resend_eof = cycle;
          end else begin
            ordinal = model.check_new(frame_count, frame_seq, tcp_tx_bytes, frame_offer_cycle, cycle);
            last_new_eof = cycle;
          end
          deliver(model.frame(ordinal), frame_resend);
          frame_open = 0;
        end
      end

      // Receive what is due
      while (deliveries.size() > 0 && deliveries[0].due <= cycle) begin
        delivery_t d;
        d = deliveries.pop_front();
        receive(d.s, d.e);
      end

      // Run the retransmission timer
      if (!ack_go && rto_cycles > 0 && in_flight() && cycle - last_progress >= rto_cycles && !rto_due) begin
        rto_due = 1;
        ack_dirty = 1;
      end
      if (!in_flight())
        last_progress = cycle;
    end

    // Apply an accepted descriptor
    if (ack_go) begin
      model.ack_accepted(presented, cycle);
      if (presented.tag >= 0)
        inject_accept[presented.tag] = cycle;
      last_accept = cycle;
      if (core_rst_n && model.una != una_seen) begin
        una_seen = model.una;
        last_progress = cycle;
      end
      if (presented.rto) begin
        rtos_sent++;
        rto_due = 0;
        last_progress = cycle;
      end
      last_activity = cycle;
    end

    // Offer the next descriptor, holding one that is not taken
    if (tcp_ack_valid && !ack_go)
      ;
    else if (inject.size() > 0 && live && cycle >= last_accept + inject[0].gap - 1)
      present(inject.pop_front());
    else if (inject.size() > 0 && live)
      tcp_ack_valid <= 0;
    else if (live && core_rst_n && ack_enable && ack_wanted()) begin
      present(build_ack());
      last_cum_sent = rcv_nxt;
      ack_dirty = 0;
    end else
      tcp_ack_valid <= 0;

    // Remember this cycle's offer and drive the next cycle
    offer_waiting = live && core_rst_n && tcp_tx_valid && !tcp_tx_ready;
    seen_data = tcp_tx_data;
    seen_sof = tcp_tx_sof;
    seen_eof = tcp_tx_eof;
    seen_bytes = tcp_tx_bytes;
    seen_seq = tcp_tx_seq;
    seen_resend = tcp_tx_resend;
    new_ok_run = tcp_tx_new_ok ? new_ok_run + 1 : 0;
    new_ok_q = tcp_tx_new_ok;
    new_ok_noise <= new_ok_low_percent > 0 && int'($urandom % 100) < new_ok_low_percent;
    open_q <= frame_open;
    open_new_q <= frame_open && !frame_resend;
    rest_q <= frame_total - frame_taken;
    used_q <= longint'(new_end - una_seen);
    tcp_tx_ready <= live && (ready_percent >= 100 || int'($urandom % 100) < ready_percent);
  end

endmodule
