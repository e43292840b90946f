Layout run 19: release 1.4, the repaired RTL at 666 ps
======================================================

Release 1.4 is the RTL with two repairs, laid out by release 1.3's straight
flow at 666 ps. Both repairs came from failing tests.

- After a core reset, or at power-up, the core could load a configuration
  copy that had been captured as its reset began, or before the register
  block was reset. A write made while the core was in reset then reached it
  only in a second copy, so the first frames carried the old ``ISN`` and
  headers and went to the old ``FS_BASE`` region. From a random start, with
  both resets at their minimum length, the core could take random values,
  and frame store writes went outside ``FS_BASE``. The core had raised its
  request while in reset, and it loaded whatever offer was up in the first
  cycle after release.
- With 36-byte frames (4 beats), the resend path reached 0.7587 beats a
  cycle against reads answered 30 cycles after each AR transfer and 0.4448
  against 60 cycles (the workload's two new phases). The resend builder held
  8 frames from its check to the last read beat, and a frame's slot stayed
  taken through the check, the AR, the read latency and its beats. Its check
  took a descriptor every 4 cycles.

Fixes
-----

- ``rtl/cfg_core.v``: after its reset the core answers an offer that it sees
  up without loading it, asks for its copy only once the handshake has been
  idle for three cycles, and loads only the offer that follows. The reset
  bench (``tb/wels_rte_reset_tb.sv``) fails on the file before the repair
  and passes after it (*Wels-RTE verification plan*, Reset bench).
- ``rtl/resend_builder.v``: 32 slots from the check to the last read beat,
  96 read beats in flight, and the next descriptor taken in the cycle that
  the check decides, one every three cycles. ``busy_valid`` and
  ``busy_pos`` to ``credit_return`` widen to 32 slots. The workload's resend
  figure went from 0.4448 to 0.9921.

The first two layout trials showed paths that the 32 slots had lengthened,
and the RTL was changed twice more before the third. Neither change moved a
bench figure.

Trials
------

Each trial ran the whole flow from synthesis with release 1.3's settings.
The slack report of a stage is at SS on the flow's own wires.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - synthesized cells
     - placement
     - tree
     - result
   * - a
     - 5afd5c2
     - 100,499
     - -256.2 ps, 2,320 ends, -198.0 ns
     - -111.2 ps after the first repair
     - stopped at the tree
   * - b
     - 02e9ba5
     - 92,690
     - -324.4 ps, -152.4 ns
     - -58.4 ps after the first repair, 1,489 ends
     - stopped at the tree
   * - c
     - ef27c76
     - 94,823
     - -140.8 ps, -46.9 ns
     - +1.8 ps
     - release 1.4's layout
   * - release 1.3
     - 03536a2
     - 86,675
     - -206.1 ps, 1,717 ends, -73.1 ns
     - +1.3 ps
     - rebuilt for the reference (below)

In trial a, 1,218 of the 2,320 failing ends at placement were in the resend
builder, and its worst path selected among the 32 slots twice:

.. code-block:: text

   Startpoint: u_resend_builder.order_rd[3]$_SDFFE_PP0P_
   Endpoint: u_resend_builder.fifo_keep[2]$_DFFE_PP_
     order_rd -> read_order[order_rd] -> frame_words[read_ptr] -> eof_word -> beat_keep
   -179.0   slack (VIOLATED)

The issue side had the same shape: ``frame_end[issue_ptr]`` fed a 26-bit
compare that decided ``issue_skip`` and then every issue register (-158 ps
at ``outstanding``). Trial b (02e9ba5) kept each read frame's size in its
read-order entry and held the next frame's size and end in flops, chosen
one slot ahead so that the late issue decision only picks one of two. Its
tree stage still ended at -58.4 ps, with the worst ends at ``read_seq`` and
``fifo_data``, behind the read-order selection and the compare of the beat
index. Trial c (ef27c76) holds the size and sequence number of the frame
being read in flops, taken from its read-order entry one frame ahead.

Trial c, stage by stage, against release 1.3's run of the same flow:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 (trial c)
     - release 1.3 (rebuilt at 03536a2)
   * - placement
     - -140.8 ps, utilization 70.7%
     - -206.1 ps
   * - tree
     - +1.8 ps setup, -46.3 ps hold at FF before the ECO stages
     - +1.3 ps, -39.5 ps
   * - global route
     - +17.0 ps, utilization 72.5%
     - +14.3 ps, 69.1%
   * - detailed route
     - -26.6 ps (``u_tx_merge.tcp_tx_resend``), -641.4 ps in all
     - -1.4 ps
   * - tree ECO
     - +4.1 ps setup, +6.6 ps hold
     - +7.4 ps, +0.6 ps
   * - hold ECO
     - -0.0 ps setup (``u_hole_scoreboard.ack_sack[154]``), +8.8 ps hold
     - +6.6 ps, +11.5 ps

The tree ECO stopped at first on trial c's routed tree. Its step that clocks
the near-missing capture registers later took each leaf's starting slack
only when the leaf's own cell was one of the cells it tries. Trial c's first
such leaf was a BUFx8, so the value was unset. In release 1.3's run the
BUFx8 leaves had been judged against the previous leaf's slack. The stage now
takes the slack on the leaf's own cell first (06fdc38), and slowed 12 of 26
leaves in trial c.

A first sign-off run on trial c's layout, stopped once it had failed and not
recorded, failed the placement and LVS checks, and the own clock
check read the latest sink at 388.9 ps at SS against the 380 ps limit, with
port registers from 352.4 to 381.5 ps. Two faults of the ECO stages lay
behind this.

- The stages lock the cells that must not move around each detailed
  placement and then set every locked cell back to placed. The tap cells,
  which the floorplan locks, were among them, so the hold ECO's legalization
  moved 618 taps out of the transmit merge's region, and both checks failed
  on them.
- Six leaf buffers of the routed tree drove 12 to 21 registers each, and
  the tree ECO could only resize them, so the latest sink stayed at
  388.8 ps on the stage's own reading. The root chain was trimmed for the
  mean arrival, not for the latest sink.

The ECO stages now unlock only the cells they locked (75b5a63). The tree ECO
splits a late leaf buffer of 12 loads or more, giving the farther half of
its loads to a twin placed beside it, judges a clock gate's new size by the
latest sink below the buffer that drives it, and trims the root chain for
the earliest latest sink while any sink lies over the cap. Trial d rebuilt
trial c's RTL from synthesis with these stages (``make THREADS=8 layout`` at
812ad36, 8_hold_eco.def 7f02c079), and CI's clean build of the same commit
gave the same DEF and database byte for byte. Every stage up to the routed
tree equals trial c's.

.. code-block:: text

   ECO: routed sinks 318.1 to 382.1 ps, port registers 344.6 to 375.9 ps, mean 356.8 ps
   ECO: 6 leaf buffers split; sinks 318.1 to 382.1 ps, port registers 344.6 to 374.0 ps, mean 356.6 ps
   ECO: 72 leaf buffers and gates resized; sinks 318.1 to 379.3 ps, port registers 344.6 to 375.1 ps, mean 356.7 ps
   ECO: root chain clk_delay20299 from BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_SL
   ECO: routed sinks 324.6 to 376.6 ps, port registers 353.4 to 376.6 ps, mean 364.7 ps

The sinks above are the stage's own reading on the flow's extraction. All
9,289 tap cells of the final DEF stand where the floorplan put them, still
fixed, and the sign-off command's placement and LVS checks passed.

Sign-off run 21 on trial d was stopped after 19 checks had passed, since the
layout could not meet two targets. Its timing check read hold at FF at
+8.6 ps (goal +10.5 ps), on ``fc_rx_eof`` to
``u_ingest.u_rx_buffer.in_frame``, and the own neighbour check read three
``tcp_`` inputs at +3.0 to +4.8 ps from the neighbours' launch (target
5 ps).

.. code-block:: text

   Worst setup path of the tcp_ inputs at SS
   Startpoint: tcp_ack_valid (input port clocked by core_clk)
   Endpoint: u_hole_scoreboard.ack_cum[30]$_DFFE_PP_
     ... hold_kept204970/Y (BUFx2_ASAP7_75t_R)   28.7  931.7
     ... hold_input208321/Y (BUFx2_ASAP7_75t_R)  28.4  960.2
                                                      3.0   slack (MET)

Both came from the hold ECO's padding of the input paths. It put a BUFx2 R
at the register wherever setup at SS spared 30 ps, but that buffer takes
28 ps there, so the three ``tcp_`` paths kept 2 to 3 ps once routed. The
register ``in_frame`` takes ``fc_rx_sof`` on the same D pin, whose setup
spared only 22.7 ps, so its ``fc_rx_eof`` path, at +8.5 ps of hold, was
left alone. The stage now tries the pins of the hold path from the register
back towards the port, and at each the BUFx2 R, L and SLVT, and keeps the
first buffer that leaves every path through it 8 ps of setup at SS
(e1de912). Trial e is trial d with this hold ECO: of 61 input paths under
14.5 ps of hold, 48 took the R buffer, 5 the L and 8 the SLVT one, and
``in_frame`` went from 8.5 to 16.9 ps with an SLVT buffer ahead of
``hold38073``, a pin that ``fc_rx_sof`` does not pass.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's parasitics)
     - trial d
     - trial e
   * - ``tcp_`` inputs from the neighbours' launch at SS
     - +3.0 ps
     - +7.3 ps
   * - ``fc_`` and ``fs_`` inputs at SS
     - +5.4 ps, +12.5 ps
     - +5.4 ps, +12.5 ps
   * - hold at FF (flow's extraction after the stage)
     - +8.8 ps
     - +11.6 ps
   * - setup at SS (flow's extraction after the stage)
     - -0.0 ps
     - +2.1 ps
   * - port registers at SS
     - 353.2 to 376.5 ps, mean 364.6 ps
     - 353.2 to 376.5 ps, mean 364.6 ps

Trial e is release 1.4's layout (8_hold_eco.def e5b846c4). The hold ECO left
four port registers of ``u_tx_merge`` at 353.2 to 353.3 ps, because no
buffer size landed them in its aim of 357 to 368 ps, so the earliest sits
0.2 ps inside the release's window.

Reference of release 1.3
------------------------

The frozen and drop-in checks compare release 1.4 with release 1.3's layout,
which the top takes now. Release 1.3 was rebuilt at commit 03536a2 (``make
RELEASE=1.3 layout`` and its abstract), and its ``8_hold_eco.def`` came out
byte for byte (sha256 d1dbe0cf). ``scripts/top_reference.py`` wrote its die,
rows, macros and pins and the size and pins of its abstract into
``reference/release_1_3``. The sign-off command's frozen check passed on the
rebuilt layout against that reference, and ``scripts/compare_lef.py`` matched
1,138 of 1,138 pins.
