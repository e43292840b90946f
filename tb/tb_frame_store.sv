// AXI4 frame store slave

`timescale 1ns/1ps

module tb_frame_store (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         live,
    input  longint       cycle,

    input  logic [3:0]   fs_awid,
    input  logic [31:0]  fs_awaddr,
    input  logic [7:0]   fs_awlen,
    input  logic [2:0]   fs_awsize,
    input  logic [1:0]   fs_awburst,
    input  logic         fs_awvalid,
    output logic         fs_awready,
    input  logic [127:0] fs_wdata,
    input  logic [15:0]  fs_wstrb,
    input  logic         fs_wlast,
    input  logic         fs_wvalid,
    output logic         fs_wready,
    output logic [3:0]   fs_bid,
    output logic [1:0]   fs_bresp,
    output logic         fs_bvalid,
    input  logic         fs_bready,
    input  logic [3:0]   fs_arid,
    input  logic [31:0]  fs_araddr,
    input  logic [7:0]   fs_arlen,
    input  logic [2:0]   fs_arsize,
    input  logic [1:0]   fs_arburst,
    input  logic         fs_arvalid,
    output logic         fs_arready,
    output logic [3:0]   fs_rid,
    output logic [127:0] fs_rdata,
    output logic [1:0]   fs_rresp,
    output logic         fs_rlast,
    output logic         fs_rvalid,
    input  logic         fs_rready
);
  import wels_tb_pkg::*;
  import ref_model_pkg::*;

  typedef struct {
    fc_frame frame;
    int unsigned ordinal;
    int burst;
    bit [31:0] addr;
    int beats;
    int received;
  } write_burst_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0] strb;
    bit last;
  } write_beat_t;

  typedef struct {
    int unsigned ordinal;
    longint due;
    bit error;
  } response_t;

  typedef struct {
    int unsigned ordinal;
    bit [31:0] addr;
    int beats;
    int sent;
    longint due;
    int corrupt;
    bit error;
  } read_burst_t;

  // Timing knobs
  int aw_ready_percent;
  int w_ready_percent;
  int ar_ready_percent;
  int b_latency_min;
  int b_latency_max;
  int r_latency_min;
  int r_latency_max;
  int r_gap_percent;
  int b_hold_slot;
  int b_hold_cycles;
  bit w_hold;
  bit r_hold;
  bit ar_hold;
  int b_errors_pending;
  int r_errors_pending;
  int corrupt_slot;

  // Memory of 256 beats in each of the 8,192 slots of the region in use
  bit [127:0] memory [RING_FRAMES * 256];

  write_burst_t writes[$];
  write_beat_t early[$];
  response_t responses[$];
  read_burst_t reads[$];
  int unsigned write_frame;
  int write_burst;
  longint first_ar_cycle [int unsigned];

  // Handshake stability
  bit aw_waiting;
  bit w_waiting;
  bit ar_waiting;
  bit [31:0] aw_addr_seen;
  bit [7:0] aw_len_seen;
  bit [127:0] w_data_seen;
  bit [15:0] w_strb_seen;
  bit w_last_seen;
  bit [31:0] ar_addr_seen;
  bit [7:0] ar_len_seen;
  longint last_activity;

  initial begin
    fs_awready = 0;
    fs_wready = 0;
    fs_bid = 0;
    fs_bresp = 0;
    fs_bvalid = 0;
    fs_arready = 0;
    fs_rid = 0;
    fs_rdata = 0;
    fs_rresp = 0;
    fs_rlast = 0;
    fs_rvalid = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_latency_min = 2;
    b_latency_max = 6;
    r_latency_min = 4;
    r_latency_max = 10;
    r_gap_percent = 0;
    b_hold_slot = -1;
    b_hold_cycles = 0;
    w_hold = 0;
    r_hold = 0;
    ar_hold = 0;
    b_errors_pending = 0;
    r_errors_pending = 0;
    corrupt_slot = -1;
    write_frame = 0;
    write_burst = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_addr_seen = 0;
    aw_len_seen = 0;
    w_data_seen = 0;
    w_strb_seen = 0;
    w_last_seen = 0;
    ar_addr_seen = 0;
    ar_len_seen = 0;
    last_activity = 0;
  end

  // Frame store answering without stalls
  function automatic void set_fast();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    r_latency_min = 6;
    r_latency_max = 6;
    r_gap_percent = 0;
  endfunction

  function automatic void set_random(int ready_percent, int b_max, int r_max, int gap);
    aw_ready_percent = ready_percent;
    w_ready_percent = ready_percent;
    ar_ready_percent = ready_percent;
    b_latency_min = 1;
    b_latency_max = b_max;
    r_latency_min = 2;
    r_latency_max = r_max;
    r_gap_percent = gap;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [15:0] strobe_for(fc_frame f, int beat_index);
    int last;
    last = f.wire_bytes() % 16;
    if (beat_index == f.beats() - 1 && last != 0)
      return 16'((17'h1 << last) - 1);
    return 16'hFFFF;
  endfunction

  function automatic bit write_owed();
    return writes.size() > 0;
  endfunction

  function automatic bit read_outstanding();
    return reads.size() > 0;
  endfunction

  function automatic void reset_channels();
    writes.delete();
    early.delete();
    responses.delete();
    reads.delete();
    write_frame = 0;
    write_burst = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
  endfunction

  // Check a write burst against the frame's bursts and slot
  function automatic void accept_aw(longint now);
    fc_frame f;
    fc_frame previous;
    write_burst_t w;
    int n;
    int expected_beats;
    int unsigned slot;
    slot = fs_awaddr[24:12];
    f = model.frame(write_frame);
    if (f == null)
      bench_fail($sformatf("fs_aw at cycle %0d (address %h) for frame %0d, which fc_rx has not delivered",
                           now, fs_awaddr, write_frame));
    n = f.beats();
    expected_beats = (n - 16 * write_burst) < 16 ? (n - 16 * write_burst) : 16;
    if (fs_awid != 0 || fs_awsize != 3'd4 || fs_awburst != 2'b01)
      bench_fail($sformatf("fs_aw at cycle %0d: id %0d size %0d burst %0d, expected 0, 4 and INCR",
                           now, fs_awid, fs_awsize, fs_awburst));
    if (write_burst == 0) begin
      if (!model.base_known) begin
        model.base_known = 1;
        model.slot_base = slot;
        if (slot != write_frame % RING_FRAMES)
          $display("[%0d] note: first frame after reset written to slot %0d", now, slot);
      end
      if (slot != (model.slot_base + write_frame) % RING_FRAMES)
        bench_fail($sformatf("frame %0d written to slot %0d at cycle %0d, expected slot %0d",
                             write_frame, slot, now, (model.slot_base + write_frame) % RING_FRAMES));
      if (!model.region_allowed(fs_awaddr[31:25]))
        bench_fail($sformatf("fs_awaddr %h at cycle %0d outside the FS_BASE region", fs_awaddr, now));
      previous = (write_frame >= RING_FRAMES) ? model.frame(write_frame - RING_FRAMES) : null;
      if (previous != null)
        if (!previous.credited)
          bench_fail($sformatf("slot %0d rewritten for frame %0d at cycle %0d before frame %0d was credited",
                               slot, write_frame, now, previous.ordinal));
      f.slot = slot;
      f.region = fs_awaddr[31:25];
    end
    if (fs_awaddr != {f.region, 13'(f.slot), 12'(256 * write_burst)})
      bench_fail($sformatf("fs_awaddr %h at cycle %0d, expected %h for burst %0d of frame %0d",
                           fs_awaddr, now, {f.region, 13'(f.slot), 12'(256 * write_burst)}, write_burst, f.ordinal));
    if (int'(fs_awlen) + 1 != expected_beats)
      bench_fail($sformatf("fs_awlen %0d at cycle %0d for burst %0d of frame %0d (%0d beats), expected %0d",
                           fs_awlen, now, write_burst, f.ordinal, n, expected_beats - 1));
    w.frame = f;
    w.ordinal = write_frame;
    w.burst = write_burst;
    w.addr = fs_awaddr;
    w.beats = expected_beats;
    w.received = 0;
    writes.push_back(w);
    write_burst++;
    if (write_burst == f.bursts()) begin
      write_burst = 0;
      write_frame++;
    end
  endfunction

  function automatic int unsigned word_index(bit [31:0] addr);
    return addr[24:4];
  endfunction

  // Match write data to the oldest burst that still needs beats
  function automatic void apply_w(write_beat_t d, longint now);
    fc_frame f;
    int beat_index;
    int unsigned word;
    if (writes.size() == 0) begin
      early.push_back(d);
      return;
    end
    f = writes[0].frame;
    beat_index = 16 * writes[0].burst + writes[0].received;
    if (d.strb != 16'hFFFF || beat_index == f.beats() - 1)
      if (d.strb != strobe_for(f, beat_index))
        bench_fail($sformatf("fs_wstrb %h at cycle %0d on beat %0d of frame %0d, expected %h",
                             d.strb, now, beat_index, f.ordinal, strobe_for(f, beat_index)));
    if (d.last != (writes[0].received == writes[0].beats - 1))
      bench_fail($sformatf("fs_wlast %0d at cycle %0d on beat %0d of a %0d-beat burst of frame %0d",
                           d.last, now, writes[0].received, writes[0].beats, f.ordinal));
    word = word_index(writes[0].addr) + writes[0].received;
    if (d.strb == 16'hFFFF)
      memory[word] = d.data;
    else
      for (int i = 0; i < 16; i++)
        if (d.strb[i])
          memory[word][8 * i +: 8] = d.data[8 * i +: 8];
    f.store_beat(beat_index, d.data);
    writes[0].received++;
    if (writes[0].received == writes[0].beats) begin
      response_t b;
      b.ordinal = writes[0].ordinal;
      void'(writes.pop_front());
      b.due = now + pick(b_latency_min, b_latency_max);
      if (b_hold_slot >= 0 && f.slot == b_hold_slot)
        b.due += b_hold_cycles;
      b.error = 0;
      if (b_errors_pending > 0) begin
        b.error = 1;
        b_errors_pending--;
      end
      responses.push_back(b);
      f.bursts_written++;
      model.compare_stored(f);
    end
  endfunction

  // Check a read of a live frame whose writes were all answered, in bursts from its start
  function automatic void first_ar(longint now);
    fc_frame f;
    int unsigned slot;
    int burst;
    slot = fs_araddr[24:12];
    f = model.occupant(slot);
    if (f == null)
      bench_fail($sformatf("fs_ar at cycle %0d reads slot %0d, which holds no frame of this epoch", now, slot));
    if (f.credited)
      bench_fail($sformatf("fs_ar at cycle %0d reads slot %0d of frame %0d after its credit", now, slot, f.ordinal));
    if (!f.writes_answered || f.last_b_cycle >= now)
      bench_fail($sformatf("fs_ar at cycle %0d reads slot %0d before the writes of frame %0d were answered (%0d of %0d bursts)",
                           now, slot, f.ordinal, f.bursts_answered, f.bursts()));
    if (fs_araddr[31:25] != f.region || fs_araddr[3:0] != 0 || fs_araddr[7:4] != 0)
      bench_fail($sformatf("fs_araddr %h at cycle %0d: not a burst start of frame %0d", fs_araddr, now, f.ordinal));
    if (fs_arid != 0 || fs_arsize != 3'd4 || fs_arburst != 2'b01)
      bench_fail($sformatf("fs_ar at cycle %0d: id %0d size %0d burst %0d, expected 0, 4 and INCR",
                           now, fs_arid, fs_arsize, fs_arburst));
    burst = fs_araddr[11:8];
    if (burst >= f.bursts())
      bench_fail($sformatf("fs_araddr %h at cycle %0d beyond frame %0d (%0d beats)", fs_araddr, now, f.ordinal, f.beats()));
    if (int'(fs_arlen) + 1 != ((f.beats() - 16 * burst) < 16 ? (f.beats() - 16 * burst) : 16))
      bench_fail($sformatf("fs_arlen %0d at cycle %0d for burst %0d of frame %0d (%0d beats)",
                           fs_arlen, now, burst, f.ordinal, f.beats()));
    if (burst == 0) begin
      if (!first_ar_cycle.exists(slot))
        first_ar_cycle[slot] = now;
      if (f.bursts() > 1)
        f.read_next.push_back(1);
    end else begin
      int found;
      found = -1;
      foreach (f.read_next[i])
        if (f.read_next[i] == burst) begin
          found = i;
          break;
        end
      if (found < 0)
        bench_fail($sformatf("fs_ar at cycle %0d reads burst %0d of frame %0d out of order", now, burst, f.ordinal));
      if (burst + 1 < f.bursts())
        f.read_next[found] = burst + 1;
      else
        f.read_next.delete(found);
    end
    f.reads_open++;
  endfunction

  function automatic void accept_ar(longint now);
    read_burst_t r;
    fc_frame f;
    f = model.occupant(fs_araddr[24:12]);
    r.ordinal = f.ordinal;
    r.addr = fs_araddr;
    r.beats = int'(fs_arlen) + 1;
    r.sent = 0;
    r.due = now + pick(r_latency_min, r_latency_max);
    r.corrupt = -1;
    r.error = 0;
    if (r_errors_pending > 0) begin
      r.error = 1;
      r_errors_pending--;
    end

    // Corrupt one byte under the CRC in the first burst of a good frame
    if (corrupt_slot >= 0 && fs_araddr[24:12] == corrupt_slot && fs_araddr[11:8] == 0 && !f.crc_bad) begin
      int span;
      span = f.len - 12;
      if (span > 16 * r.beats - 32)
        span = 16 * r.beats - 32;
      r.corrupt = 32 + int'($urandom % span);
      f.corrupt_byte.push_back(r.corrupt);
      model.crc_err_resend_armed++;
      model.update_stats(now);
      corrupt_slot = -1;
    end
    reads.push_back(r);
  endfunction

  always @(posedge core_clk) begin
    bit aw_go;
    bit w_go;
    bit ar_go;
    bit b_go;
    bit r_go;

    if (!core_rst_n || !live) begin
      reset_channels();
      fs_bvalid <= 0;
      fs_rvalid <= 0;
      fs_awready <= live;
      fs_wready <= live;
      fs_arready <= live;
    end else begin
      aw_go = fs_awvalid && fs_awready;
      w_go = fs_wvalid && fs_wready;
      ar_go = fs_arvalid && fs_arready;
      b_go = fs_bvalid && fs_bready;
      r_go = fs_rvalid && fs_rready;
      if (aw_go || w_go || ar_go || b_go || r_go)
        last_activity = cycle;

      // Check that each request is held until taken
      if (aw_waiting && (!fs_awvalid || fs_awaddr != aw_addr_seen || fs_awlen != aw_len_seen))
        bench_fail($sformatf("fs_aw request changed or withdrawn at cycle %0d before fs_awready", cycle));
      if (w_waiting && (!fs_wvalid || fs_wdata != w_data_seen || fs_wstrb != w_strb_seen || fs_wlast != w_last_seen))
        bench_fail($sformatf("fs_w beat changed or withdrawn at cycle %0d before fs_wready", cycle));
      if (ar_waiting && (!fs_arvalid || fs_araddr != ar_addr_seen || fs_arlen != ar_len_seen))
        bench_fail($sformatf("fs_ar request changed or withdrawn at cycle %0d before fs_arready", cycle));
      if (fs_arvalid && !ar_waiting)
        first_ar(cycle);

      if (aw_go) begin
        accept_aw(cycle);
        while (early.size() > 0 && write_owed())
          apply_w(early.pop_front(), cycle);
      end
      if (w_go) begin
        write_beat_t d;
        d.data = fs_wdata;
        d.strb = fs_wstrb;
        d.last = fs_wlast;
        apply_w(d, cycle);
      end
      if (ar_go)
        accept_ar(cycle);

      // Answer writes in order
      if (b_go) begin
        response_t b;
        fc_frame f;
        b = responses.pop_front();
        f = model.frame(b.ordinal);
        if (f != null) begin
          f.bursts_answered++;
          if (f.bursts_answered == f.bursts()) begin
            f.writes_answered = 1;
            f.last_b_cycle = cycle;
          end
        end
        if (fs_bresp != 0)
          model.axi_error(cycle);
      end

      // Return read data in order
      if (r_go) begin
        reads[0].sent++;
        if (fs_rresp != 0)
          model.axi_error(cycle);
        if (reads[0].sent == reads[0].beats) begin
          fc_frame f;
          f = model.frame(reads[0].ordinal);
          if (f != null) begin
            f.reads_open--;
            f.last_r_cycle = cycle;
          end
          void'(reads.pop_front());
        end
      end

      aw_waiting = fs_awvalid && !fs_awready;
      w_waiting = fs_wvalid && !fs_wready;
      ar_waiting = fs_arvalid && !fs_arready;
      aw_addr_seen = fs_awaddr;
      aw_len_seen = fs_awlen;
      w_data_seen = fs_wdata;
      w_strb_seen = fs_wstrb;
      w_last_seen = fs_wlast;
      ar_addr_seen = fs_araddr;
      ar_len_seen = fs_arlen;

      // Drive the next responses, holding one that is not yet taken
      if (fs_bvalid && !b_go)
        ;
      else if (responses.size() > 0 && responses[0].due <= cycle) begin
        fs_bvalid <= 1;
        fs_bid <= 0;
        fs_bresp <= responses[0].error ? 2'b10 : 2'b00;
      end else
        fs_bvalid <= 0;

      if (fs_rvalid && !r_go)
        ;
      else if (reads.size() > 0 && reads[0].due <= cycle && !r_hold
               && (r_gap_percent == 0 || int'($urandom % 100) >= r_gap_percent)) begin
        bit [127:0] data;
        data = memory[word_index(reads[0].addr) + reads[0].sent];
        if (reads[0].corrupt >= 0 && reads[0].corrupt / 16 == reads[0].sent)
          data[8 * (reads[0].corrupt % 16) +: 8] = data[8 * (reads[0].corrupt % 16) +: 8] ^ 8'h5A;
        fs_rvalid <= 1;
        fs_rid <= 0;
        fs_rdata <= data;
        fs_rlast <= (reads[0].sent == reads[0].beats - 1);
        fs_rresp <= (reads[0].error && reads[0].sent == 0) ? 2'b10 : 2'b00;
      end else
        fs_rvalid <= 0;

      fs_awready <= !w_hold ? (aw_ready_percent >= 100 || int'($urandom % 100) < aw_ready_percent) : 1;
      fs_wready <= !w_hold && (w_ready_percent >= 100 || int'($urandom % 100) < w_ready_percent);
      fs_arready <= !ar_hold && (ar_ready_percent >= 100 || int'($urandom % 100) < ar_ready_percent);
    end
  end

endmodule
