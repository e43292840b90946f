// Wels-RTE frame store model for the directed and reset testbenches

  // Frame store: writes answered after 2 cycles, reads after r_delay, reset with the core
  // A test can hold the read address channel with ar_hold or lengthen r_delay from its 6 cycles.
  // Every read is logged by cycle and frame slot, as it is taken and as its last beat is answered.
  bit [127:0] store [bit [31:0]];
  bit [31:0] aw_queue[$];
  bit [127:0] w_data_queue[$];
  bit w_last_queue[$];
  int w_beat;
  longint b_due[$];
  bit [31:0] r_addr_queue[$];
  int r_beats_queue[$];
  longint r_due_queue[$];
  int r_beat;
  bit ar_hold;
  int r_delay;
  longint ar_cycle[$];
  int ar_frame[$];
  longint r_done_cycle[$];
  int r_done_frame[$];

  function automatic int frame_of_addr(bit [31:0] addr);
    return int'(addr[24:12]);
  endfunction

  assign fs_awready = core_rst_n;
  assign fs_wready = core_rst_n;
  assign fs_arready = core_rst_n && !ar_hold;

  initial begin
    fs_bid = 0;
    fs_bresp = 0;
    fs_bvalid = 0;
    fs_rid = 0;
    fs_rdata = 0;
    fs_rresp = 0;
    fs_rlast = 0;
    fs_rvalid = 0;
    w_beat = 0;
    r_beat = 0;
    ar_hold = 0;
    r_delay = 6;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_queue.delete();
      w_data_queue.delete();
      w_last_queue.delete();
      b_due.delete();
      r_addr_queue.delete();
      r_beats_queue.delete();
      r_due_queue.delete();
      w_beat = 0;
      r_beat = 0;
      fs_bvalid <= 0;
      fs_rvalid <= 0;
    end else begin
      // Take requests
      if (fs_awvalid && fs_awready)
        aw_queue.push_back(fs_awaddr);
      if (fs_wvalid && fs_wready) begin
        w_data_queue.push_back(fs_wdata);
        w_last_queue.push_back(fs_wlast);
      end
      if (fs_arvalid && fs_arready) begin
        r_addr_queue.push_back(fs_araddr);
        r_beats_queue.push_back(int'(fs_arlen) + 1);
        r_due_queue.push_back(cycle + r_delay);
        ar_cycle.push_back(cycle);
        ar_frame.push_back(frame_of_addr(fs_araddr));
      end
      if (fs_bvalid && fs_bready)
        void'(b_due.pop_front());
      if (fs_rvalid && fs_rready) begin
        r_beat++;
        if (fs_rlast) begin
          r_beat = 0;
          r_done_cycle.push_back(cycle);
          r_done_frame.push_back(frame_of_addr(r_addr_queue[0]));
          void'(r_addr_queue.pop_front());
          void'(r_beats_queue.pop_front());
          void'(r_due_queue.pop_front());
        end
      end

      // Store write beats once their address is known
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        store[aw_queue[0] + 32'(16 * w_beat)] = w_data_queue.pop_front();
        w_beat++;
        if (w_last_queue.pop_front()) begin
          w_beat = 0;
          void'(aw_queue.pop_front());
          b_due.push_back(cycle + 2);
        end
      end

      // Offer responses
      fs_bvalid <= b_due.size() > 0 && b_due[0] <= cycle;
      if (r_addr_queue.size() > 0 && r_due_queue[0] <= cycle) begin
        bit [31:0] addr;
        addr = r_addr_queue[0] + 32'(16 * r_beat);
        fs_rvalid <= 1;
        fs_rdata <= store.exists(addr) ? store[addr] : '0;
        fs_rlast <= (r_beat == r_beats_queue[0] - 1);
      end else
        fs_rvalid <= 0;
    end
  end
