Sign-off runs 17 and 18: release 1.3
====================================

Sign-off run 17 was ``make signoff RELEASE=1.3 SIGNOFF_ARGS="-j 8
--record"`` from a clean checkout of 1e69efa with ``build`` empty (05:38 to
07:59). It synthesized release 1.3 at 666 ps and laid it out (layout run
18), built release 1.2's layout for the frozen and drop-in checks, wrote
the views, ran the own checks and then the sign-off command on release
1.3's configuration. Sign-off run 18 was ``signoff run
signoff/wels_rte_1_3.toml -j 8 --release`` on the same build.

Sign-off run 17
---------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 562 s
   PASS  electrical   13 of 13 items passed, 1411 s
   PASS  slack        42 of 42 items passed, 1417 s
   PASS  corners      11 of 11 items passed, 1417 s
   PASS  power        4 of 4 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 2549 s
   PASS  clocks       16 of 16 items passed, 3917 s
   PASS  gatesim      24 of 24 items passed, 4257 s
   PASS  drc          3 of 3 items passed, 4345 s
   PASS  mutants      2 of 2 items passed, 4448 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 4 (all): rtl/hole_entry.v:91: u_hole_scoreboard.entry[0].u_entry.updated stuck at 0 in 'updated & ~loaded', in the logic of u_hole_scoreboard.entry[24].u_entry.start_from_una
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=86657 ... power_mw=154.17 period_ns=0.666 setup_slack_ns=0.036009 hold_slack_ns=0.0119 ...
   SIGNOFF PASS wels_rte-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal of the configuration passed: the period of ``core_clk`` in the
functional mode 666 ps, setup +36.0 ps at SS, hold +11.9 ps at FF in both
modes, power 154.17 mW at TT against 154.8 mW, and the skew. The electrical
check, which failed in sign-off run 16 on the scan-enable trees, passed.
The frozen check held ports, pins, pin order and outline to release 1.2's
routed layout, which the same make call had built. The 19 recorded figures
are in ``runs/signoff.csv`` under ``wels_rte-1.3``.

The layout of release 1.3 came out as layout run 17's up to ``6_tree_route``
and as trials z and z4 after it (``8_hold_eco.def`` d1dbe0cf). Release
1.2's layout, built in the same make call with release 1.3's settings taken
out of its environment, came out byte for byte as in sign-off run 13
(``8_hold_eco.def`` 061ea4d0, ``8_hold_eco.odb`` f3c6f6ea; ``8_eco``
7a9cc95e and 119b78f6; ``7_eco`` 037c4aaa and c3b7c174).

The mutation check caught 29 of 30 over all modules (mutant 4 survives, as
before) and 20 of 20 in control logic with the directed bench. It notes
that at a release only the design's own bench binds: 96.7% over all
modules and 85.0% in control logic by that bench alone, against the
limits of 85% and 70%.

Own checks
----------

Every own check in the make call passed but ``views-check``, so the make
call ended with an error after the sign-off command (exit status 2):

.. code-block:: text

   views-check: shift at ss
   MISS: cfg_addr[2] hold slack flat 99.04 ps, model 93.29 ps, off by -5.75 ps
   VIEWS FAIL: 1 port slacks differ by more than 2.0 ps
   views-check: shift at tt
   MISS: cfg_addr[2] hold slack flat 53.13 ps, model 49.52 ps, off by -3.61 ps
   VIEWS FAIL: 1 port slacks differ by more than 2.0 ps
   views-check: shift at ff
   MISS: cfg_addr[2] hold slack flat 27.89 ps, model 25.44 ps, off by -2.45 ps
   VIEWS FAIL: 1 port slacks differ by more than 2.0 ps
   views-check: abstract against the stream
   LEF_GDS PASS

The functional views passed at all three corners. The miss is written up
in *Wels-RTE runs*, layout run 18, and stands in ``signoff/pending``.

The other own checks: ``cells-final`` (0 of 108,278 logic instances off the
list, SLVT 9.5%), ``xcheck``, ``check-floorplan``, ``check-route`` (no
router violations or unrouted nets, setup +17.1 ps and hold +11.0 ps on the
flow's extraction) and its bad case, ``scan-sim``, ``clock-check`` (port
registers 354.4 to 376.0 ps, mean 362.3 ps, skew 46.5 ps at SS),
``neighbour-check`` (+7.6 ps or more at SS, outputs' hold +12.3 ps or more
at FF) and its bad cases, ``equiv`` (EQUIVALENT, the final netlist against
the RTL with ``scan_en`` at 0), ``views-check-bad``, ``selftest``,
``directed`` and ``directed-mutants`` (each of mutants 94, 99, 100 and 104
failing its run), ``unit-bench`` (eight seeds), ``views-drop-in`` (release
1.3's abstract against release 1.2's: LEF_SAME PASS) and its bad case.

Two own checks were corrected after the run, and run again on its build:

- ``scan-sim`` shifted release 1.3's netlist against release 1.2's chain
  list, which the rule named for every release. It passed because the
  chains have the same lengths, lockup latch and inversions, which is all
  that the shift compares. Commit affa71f reads the layout's own list; run
  again with release 1.3's list (``make RELEASE=1.3 scan-sim``), it passed:
  16 chains, 21,126 flops, one lockup latch.
- The cell-list report left the tree ECO's leaf buffers (``clk_leaf_pad*``)
  out of its count of the tree's delay buffers (57 in place of 167).
  Release 1.3 sets no bound on that count, so the check's verdict does not
  change; commit 1b70e6d counts them and ``runs/cell_list_run18.txt`` is
  written again from the run's netlist.

Sign-off run 18
---------------

``signoff run signoff/wels_rte_1_3.toml -j 8 --release`` on run 17's
build (07:59 to 09:13):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3415 s
   PASS  mutants      2 of 2 items passed, 4128 s
           note: survivor 4 (all): rtl/hole_entry.v:91: ...
           note: survivor 94 (control): rtl/resend_queue.v:92: ...
           note: survivor 100 (control): rtl/frame_index.v:118: ...
           note: survivor 104 (control): rtl/resend_queue.v:56: ...
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wels_rte-1.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars none of the command's items was open (its run read
an empty ``signoff/pending``; the views row of the project's own was added
after it) and every recorded figure lay within 2% of ``runs/signoff.csv``. At a release the mutation check counts the
block's own bench alone, not the directed bench: 29 of 30 over all modules
and 17 of 20 in control logic (85%, against 70%), with mutants 94, 100 and
104 surviving that bench as they did in release 1.2. The same build gave
the same figures as run 17: setup +36.0 ps at SS, hold +11.9 ps at FF, power
154.17 mW (16.42 mW in the clock tree by the command's split), skew 46.4 ps
(port skew 29.2 ps at SS), IR drop 1.20% on VDD and 1.08% on VSS, coverage
99.6% of lines and 99.0% of branches, 108,355 placed cells. Run 18's folder
replaced run 17's, so the per-corner figures below are read from run 18's
reports.

Before and after
----------------

Release 1.3 against release 1.2 and against layout run 17, each on its
sign-off run (13, 17 and 16):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 13)
     - layout run 17 (run 16)
     - release 1.3 (run 17)
   * - core period
     - 690 ps
     - 666 ps
     - 666 ps
   * - setup, func SS / TT / FF
     - +13.3 / +124.7 / +172.3 ps
     - +36.3 / +115.7 / +149.6 ps
     - +36.0 / +114.8 / +149.7 ps
   * - setup, shift SS / TT / FF
     - +222.4 / +417.9 / +526.3 ps
     - +236.0 / +419.0 / +516.0 ps
     - +237.2 / +419.3 / +516.8 ps
   * - hold, both modes, SS / TT / FF
     - +29.9 / +19.4 / +12.0 ps
     - +18.8 / +11.2 / +2.2 ps
     - +24.6 / +17.1 / +11.9 ps
   * - synthesized cells, placed cells
     - 87,042, 105,915
     - 86,657, 108,741
     - 86,657, 108,355
   * - power at TT, of it the clock tree
     - 149.38 mW, 15.3 mW
     - 155.52 mW, 17.75 mW
     - 154.17 mW, 16.4 mW
   * - skew (sign-off command), IR drop
     - 38.5 ps, 1.18%
     - 49.5 ps, 1.32%
     - 46.4 ps, 1.20%

The per-corner slacks are the worst of the sign-off command's setup and
hold reports of each mode and corner (``timing/MODE/CORNER/*.rpt`` of run
18, which timed the same build as run 17 and recorded the same figures).
