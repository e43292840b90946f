// Bench types and frame helpers

package wels_tb_pkg;

  // Sizes
  localparam int RING_FRAMES = 8192;
  localparam int HEADER_BYTES = 28;
  localparam int MAX_WIRE_BYTES = 2176;
  localparam int MIN_FRAME = 36;
  localparam int MAX_FRAME = 2148;
  localparam int MAX_BEATS = 136;
  localparam int QUEUE_TO_READ = 6;

  // Scoreboard depth of the default build. The full-scoreboard phases of the losses run
  // fail when the design holds more or fewer holes.
  localparam int SB_ENTRIES = 40;

  // Largest scoreboard the design accepts
  localparam int LARGEST_HOLES = 48;

  // Register map
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_FS_BASE = 10'h004;
  localparam bit [9:0] REG_ISN = 10'h008;
  localparam bit [9:0] REG_HDR_PROTO = 10'h00C;
  localparam bit [9:0] REG_HDR_SPEC0 = 10'h010;
  localparam bit [9:0] REG_HDR_SPEC1 = 10'h014;
  localparam bit [9:0] REG_HDR_FLAGS = 10'h018;
  localparam bit [9:0] REG_MERGE_LIMIT = 10'h01C;
  localparam bit [9:0] REG_TS_INC = 10'h020;
  localparam bit [9:0] REG_TS_SEC = 10'h024;
  localparam bit [9:0] REG_STAT_FRAMES_IN = 10'h040;
  localparam bit [9:0] REG_STAT_CRC_ERR_IN = 10'h044;
  localparam bit [9:0] REG_STAT_RESENT = 10'h048;
  localparam bit [9:0] REG_STAT_CRC_ERR_RESEND = 10'h04C;
  localparam bit [9:0] REG_STAT_AXI_ERR = 10'h050;
  localparam bit [9:0] REG_STAT_SND_UNA = 10'h054;
  localparam bit [9:0] REG_STAT_SND_NXT = 10'h058;
  localparam bit [9:0] REG_STAT_LIVE = 10'h05C;

  localparam bit [31:0] ID_VALUE = 32'h5752_5445;

  // Delimiter code bytes (RFC 3643 encoding C, C, ~C, ~C)
  localparam bit [7:0] SOF_I3 = 8'h2E;
  localparam bit [7:0] SOF_N3 = 8'h36;
  localparam bit [7:0] EOF_N = 8'h41;
  localparam bit [7:0] EOF_T = 8'h42;
  localparam bit [7:0] EOF_NI = 8'h49;

  typedef struct {
    bit [31:0] fs_base;
    bit [31:0] isn;
    bit [31:0] hdr_proto;
    bit [31:0] hdr_spec0;
    bit [31:0] hdr_spec1;
    bit [31:0] hdr_flags;
    bit [31:0] merge_limit;
    bit [31:0] ts_inc;
    bit [31:0] ts_sec;
  } config_t;

  typedef struct {
    bit [31:0] cum;
    bit [2:0] count;
    bit [255:0] sack;
    bit rto;
    int tag;
    int gap;
  } ack_desc_t;

  function automatic config_t config_defaults();
    config_t c;
    c.fs_base = 0;
    c.isn = 0;
    c.hdr_proto = 32'h0101_FEFE;
    c.hdr_spec0 = 0;
    c.hdr_spec1 = 0;
    c.hdr_flags = 0;
    c.merge_limit = 4;
    c.ts_inc = 3;
    c.ts_sec = 0;
    return c;
  endfunction

  // Read back a register under its write mask
  function automatic bit [31:0] config_read(config_t c, bit [9:0] addr, output bit known);
    known = 1;
    case ({addr[9:2], 2'b00})
      REG_ID: return ID_VALUE;
      REG_FS_BASE: return c.fs_base & 32'hFE00_0000;
      REG_ISN: return c.isn;
      REG_HDR_PROTO: return c.hdr_proto;
      REG_HDR_SPEC0: return c.hdr_spec0;
      REG_HDR_SPEC1: return c.hdr_spec1;
      REG_HDR_FLAGS: return c.hdr_flags & 32'h3F;
      REG_MERGE_LIMIT: return c.merge_limit & 32'hFF;
      REG_TS_INC: return c.ts_inc;
      REG_TS_SEC: return c.ts_sec;
      default: begin
        known = ({addr[9:2], 2'b00} < REG_STAT_FRAMES_IN) || ({addr[9:2], 2'b00} > REG_STAT_LIVE);
        return 0;
      end
    endcase
  endfunction

  function automatic void config_write(ref config_t c, input bit [9:0] addr, input bit [31:0] data);
    case ({addr[9:2], 2'b00})
      REG_FS_BASE: c.fs_base = data & 32'hFE00_0000;
      REG_ISN: c.isn = data;
      REG_HDR_PROTO: c.hdr_proto = data;
      REG_HDR_SPEC0: c.hdr_spec0 = data;
      REG_HDR_SPEC1: c.hdr_spec1 = data;
      REG_HDR_FLAGS: c.hdr_flags = data & 32'h3F;
      REG_MERGE_LIMIT: c.merge_limit = data & 32'hFF;
      REG_TS_INC: c.ts_inc = data;
      REG_TS_SEC: c.ts_sec = data;
      default: ;
    endcase
  endfunction

  // Beats of the frame being taken on tcp_tx
  bit [127:0] tx_beats[MAX_BEATS];

  string test_name;

  // Report a mismatch and end the run
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // CRC-32 of IEEE 802.3, four tables for 32 bits a step
  bit [31:0] crc_table [4][256];

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] c;
      c = i;
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      crc_table[0][i] = c;
    end
    for (int t = 1; t < 4; t++)
      for (int i = 0; i < 256; i++)
        crc_table[t][i] = (crc_table[t - 1][i] >> 8) ^ crc_table[0][crc_table[t - 1][i][7:0]];
  endfunction

  // FC frame and what the bench learns about it
  class fc_frame;
    int unsigned serial;
    int unsigned len;
    bit [6:0] port;
    bit crc_bad;
    bit [127:0] words[MAX_BEATS];

    // arrival
    int unsigned ordinal;
    int unsigned seq_rel;
    longint sof_cycle;
    longint eof_cycle;
    bit eof_seen;

    // first transmission
    bit sent;
    bit [127:0] image[MAX_BEATS];

    // resend bookkeeping
    int grants;
    int resends;
    int corrupt_byte[$];
    bit walk_start;

    // frame store
    int unsigned slot;
    bit [6:0] region;
    int bursts_written;
    int bursts_answered;
    bit writes_answered;
    longint last_b_cycle;
    bit [127:0] stored[MAX_BEATS];
    bit stored_checked;
    int reads_open;
    int read_next[$];
    longint last_r_cycle;

    // acknowledgement and credit
    longint acked_cycle;
    bit credited;

    function new(int unsigned serial_number, int unsigned length, bit [6:0] source_port);
      serial = serial_number;
      len = length;
      port = source_port;
      crc_bad = 0;
      ordinal = 0;
      seq_rel = 0;
      sof_cycle = -1;
      eof_cycle = -1;
      eof_seen = 0;
      sent = 0;
      grants = 0;
      resends = 0;
      walk_start = 0;
      slot = 0;
      region = 0;
      bursts_written = 0;
      bursts_answered = 0;
      writes_answered = 0;
      last_b_cycle = -1;
      stored_checked = 0;
      reads_open = 0;
      last_r_cycle = -1;
      acked_cycle = -1;
      credited = 0;
    endfunction

    function int unsigned wire_bytes();
      return HEADER_BYTES + len;
    endfunction

    function int unsigned beats();
      return (HEADER_BYTES + len + 15) / 16;
    endfunction

    function int unsigned bursts();
      return (beats() + 15) / 16;
    endfunction

    function int unsigned end_rel();
      return seq_rel + HEADER_BYTES + len;
    endfunction

    function int unsigned fc_beats();
      return (len + 15) / 16;
    endfunction

    function void set_byte(int index, bit [7:0] value);
      words[index / 16][8 * (index % 16) +: 8] = value;
    endfunction

    // Build wire beat b from the frame bytes. Beat 1 leaves header bytes 16 to 27 zero.
    function bit [127:0] wire_beat(int b);
      bit [127:0] beat;
      int eof_at;
      beat = '0;
      if (b >= 2 && b - 2 < fc_beats())
        beat = words[b - 2] >> 32;
      if (b - 1 < fc_beats())
        beat |= words[b - 1] << 96;
      eof_at = HEADER_BYTES + len - 4;
      if (crc_bad && b >= eof_at / 16)
        for (int i = eof_at; i < eof_at + 4; i++)
          if (i / 16 == b)
            beat[8 * (i % 16) +: 8] = (i < eof_at + 2) ? EOF_NI : ~EOF_NI;
      return beat;
    endfunction

    // Find the first new beat that differs, or -1
    function int new_mismatch();
      for (int b = 1; b < beats(); b++)
        if ((b == 1 ? tx_beats[b] & {32'hFFFF_FFFF, 96'h0} : tx_beats[b]) != wire_beat(b))
          return b;
      return -1;
    endfunction

    function void save_image();
      for (int b = 0; b < beats(); b++)
        image[b] = tx_beats[b];
    endfunction

    // Find the first resend beat that differs from the first transmission, or -1.
    // A corrupted read also turns the EOF into EOFni.
    function int resend_mismatch(int corrupt, output bit [127:0] want);
      int eof_at;
      eof_at = wire_bytes() - 4;
      for (int b = 0; b < beats(); b++) begin
        want = image[b];
        if (corrupt >= 0) begin
          if (corrupt / 16 == b)
            want[8 * (corrupt % 16) +: 8] = want[8 * (corrupt % 16) +: 8] ^ 8'h5A;
          if (image[eof_at / 16][8 * (eof_at % 16) +: 8] != EOF_NI)
            for (int i = eof_at; i < eof_at + 4; i++)
              if (i / 16 == b)
                want[8 * (i % 16) +: 8] = (i < eof_at + 2) ? EOF_NI : ~EOF_NI;
        end
        if (tx_beats[b] != want)
          return b;
      end
      return -1;
    endfunction

    // Find the first stored beat that differs from the first transmission, or -1
    function int stored_mismatch();
      int last;
      bit [127:0] mask;
      last = wire_bytes() % 16;
      mask = (last == 0) ? '1 : (128'h1 << (8 * last)) - 1;
      for (int b = 0; b < beats() - 1; b++)
        if (stored[b] != image[b])
          return b;
      if ((stored[beats() - 1] & mask) != (image[beats() - 1] & mask))
        return beats() - 1;
      return -1;
    endfunction

    function void store_beat(int index, bit [127:0] data);
      stored[index] = data;
    endfunction

    // Compute the CRC over header and payload, both on 4-byte boundaries
    function bit [31:0] header_payload_crc();
      bit [31:0] c;
      c = 32'hFFFF_FFFF;
      for (int i = 4; i < len - 8; i += 4) begin
        c = c ^ words[i / 16][32 * ((i % 16) / 4) +: 32];
        c = crc_table[3][c[7:0]] ^ crc_table[2][c[15:8]] ^ crc_table[1][c[23:16]] ^ crc_table[0][c[31:24]];
      end
      return ~c;
    endfunction
  endclass

  // Frame of SOF, header, payload, CRC and EOF
  function automatic fc_frame make_frame(int unsigned serial, int unsigned len, bit [6:0] port,
                                         bit bad_crc, bit [7:0] sof_code, bit [7:0] eof_code);
    fc_frame f;
    bit [31:0] crc;
    f = new(serial, len, port);
    f.crc_bad = bad_crc;

    // Fill header and payload
    for (int w = 0; w < f.fc_beats(); w++)
      f.words[w] = {$urandom, $urandom, $urandom, $urandom};
    if (len % 16 != 0)
      f.words[len / 16] &= (128'h1 << (8 * (len % 16))) - 1;

    // Add the delimiters
    f.set_byte(0, sof_code);
    f.set_byte(1, sof_code);
    f.set_byte(2, ~sof_code);
    f.set_byte(3, ~sof_code);
    f.set_byte(len - 4, eof_code);
    f.set_byte(len - 3, eof_code);
    f.set_byte(len - 2, ~eof_code);
    f.set_byte(len - 1, ~eof_code);

    // Put the serial number in SEQ_CNT and OX_ID
    f.set_byte(4 + 14, serial[15:8]);
    f.set_byte(4 + 15, serial[7:0]);
    f.set_byte(4 + 16, serial[31:24]);
    f.set_byte(4 + 17, serial[23:16]);

    // Append the CRC, least significant byte first
    crc = f.header_payload_crc();
    if (bad_crc)
      crc = crc ^ (32'h1 << ($urandom % 32));
    for (int k = 0; k < 4; k++)
      f.set_byte(len - 8 + k, crc[8 * k +: 8]);
    return f;
  endfunction

  // Workload mix of lengths, a quarter minimum, a quarter maximum, the rest uniform
  function automatic int unsigned mix_length();
    int unsigned pick;
    pick = $urandom % 4;
    if (pick == 0)
      return MIN_FRAME;
    if (pick == 1)
      return MAX_FRAME;
    return MIN_FRAME + 4 * ($urandom % ((MAX_FRAME - MIN_FRAME) / 4 + 1));
  endfunction

  function automatic int unsigned any_length();
    return MIN_FRAME + 4 * ($urandom % ((MAX_FRAME - MIN_FRAME) / 4 + 1));
  endfunction

  function automatic int unsigned short_length();
    return MIN_FRAME + 4 * ($urandom % 40);
  endfunction

endpackage
