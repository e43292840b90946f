Wels-RTE specification
======================

Wels-RTE is the FCIP tunnel retransmit engine of a SAN extension switch. The
switch has four of them, one for each 100 GbE tunnel port. The engine takes
Fibre Channel frames from the switching core, checks their CRC-32, puts the
28-byte FCIP header in front of each and hands the result to the TCP engine. It
keeps a copy of every frame in the DRAM frame store and records the frame in
the frame index. When the TCP engine reports SACK blocks, the engine finds the
holes they reveal, looks up the frames that cover each hole, reads them back
from the frame store and resends them between new frames. A frame's buffer
credit goes back to its source port once the cumulative ack has passed it.

The block is one flat level on ASAP7, about 82,000 standard cells and 18 SRAM
macros, signed off at 1.45 GHz and, from release 1.3, at 1.5 GHz on the
yield-approved cell list. The ports,
registers and their timing are in the Wels-RTE interface document, which you
should read first. This document gives the design behind them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``core_clk``
     - 690 ps (1.45 GHz) at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF;
       uncertainty 20 ps setup, 10 ps hold; 666 ps for the 1.5 GHz grade
   * - register clock ``reg_clk``
     - 4 ns, asynchronous to the core; uncertainty 100 ps setup, 10 ps hold
   * - modes
     - ``func``, and ``shift`` (scan shift at 200 MHz, both clocks at 5 ns in
       phase from the tester)
   * - scan
     - full scan in 16 chains balanced within one flop
   * - clock insertion
     - at most 380 ps to every flop and macro clock pin, skew at most 60 ps
   * - port budgets
     - east (``tcp_``) 280 ps, west (``fc_``) 345 ps, south (``fs_``) 310 ps,
       north (``cfg_``) 1.6 ns
   * - throughput
     - one 16-byte beat a cycle on each of the new and resend paths, one SACK
       block every two cycles
   * - first resend
     - within 13 cycles of the ACK's acceptance, without contention
   * - outline
     - rectangle 3:2 wider than tall, 62% starting utilization
   * - layers
     - signals on M1 to M7; M8 and M9 carry the top's power
   * - static IR drop
     - 2% per rail, with 2.5 mW for each macro
   * - cell list
     - no instance outside the approved list; SLVT at most 32% of instances

Frame ring
----------

The engine keeps up to 8,192 frames in flight. That is about 1.4 ms of round
trip at 100 Gb/s with frames of typical size. Each frame has a number ``fn``
of 14 bits, counted from the core reset. Its low 13 bits are its ring
position, which names its slot in the frame store, its frame index entry and
its buffer pointer. The top bit tells one lap of the ring from the next.

Three counters bound the live frames:

.. list-table::
   :header-rows: 1

   * - counter
     - kept by
     - meaning
   * - ``new_count``
     - ingest
     - number of the next frame to be indexed
   * - ``write_done_count``
     - ingest
     - every frame below it has all its frame store writes answered
   * - ``free_count``
     - credit return
     - the oldest live frame; every frame below it has had its credit

A frame is live from its index write until its credit, so the live frames are
``free_count <= fn < new_count``. Ingest stops (``fc_rx_ready`` low) while
``new_count - free_count`` is 8,192, which is the normal state of a loaded
tunnel.

Sequence numbers
~~~~~~~~~~~~~~~~

A frame occupies the TCP sequence range ``[seq_start, seq_start + 28 +
length)``. The first frame after a core reset starts at ``ISN``, and each new
frame starts where the previous one ended. The largest encapsulated frame is
2,176 bytes, so all live frames lie within 8,192 x 2,176 = 17.8 MB, less than
2^25 bytes. Two live sequence numbers therefore compare correctly by serial
arithmetic on their low 26 bits, and every compare between live values uses
26 bits. The cumulative ack and the SACK edges come from outside and are first
checked against ``snd_una`` and ``snd_nxt`` on all 32 bits, so that no value
outside the live range reaches a 26-bit compare.

Frame index entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``seq_start``
   * - 43:32
     - ``length``, FC frame bytes, 36 to 2,148
   * - 56:44
     - ``buffer_pointer``, the ring position
   * - 63:57
     - ``source_port``

A resend descriptor is a copy of the entry.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ingest``
     - CRC-32 check at one beat a cycle, FCIP header and time stamp, 12-byte
       realignment, sequence assignment, fork to the transmit merge and to
       the frame store writes, index and group-start writes, write response
       tracking
   * - ``frame_index``
     - 16 banks with per-bank port arbitration, the even-entry register, the
       32 compares of a row next to the banks
   * - ``hole_scoreboard``
     - ACK input, window check, lowest new hole of the whole ACK, the
       scoreboard loop, hole selection for the lookup
   * - ``hole_lookup``
     - summary compare, group-start table, row search, frame walk,
       descriptor enqueue
   * - ``resend_queue``
     - FIFO of 256 descriptors with a flop prefetch
   * - ``resend_builder``
     - drops passed descriptors, waits for the frame's writes, reads the
       frame back, checks its CRC again
   * - ``tx_merge``
     - merges new and resend frames at frame boundaries
   * - ``credit_return``
     - walks the ring from the oldest frame and returns credits
   * - ``cfg_regs``
     - register port on ``reg_clk``, configuration copy and status snapshot
       crossings, status counters

Every SRAM is behind a wrapper (``sram_256x128``, ``sram_64x256``,
``sram_256x64``) and every synchronizer behind ``sync_bit`` or
``reset_sync``. Clock gates are inferred by synthesis from register enables,
with the ASAP7 ICG cell, and their test enable is tied to ``scan_en`` in the
layout.

Ingest
~~~~~~

The FCIP header is 28 bytes, one beat and 12 bytes, so frame byte ``j`` goes
to stream byte ``28 + j``. The frame's SOF therefore lies in stream bytes 28 to
31 and its FC header starts at stream byte 32, at the start of the third beat.
The CRC-32 is checked on the realigned stream, beat aligned, by the same
``stream_crc`` unit that the resend builder uses. The EOF is always wholly in
the last stream beat, so ingest holds the last beat back until the CRC result
is known and replaces the EOF code by EOFni if the check failed.

The stream forks to the transmit merge and to the frame store write channel.
A beat is taken from ``fc_rx`` only when both branches have room. The writes
use bursts of at most 16 beats inside the frame's 4 KB slot, and each frame's
last burst is marked in a small FIFO so that the in-order B responses advance
``write_done_count`` frame by frame.

The index entry is complete at SOF, because ``fc_rx_len`` and ``fc_rx_port``
come with the first beat, and ingest writes it to the frame index then. The
first frame of each group of 32 is also sent to the lookup for the group-start
table.

Frame index
~~~~~~~~~~~

Frame ``f`` sits in bank ``f[4:1]``, word ``f[12:5]``, and in the low half of
the word if ``f`` is even. A row, one word in each of the 16 banks, is a group
of 32 frames. The macros have no write mask, and a word of the new lap shares
its word with a live frame of the old lap, so every word is written whole. An
even frame's entry waits in a register until its odd partner arrives, and
searches and the credit walk read it there. Each bank serves, in order of
priority, a row read of the lookup, a write from ingest, and a read of the
credit walk.

A search compares a sequence number with the 32 live entries of a row, next
to the banks, and returns the live frame with the greatest ``seq_start`` not
above it.

Group-start table and summary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group-start table (one 64x256 macro) holds the first entry of each of the
256 groups, four to a word. The summary, 64 entries in flops, holds the
``seq_start`` of the first group of each group-start word. A lookup compares
the hole's start with the summary to find the word, reads the word and
compares its four groups to find the row, and searches the row for the frame.

When the first group of a word starts on a new lap, its other three groups may
still hold live frames of the old lap. The lookup therefore reads the word
once when the new lap enters it, replaces the group's entry in flops and
rewrites the word whole, and does the same for the word's later groups. The
summary entry displaced by the new lap is kept in a register until the old
lap's last frame in that word has been credited, and searches use both. Every
search is bounded by the oldest and newest live frames, which also hides SRAM
words that were never written.

Hole scoreboard
~~~~~~~~~~~~~~~

The scoreboard holds ``SB_ENTRIES`` holes, each with start, end, a valid bit
and a walk state, and the highest SACKed byte ``H``. Each SACK block takes two
cycles of the port and three steps. In the compare step, which runs during
the previous block's update, the block's two edges, from registered copies
that each drive at most ten entries, are compared with every hole (four
26-bit compares an entry). In the classify step the overlap is classified as
none, whole, head, tail or split from those registered compare bits. An entry
that the previous update changed takes its bits from 15 compares of the
values that update wrote, which is the only bypass. A priority encoder finds a
free entry in the same step. In the update step every entry updates and a
split takes the free entry. The cumulative ack trims the holes in the slot of
the first block, so an ACK with four blocks occupies the port for eight
cycles.

``H`` is raised to the cumulative ack whenever the ack passes it. Without that,
a long loss-free stretch would leave ``H`` more than 2^25 bytes behind and a
later block would fall outside the 26-bit compare. Free entries are masked by
their valid bit.

A block beyond ``H`` appends the hole between ``H`` and its left edge. When no
entry is free, a split keeps the whole hole, and an append extends the highest
hole up to the block's left edge and marks it to be walked again. The
scoreboard then resends more than needed but never loses a hole. If the
lookup has taken the appended range as the lowest new hole, the frames of
that range are resent twice, by that lookup and in the extended hole. On a
timeout every hole is replaced by one hole from ``snd_una`` to ``snd_nxt`` and
``H`` is set to ``snd_nxt``.

The scoreboard offers one unwalked hole at a time to the lookup, the lowest
entry index first, and marks it walked when the lookup takes it. The pieces of
a split keep the walk state of the hole they came from.

Scoreboard depth is the main area lever. One entry costs roughly 900 cells.
``SB_ENTRIES`` is set from the first synthesis within the accepted range of 12
to 48 (see the run records).

First resend within 13 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lowest new hole of the whole ACK is found from all four blocks at once, so
the lookup starts in the same cycle whichever block reveals the hole, while
the scoreboard applies the blocks in order at its own rate. Every SRAM input
comes straight from a flop, because the macros' 50 ps hold at every corner
needs three or four buffers of padding on each input and the x1 rule removes
the delay cells. Each of the two serial SRAM reads therefore needs an address
cycle, and the read data from the array is registered next to the banks before
it crosses the die.

Cycle 0 is the cycle in which the ACK is accepted at the port, with
``tcp_ack_valid`` and ``tcp_ack_ready`` both high. A descriptor has left the
lookup in the first cycle in which the resend queue's input register holds it,
which is the cycle after the lookup hands it over. With the lookup idle the
pipeline runs as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - ACK register; window compares of the four blocks against both
       candidates for ``snd_una``, against ``H`` and against each other
   * - 2
     - appending blocks and the ``H`` before each found; lowest new hole into
       the lookup request register
   * - 3
     - hole taken by the lookup, which copies the count of committed group
       starts, and its start compared with the 64 summary entries and the
       displaced entry in two halves split at bit 13
   * - 4
     - halves joined, last word in ring order chosen, group-start address
       registered
   * - 5
     - group-start read, and the word's four groups placed in the live range
   * - 6
     - the four group compares on the read data
   * - 7
     - last group in ring order chosen, row address to the banks, search
       marked certain or uncertain
   * - 8
     - row read, and entries that wait for their bank compared from registers
   * - 9
     - compares in three short groups next to the banks
   * - 10
     - groups joined, encode and gather inside each column pair, registered
   * - 11
     - the four column pairs joined on the way to the lookup, descriptor
       handed to the resend queue
   * - 12
     - descriptor in the queue's input register

The descriptor leaves the lookup in cycle 12, one cycle inside the limit. No
step depends on the hole, on the block that revealed it or on the lap. Cycle 0
is the acceptance, so an ACK that waits at the port while the scoreboard
applies the previous one is not counted here. That wait belongs to the SACK
rate.

Shared resources on the path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup shares the group-start table with ingest and the index banks with
ingest and the credit walk, and it hands its descriptors to the resend queue,
which the builder empties.

.. list-table::
   :header-rows: 1

   * - resource
     - other requests
     - outcome for the first descriptor
   * - group-start table port
     - ingest's group-start read and write
     - The lookup's read goes first and the other access waits a cycle. The
       lookup is never delayed.
   * - group-start entry in flight
     - ingest's group-start write, from the index write of the group's first
       frame to its commit
     - 3 cycles later, in cycle 15, when the search is uncertain (below)
   * - index banks
     - ingest's word write, the credit walk's read
     - The lookup's read goes first, then the write, then the credit read. An
       entry that waits for its bank, or in the even-entry register, is
       compared from registers in cycle 8, so the lookup is never delayed.
   * - resend queue
     - the resend builder's reads
     - With 256 descriptors queued the descriptor waits in the lookup's buffer
       of three until the builder takes one. The lookup gives no bound then.

Ingest commits a group start 2 cycles after the index write of the group's
first frame, and 5 cycles after it for group 0 of a table word, which first
reads the word to keep the old lap's entries. Each step of that sequence that
meets a lookup read waits one more cycle. The lookup copies the committed
count in cycle 3, and in cycle 7 it compares the chosen group with the newest
group that the index held in cycle 4. If the chosen group is the last
committed one and the index already holds a frame of the next group, the row's
last frame may end below the hole's start. The lookup then marks the search
uncertain and passes the found entry through the walk's two check stages and
its descriptor buffer in cycles 12 to 14, so the descriptor is in the queue in
cycle 15. This needs the index write of a group's first frame in cycle 4 or
earlier and its commit in cycle 3 or later, a window of 4 cycles for groups 1
to 3 of a word and 7 for group 0.

The delay is exactly 3 cycles and comes once for each hole. The lookup decides
once, in cycle 7, and its table read is never held back, so a second group
start cannot add to it. The hole's first byte never lies in the group whose
start is still in flight, because the byte is below ``snd_nxt``, so its
frame's last beat has been taken, and the CRC hold-back keeps that beat in
ingest until after the commit (in simulation ``snd_nxt`` passed a group's
first frame no earlier than 6 cycles after the commit). The found frame
therefore holds the hole's start, and no longer walk follows.

The group-start write counts as contention under the first-resend
requirement. The delay comes from ingest's write into a table that the lookup
reads, and it arises only when ingest starts a group within a few cycles of
the ACK. The requirement is therefore met with 12 cycles, and 15 cycles is the
bound while a group start is in flight.

Resend path
~~~~~~~~~~~

The lookup walks a hole from the frame that holds its first byte to the last
frame that starts before its end, and queues one descriptor a frame. The
resend builder drops a descriptor whose frame the cumulative ack has already
passed, and compares the ack again before the frame's first read burst, so a
frame that the ack passed while it waited is skipped without a read. Otherwise
it waits until ``write_done_count`` has passed the frame,
because AXI4 does not order a read behind a write whose response is
outstanding, and a read issued earlier could return the slot's previous
occupant. It then reads the frame's beats from its slot. A frame keeps its
slot from the check to its last read beat, and the builder holds 32 frames and
96 read beats in flight, while a burst waits for 16 free beats. Frames of 4
beats at a read latency of 60 cycles keep about 18 slots busy, so one beat a
cycle is sustained against a read latency of 30 to 60 cycles. The check takes
a descriptor every three cycles, faster than the shortest frame's four beats.
``fs_rready`` follows the room on the resend stream, so no large read buffer is
needed.

The stored image is the encapsulated frame as first sent, header and time
stamp included, and a resend sends it unchanged. A hole can start inside a
header, because TCP segments do not follow frame boundaries, and a receiver
that already holds part of the header keeps its own bytes. A rebuilt header
with a new time stamp would mix two time stamps there, so the header is never
rebuilt. The builder checks the CRC of the frame it read back, and if it fails
on a frame whose stored EOF is not EOFni, the resend goes out with EOFni.

Transmit merge
~~~~~~~~~~~~~~

The merge offers a waiting resend first at every frame boundary. After
``MERGE_LIMIT`` resends in a row while a new frame waits and the window
allows it, a new frame goes next. It starts a new frame only if
``tcp_tx_new_ok`` was high in the previous cycle. ``tcp_tx_ready`` only paces
beats, so a new frame that the window cannot take never blocks a resend, which
may be the one that opens the window. The window rule in the interface
document makes the engine allow for the frame in progress, so that the
one-cycle sampling never lets a maximum-size frame start without room.
``snd_nxt`` is the end of the last new frame whose last beat was taken, so a
timeout hole never reaches past a frame that has not left.

Credit return
~~~~~~~~~~~~~

The credit walk reads the oldest frame's entry and returns its credit once the
cumulative ack has reached the frame's end, all its writes are answered and
no resend read of it is in flight. The slot is reused only after that, so a
frame's slot belongs to the ring from its first ingest beat until then.

Ownership and order
-------------------

The ordering and replay rules of the ACK and resend protocol are the block's
main job. They were model-checked in Murphi before the scoreboard and lookup
RTL was written, and the Wels-RTE protocol models document gives the models,
what they leave out and what they found. New frames leave in sequence order,
and resends go out whole between them.

The models settled these rules, which the RTL keeps:

- A frame's writes are answered when the response to its last burst arrives.
  Responses come in order, so all earlier bursts are answered then too.
- A group or a frame takes part in a compare only while its first frame is
  live. The oldest frame's group always does.
- A resend read must not find its slot reused. The message model first failed
  here, when the builder checked the ack only as it took the descriptor. In
  the RTL the builder marks the frame busy from the cycle after it takes the
  descriptor, and the credit walk samples the busy marks no earlier than the
  ack that it compares, so a frame about to be read is never credited. The
  builder also compares the ack again before the first burst and skips a
  passed frame, which frees its busy mark without a read. Its list entry is
  reused only once every older entry has finished, because the frames read
  ahead of it can still be in flight.
- A lookup must not read a group-start entry whose write is still waiting.
  The pipeline model first failed here. The RTL lookup waits until the
  group's start write has been committed, which costs about three cycles in
  that case only.
- A hole extended while it is being walked must be walked again. The
  pipeline model first failed here, with a walk pointer written back over the
  extension. The RTL has no walk pointer: the lookup walks one hole at a time,
  and an extension clears the hole's walk state, so the whole hole is walked
  again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
     - written by
     - read by
   * - frame index
     - fakeram_256x128
     - 16
     - frame ``f`` in bank ``f[4:1]``, word ``f[12:5]``, low half if even
     - ingest, one write for two frames
     - lookup (rows), credit walk
   * - group-start table
     - fakeram7_64x256
     - 1
     - four 64-bit entries a word, one a group
     - lookup, one read and up to four writes a word per lap
     - lookup
   * - resend queue
     - fakeram_256x64
     - 1
     - FIFO of 256 descriptors
     - lookup
     - resend builder

The kit's fakeram models OR their writes into the word and fakeram7_64x256
ships no model, so the project has its own models of all three, which write
the whole word. The macros have one typical timing view, used at every
corner with a 10% derate: 218 ps clock to read data, 50 ps setup and hold.

Clocks and resets
-----------------

``core_clk`` clocks everything but the register block, which ``reg_clk``
clocks. Configuration reaches the core as a held copy through a four-phase
handshake of level signals, each through a two-flop synchronizer, and status
comes back the same way. A four-phase handshake of levels, unlike a toggle,
stays consistent when either side is reset alone: the side that was not reset
sees the other's signals return to idle and completes or restarts its own
phase. After its own reset the core answers an offer that it sees up without
loading it, since that copy was captured before release or before the
register block was reset. It asks for its copy once the handshake has been
idle for three cycles, long enough for an offer raised before release to have
passed the synchronizer, and loads only the offer that follows.

Each reset asserts asynchronously and deasserts through a two-flop
synchronizer in its own domain. The synchronizer flops are the only flops with
an asynchronous reset, are kept out of the scan chains, and are bypassed in
test mode. All other flops are plain D flops with a synchronous reset. Every
valid, ready and acknowledge output is gated by the asynchronously asserted
reset, so no port completes a handshake while the logic behind it is in
reset. Clock gates are enabled during reset, because the reset joins the
register's enable, so synchronous resets reach gated registers.

The minimum reset length is four cycles of the reset's own clock. The
synchronizer holds the internal reset for two more edges after release, so
every register sees at least three reset edges, and no handshake with the
other domain needs the reset to last longer, because the four-phase crossing
recovers by itself.

Outstanding frame store transactions at a core reset are settled by the AXI
rule that ARESETn resets master and slave together: the frame store port of
the interconnect is reset by ``core_rst_n``. Write data owed after an accepted
address is not sent, and no response is expected for a transaction from
before the reset.

Test
----

The design has full scan in 16 chains balanced within one flop, shifted at
200 MHz. Synthesis maps flops to plain D flops with synchronous reset
(``DFFHQNx*``), and after the floorplan each one is swapped for the scan flop
``SDFHx*``. The chains invert, because SDFH has only QN. The reset
synchronizer flops stay out of the chains. A chain that passes from
``reg_clk`` flops to ``core_clk`` flops gets a DLLx1 lockup latch. Clock gates
are ICG cells with their test enable on ``scan_en``. Scan ports stand in the
RTL, with ``scan_out`` tied low there, and the chains are stitched by
location after the first global placement.

Cell list
---------

Manufacturing restricts the product to the yield-approved cell list, which
``scripts/cell_list.tcl`` builds from the installed ASAP7 Liberty:

- no logic cell below x1 drive (the ``xp`` sizes)
- no AOI or OAI gate of more than four inputs, read as covering the AO and OA
  forms, which are the same stacks with an output inverter
- no full adder, half adder or majority cell
- SLVT only on inverters, buffers and two-input NAND and NOR

Clock gates and scan flops stay. Synthesis and every repair step of the layout
use only the list. The same script reports instances by cell and Vt on the
final netlist and fails on any instance outside the list or on an SLVT share
above 32%.

Floorplan
---------

Data flows from west to east along the south half: frames arrive on the west
edge, ingest writes the frame store on the south edge, and the merge sends to
the TCP engine on the east edge, where the ACKs come from. The index array
sits in the middle of the north half between ingest, which writes it, and the
lookup, which reads it.

::

             north: cfg_, scan_, test_mode, core_clk (centre), reg_clk, resets
      +------------+--------------------------------------+-----------------+
      | cfg_regs   |  frame index array, 16 banks          | group-start     |
      | crossings  |  four column pairs, two banks high,   | table, lookup   |
    W |            |  facing pins share a channel that     | summary,        | E
   fc_| ingest     |  holds the row registers and compares | hole_scoreboard | tcp_
      | CRC,header |                                       | ACK input       |
      | credits    +--------------------------------------+ resend queue    |
      | AXI write            resend_builder, AXI read       tx_merge        |
      +---------------------------------------------------------------------+
             south: fs_ (write channels west half, read channels east half)

The fakerams have all their pins on the west edge, on M4, and block M1 to M4.
In a column pair the left column is mirrored (MY), so both pin edges face one
channel, which holds the row registers and the compares. Signals cross the
array on M5 to M7.

Sizes. The macros alone are 16 x 1,404 + 1,556 + 702 = 24,730 um2. With about
12,000 um2 of standard cells the core at 62% utilization is near 60,000 um2,
about 300 x 200 um. The outline is computed by the floorplan script from the
first synthesized netlist and then frozen; the run records give it.

.. image:: images/routing.png
   :width: 700

The routed layout of layout run 13 (sign-off run 7) on the signal layers M2
to M7, with the macros outlined. Each layer is laid over the ones below it at
part opacity, so busy routing channels show as solid bands. Supply nets and
M1 are left out. The picture is generated by ``make pictures``
(``scripts/draw_layout.py``) from the final routed DEF.

Power grid
----------

M1 and M2 carry the rails. M5 straps cross the macros, since M5 is the only
layer that crosses their horizontal M4 supply pins, and M6 and M7 straps
carry the current across the block. M8 and M9 straps at the top's pitch carry
the top's power over the block. The top feeds the block from its bump sites on
M9, one 16 um pad for each rail every 50 um, and the sign-off configuration
places the sources there. Static IR drop is held to 2% of each rail (14 mV) at
the sign-off workload with 2.5 mW added for each macro. The chip's drop adds to
the block's, so the top must keep its own share within its budget.

The grid is sized from the current. The block draws about 150 mW, so each rail
carries about 215 mA over 0.061 mm2, about 9 mA for each pad's 50 by 50 um
tile. From a pad the current runs along its rail's M8 straps for up to 25 um,
then along M7 for up to 25 um to the cells. With the sheet resistance of
0.4 ohm a square on M7 to M9, a single 1.6 um M8 strap would drop about
14 mV over that distance and a 0.544 um M7 strap about 9 mV, which is why the
first grid read 11.3% on VDD, whose pads did not sit on its own M8 straps.
The grid therefore runs:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - reason
   * - M1, M2
     - rails along every row
     - cell supply pins
   * - M5
     - 0.12 um every 2.7 um, over the macros too
     - a rail reaches M5 only through single-cut stacks, so large cells need
       them close
   * - M6
     - 0.288 um every 5.4 um
     - joins the M5 straps
   * - M7
     - 0.544 um every 5.4 um
     - carries each tile's current 25 um to the M8 bundle, about 4 mV; the
       deck allows M7 0.64 um at most, so the straps are doubled instead of
       widened
   * - M8, M9
     - four 1.8 um straps a rail every 50 um, under the rail's pads
     - the layers' maximum width is 2 um, so a bundle stands for one wide
       strap, about 3 mV along M8

The VSS pads are centred 14.2 um from the core's left edge and 11.84 um from
its bottom edge, the VDD pads 25 um further in both directions, so each pad
lies on the crossing of its own rail's M8 and M9 bundles.

Clock tree
----------

Both neighbors time flop to flop against a core clock tree balanced to
380 ps at SS, so the registers that talk to them are clocked close to that
arrival, and nothing in the block is clocked later. The tree is built late
on purpose, in a narrow band under the cap. The targets hold on the routed
layout at SS, without derates, in both modes:

.. list-table::
   :header-rows: 1

   * - sinks
     - target
   * - port registers: every register on a path from or to an ``fc_``,
       ``tcp_`` or ``fs_`` port (1,141 flops)
     - 350 to 380 ps, mean at least 360 ps
   * - every flop and macro clock pin
     - at most 380 ps
   * - skew over all of them
     - at most 60 ps

``make clock-check`` measures these on the flow's extraction of the routed
layout, at SS and FF, and reports the port registers' arrivals at both.
Release 1.2 holds the port registers 3 ps inside the window (353 to 377 ps),
because sign-off's own extraction reads a port register up to 1.7 ps
earlier and 5.3 ps later than the flow's (``make clock-check`` with
``CLOCK_PORT_EARLIEST`` and ``CLOCK_PORT_LATEST``, which ``make`` sets for
that release).

Where the spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the centre of the north edge. The stock builder,
given the whole net with clock wires estimated on M5 and SLVT buffers,
balances the flops well but early. On the final netlist's placement it
clocks them as below, on estimated wires at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min / mean / max (ps)
   * - flops behind a clock gate
     - 16,319
     - 269.7 / 279.4 / 301.1
   * - flops on free branches
     - 4,110
     - 270.3 / 280.8 / 292.3
   * - flops 225 um or more from the root
     - 9,237
     - 270.0 / 280.0 / 301.1
   * - flops one buffer level deeper than the rest
     - 761
     - 270.8 / 287.9 / 301.1
   * - port registers
     - 1,141
     - 273.8 / 279.9 / 291.5
   * - macro clock pins, hung on the tree afterwards
     - 18
     - 268.8 / 290.1 / 321.6

So the tree is about 100 ps earlier than the neighbors assume. Its spread
of 53 ps comes from the macro pins' own buffers and from the branches one
level deeper, while clock gates, wire length and the root's position add
little. No sink can be made earlier than the builder leaves it, so the tree
is delayed from the root down, and the latest sinks below each branch bound
the delay that the branch can take.

How the tree is built
~~~~~~~~~~~~~~~~~~~~~

No sink can be made earlier than the builder leaves it, so every sink must
be delayed by about 60 ps. Release 1.2 carries that delay at the root, where
every sink shares it: it lies above the point where any launch and capture
clock part, so the 5% derates on it cancel in every path, and it costs the
power of three buffers. The builder's own tree must then fit the port
registers' window, which is why its skew is bounded (``flow/tree.tcl``).

1. The stage starts from release 1.1's routed database, so that the logic
   and placement are release 1.1's. It takes off the wires and the fill,
   the 2,967 buffers of release 1.1's trees (their loads move to the net
   above) and the 11,119 hold buffers. No repair of the release rebuilds a
   cone of logic (``-skip_pin_swap``).
2. The SRAM clock pins are taken off the net, and the builder builds the
   register tree from a BUFx12 root with SLVT BUFx4, BUFx8 and BUFx12 and
   its skew bounded to 30 ps (284.2 to 311.7 ps on wires estimated from
   placement). Unbounded, it spreads the flops over 31 ps with the port
   registers in the early half. A bound of 20 ps costs about 60 ps of
   latency and 490 buffers more.
3. Each SRAM clock pin is hung on the branch of the registers that launch
   its inputs, through a BUFx8 or BUFx4 and a BUFx12 of its own, at most
   3 ps after the latest register. Where only a way high in the tree is
   early enough, the pin branches off there through a BUFx8, whose input
   loads the branches below little and which drives the long wire to the
   pin's BUFx12 with a sharp edge (a BUFx4 there drove a 37 ps wire).
4. A chain of buffers between the ``core_clk`` pin and the root buffer is
   grown until the port registers' mean reaches 370 ps on the estimate, and
   each chain buffer is then given the size and threshold that bring the
   mean nearest that aim. The chain is three SLVT BUFx4, about 60 ps at SS.
   Port registers still under 352 ps get a BUFx2 for each group of up to
   four on a leaf net (28 registers on 9 buffers).
5. Setup is repaired on the built tree, and hold once, on the global
   routes, only at ends that miss a margin of 10 ps.
6. After routing, the ECO stage (``flow/tree_eco.tcl``) reads the routed
   wires, which put the sinks from 315.6 to 378.2 ps and the port registers
   from 343.5 to 368.8 ps (mean 356.2 ps). It resizes the buffer or clock
   gate above each sink over 371 ps and the one above that (8 cells). It
   would add a chain buffer if the routed tree were early with room under
   the 376 ps cap, and trims the chain, which here had no room. It gives
   each port register under 356 ps a buffer of its own where one of five
   sizes lands it between 354 and 373 ps (246 registers, 235 with no size
   that fits), and the SRAM clock pin more than 57 ps before the latest
   sink a buffer of its own (one pin).
7. A last ECO stage (``flow/hold_eco.tcl``, ``8_hold_eco``) reads the sign-off
   command's own parasitics of that layout, corner by corner, and gives each
   port register still under 353 ps there a buffer of its own that lands it
   between 356 and 374 ps (one register), before it repairs setup and hold
   (see Hold).

On the routed layout of release 1.2 (layout run 16) ``make clock-check``
reads, without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - min / mean / max (ps)
     - skew (ps)
   * - SS
     - every flop and SRAM clock pin (20,447)
     - 318.7 / 355.1 / 375.8
     - 57.0
   * - SS
     - port registers (1,141)
     - 353.7 / 362.2 / 375.8
     -
   * - FF
     - every flop and SRAM clock pin
     - 200.7 / 224.3 / 241.9
     - 41.2
   * - FF
     - port registers
     - 221.5 / 230.0 / 238.4
     -

Before the last stage one port register (``u_ingest.u_holdback.w_strobe[7]``)
read 352.5 ps, 0.5 ps under the release's 353 ps (layout run 15). It sits
on a clock gate whose other sinks are pads at about 372 ps, so no size or
threshold of the gate fits them all into the window; the last stage gives
it a BUFx2 of its own, which puts it at 372.1 ps on sign-off's parasitics.
Sign-off's extraction reads the tree's long wires slower than the flow's
(on the earlier layout f4 it put the port registers at 355.6 to 379.6 ps
against the flow's 354.9 to 375.8 ps).

Releases 1.0 and 1.1 delayed the builder's tree from the root down instead
(``flow/cts.tcl``): a chain of SLVT buffers ahead of the highest buffer or
gate whose whole subtree lay below its floor, then buffers ahead of single
port registers and small groups. That placed 2,066 delay buffers low in the
tree, under the points where launch and capture branches part.

Inputs from the neighbors
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the functional constraints count from the mean clock
arrival at the block's registers, about 358 ps, while the neighbors launch
from flops at 380 ps. An input path that meets its budget from the mean
could therefore miss by up to 22 ps against a neighbor (design review C1).
Once the tree is built, the repair steps of the flow also time every
``fc_``, ``tcp_`` and ``fs_`` input from a launch at 380 ps with the late
derate (399 ps). The ECO stage of release 1.2 adds the neighbors' capture at
FF on every such output (241 ps with the late derate, 253 ps) to the mode's
hold, and reports slack both ways. Sign-off reads the mode's constraints
alone.

Release 1.2 asks 5 ps of slack on every such port, at SS and FF. Its ECO
stage reaches it on the routed wires in three steps, each on the registers
that capture an input from the neighbors with under 10 ps of setup slack:

* the leaf buffer above each of them takes the size or threshold that gives
  its registers the most setup slack, counting a path that they launch
  10 ps less, so that their launches keep the mode's margin (19 leaves);
* those still short get the LVT flop of the same size (6 registers);
* the hold buffers on their worst paths are taken out, or else given the
  SLVT threshold, where every end that they drive keeps the hold margin
  (none needed here).

The hold repair after them keeps 6 ps of setup on every path, the
neighbors' inputs included. The flow's extraction then reads the ``tcp_``
inputs at +5.9 ps, but sign-off's parasitics read two of them at +4.0 and
+4.3 ps (``u_tx_merge.tcp_tx_data[114]`` and ``[107]``), so the last stage
repairs setup on sign-off's parasitics under a margin of 7 ps, by sizing and
buffering with the logic kept. That took the first to +5.6 ps there; the
flow's extraction of the routed result reads +7.6 ps (layout run 16).

``make neighbour-check`` holds every ``fc_``, ``tcp_`` and ``fs_`` input and
output to the budgets of the functional mode from and to the neighbours'
flops, at 380 ps at SS and 241 ps at FF with the mode's derates, with
``NEIGHBOUR_MIN_SLACK`` as the least slack (5 ps for release 1.2, 0 for the
earlier releases).

In release 1.0 the repair left ``tcp_tx_new_ok`` 12.1 ps and ``fs_awready``
3.3 ps short. Release 1.1 added one stage on release 1.0's routed layout
(``8_eco``, ``flow/eco_neighbour.tcl``) that closed both with 2.0 ps to
spare.

Hold
~~~~

The stage repairs hold once more on the routed wires, at ends that miss
12 ps at FF. Before that it takes out the hold buffers that end a chain and
whose paths keep over 24 ps of hold at FF (690), because the repair on the
global routes padded ends for clock arrivals that the stage has since moved.
Sign-off's extraction reads the long wires of the tree's first levels and
of the SRAM branches slower than the flow's, so:

* the SRAM clock pins get 17 ps of hold uncertainty for this repair in place
  of 10 ps, since their inputs came out 4 to 7 ps shorter of hold at
  sign-off;
* register paths whose launch and capture clocks part no lower than a
  first-level buffer of the builder's tree, which came out up to 5.4 ps
  shorter, get a buffer where they have under 19 ps (236 paths), at the
  data pin or, where its setup can't spare it, at the first pin after the
  launch register.

Last, input paths under 16 ps of hold at FF get a buffer (155), because
sign-off read the frame store's read data 4.5 ps closer to hold than the
flow does in release 1.1. On the flow's extraction hold ends at +11.1 ps at
FF. Sign-off read +8.6 ps on that layout (layout run 15, sign-off trial
try6), under the release's 10.5 ps, and a wider margin in this stage costs
about 400 hold buffers and 1.5 ps of setup for each picosecond.

The difference is the extractor's, not the timer's: the flow's timer, given
the sign-off command's parasitics of the same layout, reads sign-off's
figures to 0.1 ps (hold +8.6 ps at ``u_frame_index.s4_slot[3]/SI``, setup
+13.5 against +13.3 ps). So the last stage (``flow/hold_eco.tcl``) runs the
sign-off command's parasitics step on ``7_tree_eco``, reads its SS and FF
parasitics, and pads only the ends that miss 12 ps of hold at FF there,
keeping 13.5 ps of setup on every path: 64 ends were under 11.5 ps and about
165 under 12 ps, and 183 hold buffers close them, where the 2 ps more of
margin on the flow's own extraction would cost about 800 at the rate above.
The new cells are legalized and their nets routed, as in the stage before.

Cost
~~~~

The delay buffers of releases 1.0 and 1.1 drew a third of the clock power,
and their skew below the common points called for hold buffers that the 5%
derate made larger. Release 1.2 moves that delay to the root. The power is
the sign-off command's at TT on the workload (sign-off runs 9 and 13), the
split of it is ``make power-split`` on each release's layout with that run's
activity and parasitics, and the cells are ``make cells-final``.

.. list-table::
   :header-rows: 1

   * -
     - release 1.1
     - release 1.2
   * - power at TT on the workload
     - 156.5 mW
     - 149.4 mW
   * - clock tree
     - 22.2 mW
     - 15.3 mW
   * - builder's buffers, delay buffers, clock gates
     - 3.52, 7.15, 1.63 mW
     - 3.71, 0.48, 1.82 mW
   * - tree wires, sink pins, tree pins
     - 2.40, 2.08, 5.08 mW
     - 2.23, 2.08, 4.61 mW
   * - registers, hold buffers, the rest of the logic
     - 11.05, 0.65, 5.16 mW
     - 11.01, 0.37, 5.23 mW
   * - builder's buffers
     - 754
     - 765
   * - delay buffers in the tree
     - 2,177
     - 260
   * - hold buffers
     - 11,119
     - 5,524
   * - logic instances of the final netlist
     - 113,180
     - 105,838

The delay buffers' own power falls from 7.15 to 0.48 mW and the tree pins
and wires that they loaded take 0.6 mW less; the bounded builder's tree
costs 0.2 mW more. The hold buffers are halved, and their chains in
registers' scan paths fall from 5,827 to 2,227 (``make hold-split`` on
layout run 16 with sign-off run 13's parasitics).

The 1.5 GHz grade
-----------------

The 1.5 GHz grade runs the same RTL at a core period of 666 ps at SS
(``constraints/func_1_3.sdc``, which sets the period and reads the 1.45 GHz
file). Uncertainties, derates, the register clock and scan shift stay. The
port budgets stay absolute figures, since the neighbours' paths do not get
faster, and the tree still brings the registers to the neighbours' 380 ps
arrival, so the block's own share of each port path is 24 ps shorter.
Release 1.3 carries the grade.

Its layout is one straight flow from its own synthesis, with release 1.2's
floorplan, macro placement and power grid. The pin placer put 1,056 of the
1,136 pins elsewhere for the new netlist and cost 25 ps, so the floorplan
reads release 1.2's pins from a pin file (``flow/pins_1_2.tcl``, generated
from release 1.2's floorplan by ``scripts/pin_file.py``). The timing-driven
placer puts the transmit merge next to its two buffers, whose data come from
the west, 270 to 400 um from the ``tcp_tx`` pins, and ``tcp_tx_new_ok`` and
``tcp_tx_ready`` then reach some 250 registers too late from the neighbours'
launch. The merge's port registers and their logic, but not its buffers,
are therefore placed in a region by those pins (250 to 305.6 um by 30 to
100 um). The repair may swap pins and rebuild cones in this release, and it
runs at a higher effort with settings kept in ``tools/``.

The tree's ECO keeps its port registers and sinks under 370 ps, 7 ps inside
the window's top, since its rerouting moved the latest sinks up to 8 ps
later. The routed tree reaches the port registers some 12 ps before the tree
stage's estimate, and its latest sinks leave no room to delay the whole
tree at its root, so the tree's ECO brings the early port registers into
their window leaf by leaf: a leaf of the tree (a buffer or clock gate) that
clocks registers only, at least half of them port registers, takes a slower
size or threshold, or a buffer ahead of it. That costs one cell or none for
some ten registers, where a clock buffer for each register, as release 1.2
does for its few early ones, would cost some 700 cells and 1.5 mW in the
clock tree. The tree's ECO also pads the SRAM clock pins that lie more than
50 ps before the latest sink and repairs the trees below ``scan_en`` and
``test_mode``, as release 1.0's ECO stage does. The hold ECO, on the
sign-off command's parasitics, brings the port registers that routing left
under 355 ps up by slower clock cells above them, which keeps the wires that
those parasitics describe, and pads the input paths that its repair leaves
under 14.5 ps of hold at FF, each with the slowest BUFx2 at the pin nearest
the register that keeps 8 ps of setup at SS on every path through it. The
flow times the inputs from the neighbours' launch at the SS arrival at both
corners, so the repair reads their setup at FF far too short and would leave
their hold alone (*Wels-RTE runs*, layout runs 18 and 19).

With this flow release 1.3 closed at 666 ps with 36.0 ps of setup in hand at
SS and +11.9 ps of hold at FF (layout run 18, sign-off runs 17 and 19).
Release 1.4, the same flow on the repaired RTL, closes with +21.9 ps at SS
and +12.0 ps at FF, draws 155.48 mW at TT on the workload, and on the
sign-off command's parasitics clocks its port registers at 353.2 to
376.5 ps, with a skew of 52.1 ps and every interface at least 5.4 ps from
and to the neighbours' flops (layout run 19, sign-off run 22). Its power is
0.68 mW over the release's goal of 154.8 mW, so release 1.4 is not signed
off (*Wels-RTE runs*, Sign-off runs 21 and 22).

Timing exceptions
-----------------

The functional constraints treat ``core_clk`` and ``reg_clk`` as
asynchronous. Paths between them are bounded to one core period by
``set_max_delay -ignore_clock_latency`` and have no hold check. Each reset port
is bounded to one period of its own clock in the same way, because it asserts
asynchronously and its own synchronizer releases it. In shift mode the tester
drives both clocks in phase, so paths between them are timed as synchronous.
Only the core-side ends of the configuration copy and of the status handshake
lose their hold check there, since shift does not use them. The lockup latch
where scan chain 0 passes from ``reg_clk`` to ``core_clk`` flops keeps its
hold check at every corner. It is timed from the falling ``reg_clk`` edge
that opens it to the next rising ``core_clk`` edge, so its hold margin is
half the shift period less the skew between the two trees.

.. list-table::
   :header-rows: 1

   * - mode
     - command
     - from, to
     - endpoints covered
     - reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``, ``test_mode``
     - the SE pins of 21,126 scan flops and 2,230 clock gates, and the two
       reset bypasses
     - only the tester raises them
   * - func
     - ``set_max_delay 4000``
     - from ``scan_in*``
     - 16, the first SI pin of each chain, one of them on a ``reg_clk`` flop
     - no flop takes SI while ``scan_en`` is low, and shift mode times these
       paths, so a bound serves where a false path would leave chain 0's
       crossing with none
   * - func
     - ``set_max_delay 690``
     - from ``core_rst_n``
     - 880: RESETN of both ``u_core_rst_sync`` flops, 869 register D pins and
       9 gated outputs
     - asserts asynchronously, and a two-flop synchronizer releases it
   * - func
     - ``set_false_path -hold``
     - from ``core_rst_n``
     - the same 880
     - the synchronizer handles release
   * - func
     - ``set_max_delay 4000``
     - from ``reg_rst_n``
     - 460: RESETN of both ``u_reg_rst_sync`` flops, 457 register D pins and
       ``cfg_ack``
     - asserts asynchronously, and a two-flop synchronizer releases it
   * - func
     - ``set_false_path -hold``
     - from ``reg_rst_n``
     - the same 460
     - the synchronizer handles release
   * - func
     - ``set_max_delay 690``
     - ``core_clk`` to ``reg_clk``
     - 242: the first stages of ``u_copy_taken_sync``, ``u_copy_need_sync``
       and ``u_snap_send_sync``, the 238 status registers ``stat_*``, and
       chain 0's first SI pin, which the scan inputs' bound takes
     - the clocks are asynchronous, and each crossing ends on a synchronizer
       or on a register loaded after one
   * - func
     - ``set_false_path -hold``
     - ``core_clk`` to ``reg_clk``
     - the same 242
     - no phase relation between the clocks
   * - func
     - ``set_max_delay 690``
     - ``reg_clk`` to ``core_clk``
     - 217: the first stages of ``u_core.u_copy_send_sync`` and
       ``u_core.u_snap_taken_sync``, the 214 held copy registers
       ``u_core.cfg_*`` (all but ``cfg_ok``), and the SI pin behind the
       lockup latch
     - as above, and the latch takes no data while ``scan_en`` is low
   * - func
     - ``set_false_path -hold``
     - ``reg_clk`` to ``core_clk``
     - the same 217
     - no phase relation between the clocks, and shift mode times the latch
   * - shift
     - ``set_case_analysis 1``
     - ``scan_en``, ``test_mode``
     - the same pins as in func
     - the tester keeps both raised through shift
   * - shift
     - ``set_max_delay 5000``
     - from ``core_rst_n``, ``reg_rst_n``
     - 1,340: RESETN of the four synchronizer flops, 1,326 register D pins
       and 10 gated outputs
     - both still assert asynchronously in test mode
   * - shift
     - ``set_false_path -hold``
     - from ``core_rst_n``, ``reg_rst_n``
     - the same 1,340
     - the tester holds them still through shift, and their synchronizers are
       out of the chains
   * - shift
     - ``set_false_path -hold``
     - ``reg_clk`` to the core-side synchronizer and copy pins
     - 216: the first stages of ``u_core.u_copy_send_sync`` and
       ``u_core.u_snap_taken_sync`` and the 214 held copy registers
     - shift does not use them

The counts are the endpoints of the paths that each exception's ``-from`` and
``-to`` select with the path exceptions taken out, found by the timer on the
routed layout after the ECO (``7_eco``). The placed layout (``3_place``) gives
the same numbers. Where two exceptions select one path, the one that names a
port or pin decides. The path exceptions cover 6,510 endpoints in all,
counting an endpoint once for each exception that selects it.

The functional crossing exceptions stay on whole clocks. Their reason, that
the clocks have no phase relation in that mode, holds for every path between
them. Named pins would leave the lockup latch's path with the timer's own
edge relation of 10 ps, the largest common divisor of 690 ps and 4 ns, and
could not name the latch before scan insertion, when synthesis and the
floorplan read the same file.

Each reset port reaches register D pins and the gated outputs in the timer
through the test-mode bypass, in the functional mode too. Synthesis folds the
port into a gate whose other inputs are not constant, so ``test_mode`` held
low blocks these paths in logic but not in timing. They stand for the
asynchronous assertion, which really passes through the synchronizer flops'
clear and which the timer does not follow, so the reset's bound covers them.
