Sign-off runs 19 and 20: release 1.3
====================================

Sign-off run 19 was ``make signoff RELEASE=1.3 SIGNOFF_ARGS="-j 8
--record"`` from a clean checkout of 74fd9d0 with ``build`` empty (10:50 to
12:51). Like run 17 it synthesized release 1.3 at 666 ps, laid it out,
built release 1.2's layout for the frozen and drop-in checks, wrote the
views, ran the own checks and then the sign-off command on release 1.3's
configuration. Commit 74fd9d0 differs from run 17's 1e69efa in the timer
settings of the views and their check (*View check of the shift model:
inputs that switch together*), the corrections to ``scan-sim`` and the
cell-list report made after run 17, and documents. Sign-off run 20 was
``signoff run signoff/wels_rte_1_3.toml -j 8 --release`` on the same build.

Layouts
-------

The layouts came out byte for byte as in run 17: release 1.3's
``8_hold_eco.def`` d1dbe0cf and ``8_hold_eco.odb`` 16820e4f (layout run 18),
release 1.2's ``8_hold_eco.def`` and ``.odb`` 061ea4d0 and f3c6f6ea,
release 1.1's ``8_eco`` 7a9cc95e and 119b78f6, and release 1.0's ``7_eco``
037c4aaa and c3b7c174 (sha256).

Sign-off run 19
---------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 493 s
   PASS  electrical   13 of 13 items passed, 1290 s
   PASS  slack        42 of 42 items passed, 1296 s
   PASS  corners      11 of 11 items passed, 1296 s
   PASS  power        4 of 4 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 2679 s
   PASS  clocks       16 of 16 items passed, 3120 s
   PASS  gatesim      24 of 24 items passed, 4134 s
   PASS  drc          3 of 3 items passed, 4178 s
   PASS  mutants      2 of 2 items passed, 4283 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 4 (all): rtl/hole_entry.v:91: u_hole_scoreboard.entry[0].u_entry.updated stuck at 0 in 'updated & ~loaded', in the logic of u_hole_scoreboard.entry[24].u_entry.start_from_una
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=86657 ... power_mw=154.17 period_ns=0.666 setup_slack_ns=0.036009 hold_slack_ns=0.0119 ...
   SIGNOFF PASS wels_rte-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The make call ended with exit status 0: every own check passed, and the
sign-off command gave SIGNOFF PASS with nothing in ``signoff/pending``. The
19 recorded figures were the values that run 17 had written, so
``runs/signoff.csv`` did not change.

Every figure of the command's report equals run 17's: setup +36.0, +114.8
and +149.7 ps in the functional mode at SS, TT and FF, +237.2, +419.3 and
+516.8 ps in the shift mode; hold +24.6, +17.1 and +11.9 ps in both modes;
power 154.17 mW at TT (16.42 mW in the clock tree); skew 46.4 ps (port
skew 29.2 ps); IR drop 1.20% on VDD; coverage 99.6% of lines and 99.0% of
branches; 108,355 placed cells and 86,657 synthesized. The mutation check
caught 29 of 30 over all modules (mutant 4 survives) and 20 of 20 in
control logic with the directed bench.

Own checks
----------

In the same make call: ``cells-final`` (0 of 108,278 logic instances off
the list, SLVT 9.5%), ``xcheck``, ``check-floorplan``, ``check-route`` (no
router violations or unrouted nets, setup +17.1 ps and hold +11.0 ps on the
flow's extraction) and its bad case, ``scan-sim`` (release 1.3's own chain
list), ``clock-check`` (port registers 354.4 to 376.0 ps, mean 362.3 ps,
every ``core_clk`` sink 329.5 to 376.0 ps and skew 46.5 ps at SS in both
modes; 40.7 ps at FF) and its bad cases, ``neighbour-check`` (inputs
+8.0 ps ``fc_``, +7.7 ps ``tcp_``, +7.6 ps ``fs_`` at SS; outputs' hold at
FF +13.4 ps ``fc_``, +17.0 ps ``tcp_``, +12.3 ps ``fs_``) and its bad
cases, ``equiv``,
``views-check``, ``views-check-bad``, ``selftest``, ``directed``,
``directed-mutants``, ``unit-bench``, ``views-drop-in`` (LEF_SAME PASS
against release 1.2's abstract) and its bad case.

``views-check`` on the views written with the timer settings of 74fd9d0:

.. code-block:: text

   views-check: func at ss    check_views: fs_araddr[20] late     flat   71.58 ps, model   72.48 ps, off by  0.90 ps   VIEWS PASS
   views-check: func at tt    check_views: fc_credit_port[4] late flat  246.02 ps, model  245.27 ps, off by -0.74 ps   VIEWS PASS
   views-check: func at ff    check_views: tcp_tx_data[50] late   flat  303.48 ps, model  303.02 ps, off by -0.46 ps   VIEWS PASS
   views-check: shift at ss   check_views: fs_araddr[20] late     flat 4405.58 ps, model 4406.48 ps, off by  0.90 ps   VIEWS PASS
   views-check: shift at tt   check_views: fc_credit_port[4] late flat 4580.02 ps, model 4579.27 ps, off by -0.74 ps   VIEWS PASS
   views-check: shift at ff   check_views: tcp_tx_data[50] late   flat 4637.48 ps, model 4637.02 ps, off by -0.46 ps   VIEWS PASS
   views-check: abstract against the stream                                                                    LEF_GDS PASS

Each line gives the largest of 2,144 (functional) or 2,176 (shift) port
slacks compared. The flat block's hold of ``cfg_addr[2]`` at SS is 99.05 ps
in both modes.

Sign-off run 20
---------------

``signoff run signoff/wels_rte_1_3.toml -j 8 --release`` on run 19's
build (12:51 to 14:05):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 449 s
   PASS  power        4 of 4 items passed, 2122 s
   PASS  ir           2 of 2 items passed, 3151 s
   PASS  mutants      2 of 2 items passed, 4256 s
           note: survivor 4 (all): rtl/hole_entry.v:91: ...
           note: survivor 94 (control): rtl/resend_queue.v:92: ...
           note: survivor 100 (control): rtl/frame_index.v:118: ...
           note: survivor 104 (control): rtl/resend_queue.v:56: ...
   PASS  gatesim      24 of 24 items passed, 4432 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wels_rte-1.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars none of the command's items was open
(``signoff/pending`` is empty) and every recorded figure lay within 2% of ``runs/signoff.csv``.
At a release the mutation check counts the block's own bench alone: 29 of
30 over all modules (96.7%) and 17 of 20 in control logic (85.0%, against
70%), with mutants 94, 100 and 104 surviving that bench as in run 18 and
in release 1.2; the directed bench catches them in run 19 and in ``make
directed-mutants``. The same build gave the same figures as run 19: setup
+36.0 ps at SS, hold +11.9 ps at FF, power 154.17 mW (16.42 mW in the clock
tree), skew 46.4 ps (port skew 29.2 ps), IR drop 1.20% on VDD and 1.08% on
VSS, coverage 99.6% of lines and 99.0% of branches. Run 20's folder
replaced run 19's; run 19's report and timing reports were copied aside
before it started, and the per-corner figures above are read from them.

Power split
-----------

``make RELEASE=1.3 power-split FLOW_THREADS=4`` on run 20's activity and TT
parasitics, while run 20 ran, gave the split of sign-off run 18 to the
hundredth of a milliwatt: clock tree 16.42 mW (builder buffers 4.58, delay
buffers 0.55 in 167 cells, macro branches 0.38, clock gates 1.82, wires and
pins 9.09), registers 11.61 mW, hold buffers 0.50 mW, setup buffers
2.20 mW, port buffers 0.39 mW, other logic 3.03 mW, macros' pins 75.03 mW.
