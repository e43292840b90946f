Sign-off run 7: the final layout
================================

Sign-off run 7 is ``make signoff`` from a clean checkout of commit 29b916a,
with ``--record`` and ``-j 4``: synthesis, the layout flow to GDS (layout
run 13), the hand-off views, the own checks and then the whole sign-off
command, in one build folder that started empty.

Layout run 13
-------------

Run 13 is the flow of commit 29b916a on the placement that the committed
constraints give. It repeats trial n1 with the ECO stage of trial e7
exactly, because the flow runs at a pinned thread count. The tree got 2,066
delay buffers and the ECO stage 105 more (100 ahead of clock-net drivers,
5 ahead of single registers).

.. code-block:: text

   cts: Added 2066 balancing buffers to the core clock
   grt: Overflow: 46 tracks on 46 gcell edges, 0 edges short of tracks.
   ECO: 100 clock nets delayed at their driver, 5 port registers on their own
   ECO: 713 port registers delayed, mean arrival about 366.4 ps, 30 left below 352 ps
   eco: worst setup slack at slow -12.2 ps (u_tx_merge.tcp_tx_data[36]$_DFFE_PP_/D)
   eco-mode: worst setup slack at slow 7.9 ps (u_ingest.u_time.seconds_next[30]$_SDFFE_PP0P_/D)
   eco-mode: worst hold slack at fast 10.7 ps (u_hole_scoreboard.compare_una[65]$_DFFE_PP_/SI)

The ``eco:`` line times the inputs from the neighbors' 380 ps launch, the
``eco-mode:`` lines from the mode's constraints alone.

Clock tree
----------

``make clock-check`` on the flow's extraction, and the same arrivals read
with sign-off's own SS extraction of this run (``parasitics/SS.spef``),
without derates:

.. list-table::
   :header-rows: 1

   * - sinks
     - flow's extraction, SS
     - sign-off's extraction, SS
     - flow's extraction, FF
   * - 1,141 port registers (min / mean / max)
     - 350.9 / 365.1 / 375.4 ps
     - 350.6 / 365.3 / 376.3 ps
     - 221.8 / 232.2 / 241.1 ps
   * - every flop and macro pin
     - 330.9 to 375.4 ps, skew 44.5 ps
     - 331.8 to 376.3 ps, skew 44.5 ps
     - 207.5 to 241.1 ps, skew 33.6 ps

The check passes at SS and FF in both modes.

Sign-off command
----------------

Every check passed. The command ran for about 2 h 25 min at ``-j 4``, the
mutants and the drc check taking longest, after 10 minutes of synthesis,
layout, views and own checks.

.. code-block:: text

   PASS  slack        42 of 42 items passed
         setup/func/SS pass 0.012493 ns, u_ingest.u_time.seconds_next[3] to u_ingest.u_time.seconds_next[30]
         hold/func/SS pass 0.032867 ns, u_hole_scoreboard.ack_nxt[9] to u_tx_merge.frame_end[13]/SI
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk pass 0.028641 ns (at most 0.0345), 0 of 1157 port registers over
   PASS  ir           drop/VDD 1.0677 %, drop/VSS 1.0773 % (at most 2)
   PASS  drc          3 of 3 items passed (131 of 651 windows)
   PASS  lvs          7 of 7 items passed
   PASS  power        156.5 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  coverage     lines 99.413 %, branches 98.712 %
   PASS  mutants      29 of 30 caught over all modules, 16 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  goals        die_area_um2 63161 (63160 to 63161), first_resend_cycles 12 (at most 13)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wels_rte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner, from the command's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +12.5 ps
     - +113.3 ps
     - +161.9 ps
     - +32.9 ps
     - +17.9 ps
     - +10.5 ps
   * - shift
     - +277.4 ps
     - +451.0 ps
     - +546.4 ps
     - +32.9 ps
     - +17.9 ps
     - +10.5 ps

Against sign-off run 5 (layout run 10), setup at SS went from +2.3 to
+12.5 ps and hold at FF from +7.6 to +10.5 ps, while the tree was moved 40 ps
later and the IR drop rose from 0.98% to 1.08% on the later tree's buffers.

Left open
---------

The mutant that survives over all modules is mutant 4 (entry 24's
``start_from_una``), which the scoreboard's unit bench catches outside the
command. Survivors 94, 99, 100 and 104 in control logic are within the bar.
The drc check ran on 131 of the die's 651 windows, as the command draws them.
