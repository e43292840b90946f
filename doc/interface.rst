Wels-RTE interface
==================

Wels-RTE is the retransmit engine of one 100 GbE FCIP tunnel port. It takes
Fibre Channel frames from the switching core, encapsulates them and hands them
to the TCP engine, keeps a copy of each in the DRAM frame store, and resends
frames that selective acknowledgements show to be lost. This document gives
every port and register, and the outcome wherever two requests can meet on one
address or resource. You can verify the block from it alone.

Conventions
-----------

Every interface except the register port is synchronous to ``core_clk`` and
samples on its rising edge. A transfer on a valid/ready pair takes place in a
cycle in which both are high. On every 128-bit data bus, byte ``i`` of a beat
is ``data[8*i+7:8*i]``, and byte 0 is the first byte of the beat on the wire.
A field of more than one byte inside a frame or header is in network order
(most significant byte first). Sequence numbers are TCP byte sequence numbers
and compare by serial arithmetic (RFC 1982) on 32 bits unless stated.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 690 ps (1.45 GHz)
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 4 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserts asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asserts asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, low in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; low in the RTL, driven by the chains in the layout

Resets
~~~~~~

Each reset deasserts through a two-flop synchronizer in its own clock domain.
While a reset is asserted, and until its synchronizer releases, every valid,
ready and acknowledge output of that domain is low: no port accepts or offers
a transfer while the logic behind it is in reset. A port can transfer in the
first cycle after that.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first cycle in which ports can transfer
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``fs_bready`` and ``fs_rready`` are first sampled high at the third
       rising edge of ``core_clk`` after release, ``fc_rx_ready`` and
       ``tcp_ack_ready`` rise once the core holds a configuration copy
       (below)
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - a ``cfg_req`` sampled high at the third rising edge of ``reg_clk``
       after release is answered (``cfg_ack`` in the next cycle)

Both resets can be asserted in any order and overlap in any way. Each clock
must run during its reset's minimum low time. At power-up, ``reg_rst_n`` must
already be low when ``core_rst_n`` is released, so that the core's first
configuration copy comes from registers that have been reset. The crossings
assume that ``core_clk`` is more than three and at most sixteen times as fast
as ``reg_clk``.

A reset of the core alone (``core_rst_n``) empties the frame ring, the hole
scoreboard, the resend queue and every pipeline, and sets the next sequence
number to ``ISN``. Frames in flight are lost, and no credit is returned for
them. The core then asks the register block for a fresh copy of the
configuration and keeps ``fc_rx_ready`` and ``tcp_ack_ready`` low until that
copy has arrived, which
takes at most 12 ``reg_clk`` cycles plus 8 ``core_clk`` cycles with the
register block out of reset. The register block and its registers are not
changed. The frame store must be reset with the core (its AXI ARESETn is
``core_rst_n``): write data owed after an accepted ``fs_aw`` transfer is not
sent, and the block expects no ``fs_b`` or ``fs_r`` response for a transaction
accepted before the reset. While in reset the time stamp is zero, and it runs
from the first cycle after the reset.

A reset of the register block alone (``reg_rst_n``) returns every register to
its default and ends any access in progress without ``cfg_ack``. The core keeps
running on its last configuration copy, and nothing is sent to it until the
next register write. Because every write sends the whole configuration, the
core runs on the default of each register not yet rewritten until the last
rewrite reaches the core. Rewrite ``FS_BASE`` first. If no frame may carry a
default, hold ``fc_rx`` idle until the last rewrite has reached the core
(12 ``reg_clk`` plus 8 ``core_clk`` cycles after its ``cfg_ack``). Status
registers read their defaults until the next snapshot arrives, at most 12
``reg_clk`` cycles plus 8 ``core_clk`` cycles after release.

Frames from the switching core (west)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``fc_rx_valid``
     - in
     - 1
     - beat valid
   * - ``fc_rx_ready``
     - out
     - 1
     - beat accepted
   * - ``fc_rx_data``
     - in
     - 128
     - frame bytes
   * - ``fc_rx_sof``
     - in
     - 1
     - first beat of a frame
   * - ``fc_rx_eof``
     - in
     - 1
     - last beat of a frame
   * - ``fc_rx_bytes``
     - in
     - 4
     - valid bytes of the last beat, 0 meaning 16; read with ``fc_rx_eof``
   * - ``fc_rx_len``
     - in
     - 12
     - frame length in bytes, read with ``fc_rx_sof``
   * - ``fc_rx_port``
     - in
     - 7
     - source port of the frame, read with ``fc_rx_sof``

A frame is the Fibre Channel frame with its delimiters: the 4-byte SOF, the
24-byte frame header, 0 to 2,112 bytes of payload, the 4-byte CRC and the
4-byte EOF. ``fc_rx_len`` is a multiple of 4 from 36 to 2,148 and equals the
bytes sent up to and including the EOF beat. The delimiters use the FCIP
encoding of RFC 3643 (a code byte ``C`` sent as ``C, C, ~C, ~C``). The CRC
field holds the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, initial value all
ones, reflected, final inversion) over the frame header and payload, least
significant byte first, as an Ethernet FCS is sent. A frame whose beat count,
EOF position or ``fc_rx_bytes`` disagrees with ``fc_rx_len`` is outside this
specification.

``fc_rx_ready`` is low before the SOF beat of a frame that would make more than
8,192 live frames, while the core
waits for its configuration copy, and while either output path (the TCP
transmit stream or the frame store writes) has no room. It can fall and rise
in the middle of a frame, and it falls for one or two cycles in every frame,
because the stream grows by the 28-byte header. Beats of one frame may arrive with idle cycles
between them.

A frame whose CRC is wrong is still stored and sent, since its sequence space
is used, but the EOF code byte is replaced by EOFni (0x49, sent as 0x49, 0x49,
0xB6, 0xB6) and the counter ``STAT_CRC_ERR_IN`` counts it. A frame whose CRC is
right keeps its EOF bytes.

Credits (west)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``fc_credit_valid``
     - out
     - 1
     - one buffer credit returned in this cycle
   * - ``fc_credit_port``
     - out
     - 7
     - source port of the credited frame

There is no back-pressure. One credit is returned for each frame, to that
frame's source port, in the order the frames arrived, at most one a cycle. A
frame's credit is returned only after all three of these hold: the cumulative
ack has reached the frame's last byte (sequence ``seq_start + 28 + length``),
every frame store write of the frame has been answered, and no resend read of
the frame is in flight. The slot of the frame is reused only after its credit.

Transmit stream to the TCP engine (east)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``tcp_tx_valid``
     - out
     - 1
     - beat valid
   * - ``tcp_tx_ready``
     - in
     - 1
     - beat taken
   * - ``tcp_tx_data``
     - out
     - 128
     - stream bytes
   * - ``tcp_tx_sof``
     - out
     - 1
     - first beat of an encapsulated frame
   * - ``tcp_tx_eof``
     - out
     - 1
     - last beat
   * - ``tcp_tx_bytes``
     - out
     - 4
     - valid bytes of the last beat, 0 meaning 16; valid with ``tcp_tx_eof``
   * - ``tcp_tx_seq``
     - out
     - 32
     - sequence number of the first header byte; valid with ``tcp_tx_sof``
   * - ``tcp_tx_resend``
     - out
     - 1
     - the frame is a resend; valid with ``tcp_tx_sof``
   * - ``tcp_tx_new_ok``
     - in
     - 1
     - the engine's window can take a new frame (below)

Each encapsulated frame is the 28-byte FCIP header followed by the frame bytes
exactly as received (with EOFni where the CRC failed), ``28 + length`` bytes
in ``ceil((28 + length) / 16)`` beats. The last beat holds ``(28 + length) mod
16`` bytes, 0 meaning 16, in its low bytes, and the unused bytes are zero.
Once ``tcp_tx_valid`` is high, it stays high and the beat stays unchanged
until the beat is taken, and a frame once offered is sent to its end.

New frames leave in the order they arrived, with consecutive sequence
numbers: a frame's ``tcp_tx_seq`` is the previous new frame's plus its
``28 + length``, and the first frame after a core reset gets ``ISN``. A resend
is byte for byte the frame as first sent, header and time stamp included, with
``tcp_tx_resend`` high. Resends go out whole between new frames.

FCIP header
~~~~~~~~~~~

The header follows the FC encapsulation header of RFC 3821.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - ``HDR_PROTO`` (default protocol 1, version 1 and their complements)
   * - 4 to 7
     - ``HDR_SPEC0``
   * - 8 to 11
     - ``HDR_SPEC1``
   * - 12 and 13
     - flags ``HDR_FLAGS[5:0]`` in bits 15:10, frame length in 32-bit words,
       ``(28 + length) / 4``, in bits 9:0
   * - 14 and 15
     - ones' complement of bytes 12 and 13
   * - 16 to 19
     - time stamp, seconds
   * - 20 to 23
     - time stamp, fraction of a second
   * - 24 to 27
     - zero (no header CRC)

A register value goes onto the wire most significant byte first, so
``HDR_PROTO`` = 0x0101FEFE gives bytes 0x01, 0x01, 0xFE, 0xFE. The time stamp is
the core's 64-bit time (seconds in the upper half) in the cycle in which the
frame's SOF beat was accepted on ``fc_rx``. The time advances by ``TS_INC``
each core cycle, in units of 2^-32 s, and a write to ``TS_SEC`` sets the
seconds and clears the fraction when the configuration copy reaches the core.
The core's first copy after its reset also loads ``TS_SEC``, with the fraction
cleared.

Window rule for new frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tcp_tx_ready`` only paces beats. A new frame is started (its SOF beat
offered) in cycle ``t`` only if ``tcp_tx_new_ok`` was high in cycle ``t - 1``.
The TCP engine must hold ``tcp_tx_new_ok`` low in a cycle unless its window
has room for the rest of the frame in progress (its length is in the header of
the frame's first beat) plus one maximum-size frame of 2,176 bytes. With that
rule a new frame never waits on ``tcp_tx_ready`` for window space, so a resend
can always follow it. Resends do not look at ``tcp_tx_new_ok``.

Order of resends and new frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a frame boundary a waiting resend goes first. The merge counts the
resends sent since the last new frame. When that count has reached
``MERGE_LIMIT`` (0 acting as 1), a new frame is waiting and ``tcp_tx_new_ok``
allows it, the new frame goes next. For this rule a new frame waits at the
latest 8 cycles after its SOF beat on ``fc_rx`` and its first ``fs_w`` beat
have both been taken, and a resend at the latest 8 cycles after the first
``fs_r`` beat of its frame. Before that, either order is allowed. A frame can
start in the cycle after the previous frame's last beat was taken. The order
of resends among themselves follows the order of their descriptors (below)
and is otherwise free.

ACK descriptors from the TCP engine (east)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``tcp_ack_valid``
     - in
     - 1
     - descriptor valid
   * - ``tcp_ack_ready``
     - out
     - 1
     - descriptor accepted
   * - ``tcp_ack_cum``
     - in
     - 32
     - cumulative ack: the next byte the receiver expects
   * - ``tcp_ack_count``
     - in
     - 3
     - number of SACK blocks, 0 to 4
   * - ``tcp_ack_sack``
     - in
     - 256
     - block ``k``: left edge in bits ``64k+31:64k``, right edge (first byte
       after the block) in bits ``64k+63:64k+32``
   * - ``tcp_ack_rto``
     - in
     - 1
     - the engine's retransmission timer expired

The block keeps ``snd_una`` (the cumulative ack), ``snd_nxt`` (the end of the
last new frame whose last beat the engine has taken), the highest SACKed byte
``H`` and a table of up to ``SB_ENTRIES`` holes, each a range
``[start, end)`` of bytes not yet acknowledged with a walk state. A
descriptor is applied in this order:

1. The cumulative ack. If ``snd_una < cum <= snd_nxt``, ``snd_una`` becomes
   ``cum``, holes that end at or below it are removed, a hole that contains it
   starts at it, and ``H`` is raised to ``cum`` if below. Any other ``cum`` is
   ignored.
2. With ``tcp_ack_rto`` high, every hole is removed, one hole
   ``[snd_una, snd_nxt)`` is created if that range is not empty, ``H`` becomes
   ``snd_nxt``, and the SACK blocks are ignored. The timeout resends from the
   left edge of the window, SACKed data included, because a receiver may
   discard data that it has SACKed (RFC 2018, section 8).
3. Otherwise the first ``tcp_ack_count`` blocks, in order of ``k``. A block
   with ``0 <= left - snd_una < right - snd_una <= snd_nxt - snd_una`` (32-bit
   differences) is applied and any other block is dropped. A block beyond
   ``H`` (``left > H``) appends the hole ``[H, left)``. A block overlapping
   holes removes the SACKed bytes from them, which can remove, shorten or split
   a hole. ``H`` becomes ``right`` when that is higher.

A split that finds no free entry keeps the whole hole. An append that finds no
free entry extends the highest hole to ``left`` and walks it again. The frames
of ``[H, left)`` are then resent twice, by the first-resend lookup and in the
extended hole, if the lookup takes that hole (First resend latency, below).
Both cases resend more than needed and never lose a lost byte. Apart from
them a hole is walked once, and each frame that holds a byte of it gets one
resend descriptor. The pieces of a split keep the walk state of the hole
they came from.

A ``tcp_ack_count`` of 5 to 7 acts as 4. ``tcp_ack_ready`` is low only in
reset, until the core holds its copy after the reset, and while a descriptor
occupies the scoreboard. A descriptor with ``b`` blocks occupies the
scoreboard for ``max(2, 2b)`` cycles, so back-to-back four-block descriptors
are accepted one every eight cycles (0.5 blocks a cycle). A timeout
descriptor occupies it for the same time, although its blocks are ignored.
The checks use ``snd_nxt`` as it is in the accepting cycle (a frame whose
last beat is taken in that cycle is not yet counted).

First resend latency
~~~~~~~~~~~~~~~~~~~~

Count cycle 0 as the cycle in which a descriptor is accepted. When the
descriptor reveals a new hole (a block with ``left > max(H, cum)``), the
lookup takes the lowest new hole of the whole descriptor, whichever block
revealed it, and writes a resend descriptor for the frame that holds the
hole's first byte into the resend queue. The queue holds it in its input
register by the cycle in the table below.

.. list-table::
   :header-rows: 1

   * - case
     - in the resend queue by cycle
     - first ``fs_arvalid`` for the frame by cycle
   * - no contention
     - 13
     - 19
   * - group-start write in flight, otherwise no contention
     - 15
     - 21
   * - resend queue full, or lookup busy
     - no bound
     - no bound

There is no contention when all of these hold at cycle 0:

- The lookup is idle. It holds no hole, and no earlier hole waits to be
  walked.
- No group-start write is in flight (below).
- The resend queue holds fewer than 256 descriptors.

Ingest writes a group start for every frame whose ring position (the slot in
``fs_awaddr``) is a multiple of 32. The write is in flight for the descriptor
when the frame's index entry is written in cycle 4 or earlier and its group
start is committed in cycle 3 or later. The entry is written at least 3
cycles after ``fc_rx`` accepts the frame's first beat, and exactly 3 cycles
after it when ingest is not held back. The group start is committed 2 cycles
after the entry, or 5 cycles after it when the position is a multiple of 128.
With ingest not held back, the write is therefore in flight for a descriptor
accepted from 1 cycle before to 2 cycles after that first beat, or to 5
cycles after it at a multiple of 128. No write is in flight when every frame
at such a position whose first beat was accepted by cycle 1 has had its last
beat taken on ``tcp_tx`` before cycle 0, for example while ``fc_rx`` is idle.
A write in flight delays the descriptor by exactly 3 cycles, once, however
many group starts follow.

The queue write is not seen at the ports. The last column holds when, in
addition, the queue and the resend builder are idle and the frame's writes
have been answered. The first ``fs_arvalid`` for the descriptor (the first
cycle in which it is high with the address of the frame's first burst) then
comes exactly 6 cycles after the queue's input register takes the descriptor,
and later otherwise. That cycle less 6 is therefore an upper bound on the
cycle of the queue write.

Frame store, AXI4 master (south)
--------------------------------

The block is an AXI4 master with 128-bit data and 32-bit addresses. The ports
are ``fs_`` followed by the AXI4 signal name: ``awid[3:0]``, ``awaddr[31:0]``,
``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``,
``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``, ``wready``,
``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``arid[3:0]``,
``araddr[31:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
``arvalid``, ``arready``, ``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``,
``rlast``, ``rvalid`` and ``rready``. Signals of AXI4 not listed (lock, cache,
prot, qos, region, user) are not used and the interconnect must take their
defaults.

Frame ``f`` of the ring (0 to 8,191) owns the 4 KB slot at
``{FS_BASE[31:25], f[12:0], 12'h000}``. Its stored image is exactly the
encapsulated frame as first sent on ``tcp_tx``, from offset 0. Writes and reads
use ID 0, INCR bursts of 16-byte beats (``awsize`` = ``arsize`` = 4), at most
16 beats, never crossing the slot. A frame of ``n`` beats is written as
``floor(n / 16)`` bursts of 16 beats and one burst of the rest, in order.
``wstrb`` is all ones except on the frame's last beat, where it marks the
valid bytes. The block may offer W beats before their AW transfer. Responses
return in order because all transactions use one ID. A response other than
OKAY is counted in ``STAT_AXI_ERR`` and otherwise treated as OKAY; ``fs_bid``,
``fs_rid`` and ``fs_rlast`` are not checked, since the block counts beats by
burst. At most 64 write bursts wait for a response, and at most 32 frames and
96 read beats are outstanding. A frame's writes count as answered when the
response to its last burst arrives.

A resend reads the frame's ``ceil((28 + length) / 16)`` beats with the same
burst split. No read of a frame is issued before every write burst of that
frame has its B response, so a read never returns the previous occupant of the
slot. The resend builder checks the CRC of the frame it read again. If the
frame's stored EOF is not EOFni (all four EOF bytes 0x49, 0x49, 0xB6, 0xB6)
and the CRC is wrong, the resend goes out with EOFni and
``STAT_CRC_ERR_RESEND`` counts it.

Register port (north)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``cfg_req``
     - in
     - 1
     - request
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 10
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high after a read

All are synchronous to ``reg_clk``. The handshake has four phases: you raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the
block raises ``cfg_ack`` in the cycle after it samples ``cfg_req`` high, you
drop ``cfg_req`` and may change the other inputs, and the block drops
``cfg_ack`` in the cycle after it samples ``cfg_req`` low. A write takes
effect on the register in the cycle in which ``cfg_ack`` rises. A read returns
the register's value at that cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x57525445
     - block identifier
   * - 0x004
     - ``FS_BASE``
     - RW
     - 0
     - bits 31:25 give the frame store region; bits 24:0 read 0
   * - 0x008
     - ``ISN``
     - RW
     - 0
     - sequence number of the first frame after a core reset
   * - 0x00C
     - ``HDR_PROTO``
     - RW
     - 0x0101FEFE
     - header bytes 0 to 3
   * - 0x010
     - ``HDR_SPEC0``
     - RW
     - 0
     - header bytes 4 to 7
   * - 0x014
     - ``HDR_SPEC1``
     - RW
     - 0
     - header bytes 8 to 11
   * - 0x018
     - ``HDR_FLAGS``
     - RW
     - 0
     - bits 5:0, the header's flags; other bits read 0
   * - 0x01C
     - ``MERGE_LIMIT``
     - RW
     - 4
     - bits 7:0, resends in a row before a waiting new frame; 0 acts as 1
   * - 0x020
     - ``TS_INC``
     - RW
     - 3
     - time stamp increment per core cycle, in 2^-32 s
   * - 0x024
     - ``TS_SEC``
     - RW
     - 0
     - time stamp seconds, loaded into the core's time with the fraction
       cleared
   * - 0x040
     - ``STAT_FRAMES_IN``
     - RO
     - 0
     - frames accepted on ``fc_rx``, wrapping
   * - 0x044
     - ``STAT_CRC_ERR_IN``
     - RO
     - 0
     - frames sent with EOFni because their CRC failed on arrival
   * - 0x048
     - ``STAT_RESENT``
     - RO
     - 0
     - resends whose last beat was taken on ``tcp_tx``
   * - 0x04C
     - ``STAT_CRC_ERR_RESEND``
     - RO
     - 0
     - resends sent with EOFni because the frame read back failed its CRC
   * - 0x050
     - ``STAT_AXI_ERR``
     - RO
     - 0
     - frame store responses other than OKAY
   * - 0x054
     - ``STAT_SND_UNA``
     - RO
     - 0
     - ``snd_una``, 0 after a core reset until the core's copy arrives, then
       ``ISN``
   * - 0x058
     - ``STAT_SND_NXT``
     - RO
     - 0
     - ``snd_nxt``, 0 after a core reset until the core's copy arrives, then
       ``ISN``
   * - 0x05C
     - ``STAT_LIVE``
     - RO
     - 0
     - frames in the ring (0 to 8,192)

Any other address reads 0 and ignores writes. The counters are 32 bits, reset
by ``core_rst_n``.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers (0x004 to 0x024) reach the core as one copy. After
each write to one of them, and whenever the core asks for a copy after its
own reset, the
register block captures all of them at once and hands the copy over by a
four-phase handshake through two-flop synchronizers. A write made while a copy
is in flight is sent in a following copy. The core applies a copy in one cycle,
so it never runs on a mix of old and new values. ``ISN`` takes effect only at
the core's next reset, and ``FS_BASE`` should be changed only while the ring
is empty. A copy reaches the core at most 12 ``reg_clk`` cycles plus 8
``core_clk`` cycles after the write's ``cfg_ack``, with no other copy in flight.

The status registers (0x040 to 0x05C) are a snapshot that the core takes and
hands over the same way, again and again. A read returns a snapshot at most 24
``reg_clk`` cycles plus 16 ``core_clk`` cycles old. With the core idle, two
reads that far apart return the same value. After a core reset the status
registers keep the last snapshot from before the reset until the first one
after it, at most 4 ``reg_clk`` plus 40 ``core_clk`` cycles after release.
