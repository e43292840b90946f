Wels-RTE design review
======================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added cases S1 to S5. The clock plan that brings the tree to the top's
arrival (the specification, section Clock tree) was reviewed the same way
before it was adopted, and added cases C1 to C5. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Bench runs are
named as in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With the ring full, an even frame of the new lap written alone erases
       the odd old-lap frame in the same word, and a group-start write of the
       new lap erases three live old-lap groups and moves the summary entry a
       lap ahead. A hole in those frames then finds no frame and the tunnel
       stops.
     - high
     - Every word is written whole: the even entry waits in a register, the
       group-start word is read once, filled in flops and rewritten, and the
       displaced summary entry is kept until its old frames are credited.
       Every search is bounded by the oldest and newest live frames.
     - Bench run ``test=ring``; frame index and lookup unit benches; Murphi
       pipeline model (ring of 8 frames, 2 a word, 4 a group).
   * - R2
     - After a loss the highest SACKed byte ``H`` stays put while 40 MB pass,
       so a later block lies beyond the 26-bit compare's range and its hole is
       never created.
     - high
     - ``H`` is raised to the cumulative ack whenever the ack passes it.
       Free entries are masked by their valid bit.
     - Scoreboard unit bench (ack in 2 MB steps to 40 MB, then a loss);
       bench run ``test=far_ack``.
   * - R3
     - With every entry in use, a block beyond ``H`` has nowhere to put its
       hole, ``H`` moves past the hole and the data is never resent.
     - high
     - An append with no free entry extends the highest hole to the block's
       left edge and walks it again; a split with no free entry keeps the
       whole hole.
     - Scoreboard unit bench at 12, 40 and 48 entries with 13 and 60 losses
       in one window; bench run ``test=losses``.
   * - R4
     - A lost resend, or a lost last frame before an idle gap, is never
       repaired, because a hole is walked once and nothing later is SACKed.
     - high
     - ``tcp_ack_rto`` replaces every hole by one hole from the cumulative
       ack to ``snd_nxt``.
     - Bench run ``test=timeout``; Murphi message model with lost resends.
   * - R5
     - With the window full, a new frame already offered blocks the resend
       that would open the window. Deadlock.
     - high
     - ``tcp_tx_new_ok``: the merge starts a new frame only while it allows,
       and ``tcp_tx_ready`` only paces beats.
     - Bench run ``test=window``; Murphi message model (deadlock check).
   * - R6
     - A hole revealed by the third or fourth SACK block reached the resend
       queue in cycle 14 or 16.
     - high
     - The lowest new hole of the whole ACK is found from all four blocks in
       cycles 2 and 3 and starts the lookup whatever its slot.
     - Bench run ``test=workload`` (``first_resend_cycles``, each slot);
       scoreboard unit bench; Murphi pipeline model.
   * - R7
     - With the hold padding that the fakerams need, a cycle that computed an
       SRAM address and drove the macro took 690 to 843 ps.
     - high
     - Every SRAM input comes straight from a flop, each compare sits in the
       read cycle that feeds it, and launching flops take the macro's leaf.
     - Placed timing at SS and hold at FF on paths into the macros;
       ``signoff run --early`` on the placed design.
   * - R8
     - A hand-built trunk with leaf trees below it leaves gated branches
       unbalanced, with well over 140 clock gates against 60 ps of skew.
     - high
     - The stock builder over the whole net, clock wires on M5, SLVT
       buffers, gates near their registers.
     - The clock script at SS and FF after the clock tree, with the gate
       count.
   * - R9
     - A core-only reset after two configuration writes left the core on its
       defaults while the registers held programmed values.
     - medium
     - The core asks for a fresh copy once it has left its own reset and
       seen the handshake idle for three cycles, answers an offer that was
       up at its release without loading it, and keeps its ports not ready
       until the copy has arrived. The crossing is a four-phase handshake of
       levels, which a reset of either side alone cannot desynchronize.
     - Bench run ``test=resets`` (core reset after 0, 1 and 2 writes, access
       in the first cycle after release); the reset bench's ``case_a``,
       ``case_b`` and ``random_start`` runs, which fail on the copy before
       its repair.
   * - R10
     - With synchronous resets, ``fc_rx_ready`` stayed high until the next
       edge after the reset fell, and gated registers never saw the reset.
     - medium
     - Every valid, ready and acknowledge output is gated by the
       asynchronously asserted reset, and the reset joins every register's
       enable.
     - Bench run ``test=resets`` (resets at random phases with valid high);
       the four-state simulation after reset.
   * - R11
     - Frame store transactions outstanding at a core reset were unsettled.
     - medium
     - The frame store port is reset with the core, as AXI4 resets master and
       slave together; the interface document states it.
     - Bench run ``test=resets`` (core reset with W beats owed and with R
       beats outstanding).
   * - R12
     - Both beat figures could not pass as first defined, since ``tcp_tx`` is
       one stream and a short frame grows by its header.
     - medium
     - Both are counted at ``tcp_tx``, each in a phase in which only its
       path has work, plus a mixed phase.
     - Bench run ``test=workload``.
   * - R13
     - M6 runs parallel to the macros' M4 supply pins and cannot connect to
       them.
     - low
     - Only M5 straps cross the macros.
     - The grid check of the first placement.
   * - R14
     - Raising the scoreboard depth to reach the cell estimate adds logic.
     - not taken
     - The requirements accept 12 to 48 entries after trial synthesis, and a
       deeper scoreboard tracks more holes, so the depth nearest the
       estimate serves the function.
     - Trial synthesis by module, in the run records.
   * - S1
     - On the ring's second lap a timeout resend of a frame whose writes are
       still unanswered can read the slot's previous frame, and with equal
       lengths the old CRC matches.
     - high
     - No resend read before ``write_done_count`` has passed the frame, and
       no credit before it either; ``snd_nxt`` ends at the last frame sent.
     - Bench run ``test=ring`` (second-lap resend with write responses held
       3,000 cycles).
   * - S2
     - ``tcp_tx_new_ok`` seen one cycle late lets a maximum-size frame start
       after a short one without room, and it then blocks every resend.
     - high
     - The interface document fixes the sampling (one register) and makes the
       engine allow for the frame in progress plus one maximum-size frame.
     - Bench run ``test=window`` (short frame followed by a maximum-size
       frame at the window's edge).
   * - S3
     - A receiver that SACKs data and then discards it leaves that data in no
       hole, and a timeout that appends only from ``H`` never resends it.
     - high
     - A timeout replaces every hole by one hole from the cumulative ack to
       ``snd_nxt`` and sets ``H`` to ``snd_nxt``.
     - Bench run ``test=timeout`` (reneging receiver).
   * - S4
     - A resend with a new time stamp changes header bytes that the receiver
       may already hold in part.
     - high
     - The frame store holds the encapsulated frame as first sent, and a
       resend sends it unchanged.
     - Bench run ``test=losses`` (hole starting inside a header).
   * - S5
     - A tree aimed well below 380 ps leaves the neighbors, which time against
       380 ps, short of hold margin that the block's own timing hides.
     - medium
     - The tree is delayed into a band under the cap: the port registers at
       350 to 380 ps with a mean of at least 360 ps, every sink at most
       380 ps (the specification, section Clock tree).
     - ``make clock-check`` on the routed layout, at SS and FF in both
       modes; it fails on a bad case with early port registers.
   * - C1
     - The port budgets count from the mean clock arrival (about 354 ps),
       while the neighbors launch at 380 ps. Timed from a launch at 380 ps
       with the late derate, ``fs_awready`` to
       ``u_ingest.u_fs_writer.bursts_issued[6]`` missed by 16.1 ps,
       ``tcp_tx_new_ok`` to ``u_tx_merge.tcp_tx_data[11]`` by 12.9 ps.
     - high
     - After the tree, the flow's repair also times every ``fc_``,
       ``tcp_`` and ``fs_`` input from a 380 ps launch. Release 1.0 left
       ``tcp_tx_new_ok`` 12.1 ps and ``fs_awready`` 3.3 ps short. Release
       1.1's ECO on that routed layout clocks the near-missing capture
       registers later within the window and repairs from that launch
       (``runs/09_neighbour_launch_cause.rst``,
       ``runs/10_release_1_1_eco.rst``), so the neighbours keep the
       specification's budgets. Release 1.2's ECO stage keeps 5 ps on every
       such port, and adds the neighbours' capture at FF to the outputs'
       hold (``runs/12_release_1_2_tree.rst``).
     - ``make neighbour-check`` on the final layout, at SS and FF, every
       input and output of the three interfaces from and to the
       neighbours' flops; ``make neighbour-check-bad`` sees it fail on
       release 1.0's layout.
   * - C2
     - The plan gives no FF arrival for the neighbors. If their tree scales
       from SS to FF as the block's does (to 241 ps), output hold at
       ``fs_araddr[3]`` falls from +27.5 ps to +1.9 ps.
     - medium
     - The block's repair holds the outputs against a neighbor capturing at
       241 ps at FF from release 1.2 on (+11.6 ps at ``fs_wdata[83]``). The
       integration notes give the block's FF arrivals and the latest FF
       arrival of a neighbor at which output hold still holds.
     - Hold at FF of the sign-off run; the integration notes, section
       Clocks.
   * - C3
     - Sign-off's extraction reads leaves up to 7 ps later than the flow's,
       so a register that the ECO stage puts at 377 ps could read 382 ps.
     - medium
     - The ECO stage puts no pad where it could take a port register past
       375 ps, counting 30 ps for a pad behind a clock gate, and the tree's
       ceiling fell from 376 to 370 ps. The arrivals on sign-off's own
       extraction are reported beside the check's.
     - ``make clock-check`` and the run record of the final run.
   * - C4
     - The ECO window (354 to 377 ps) was narrower than one pad, and 106
       port registers stayed at 353 to 354 ps without notice.
     - low
     - The ECO stage counts and prints the registers it leaves below its
       floor. Registers between 350 ps and that floor meet the
       specification and are left.
     - ECO log.
   * - C5
     - The plan counted the pads alone. The repair after the ECO's pads
       added about 1,400 hold buffers, 520 of them on port inputs.
     - low
     - The cost is stated in the specification, section Clock tree.
     - ECO log; cell count of the final netlist.
