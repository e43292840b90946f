Layout run 17: release 1.3, the 1.5 GHz grade
==============================================

Release 1.3 runs the block at a core period of 666 ps at SS, with the
uncertainties, derates, port budgets and neighbours of the 1.45 GHz grade.
Its layout comes from one straight flow: synthesis at 666 ps, the floorplan,
placement, the tree with its delay at the root, routing and the ECO stages,
without an earlier release's database.

Tests first
-----------

Before any change for the grade, the directed bench (*Wels-RTE verification
plan*, Mutation check) was added for the mutants that survived release 1.2's
bench. Each of its runs passes on the RTL at 0.69 and 0.666 ns, and fails on a
copy of the RTL with its mutant made by hand (``make directed-mutants``):

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - mutant
     - run
     - failing line on the mutant
   * - 99
     - ``snapshot_reset``
     - ``BENCH FAIL: trial 6: STAT_FRAMES_IN reads 1 46.509 ns after core
       reset release, past the bound of 4 reg_clk plus 40 core_clk cycles
       (43.600 ns); the snapshot from before the reset is still shown``
   * - 100
     - ``bank_share``
     - ``BENCH FAIL: bank_share lead 20: credit 22 came 58 cycles after the
       cumulative ack beside a walk in other banks, 55 cycles without it``
   * - 94
     - ``queue_depth``
     - ``BENCH FAIL: queue_depth: read 202 is frame 207, expected frame 205
       (holes Z 203, X 205, Y 207, lookup idle, so Z, X, Y)``
   * - 104
     - ``queue_full``
     - ``BENCH FAIL: queue_full: read 268 is frame 271, expected frame 273
       (holes Z 269, X 271, Y 273, lookup busy, so Z, then Y below X)``

The same four fail in Verilator. A configuration that adds the directed bench
to release 1.2's, run with ``--only bench,coverage,mutants -j 4``, passed the
bench (16 runs), coverage and mutants: 29 of 30 over all modules (mutant 4
survives) and 20 of 20 in control logic. The four runs take 1.4 s in the
simulator together. Mutant 4 is still caught only by the scoreboard's unit
bench.

Measured before any change
--------------------------

Release 1.2's RTL was synthesized at 666 ps (``constraints/func_1_3.sdc``)
and laid out on the present floorplan with release 1.2's pins and release
1.2's repair settings (normal effort, no pin swapping), scan flops, clock
gates, 5% OCV and the uncertainties in, through global routing (trial m,
``scripts/slack_groups.tcl``). Setup at SS, one path an end:

.. list-table::
   :header-rows: 1

   * - stage (clocks, wires)
     - ends under 0
     - worst (ps)
     - inputs
     - outputs
     - register to register
     - SRAM launch / capture
   * - placement (ideal, estimate)
     - 696
     - -234.4
     - 254, -157.9
     - 3, -62.3
     - 430, -234.4
     - 1, -1.5 / 8, -29.4
   * - tree and repair (built, estimate)
     - 333
     - -102.7
     - 267, -102.7
     - 0
     - 66, -59.7
     - 0 / 0
   * - global route and repair
     - 324
     - -38.0
     - 227, -37.3
     - 0
     - 97, -38.0
     - 0 / 0

At global route the ends are in the transmit merge (224, worst -37.3 ps,
all from ``tcp_tx_new_ok`` and ``tcp_tx_ready``), the frame index (96,
-38.0 ps, ``s3_low_ge`` to ``s4_bypass_entry``), ingest (3) and the
scoreboard (1). The worst chains:

.. code-block:: text

   inputs: -37.3 ps, tcp_tx_new_ok to u_tx_merge.tcp_tx_data[62]
     15 cells: INVx6_SL INVx8_SL INVx11_SL INVx8_SL INVx8_SL INVx8_SL AOI21x1_L OA21x2_L
     BUFx10_SL BUFx12f_SL INVx2_SL OA22x2_L OA21x2_L OAI21x1_L AO22x1_L
   register to register: -38.0 ps, u_frame_index.s3_low_ge[24] to u_frame_index.s4_bypass_entry[37]
     21 cells: SDFHx4_L OA21x2_L OA21x2_L XNOR2x1_L BUFx6f_SL INVx8_SL INVx8_SL OA21x2_L INVx2_SL
     AO21x2_L BUFx12f_SL OR3x1_L AND4x1_L AND5x2_L BUFx12f_SL AND5x2_L BUFx12f_SL BUFx12f_SL
     BUFx6f_SL BUFx6f_SL OAI21x1_L

Plan
----

The input ends are a fanout of two late ports into some 250 registers of the
transmit merge, which placement put 270 to 400 um from the east pins, next to
the merge's two buffers, whose data come from the west. The interface fixes
when ``tcp_tx_new_ok`` is sampled, so no register can go in front of it. The
frame index's compare chain is logic that the repair shortens when it may
rebuild cones, and the repair's messages said that a miss over 4% of the
period gets its least effort. The plan was therefore to close the grade in
the flow first: let the repair swap pins and rebuild cones (the logic may
change in this release), spend more on it, keep release 1.2's pins, and bring
the merge's port registers to their pins. An RTL change was kept for what the
flow could not close.

Trials
------

Each trial ran from synthesis or from a saved stage of another, on eight
threads. "Neighbours" is the worst setup of the ECO stage with the inputs
timed from the neighbours' launch at 399 ps, "mode" the same stage under the
mode's constraints, which is what sign-off times; both on the flow's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 50 22 22

   * - trial
     - change
     - global route WNS / TNS (ps)
     - ECO stage: neighbours / mode (ps)
   * - a
     - pins from the pin placer, release 1.2's repair settings
     - -79.8 / -22,186
     - not routed
   * - b
     - a, with pin swapping and cone rebuilding
     - -51.5 / -10,363
     - not routed
   * - t
     - b, with the merge's choice written in late-select form (the late
       ports choose between two values made from registers; proved equal to
       the RTL by Yosys's equivalence passes)
     - -46.5 / -12,471
     - not routed; inputs -50.9 ps against -50.3 ps, because synthesis
       builds the same enable again
   * - c
     - b, with the repair at high effort and a higher price on period
     - -39.5 / -6,094
     - not routed
   * - f
     - c, with release 1.2's pins
     - -14.4 / -211
     - -14.9 / +5.5
   * - e
     - f, all of the merge in a region by the east pins
     - -22.2 / -204
     - not routed; the scoreboard's paths lengthened
   * - g
     - f, all of the merge in a wider region
     - -124.5 / -21,850
     - not routed
   * - h
     - f, with copies of port-reset registers allowed (none were made)
     - -0.0 / -0.0
     - -16.7 / +13.6
   * - i
     - h, with the inputs timed 35 ps later during placement
     - -22.4 / -744
     - not routed
   * - j
     - h, with room for long late wires
     - -0.0 / -0.0
     - -16.7 / +13.6 (no change)
   * - k
     - h, with the ``tcp_`` inputs 20 ps later during the global-route repair
     - -11.9 / -24
     - -15.4 / +9.3
   * - q
     - k's routed layout, ECO setup repair with pin swapping
     - (k)
     - -15.4 / +9.3 (no change)
   * - n
     - k, with the merge's port side (not its two buffers) in a region by the
       east pins
     - -78.4 / -1,219
     - -35.0 / -35.0 (the resend builder's clock gate and issue count; the
       ``tcp_`` inputs met)
   * - s
     - h's settings in the flow as committed, with the tree ECO aiming 8 ps
       lower in the port window
     - -72.8 / -2,218
     - -19.1 / +2.9
   * - r
     - s, with the merge's port side in a smaller region (250 to 305.6 um by
       30 to 100 um), clear of the frame store's read pins
     - +14.3 / 0
     - +2.6 / +20.4

Release 1.2's pins were worth 25 ps over the pin placer's for the new
netlist (c against f). The global-route figures of trials that place alike
lie within some 15 ps of one another, about 2% of the period, and a
frame-index read from the SRAMs (``cr_rsp_entry``) reads up to 70 ps worse at
global route than once routed (s). Only the region of trial r moved the
``tcp_`` inputs to a margin from the neighbours' launch, and it was taken for
the release. No RTL change was needed, so the RTL of release 1.3 is release
1.2's.

Result
------

Trial r's settings are release 1.3's flow (commit e98f83b, pin file as of
729b364), and ``make RELEASE=1.3 layout`` built it again from synthesis
(run 17), through the hold ECO on the sign-off command's parasitics of the
routed tree. The stages up to ``7_tree_eco`` repeated trial r to the digit.
The router left no violations at any stage. The sign-off command's
parasitics and slack checks (``signoff run signoff/wels_rte_1_3.toml --only
parasitics,slack,clocks --out build/signoff/try13a -j 4``) and the own clock
and neighbour checks on those parasitics read:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's target
     - run 17
   * - setup, func, SS / TT / FF
     - +5 ps at SS, others >= 0
     - +36.3 / +115.7 / +149.6 ps (``u_hole_scoreboard.ack_cum[6]`` to
       ``check_new_cum[2]`` at SS)
   * - setup, shift, SS / TT / FF
     - >= 0
     - +236.0 / +419.0 / +516.0 ps
   * - hold, both modes, SS / TT / FF
     - +10.5 ps at FF
     - +18.8 / +11.2 / **+2.2** ps (``fc_rx_eof`` to
       ``u_ingest.u_rx_buffer.in_frame``); ``fs_rdata[56]`` and
       ``fs_rdata[53]`` to ``u_resend_builder.beat_data`` at +9.9 and
       +10.0 ps
   * - from and to the neighbours' flops, SS and FF
     - +5 ps
     - **+3.1** ps at SS (``tcp_ack_valid`` to
       ``u_hole_scoreboard.ack_cum[9]``); every other interface and
       direction +12.4 ps or more
   * - port registers at SS
     - 353 to 377 ps, mean >= 360 ps
     - **352.8 to 380.4** ps, mean 364.2 ps (2 early, 16 late)
   * - every sink at SS, skew
     - 380 ps, 60 ps
     - **313.5 to 380.4** ps, skew **66.9** ps (own check); skew 49.5 ps
       and port skew 32.0 ps by the sign-off command's measure
   * - hold buffers, SLVT share, logic instances
     - (limits)
     - 5,293, 10.1%, 108,759

Setup at 666 ps closes with 36 ps in hand, well over the target: the flow
alone, with release 1.2's pins, the repair settings and the merge's port
registers by their pins, needed no RTL change. Three figures miss, each by
a few picoseconds, and all three come from the clock pads of the last two
ECO stages:

- The routed tree came out 12 ps earlier at the port registers than its
  estimate (mean 347.6 ps against 359.4 ps), and the root chain could not be
  lengthened under the sink cap of 370 ps, because the tree spreads 56 ps.
  The tree ECO gave 732 port registers a clock buffer of their own, and the
  hold ECO 149 more. The hold ECO judges its pads on the sign-off
  parasitics of the stage before, in which the pads' own wires are missing;
  sign-off reads those pads up to 10 ps later
  (``u_resend_builder.beat_data[67]``: 370.3 ps in the ECO, 380.4 ps at
  sign-off).
- The same pads move input captures later, which costs input hold at FF.
  ``u_ingest.u_rx_buffer.in_frame`` (from ``fc_rx_eof``) was padded from
  348 to 367 ps and has 50 ps of setup on sign-off's parasitics, but the
  hold repair left it at +2.1 ps. A delay ahead of the register would fit.
- ``tcp_ack_valid`` to ``ack_cum[9]`` misses the neighbours' margin by
  1.9 ps; the hold ECO's setup repair did not improve it.

A whole sign-off run on this build (below) also failed the electrical check:
149 clock gates' ``SE`` pins see up to 0.489 ns of slew at SS against
0.32 ns. Release 1.0's ECO stage repairs the trees below ``scan_en`` and
``test_mode`` with their case analysis lifted, because the repair leaves
nets under case analysis alone; the straight flow has no such step yet.

Release 1.3 is therefore not signed off. Release 1.2 stays the product.
These rows stand in ``signoff/pending`` and the README. The next steps are
to aim the tree at its routed offset, so that the port registers need few
pads, to judge the pads on extracted wires, to pad the input hold paths
that keep setup in hand, and to repair the scan-enable trees as release
1.0's ECO stage does. Each can be judged with the hold ECO and the
sign-off command's parasitics step alone.

Sign-off run 16
---------------

``signoff run signoff/wels_rte_1_3.toml -j 8`` on run 17's build (not a clean
checkout, 02:07 to 03:18) gave SIGNOFF FAIL: 27 checks passed, and
electrical, goals and record failed.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 984 s
         fail slew/func/SS: 149 pins over; worst u_hole_lookup.clockgate$_43/SE 0.4888 ns (at most 0.32)
   PASS  frozen       4 of 4 items passed, 458 s
   PASS  power        4 of 4 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2953 s
   PASS  mutants      2 of 2 items passed, 3990 s
   FAIL  goals        9 of 12 items passed, 0 s
         fail power_mw: 155.52 (at most 154.8)
         fail hold_slack_func_FF_ns: 0.002192 (at least 0.0105)
         fail hold_slack_shift_FF_ns: 0.002192 (at least 0.0105)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wels_rte-1.3 (not signed off): 27 passed; failed: electrical, goals, record

The frozen check held ports, pins, pin order and outline to release 1.2's
routed layout. The period, setup at SS and skew (49.5 ps) met their goals;
IR drop was 1.32%, the mutants 29 of 30 and 20 of 20, placed cells 108,741.
Power at TT on the workload came to 155.52 mW against the goal of 154.8 mW,
17.75 mW of it in the clock tree, against release 1.2's 15.28 mW (15.83 mW
scaled to 666 ps); the 881 clock pads of the ECO stages account for most of
the difference. The record check fails because no run of release 1.3 has
been recorded. The electrical failure, the power and the record were added
to ``signoff/pending`` after this run; the hold rows stood there already.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sign-off run 15)
     - release 1.3 (sign-off run 16)
   * - core period
     - 690 ps
     - 666 ps
   * - setup, func SS / TT / FF
     - +13.3 / +124.7 / +172.3 ps
     - +36.3 / +115.7 / +149.6 ps
   * - setup, shift SS / TT / FF
     - +222.4 / +417.9 / +526.3 ps
     - +236.0 / +419.0 / +516.0 ps
   * - hold, both modes, SS / TT / FF
     - +29.9 / +19.4 / +12.0 ps
     - +18.8 / +11.2 / +2.2 ps
   * - synthesized cells, placed cells
     - 87,042, 105,915
     - 86,657, 108,741
   * - power at TT, of it the clock tree
     - 149.38 mW, 15.28 mW
     - 155.52 mW, 17.75 mW
   * - skew, IR drop
     - 38.5 ps, 1.18%
     - 49.5 ps, 1.32%

Not run on release 1.3: its views, the view checks and the rest of its own
checks, and a build from a clean checkout.

One trial of the next steps ran after run 17 (trial u, from run 17's routed
``6_tree_route``): the tree ECO with its sink cap at 374 ps and its window
top at 370 ps, and the hold ECO with input paths padded where they keep
30 ps of setup. Its chain buffer still did not fit (21 ps, to 390.6 ps), so
848 port registers took pads. On the sign-off command's parasitics of its
``8_hold_eco`` the neighbour check passed (``tcp_`` inputs +7.4 ps at SS),
and the clock check read port registers at 352.6 to 378.5 ps (2 early, 9
late) with 61.1 ps of skew. The hold ECO padded no input path, and hold at
FF read +0.8 ps on the flow's timer. The trial's settings are not in the
flow.
