// FC frame source

`timescale 1ns/1ps

module tb_fc_source (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         live,
    input  longint       cycle,
    output logic         fc_rx_valid,
    input  logic         fc_rx_ready,
    output logic [127:0] fc_rx_data,
    output logic         fc_rx_sof,
    output logic         fc_rx_eof,
    output logic [3:0]   fc_rx_bytes,
    output logic [11:0]  fc_rx_len,
    output logic [6:0]   fc_rx_port
);
  import wels_tb_pkg::*;
  import ref_model_pkg::*;

  fc_frame pending[$];
  fc_frame current;
  int beat;
  int current_beats;
  int current_len;
  int gap_percent;
  int unsigned serial;
  int unsigned crc_error_percent;
  longint last_accept_cycle;

  initial begin
    fc_rx_valid = 0;
    fc_rx_data = 0;
    fc_rx_sof = 0;
    fc_rx_eof = 0;
    fc_rx_bytes = 0;
    fc_rx_len = 0;
    fc_rx_port = 0;
    current = null;
    beat = 0;
    current_beats = 0;
    current_len = 0;
    gap_percent = 0;
    serial = 0;
    crc_error_percent = 0;
    last_accept_cycle = 0;
  end

  // Queue a frame
  function automatic void add(int unsigned len, bit [6:0] port, bit bad_crc);
    pending.push_back(make_frame(serial, len, port, bad_crc, ($urandom % 2) ? SOF_I3 : SOF_N3,
                                 ($urandom % 8) ? EOF_N : EOF_T));
    serial++;
  endfunction

  function automatic bit idle();
    return current == null && pending.size() == 0;
  endfunction

  function automatic int queued();
    return pending.size() + (current != null);
  endfunction

  task automatic drive_beat();
    bit [127:0] data;
    bit last;
    int valid_bytes;
    data = current.words[beat];
    last = (beat == current_beats - 1);

    // Fill bytes past the frame with noise
    valid_bytes = current_len - 16 * beat;
    if (last && valid_bytes < 16)
      data |= {$urandom, $urandom, $urandom, $urandom} & ~((128'h1 << (8 * valid_bytes)) - 1);
    fc_rx_valid <= 1;
    fc_rx_data <= data;
    fc_rx_sof <= (beat == 0);
    fc_rx_eof <= last;
    fc_rx_bytes <= last ? 4'(current_len % 16) : 4'($urandom);
    fc_rx_len <= (beat == 0) ? 12'(current_len) : 12'($urandom);
    fc_rx_port <= (beat == 0) ? current.port : 7'($urandom);
  endtask

  always @(posedge core_clk) begin
    bit taken;
    taken = live && fc_rx_valid && fc_rx_ready && current != null;

    // Take the beat
    if (taken) begin
      last_accept_cycle = cycle;
      if (beat == 0)
        model.sof_accepted(current, cycle);
      if (beat == current_beats - 1) begin
        model.eof_accepted(current, cycle);
        current = null;
      end else
        beat++;
    end

    // Drop the rest of a frame cut by a core reset
    if (!core_rst_n && current != null && beat > 0)
      current = null;

    // Offer the next beat, holding one that is not yet taken
    if (!live)
      fc_rx_valid <= 0;
    else if (!(fc_rx_valid && !taken && current != null)) begin
      if (current == null && pending.size() > 0) begin
        current = pending.pop_front();
        beat = 0;
        current_beats = current.fc_beats();
        current_len = current.len;
      end
      if (current != null && (gap_percent == 0 || int'($urandom % 100) >= gap_percent))
        drive_beat();
      else
        fc_rx_valid <= 0;
    end
  end

endmodule
