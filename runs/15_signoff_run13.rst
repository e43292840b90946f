Sign-off run 13: release 1.2 with its hold ECO
==============================================

Sign-off run 13 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean
checkout of commit 78e55fe, in a build folder that started empty: synthesis,
release 1.0's layout flow to ``7_eco``, release 1.1's change ``8_eco``,
release 1.2's tree, routing and change (``4_tree`` to ``7_tree_eco``), the
sign-off command's parasitics of ``7_tree_eco`` and the hold ECO on them
(``8_hold_eco``, layout run 16), the GDS, the hand-off views, the own checks
and then the whole sign-off command on ``signoff/wels_rte_1_2.toml``. It
started at 19:33 and ended at 21:06: 22 minutes to the end of the layout
(8 of them in the sign-off command's parasitics step), about 70 for the
command, which ran beside ``.ci/run`` for its first 20 minutes.

Releases 1.0 and 1.1 rebuilt
----------------------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
     - equal to
   * - ``7_eco.def``, ``7_eco.odb``
     - ``037c4aaa...``, ``c3b7c174...``
     - release 1.0's build
   * - ``8_eco.def``, ``8_eco.odb``
     - ``7a9cc95e...``, ``119b78f6...``
     - release 1.1's build (sign-off run 9's ``8_eco.def``)
   * - ``7_tree_eco.def``, ``7_tree_eco.odb``
     - ``fccd56d4...``, ``dbd12521...``
     - layout run 15 (sign-off run 12)
   * - ``8_hold_eco.def``, ``8_hold_eco.odb``
     - ``061ea4d0...``, ``f3c6f6ea...``
     - layout run 16, as built twice in the working build

Own checks
----------

Every own check and every bad case passed in the same make call.

.. code-block:: text

   PASS: 0 of 105838 logic instances outside the approved list, SLVT 5.8% (limit 32%)
   Delay buffers in the clock tree (clk_pad*, clk_late*, clk_delay*): 260, at most 1088
   Hold buffers (hold*): 5524, at most 5559
   cell report failed on release 1.1's netlist against release 1.2's bounds, as it should
   SS       func   core_clk    20429         18        2199     318.7     355.1     375.8      57.0      136.4
   Port registers at SS in func mode: 1141, arrival min 353.7, mean 362.2, max 375.8 ps
   FF       func   core_clk    20429         18        2199     200.7     224.3     241.9      41.2       91.9
   CLOCK PASS   (SS and FF, func and shift)
   SS       tcp_  input   setup        7.6       546         0  tcp_tx_new_ok to u_tx_merge.tcp_tx_data[107]$_DFFE_PP_/D
   FF       fs_   output  hold        12.4       217         0  u_ingest.u_holdback.fs_wdata[41]$_DFFE_PP_/QN to fs_wdata[41]
   NEIGHBOUR PASS   (SS and FF, least slack 5 ps)
   neighbour_launch failed on release 1.0's layout, as it should
   check_route: worst setup slack at slow 11.1 ps
   check_route: worst hold slack at fast 12.0 ps
   check_route: PASS
   Verdict: EQUIVALENT (exit 0)   (8_hold_eco.v against the RTL, scan_en held at 0)
   SCAN PASS   (16 chains)
   VIEWS PASS   (2,144 func and 2,176 shift port slacks, within 1.04 ps)
   LEF_GDS PASS
   LEF_SAME PASS   (1,138 of 1,138 pins with release 1.1's direction, use and shapes)
   unit-bench: hole_scoreboard seed 1 to 8: UNIT PASS

No port register is under the release's 353 ps, and ``signoff/pending`` is
empty.

Sign-off command
----------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed (ports, logic, pins, pin_order, outline)
                      cells_added 7196, cells_removed 14538, cells_resized 12420, cells_moved 10289
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed   (clock_skew_ns 0.0385, port_skew_ns 0.0206)
   PASS  power        149.4 mW on the workload at TT (clock 15.28, sequential 11.01, combinational 5.60, macros 117.50 mW)
   PASS  ir           drop 1.01 % on VDD, 1.18 % on VSS (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     lines 99.41 %, branches 98.71 %
   PASS  mutants      29 of 30 caught over all modules, 16 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  goals        13 of 13 items passed
         power_mw 149.38 (at most 150.5); clock_power_mw 15.276 (at most 16.5)
         placed_cells 105,915 (at most 113,179); setup_slack_func_SS_ns 0.013313 (at least 0.0125)
         hold_slack_func_FF_ns 0.012016, hold_slack_shift_FF_ns 0.012016 (at least 0.0105)
         clock_skew_ns 0.038484 (at most 0.06)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wels_rte-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, against sign-off run 12 (layout run 15) and
release 1.1 (sign-off run 9):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, run 13
     - setup, run 12
     - setup, run 9
     - hold, run 13
     - hold, run 12
     - hold, run 9
   * - func SS
     - +13.3 ps
     - +13.3 ps
     - +12.6 ps
     - +29.9 ps
     - +29.9 ps
     - +32.9 ps
   * - func TT
     - +124.7 ps
     - +124.8 ps
     - +123.6 ps
     - +19.4 ps
     - +19.4 ps
     - +17.9 ps
   * - func FF
     - +172.3 ps
     - +172.3 ps
     - +169.6 ps
     - +12.0 ps
     - +8.6 ps
     - +10.5 ps
   * - shift SS
     - +222.4 ps
     - +221.7 ps
     - +276.0 ps
     - +29.9 ps
     - +29.9 ps
     - +32.9 ps
   * - shift TT
     - +417.9 ps
     - +419.5 ps
     - +449.8 ps
     - +19.4 ps
     - +19.4 ps
     - +17.9 ps
   * - shift FF
     - +526.3 ps
     - +526.3 ps
     - +546.4 ps
     - +12.0 ps
     - +8.6 ps
     - +10.5 ps

The hold ECO took hold at FF from +8.6 to +12.0 ps in both modes and left
setup where it was. ``runs/signoff.csv`` renewed the figures of
``wels_rte-1.2`` from this run (hold, setup, power, cell area and wire
length moved); the rows of releases 1.0 and 1.1 stay as their runs wrote
them.

Release bars
------------

Sign-off run 14 is ``signoff run signoff/wels_rte_1_2.toml -j 8 --release``
on this build, from 21:14 to 22:23. It gave the same figures and:

.. code-block:: text

   PASS  goals        13 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS wels_rte-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` from a clean checkout of 78e55fe with an empty ``HOME`` passed
in 31 minutes (``make ci``, with release 1.2's layout through the sign-off
command's parasitics step and the hold ECO).
