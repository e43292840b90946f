// Wels-RTE clocks, frame source and idle inputs for the directed and reset testbenches

  // Run settings and cycle counts
  real core_period;
  real reg_period;
  int seed;
  longint cycle;
  longint cycle_limit;
  int reg_edges;

  initial begin
    core_clk = 0;
    reg_clk = 0;
    cycle = 0;
    cycle_limit = 200000;
    reg_edges = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Count reg_clk edges since the register reset's release
  always @(posedge reg_clk)
    reg_edges <= reg_rst_n ? reg_edges + 1 : 0;

  // Take the core period, seed and test from the command line, then seed $urandom
  function automatic void take_plusargs(string default_test);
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
      name = default_test;
    test_name = name;
    void'($urandom(seed));
  endfunction

  // Toggle core_clk every half period from time zero
  task automatic run_core_clock();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  endtask

  // Raise reg_clk at first_rise, then toggle it every half period
  task automatic run_reg_clock(real first_rise);
    #(first_rise);
    reg_clk = 1;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Every frame is 36 bytes, 64 on the wire and one burst in the frame store
  localparam int FRAME_LEN = 36;
  localparam int WIRE = HEADER_BYTES + FRAME_LEN;

  // Frame source
  // Each bench's frame_taken receives every frame whose last beat the block has taken.
  fc_frame frames_waiting[$];
  fc_frame frame_now;
  int beat_now;

  initial begin
    fc_rx_valid = 0;
    fc_rx_data = 0;
    fc_rx_sof = 0;
    fc_rx_eof = 0;
    fc_rx_bytes = 0;
    fc_rx_len = 0;
    fc_rx_port = 0;
    frame_now = null;
    beat_now = 0;
  end

  always @(posedge core_clk) begin
    bit taken;
    taken = core_rst_n && fc_rx_valid && fc_rx_ready && frame_now != null;
    if (taken) begin
      if (beat_now == 0)
        frame_now.sof_cycle = cycle;
      if (beat_now == frame_now.fc_beats() - 1) begin
        frame_taken(frame_now);
        frame_now = null;
      end else
        beat_now++;
    end
    if (!core_rst_n) begin
      frame_now = null;
      fc_rx_valid <= 0;
    end else if (!(fc_rx_valid && !taken)) begin
      if (frame_now == null && frames_waiting.size() > 0) begin
        frame_now = frames_waiting.pop_front();
        beat_now = 0;
      end
      if (frame_now != null) begin
        fc_rx_valid <= 1;
        fc_rx_data <= frame_now.words[beat_now];
        fc_rx_sof <= (beat_now == 0);
        fc_rx_eof <= (beat_now == frame_now.fc_beats() - 1);
        fc_rx_bytes <= 4'(frame_now.len % 16);
        fc_rx_len <= 12'(frame_now.len);
        fc_rx_port <= frame_now.port;
      end else
        fc_rx_valid <= 0;
    end
  end

  // Hold the ACK and register inputs idle until a test drives them
  initial begin
    tcp_ack_valid = 0;
    tcp_ack_cum = 0;
    tcp_ack_count = 0;
    tcp_ack_sack = 0;
    tcp_ack_rto = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
  end
