Wels-RTE verification
=====================

The block is verified by one self-checking testbench, ``wels_rte_tb``, written
from the port and register description in *Wels-RTE interface* without
reference to the RTL units. The bench instantiates ``wels_rte`` as ``dut``
with its default parameters and drives it only through its ports. Around it
sit an FC frame source, a TCP engine model, an AXI4 frame-store slave and a
register-port driver, all of which report to one reference model. Every frame
that leaves on ``tcp_tx``, every credit, every register read and every AXI
transfer is checked against that model as it happens. A run ends with the
line ``BENCH PASS``, or with ``BENCH FAIL`` and the reason as soon as a check
fails.

Running the bench
-----------------

The bench builds with Verilator and runs once for each run below:

.. code-block:: sh

   verilator --binary --timing --top-module wels_rte_tb -Wno-fatal \
       tb/wels_tb_pkg.sv tb/ref_model.sv tb/tb_fc_source.sv tb/tb_frame_store.sv \
       tb/tb_tcp_engine.sv tb/tb_reg_driver.sv tb/wels_rte_tb.sv \
       rtl/*.v tb/models/*.v
   obj_dir/Vwels_rte_tb +test=workload +seed=1 +period_ns=0.69

The bench modules carry ``timescale 1ns/1ps`` and the RTL carries none, so
Verilator warns about the mix (TIMESCALEMOD). You can give
``--timescale 1ns/1ps`` to silence it. The packages must come first, in the order above. The team's
simulator runs the same file list, and tools/ gives its command.

``+test=NAME`` selects the run and ``+seed=N`` seeds the bench's random
choices. ``+period_ns`` sets the ``core_clk`` period and should come last.
``reg_clk`` runs at 4 ns with a random phase, so the two clocks have no fixed
relation. The bench writes no files, uses no DPI and overrides no parameter.
A watchdog ends a run that passes its cycle limit, or that sees no transfer on
any port for 40,000 cycles while work is outstanding.

Bench components
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - file
     - unit
     - job
   * - ``tb/wels_tb_pkg.sv``
     - package ``wels_tb_pkg``
     - Register map and defaults, the FC frame class (SOF, header, payload,
       CRC-32, EOF), frame generation with a correct or a wrong CRC, and the
       length mixes.
   * - ``tb/ref_model.sv``
     - package ``ref_model_pkg``
     - Reference model: sequence numbers, FCIP header, time stamp, frame
       image, hole scoreboard, resend grants, credits, configuration copies
       and status values.
   * - ``tb/tb_fc_source.sv``
     - ``tb_fc_source``
     - Drives ``fc_rx`` with whole frames, optional idle cycles between beats
       and noise in the bytes and fields that the block must ignore.
   * - ``tb/tb_tcp_engine.sv``
     - ``tb_tcp_engine``
     - Takes ``tcp_tx`` with a chosen share of ready cycles, keeps the window
       and drives ``tcp_tx_new_ok`` by the window rule, loses chosen frames,
       frame tails, resends or byte ranges, reassembles the byte stream after a delay, and
       sends ACK descriptors with up to four SACK blocks and the RTO flag.
   * - ``tb/tb_frame_store.sv``
     - ``tb_frame_store``
     - AXI4 slave holding one 4 KB slot per ring position, with random or
       fixed latency, back-pressure, held write responses, a held read
       address channel, error responses
       and a corrupted read on request. It is reset with ``core_rst_n``.
   * - ``tb/tb_reg_driver.sv``
     - ``tb_reg_driver``
     - Four-phase accesses on ``reg_clk``, a model of the register contents,
       and the acknowledge timing checks.
   * - ``tb/wels_rte_tb.sv``
     - ``wels_rte_tb``
     - Clocks, resets, port monitors, the watchdog and the runs.

Reference model
---------------

The model follows *Wels-RTE interface* and is updated at the cycle in which
each transfer takes place.

Frames. Each frame accepted on ``fc_rx`` gets the next sequence number, the
first after a core reset getting ``ISN``. Its expected encapsulation is the
28-byte header followed by the frame bytes, with EOFni in place of the EOF
when the source gave it a wrong CRC, and zeros in the unused bytes of the last
beat. The header fields come from the configuration copy in force, and the
time stamp from the core's time at the frame's SOF.

Configuration copies. Every register write makes a new copy, which the model
treats as certainly applied 12 ``reg_clk`` cycles plus 14 ``core_clk``
cycles after ``cfg_ack`` rose, the specification's bound plus 6 cycles of
margin, and later while another copy is in flight. A
frame may carry any copy from the last certainly applied one to the newest
written, but never an older one than a frame before it, so the model tracks
which copy the core has reached. After a core reset the core holds the
register contents. A copy cut by a register reset may arrive or not.

Time stamp. The time advances by ``TS_INC`` each ``core_clk`` cycle. After a
core reset the origin is not specified, so the first frame sets the
reference, and every later frame must carry exactly the reference plus
``TS_INC`` times the cycles between their SOF transfers. Across a copy that
loads ``TS_SEC`` or changes ``TS_INC``, the model accepts a change in any
cycle of that copy's window.

Scoreboard and resends. The model applies each accepted descriptor exactly as
the specification orders it (cumulative ack, RTO, then the blocks) and keeps
``snd_una``, ``snd_nxt``, the highest SACKed byte and a table of up to
``SB_ENTRIES`` holes. Each hole that is created, and the one hole an RTO
creates, grants one resend to every frame that holds a byte of it. A split
that cuts through a frame grants that frame once more, because each piece may
walk it. A resend without a grant fails.

The table stays exact when every entry is in use. A split that finds no free
entry keeps the whole hole and grants nothing. An append that finds no free
entry extends the highest hole to the block's left edge and grants every
frame of the extended hole again, because that hole is walked again. The
lowest new hole of the descriptor is granted as well, because the lookup
takes it before the scoreboard finds that no entry is free. An entry that the
cumulative ack empties counts as free. The bench takes ``SB_ENTRIES`` as 40,
the design's default, which it cannot read from the ports. The full-scoreboard
phases (below) fail on any other depth.

Resend order. A walk resends the frames of one hole in ascending order. A
resend of a frame at or below the frame resent just before it must therefore
start a walk, so the model fails it unless some hole, split piece, trimmed
hole or RTO window has started in that frame. The phases that send their own
descriptors also compare the whole list of resends with the one they expect.

Credits. Credits must come in arrival order, to each frame's source port, and
only after all three of these: an accepted cumulative ack has passed the
frame's last byte, every write burst of the frame has had its response, and
no read of the frame is in flight.

Status registers. The model keeps the values each status register held over
time. ``STAT_FRAMES_IN`` and ``STAT_LIVE`` may count a frame from its SOF or
its EOF, and ``STAT_CRC_ERR_IN`` from its EOF on ``fc_rx`` or on ``tcp_tx``.
A read must return a value held within the snapshot age (24 ``reg_clk``
cycles plus 16 ``core_clk`` cycles, plus 16 cycles of margin). After a
register reset a read may also return 0 until the next snapshot. Once the
core has been idle for that age, every status read must be exact.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - interface
     - checks
   * - ``tcp_tx``
     - New frames in arrival order with consecutive sequence numbers. Header,
       time stamp, frame bytes, EOFni, ``tcp_tx_bytes`` and zero padding byte
       for byte. Each resend byte for byte equal to the frame as first sent.
       Whole frames only, so no SOF inside a frame and no beat outside one. An
       offered beat held unchanged until taken. A new frame started only after
       ``tcp_tx_new_ok`` was high in the cycle before, and the new bytes in
       flight never above the window. At most ``MERGE_LIMIT`` resends in a
       row (0 acting as 1) while a new frame has waited 48 cycles with
       ``tcp_tx_new_ok`` high.
   * - ``fc_rx`` and credits
     - No SOF accepted while 8,192 frames are live. Credit order, port and
       the three conditions above. No credit for a frame lost in a core
       reset.
   * - ``fs_aw``, ``fs_w``, ``fs_b``
     - ID 0, INCR, 16-byte beats, the burst split of the specification, each
       frame in the next slot of the ring inside the ``FS_BASE`` region, a
       slot rewritten only after its previous frame was credited, ``wstrb``
       and ``wlast`` on every beat, requests held until taken, W beats before
       their AW allowed. The stored image must equal the frame as first sent.
   * - ``fs_ar``, ``fs_r``
     - A read only of a live, uncredited frame whose writes have all been
       answered, from its start and in the same burst split.
   * - ``tcp_ack``
     - Descriptors are held until accepted, and their effect is judged
       through the resends and credits that follow.
   * - Register port
     - ``cfg_ack`` rises exactly one ``reg_clk`` cycle after ``cfg_req`` is
       sampled high and falls one cycle after it is sampled low.
       ``cfg_rdata`` is stable while ``cfg_ack`` is high. Read values
       include ``ID``, defaults, write masks, ignored address bits 1:0,
       read-only and unmapped addresses.
   * - Resets
     - While a reset is asserted and for the first two rising edges after
       its release, every valid, ready and acknowledge output of its domain
       is low. ``fc_rx_ready`` and ``tcp_ack_ready`` return within 12
       ``reg_clk`` cycles plus 8 ``core_clk`` cycles (plus the synchronizer
       and 4 cycles of margin) once both domains are out of reset. A
       request raised in the first cycle after a register reset is answered
       from the third edge.

Runs
----

The runs are the bench entry of the sign-off configuration. The findings R1
to R12 and the cases S1 to S4 are those of *Wels-RTE design review*.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - plusargs
     - what the run does
     - covers
   * - ``+test=workload +seed=1``
     - Sustained traffic in phases that measure the figures below, then a
       busy tail with losses and back-pressure, which also gives the
       activity for power. After the four-block descriptors, 32
       back-to-back descriptors without blocks must be accepted over no
       more than 62 cycles, one every two cycles.
     - R6, R12
   * - ``+test=frames +seed=2``
     - Register defaults, masks, read-only and unmapped addresses. A
       programmed header, ``FS_BASE`` region and an ISN just below the
       32-bit wrap. Every length residue from 36 to 100 bytes and the
       largest lengths, CRC errors, idle gaps, back-pressure, single and
       adjacent losses, error responses, a corrupted read resent with EOFni,
       descriptors outside the window, and ``TS_INC``, ``TS_SEC`` and header
       writes in traffic.
     - Frames, header, time stamp, registers, counters
   * - ``+test=ring +seed=3``
     - Holds the cumulative ack on frame 1001 (odd, in the fourth group of
       its group-start word) until the ring of 8,192 frames fills and
       ``fc_rx_ready`` stays low, then SACKs past it. Every credit must then
       come in order to its port. A frame in group-start word 59 is also
       lost during the fill, and the SACK after the held frame's resend
       must have it resent. In the second lap, 12 scattered losses are
       delivered 3,000 cycles late, so that their holes lie several words
       below the newest frame. Then a frame of the second lap is lost
       while the slave holds its write responses for 3,000 cycles, and the
       RTO resend must wait for them and carry that frame's data. Last, the
       frame 100 positions before the ring position wraps after two laps
       is lost, and a frame 150 earlier is lost with its first resend, so
       that the oldest live frame lies in the word before. The engine's
       ACKs stop, and once 500 more frames have left, one descriptor
       reveals the later loss. Its first ``fs_arvalid`` must come within
       19 cycles, and no other frame may be resent for it. An RTO then
       repairs the earlier loss. Then the ring is filled again with the
       cumulative ack held on the first frame of group 1 of a word, so that
       the new lap has entered only group 0 of that word, and a frame 40
       later (group 2 of the old lap) is lost. With the engine's ACKs off,
       one descriptor reveals the held frame and, after its resend, another
       reveals the lost frame alone. That first ``fs_arvalid`` must also
       come within 19 cycles.
     - R1, S1, lookup
   * - ``+test=far_ack +seed=4``
     - A SACK episode, then cumulative acks in 2 MB steps over 40 MB, then
       a loss that must be resent from SACK alone.
     - R2
   * - ``+test=losses +seed=5``
     - 13 and then 60 scattered losses with a 4,000-cycle round trip. The
       13 holes must all be open at once, and the 60 must fill every entry
       and extend the highest hole. Then byte-range losses across frame
       boundaries, one starting at byte 10 of an FCIP header. Then runs of
       three lost seven-beat frames (72 to 84 bytes) are resent with
       ``tcp_tx_ready`` high half the time and gaps between R beats, and
       every resend must carry its own frame's ``tcp_tx_seq`` and bytes.
       Last, the two full-scoreboard phases (below).
     - R3, S4
   * - ``+test=timeout +seed=6``
     - A frame and its first resend lost, then the last frame before an idle
       gap lost, then a receiver that discards its SACKed data. Each ends
       with ``STAT_SND_UNA`` equal to ``STAT_SND_NXT`` and every credit
       returned. Last, a cut below a block (below).
     - R4, S3
   * - ``+test=window +seed=7``
     - A 24 KB window with a 2,500-cycle round trip and one loss (a resend
       must leave while ``tcp_tx_new_ok`` has been low for 48 cycles and new
       frames wait). Then a window of 2,176 + 64 bytes with short frames
       next to maximum frames, with and without a loss. Then 30 resends
       against waiting new frames at ``MERGE_LIMIT`` 0 and 2.
     - R5, S2
   * - ``+test=resets +seed=8``
     - Core resets in mid-traffic after 0, 1 and 2 register writes, with the
       header and ISN checked against the registers. A core reset with an AW
       accepted and W beats owed, and one with R beats outstanding. A
       register reset alone in mid-traffic, with an access in its first
       cycle. Core and register resets at random phases with valid high.
       Both resets together at their minimum length, in either order. A core
       reset in each ``core_clk`` cycle, and a register reset in each
       ``reg_clk`` cycle, of a configuration copy. Eight register resets in
       traffic, each followed by a status read in its first cycle, which
       must return the default or a snapshot that the core held.
     - R9, R10, R11
   * - ``+test=stress +seed=9``, ``=10``, ``=11``
     - Six rounds of random lengths, CRC errors, gaps, back-pressure, window
       sizes, losses of new frames, resends and byte ranges, frame store
       latency and errors, with a reneging receiver, a configuration write,
       a core reset and a register reset on the way.
     - Everything at once
   * - ``+test=models +seed=12``
     - The counterexamples of *Wels-RTE protocol models*, in four phases
       (below).
     - Resend of a reused slot, stale group-start entry, walk skips an
       extended hole

Protocol model counterexamples
------------------------------

Each counterexample in *Wels-RTE protocol models*, section
"Counterexamples", has a directed test with the stimulus given there. Three
of them are phases of the ``models`` run, which turns off the engine's own
ACKs and sends its own descriptors, so that it knows which holes exist. The
other three were already run exactly as stated by the ``window`` and
``timeout`` runs.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - case
     - run and phase
     - stimulus and checks
   * - Stale group-start entry, first lap
     - ``models``, first lap
     - From reset, for 60 groups in turn, the frames before a group's first
       frame are sent, one of them three frames before the group with its
       tail lost from a random byte. A descriptor that reveals the hole from
       that byte is accepted from 6 cycles after to 8 cycles before the SOF
       of the group's first frame, a different lead each time and each lead
       four times, once at each group of a group-start word. The only resend
       must be the frame that holds the hole's first byte, and its first
       ``fs_arvalid`` must come within 21 cycles of the descriptor.
   * - Walk skips an extended hole
     - ``models``, extended hole
     - 52 single lost frames, more than the largest scoreboard accepted (48
       entries), then 16 lost frames in a row and one more lost frame. Back
       to back descriptors of four blocks open one hole for each single loss.
       Then one descriptor SACKs a received frame inside the highest hole,
       appends the run of 16 beyond the highest SACKed byte and appends the
       last loss beyond that, so that the highest hole is extended twice. It
       follows the opening descriptors at once, after 24 cycles and after
       200 cycles. Every lost frame must be resent with no further ACK and
       no RTO.
   * - Stale group-start entry, lap change
     - ``models``, lap change
     - The ring is filled from the first frame of a group-start word with
       the cumulative ack held there. In each of 30 trials the group's first
       frame of the old lap is credited, so that the ring has one free
       slot, and the descriptor is timed against the SOF of the group's
       first frame of the new lap as in the first lap. The hole is in the
       next frame of the old lap (the oldest frame) or in the next group.
       The only resend must be the frame that holds the hole's first byte.
   * - Resend of a reused slot
     - ``models``, reused slot
     - With the ring full and fc_rx waiting, the oldest frame ``F`` is walked
       once, then ``fs_arready`` is held low and the read of frame ``F + 8``
       is left waiting at the port. An RTO walks the window again from
       ``F``, so that its descriptor waits behind that read. A descriptor
       with the cumulative ack at ``snd_nxt`` follows 64 cycles later, and
       ``fs_arready`` stays low for 300 more cycles. Frame ``F`` must not be
       read or resent after that ACK, and only frame ``F + 8``, whose read
       was already requested, may be resent. The credit checks apply as in
       every run.
   * - New frame blocks the resend
     - ``window``, first phase
     - A 24 KB window, one lost frame and 180 new frames waiting. A resend
       must start while ``tcp_tx_new_ok`` has been low for 48 cycles, and the
       phase drains.
   * - Discarded SACKed data without a timeout
     - ``timeout``, first two phases
     - A frame and its first resend lost, then the last frame before an idle
       gap lost. Each phase drains, and ``STAT_SND_UNA`` is read equal to
       ``STAT_SND_NXT``.
   * - Timeout that keeps the SACK state
     - ``timeout``, third phase
     - The receiver discards everything it has SACKed above a lost frame.
       The RTO must resend the next frame, which was SACKed, and the phase
       drains.

Cut below a block
-----------------

The last phase of the ``timeout`` run checks the order of the cumulative ack
and the first block within one descriptor. With ``fs_arready`` held low, an
RTO over 700 frames keeps the lookup busy, so later holes stay unwalked. The
engine's own ACKs are off. One descriptor appends the hole of frame ``k``,
which waits at the lookup's input. The next appends the hole of frames
``k + 2`` to ``k + 7``. The third moves the cumulative ack to a byte ``C``
in frame ``k + 4`` (bit 4 of ``C`` clear) and SACKs from ``C + 16`` to the end
of frame ``k + 12``. The hole must keep the 16 bytes from ``C``, so frame
``k + 4`` must be resent once ``fs_arready`` is released.

Group-start timing
------------------

The group-start phases cannot see the lookup's pipeline, so they sweep the
lead of the descriptor over the SOF of a group's first frame instead. In the
first lap the first read of the frame comes 21 cycles after the descriptor
when the descriptor is accepted from 2 cycles after to 1 cycle before the
SOF, or up to 5 cycles after at the first group of a group-start word (ring
position a multiple of 128), and 18 cycles otherwise. This is the window in
which *Wels-RTE interface*, section "First resend latency", places the
group-start write in flight, and it allows 15 cycles to the queue and 21 to
the first read in that case. Every trial fails on a first read later than 21
cycles. The interface document counts that write as contention, so these
cases do not enter ``first_resend_cycles``. At a lap change the first read
comes after 18 cycles at every lead of the sweep, because with the ring full
the hole lies in the oldest frames, far from the group being written.

Full scoreboard
---------------

Two phases at the end of the ``losses`` run fill all 40 entries (finding R3).
The engine's own ACKs are off, and each descriptor keeps the cumulative ack
at the start of the first hole and SACKs whole received frames, so the bench
knows every hole. Each step waits for the resends it expects, in order, and 300
cycles more, and fails on any other list.

In the first phase 41 of 86 short frames are lost, every other one. Ten
descriptors of four blocks open one hole for each loss, and each must resend
its four frames in order. The eleventh descriptor SACKs the frame after the
41st loss. The lookup takes that hole at once as the lowest new hole, and the
highest hole is then extended over the SACKed frame between and walked
again, so the resends must be the 41st loss, the 40th loss, the SACKed frame
and the 41st loss again.

The second phase builds the table from split pieces. It opens 24 holes of a
lost, a received and a lost frame, the last of them with one more received
and lost pair, and then splits the last hole and holes 1 to 14 at their
received frame. Entries are taken lowest first and counted from 0, so the
piece above the split of the last hole goes to entry 24, above the hole in
entry 5. None of these splits may resend a frame. A
descriptor without blocks is followed after exactly 3 cycles by one with two
splits. The first split takes the last free entry, and the second, inside the
highest hole, finds none and must keep that hole whole. A last descriptor
then appends one more hole, and the resends must be its lost frame and then
the whole highest hole, from its first lost frame to the new one, including
the received frame that the kept split did not remove.

Figures
-------

The workload run prints these lines. The beat figures are counted at
``tcp_tx``, from the SOF of the first frame of the phase to the EOF of the
last.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - figure
     - limit
     - measured
     - phase
   * - ``new_beats_per_cycle``
     - 0.99 min
     - 0.9999
     - 600 new frames back to back, a quarter of 36 bytes, a quarter of
       2,148 bytes and the rest uniform over the multiples of 4 between.
       ``tcp_tx_ready`` and ``tcp_tx_new_ok`` stay high and the frame store
       answers every request at once, writes after 2 cycles and reads after
       6.
   * - ``resend_beats_per_cycle``
     - 0.99 min
     - 0.9921
     - The lowest of three phases, each of 250 frames lost out of a
       300-frame burst and resent from one SACK with ``fc_rx`` idle: frames
       of mixed length with the same frame store (0.9998), then 36-byte
       frames (4 beats each) with reads answered exactly 30 cycles after
       each AR transfer (0.9921) and then 60 cycles (0.9921).
   * - ``mixed_beats_per_cycle``
     - none
     - 0.9454
     - 600 new frames with 2% losses, 95% ready cycles and frame store
       latency, counted while new frames still flow.
   * - ``sack_blocks_per_cycle``
     - 0.495 min
     - 0.5000
     - 64 back-to-back four-block descriptors, blocks accepted after the
       first over the cycles between the first and the last acceptance.
   * - ``first_resend_cycles``
     - 13 max
     - 12
     - Worst of four cases without contention, each with the only new hole
       in one slot, bounded from the port figure below.
   * - ``first_read_cycles``
     - none
     - 18
     - The same cases, counted to the first ``fs_arvalid`` for the frame.

``first_resend_cycles`` is the worst case of the workload without
contention. Before each case the phase waits until every frame has left and
200 cycles more, so ``fc_rx`` is idle and no group-start write is in flight,
the lookup, the resend queue and the builder are idle, and the frame's writes
have long been answered. The cases that meet a group-start write are those of
the group-start phases (above), and they are not part of this figure.

The specification counts ``first_resend_cycles`` from the cycle in which the
descriptor is accepted (cycle 0) to the first cycle in which the resend
queue's input register holds the resend descriptor, which no port shows. The
bench counts ``first_read_cycles`` from cycle 0 to the first cycle in which
``fs_arvalid`` is high with the address of the frame that holds the hole's
first byte, whatever ``fs_arready`` does. With the queue and the builder idle
that request comes exactly 6 cycles after the queue's input register takes
the descriptor (*Wels-RTE interface*, section "First resend latency"), so the
bench prints ``first_resend_cycles`` as ``first_read_cycles`` less 6. No
other cycle is left out or corrected. The 6 cycles rest on the stated
latency, which the bench cannot see, so a design whose queue and builder were
faster than stated would make the figure optimistic. The figures above are
those of the sign-off command's bench in sign-off run 22 (commit e1de912).

Results
-------

All twelve runs pass on the RTL at full size, in Verilator and in the team's
simulator. The table is from the sign-off command's bench in sign-off run 22
(commit e1de912). Cycles are ``core_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - run
     - cycles
     - new frames
     - resends
     - credits
   * - ``workload``
     - 162,489
     - 2,687
     - 799
     - 2,687
   * - ``frames``
     - 12,829
     - 293
     - 5
     - 293
   * - ``ring``
     - 151,250
     - 25,701
     - 35
     - 25,701
   * - ``far_ack``
     - 2,545,375
     - 18,704
     - 2
     - 18,704
   * - ``losses``
     - 41,280
     - 1,019
     - 870
     - 1,019
   * - ``timeout``
     - 12,554
     - 856
     - 47
     - 856
   * - ``window``
     - 43,280
     - 576
     - 62
     - 576
   * - ``resets``
     - 77,548
     - 2,306
     - 18
     - 2,247
   * - ``stress`` (seed 9)
     - 97,293
     - 899
     - 34
     - 897
   * - ``stress`` (seed 10)
     - 92,058
     - 899
     - 34
     - 899
   * - ``stress`` (seed 11)
     - 100,603
     - 899
     - 45
     - 897
   * - ``models``
     - 102,960
     - 12,104
     - 341
     - 12,104

Frames lost in a core reset get no credit, which is why ``resets`` and
``stress`` return fewer credits than frames.

The ``models`` run found that the resend builder issued the read of a
descriptor that the cumulative ack had passed while it waited, where
*Wels-RTE protocol models* requires the ack to be compared again before the
AR. The builder now compares the ack again before a frame's first burst and
skips a passed frame without a read, and the reused-slot phase passes.

The sign-off command reports that the twelve runs took 66 s together in
Verilator in sign-off run 22. In an earlier run 39 s of 57 s went to
``far_ack``, whose 40 MB take 2.5 million cycles.
That is over the 40 s that the sign-off command asks for, which makes its
gate-level and mutation checks slow. ``far_ack`` took about as long before
the full-scoreboard phases were added, and the ``losses`` run grew from
30,665 to 40,424 cycles with them (41,280 on release 1.4's RTL).

Mutation check
--------------

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic, and requires 26 and 14 of them to be caught.
Sign-off run 22 (commit e1de912), with the directed bench as its extra
bench, gave these results.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - check
     - result
     - limit
   * - mutants over all modules
     - 29 of 30 caught (27 by the block's bench alone)
     - 26
   * - mutants in control logic
     - 20 of 20 caught (17 by the block's bench alone)
     - 14
   * - line coverage
     - 99.6% (1,888 of 1,896)
     - 90%
   * - branch coverage
     - 99.0% (1,016 of 1,026)
     - 90%

One more mutant in control logic was proved equivalent and replaced. In
sign-off run 22 the bench ended 342 s, coverage 606 s and the mutation
check 7,319 s after the run's start, beside the other checks on 6 threads.

The full-scoreboard phases of the ``losses`` run catch the three mutants in
the scoreboard that had survived the earlier bench.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - caught by
   * - 12
     - ``below_right`` of entry 5 inverted where the order of entries 5 and
       24 is written
     - the split-piece phase, whose highest piece lands in entry 24 above
       entry 5, so that the wrong hole is extended
   * - 26
     - a descriptor without blocks planned as four slots
     - the split-piece phase, whose splits follow such a descriptor by 3
       cycles
   * - 27
     - the block flag of the edge copy for entries 20 to 29 stuck at 0
     - the split-piece phase, whose split of the highest hole in entry 23
       then never takes place

The directed testbench ``wels_rte_directed_tb`` runs beside the block's
bench as an extra bench of the sign-off configuration, and catches six
mutants that the block's bench let survive. It drives the ports with its own
frame source, a TCP sink with an ACK driver whose ``tcp_tx_ready`` can stall
at random, a frame store whose read address channel can be held and whose
reads can be answered late, and a register driver.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - mutant
     - draw
     - change
     - caught by
   * - 1
     - all
     - the resend builder loads ``rs_seq`` whenever a first beat is at the
       head of its FIFO, whether or not the beat is loaded
     - ``seq_hold``. Five trials lose 64 frames each, which are read back to
       back while 32 new frames follow, with ``tcp_tx_ready`` low in 0%,
       25%, 50% and 75% of the cycles and in 40% of them in runs of up to 8
       cycles. ``tcp_tx_seq`` must hold the frame's number in every cycle of
       every beat. The mutant gives a waiting resend's last beat the next
       frame's number.
   * - 22
     - all
     - the credit walk compares the oldest frame's ring position with the
       resend builder's slot 13 with bit 11 of the position cleared
     - ``busy_credit``. In each trial a frame is lost, its read is answered
       200 cycles after ``fs_ar``, and the cumulative ack passes it while
       the read is outstanding. Its credit must come after the read's last
       beat. 32 trials run in a row from ring positions 40, 2100 and 6200.
       With the mutant, the credit of frame 2204, the one read through slot
       13 above position 2047, comes 6 cycles after the ack.
   * - 94
     - control
     - the resend queue's count resets to 128
     - ``queue_depth``. With reads held, a hole of 200 frames fits in the
       256-entry queue, so the lookup is idle and three later one-frame
       holes must be read in the order of their descriptors. The mutant
       stalls the lookup, which then offers the lower scoreboard entry
       first.
   * - 99
     - control
     - the status snapshot handshake ends as soon as it starts
     - ``snapshot_reset``. After each of 24 core resets at different phases,
       ``STAT_FRAMES_IN`` is read in the first ``reg_clk`` cycle past 4
       ``reg_clk`` plus 40 ``core_clk`` cycles after release and must be 0.
   * - 100
     - control
     - every lookup request claims index bank 11
     - ``bank_share``. The credits of 36 frames must come in the same cycles
       with and without a lookup walk of frames eight banks away, at 12
       leads of the cumulative ack.
   * - 104
     - control
     - the resend queue takes a descriptor at 255 entries while another is
       in its input register
     - ``queue_full``. 291 descriptors fill the builder's 32 frames, the
       queue's 256 and the lookup's buffer of three, so the lookup can take
       no hole and the waiting holes must be read lowest entry first.

``queue_full`` takes the builder's 32 frames from the design, because the
interface bounds the builder only to at most 32 frames. Mutants 94, 99, 100
and 104 keep the numbers of the draw in which they first survived, on the RTL
before release 1.4; the draw on the present RTL numbers its mutants afresh,
and mutants 1 and 22 are numbered by it.

``seq_hold`` checks more than the interface asks. *Wels-RTE interface*,
Transmit stream to the TCP engine, makes ``tcp_tx_seq`` valid only with
``tcp_tx_sof``, but the design holds the frame's number on every beat of new
frames and resends, and the mutation check compares an output in every
cycle, valid or not. The run therefore holds the design to what it does.
It also checks that each resend carries the number of its frame in the
order of the hole, and that new frames keep consecutive numbers. The stalls
come from the bench's own generator, seeded by ``+seed``, so they are the
same in every simulator.

``busy_credit`` reaches positions 2100 and 6200 by sending and acking frames
in groups of 512, because the ring fills from position 0 after reset. The
credit walk compares the oldest frame's position with each of the builder's
32 slots, and the builder takes descriptors into its slots in turn, so 32
one-frame trials in a row place a late read in every slot. The ranges from
40, 2100 and 6200 have bits 11 and 12 of the position clear, bit 11 set,
and both set. On copies of the RTL with bit 11 cleared in the compare of
any one slot, 0 to 31, the run fails in the range from 2100. A trial also
fails if the read ends before the ack is taken, so a change of timing
cannot make it pass without testing the rule.

``make directed`` runs the six runs at 0.69 and 0.666 ns in the simulator,
and ``make directed-mutants`` makes each mutant by hand on a copy of the RTL
(``tests/mutants/apply.sh``) and requires its run to fail. Mutant 100 is
made as the check draws it, on the compare of bank 11 alone. Mutant 1
changes only the load of ``rs_seq``, and mutant 22 only the compare of slot
13 inside the credit walk's loop, as the check draws them. ``make ci`` and
``make own-checks`` run both. With the directed bench added, the mutation
check caught 29 of 30 mutants over all modules and 20 of 20 in control
logic, one more in control logic being proved equivalent (the run in
*Wels-RTE run records*, directed bench). After the resend builder came to
hold the read frame's size and sequence number in flops, the draw held
mutants 1 and 22, which the first four runs let survive, so the check caught
28 of 30 over all modules. With ``seq_hold`` and ``busy_credit`` added, the
check run alone (``signoff run signoff/wels_rte.toml --only mutants``)
caught 29 of 30 (96.7%) and 20 of 20 (100%) again, one more in control logic
being proved equivalent, and mutant 4 survived.

One mutant still survives the block's benches.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - mutant
     - draw
     - change
     - reason
   * - 4
     - all
     - entry 24 ignores that the update before trimmed its start to
       ``snd_una``
     - Shows at the ports only as later resend cycles while the lookup is
       busy, which no port rule bounds (below).

With mutant 4, entry 24 loses the bypass from the trim by the cumulative
ack. Its next classify then uses compares of the start from before the trim,
and in the cycle after the trim the entry does not count as just updated, so
the walk may request the hole with its old start. The difference in the
classify changes nothing. The two starts compare differently only with an
edge equal to the new ``snd_una``, a block that starts there keeps no left
piece anyway, and a second trim writes the same start. The early request
only adds frames that the ack has passed, and the resend builder skips those
without a read. The ports therefore show the same resends, only at other
times, in a case with contention, for which no latency bound applies. The
unchanged RTL also walks from the old start when the lookup frees two to
four cycles earlier, before the trim applies, so no rule at the ports can
tell the mutant from a design that applies the trim two cycles later. A
test that caught it would have to fix the trim's exact cycle or compare
against a recorded trace of the RTL, which would check the RTL against
itself rather than against the specification.

The bench of the block may not reach inside ``dut``, because the sign-off
command forbids it and runs the same bench on netlists. The check that
catches mutant 4 is therefore in the scoreboard's unit bench
(``tb/unit/hole_scoreboard_tb.sv``), where the lookup request and
``snd_una`` are ports. Every new lookup request must start at or above the
``snd_una`` of four cycles before, since the ack trims the holes four cycles
after it moves ``snd_una``. A directed test trims an unwalked hole in entry
24 while the lookup is held and frees the lookup 2 to 10 cycles after the
ack. On a copy of the RTL with the change of mutant 4 made by hand, it
fails twice, which the unit bench from before this check does not.

The unit bench is not part of the sign-off command's bench. ``make
unit-bench`` runs it in the simulator on the scoreboard's three RTL files at
seeds 1 to 8, a log each in ``build/unit``, and passes only if every log
ends in ``UNIT PASS``. ``make ci`` and ``make own-checks`` (and so ``make
signoff``) run it. In sign-off run 9's ``make signoff`` it passed at all
eight seeds; it was not run on the mutant copy there.

Reset bench
-----------

The reset testbench ``wels_rte_reset_tb`` checks the configuration copy
across the two resets (*Wels-RTE interface*, Resets, and Configuration and
status crossing). It drives the ports only, with the package of the block's
bench for frames and the register map, its own frame source, an always-ready
TCP sink with an ACK driver, a frame store that is reset with the core, and a
register driver that keeps the register contents since the last register
reset. Every frame is 36 bytes, 64 bytes on the wire and one write burst.

Each reset is driven at its minimum length of four cycles of its own clock,
except for the 100-cycle core resets of ``case_a`` and the power-up of
``case_a`` and ``case_b``, which releases the register block first as the
block's bench does. No reset edge falls within 10 ps of an edge of its own
clock. At each release of ``core_rst_n`` the bench takes the registers as
they are, the defaults while ``reg_rst_n`` is low, and holds every new frame
after the release to them:

- ``tcp_tx_seq`` of the first frame is ``ISN``, and each later frame follows
  on by 64.
- The header carries ``HDR_PROTO``, ``HDR_SPEC0``, ``HDR_SPEC1``,
  ``HDR_FLAGS`` and the length with its complement, and its time stamp
  seconds are ``TS_SEC``. Until the next register write, the fraction is at
  most ``TS_INC`` times the cycles from the release to the SOF transfer,
  plus two.
- ``fs_awaddr`` lies under ``FS_BASE`` in consecutive slots.
- The frame bytes are those accepted on ``fc_rx``.
- ``fc_rx_ready`` and ``tcp_ack_ready`` are both high within the copy
  bound of the block's bench, 2 + ceil(12 ``reg_clk`` / ``core_clk``) + 8 +
  4 core cycles, counted from the core's release or from three ``reg_clk``
  cycles after the register block's release, whichever is later. With
  ``core_clk`` at 690 ps this is 84 cycles.
- Where the register block was still in reset at the core's release,
  neither port rises before two ``reg_clk`` cycles after the register
  block's release, because no copy can come from the block before then.

The bench also checks, at every edge from the third, that no valid, ready or
acknowledge output of a domain is high while its reset is asserted or before
its synchronizer releases, and it reads back every configuration register
after each trial. A failed check prints its cycle and what was seen against
what was expected, and the run goes on, so that one log shows every miss. A
run ends with ``BENCH PASS``, or with a line that counts the failed checks.
A watchdog ends it after 200,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``case_a``, seed 1
     - After power-up, ``TS_SEC`` is written and reaches the core. The core
       is then held in reset for 100 cycles while ``ISN`` = 0x12345678 and
       ``FS_BASE`` = 0x4C000000 are written, both ``cfg_ack`` pulses inside
       the reset. The first frame, offered from the release, must leave at
       0x12345678 and be written under 0x4C000000. Two more frames follow
       once the values have surely reached the core, and an ACK at the first
       frame's start with a SACK block over the second must read the first
       frame back from the address it was written to and resend its bytes
       at its sequence number. Eight core resets of 100 cycles then each
       take a write of ``HDR_SPEC1`` at another point of the reset, and the
       two frames after each release must carry it. Last, an ``ISN`` write
       must leave the sequence of the running core alone and apply at the
       next core reset, across the 32-bit wrap.
   * - ``case_b``, seed 2
     - Twelve trials write ``HDR_SPEC0`` with a value other than 0 (in every
       other trial after the core already holds that value) and assert both
       resets together 0.05 to 0.6 ns after the ``reg_clk`` edge at which
       ``cfg_ack`` is seen high, when the write's copy has just been offered.
       The core reset must end before the next ``reg_clk`` edge. The first
       frame must carry the register defaults, and ``HDR_SPEC0`` must read
       0.
   * - ``random_start``, seeds 3, 4 and 5
     - The block starts from a random two-state state drawn from the seed,
       with both resets asserted at time zero. ``core_rst_n`` is released
       after four core cycles, before the first ``reg_clk`` edge, and
       ``reg_rst_n`` at 16 ns. The first frames must carry the defaults, be
       written under ``FS_BASE`` 0 and start at ``ISN`` 0. Then 28 trials
       run seven arrangements in turn: the core reset alone, the core reset
       alone with the write's ``cfg_ack`` inside it, the register reset
       alone, both together, the core reset inside the register reset, the
       core reset first with the register reset starting inside it, and the
       register reset first with the core reset overlapping its end. Each
       trial writes a random configuration register, and except in the
       second arrangement its ``cfg_ack`` rises 0.05 to 12 ns before the
       first reset is asserted.

After the register reset alone, the core keeps its copy, and that copy may
or may not hold the write made just before the reset, so the frames may
carry either set. That write is never one of ``TS_SEC``, whose seconds
would then be ambiguous. A write request raised inside the reset must go
unanswered.

The bench needs the simulator's two-state random start of ``wels_rte``
alone for the ``random_start`` runs, and sets no state of the block itself.
In Verilator, the same runs are built with ``--x-initial unique`` and the
random-start runs get ``+verilator+rand+reset+2`` with the run's seed.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make reset-bench``
     - the five runs in the simulator, a log each in ``build/reset``; it
       passes only if every log ends in ``BENCH PASS``
   * - ``make reset-bench-bad``
     - ``case_a``, ``case_b`` and ``random_start`` (seed 3) with
       ``tests/cases/cfg_core_before_repair.v`` in place of
       ``rtl/cfg_core.v``, the core side of the copy before its repair
       (commit 03536a2), logs in ``build/reset/bad``; it passes only if each
       run prints ``BENCH FAIL``
   * - ``make reset-verilator``
     - the five runs in Verilator, in ``build/reset/vl``

``make ci`` and ``make own-checks`` run ``reset-bench`` and
``reset-bench-bad``. ``reset-verilator`` is not part of CI, and the
sign-off configuration does not list the reset bench.

Before its repair, the core side of the copy loads whatever copy is on
offer when its reset ends. That copy was captured at the start of the reset
or before the register block was reset, so the first frames carry stale
values. The repaired core side answers such an offer without loading it and
asks for its copy only once the handshake has been idle for three cycles.
Each run takes about a second in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - run
     - cycles
     - ``cfg_core.v`` of 03536a2
     - repaired ``cfg_core.v``
   * - ``case_a``
     - 2,441
     - 16 failed checks: the first frame at ``ISN`` 0 under ``FS_BASE`` 0,
       its resend read from 0x4C000000, and the old ``HDR_SPEC1`` in six of
       eight trials
     - pass
   * - ``case_b``
     - 3,810
     - 24 failed checks: in each of the 12 trials the ports rose before the
       register block left reset, and the first frame carried the value
       written instead of 0
     - pass
   * - ``random_start``, seed 3
     - 9,284
     - 9 failed checks in three trials with both resets together or the
       core reset first: the ports rose before the register block left
       reset, and the frames carried the ``TS_INC`` (seen in the fraction),
       ``HDR_PROTO`` or ``HDR_FLAGS`` written just before, instead of the
       defaults
     - pass
   * - ``random_start``, seeds 4 and 5
     - 9,261
     - not run by ``reset-bench-bad``, but both fail on that file, seed 4
       already at power-up
     - pass

Seeds 1 to 20 of ``case_a`` and ``case_b`` and seeds 1 to 100 of
``random_start`` were also run once in the simulator: all passed on the
repaired file and all failed on the file of 03536a2.

The reset bench does not cover these:

- ``MERGE_LIMIT`` does not show in a frame, and ``TS_INC`` only through the
  bound on the fraction.
- No frame is in flight at a reset, and frames are of one length. Frames cut
  by a reset are left to the block's bench.
- A register reset that starts after the core's release but before its copy
  has arrived is not run, since the first copy may then come from either
  register set.
- The status registers are not read. The directed bench's
  ``snapshot_reset`` covers the snapshot after a core reset.
- Only ``core_clk`` at 690 ps and ``reg_clk`` at 4 ns are run.
- A register reset alone is judged only against the two copies that the
  core may hold, and ``TS_SEC`` is not written before it.

Checks on the netlist and the layout
------------------------------------

Besides the bench, ``make own-checks`` runs the project's checks on the final
netlist and layout. Each has a bad input in ``tests/cases`` on which it must
fail, and ``make selftest`` runs those.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``xcheck``
     - a four-state run from reset in which no control output is unknown
     - a top whose ready output no reset reaches
   * - ``scan-sim``
     - shifts a random pattern through the 16 chains of the final netlist at
       the 5 ns shift clock, with the cell and SRAM models, and compares each
       scan output with the stream expected from the chain list (length and
       the inversion of the SDFH flops)
     - a small netlist whose chain 9 skips a flop
   * - ``clock-check``
     - reads the sign-off command's parasitics of the final layout
       (releases 1.2 and 1.3; a make rule runs its parasitics step first),
       or extracts the routed layout (releases 1.0 and 1.1); with the
       sign-off command's parasitics every net with a load must be
       annotated and the reader must print no warning. It reads the
       arrival at every flop and
       macro clock pin at SS and FF in both modes: insertion at most 380 ps,
       skew at most 60 ps, and at SS every port register between 350 and
       380 ps with a mean of at least 360 ps (``CLOCK_PORT_EARLIEST``,
       ``CLOCK_PORT_LATEST`` and ``CLOCK_PORT_MEAN`` set a release's own
       window, 353 to 377 ps for release 1.2; a port register under the
       release's floor but inside the specification's window passes while
       ``signoff/pending`` lists ``clock_port_early``). It reports the port
       registers' arrivals at FF, clock gates and the gated share of flops,
       and the slew on the tree where the constraints limit it (they set no
       clock-path limit, and the check says so)
     - a small layout with one flop behind twenty buffers; a small layout
       whose port registers are clocked at 328 to 353 ps; parasitics of
       another layout, and parasitics that are missing
   * - ``neighbour-check``
     - reads the same parasitics as ``clock-check`` and times every
       ``fc_``, ``tcp_`` and
       ``fs_`` port from and to the neighbours' flops, clocked at 380 ps at
       SS and 241 ps at FF with the mode's derates and the specification's
       budgets: setup and hold of every input from that launch, of every
       output against that capture, non-negative or at least
       ``NEIGHBOUR_MIN_SLACK`` (5 ps for release 1.2); it prints the worst
       path of each interface, direction and check
     - release 1.0's layout, whose ``tcp_`` and ``fs_`` inputs miss at SS;
       parasitics that are missing
   * - ``views-check``
     - each Liberty view's port timing against the block's own at the same
       corner and mode, within 2 ps, both timed with the views' timer
       settings, and the LEF abstract against the GDS in size, pin names,
       layers and positions
     - the slow view checked as the fast one; an abstract with a wrong
       size, a moved clock pin, a renamed pin and an M8 obstruction
   * - ``check-floorplan``
     - macro and pin placement, utilization, scan chain balance and enables,
       routing layers and straps
     - a pin on the wrong edge
   * - ``check-route``
     - unrouted nets, router violations, placement, both supplies, and the
       worst setup and hold slack, each unless ``signoff/pending`` lists it
     - the core clock's setup uncertainty raised by 100 ps
   * - ``cells-final``
     - every instance of the final netlist on the approved list, SLVT share,
       and the top's delay buffers in the tree and hold buffers, at most
       ``CELLS_DELAY_MAX`` and ``CELLS_HOLD_MAX`` (1,088 and 5,559 for
       release 1.2)
     - a netlist with an unlisted cell and half its cells SLVT; release
       1.1's netlist against release 1.2's bounds (``cells-final-bad``)
   * - ``views-drop-in``
     - for release 1.2, its LEF abstract against release 1.1's, and for
       release 1.3 against release 1.2's: size, and every pin's direction,
       use and shapes
     - an abstract with a wrong size, a renamed pin and a moved clock pin
   * - ``equiv``
     - the final netlist equal to the RTL with ``scan_en`` held at 0
     - none of the project's own; the proof fails on any difference

The scan shift runs with zero delays, so it checks the wiring, length,
polarity and lockup latch of each chain, not shift timing, which the shift
constraints cover. It does not check the order of cells within a chain, and
it does not apply capture cycles.

Known limits
------------

These rules are checked loosely or not at all.

- ``first_resend_cycles`` is bounded from ``fs_ar`` through a latency that the bench cannot see (above).
- The 21-cycle bound with a group-start write in flight is checked only in
  the group-start phases of the ``models`` run, with the resend queue, the
  builder and the lookup otherwise idle.
- The bench cannot see whether a descriptor waits in the resend queue or in
  the builder. The reused-slot phase keeps one waiting as long as it can,
  behind a read held at the port, and judges only what leaves the ports.
- ``SB_ENTRIES`` is not visible at the ports, so the bench takes the
  design's default of 40, and only that depth is simulated.
- The bench checks that every lost byte is resent, but not how soon. A hole
  that the block never walks shows as a stall that the watchdog or the run's
  own wait reports. Runs that must recover from SACK alone keep the RTO
  timer off, so it cannot hide such a stall.
- Where the engine model sends its own ACKs, the order of resends is
  checked only as far as a resend that goes back must be of a frame in which
  a hole started, because the order follows the walks, which the bench
  cannot see. The exact order is checked only in the phases that send their
  own descriptors. Nor is the rule that a waiting resend goes first at a
  frame boundary checked, since a waiting resend is not visible at the
  ports.
- Mutant 4 of the mutation check survives the block's bench, and only the
  scoreboard's unit bench, which ``make ci`` runs but the sign-off
  command's mutation check does not, catches it (above).
- The ``MERGE_LIMIT`` check only counts resends while a new frame's EOF has
  been accepted 48 cycles earlier and ``tcp_tx_new_ok`` has been high for 48
  cycles, to allow for the block's pipeline.
- ``fc_rx_ready`` is checked to be low while the ring is full and in reset,
  but not while an output path has no room.
- The time stamp is not checked while two or more copies that change it are
  in flight, nor for the first frame after a core reset.
- A frame may carry any configuration copy within its window, so a copy that
  arrives early is not caught.
- ``ISN``, header and time of the first frames after a register reset that
  overlaps a core reset's copy may come from either register set.
- The slot of the first frame after a core reset is learnt from its first
  write and is not required to be slot 0.
- ``scan_out`` is not checked, and ``scan_en`` and ``test_mode`` stay low.
- The SRAM models are the project's own functional models, so the runs show
  nothing about macro timing.
- ``views-check`` holds the models to the flat block timed by the router's
  timer with the models' own settings, not to the sign-off timer; the two
  timers were compared on two port paths only (*Wels-RTE runs*, View check
  of the shift model).
