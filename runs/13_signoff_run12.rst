Sign-off run 12: release 1.2
============================

Sign-off run 12 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean
checkout of commit 621b86a, in a build folder that started empty: synthesis,
release 1.0's layout flow to ``7_eco``, release 1.1's change ``8_eco``,
release 1.2's tree, routing and change (``4_tree`` to ``7_tree_eco``, layout
run 15), the GDS, the hand-off views, the own checks and then the whole
sign-off command on ``signoff/wels_rte_1_2.toml``. It started at 16:22 and
ended at 18:05 (19 minutes to the own checks, 84 for the command,
which shared the machine with ``.ci/run`` for half an hour).

Releases 1.0 and 1.1 rebuilt
----------------------------

The build gave release 1.0's and release 1.1's databases byte for byte, and
release 1.2's as the working build that the trials were judged on:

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
     - trial ek of ``runs/12_release_1_2_tree.rst``

An earlier clean checkout of 51e80be, stopped at the command because the
pending file named a project check under the configuration's name, had given
the same six files.

Own checks
----------

Every own check and every bad case passed in the same make call.

.. code-block:: text

   PASS: 0 of 105654 logic instances outside the approved list, SLVT 5.9% (limit 32%)
   Delay buffers in the clock tree (clk_pad*, clk_late*, clk_delay*): 259, at most 1088
   Hold buffers (hold*): 5341, at most 5559
   FAIL: ... 2177 delay buffers ..., over 1088; 11119 hold buffers (hold*), over 5559   (cells-final-bad, release 1.1's netlist)
   SS       func   core_clk    20429         18        2199     318.7     355.1     375.8      57.0      136.4
   Port registers at SS in func mode: 1141, arrival min 352.5, mean 362.2, max 375.8 ps
   Listed in signoff/pending: clock_port_early: 1 of 1141 port registers arrive before 353 ps, the earliest u_ingest.u_holdback.w_strobe[7]$_DFFE_PP_ at 352.5 ps
   FF       func   core_clk    20429         18        2199     200.7     224.3     241.9      41.2       91.9
   CLOCK PASS   (SS and FF, func and shift)
   SS       tcp_  input   setup        5.9       546         0  tcp_tx_new_ok to u_tx_merge.tcp_tx_data[107]$_DFFE_PP_/D
   FF       fs_   output  hold        11.6       217         0  u_ingest.u_holdback.fs_wdata[83]$_DFFE_PP_/QN to fs_wdata[83]
   NEIGHBOUR PASS   (SS and FF, least slack 5 ps)
   NEIGHBOUR FAIL: fc_ input setup 2.2 ps, tcp_ input setup -12.1 ps, fs_ input setup -3.3 ps   (neighbour-check-bad, release 1.0's layout)
   Verdict: EQUIVALENT (exit 0)   (7_tree_eco.v against the RTL, scan_en held at 0)
   SCAN PASS   (16 chains)
   VIEWS PASS   (2,144 func and 2,176 shift port slacks, within 1.05 ps)
   LEF_GDS PASS
   LEF_SAME PASS   (1,138 of 1,138 pins with release 1.1's direction, use and shapes)
   unit-bench: hole_scoreboard seed 1 to 8: UNIT PASS

The port register at 352.5 ps passes the clock check only because
``signoff/pending`` lists it; it is inside the specification's 350 ps.

Sign-off command
----------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed (ports, logic, pins, pin_order, outline)
                      cells_added 7012, cells_removed 14538, cells_resized 12421, cells_moved 10289
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed   (clock_skew_ns 0.0385, port_skew_ns 0.0206)
   PASS  power        149.4 mW on the workload at TT (clock 15.27, sequential 11.01, combinational 5.60, macros 117.50 mW)
   PASS  ir           drop 1.00 % on VDD, 1.18 % on VSS (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     lines 99.41 %, branches 98.71 %
   PASS  mutants      29 of 30 caught over all modules, 16 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   OPEN  goals        11 of 13 items passed
         fail hold_slack_func_FF_ns: 0.008629 (at least 0.0105) [open: ...]
         fail hold_slack_shift_FF_ns: 0.008629 (at least 0.0105) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wels_rte-1.2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, against release 1.1 (sign-off run 9):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, run 12
     - setup, run 9
     - hold, run 12
     - hold, run 9
   * - func SS
     - +13.3 ps
     - +12.6 ps
     - +29.9 ps
     - +32.9 ps
   * - func TT
     - +124.8 ps
     - +123.6 ps
     - +19.4 ps
     - +17.9 ps
   * - func FF
     - +172.3 ps
     - +169.6 ps
     - +8.6 ps
     - +10.5 ps
   * - shift SS
     - +221.7 ps
     - +276.0 ps
     - +29.9 ps
     - +32.9 ps
   * - shift TT
     - +419.5 ps
     - +449.8 ps
     - +19.4 ps
     - +17.9 ps
   * - shift FF
     - +526.3 ps
     - +546.4 ps
     - +8.6 ps
     - +10.5 ps

Hold at FF is 1.9 ps under the release's target and 1.9 ps under release
1.1's; it is listed in ``signoff/pending`` with its cause. Shift setup at SS
is 54 ps smaller, on a port-to-port path whose budget counts from the
register nearest the mean arrival, which moved with the new tree; the
margin is 222 ps of a 5 ns shift period.

``runs/signoff.csv`` gained the figures of ``wels_rte-1.2`` from this run;
the rows of releases 1.0 and 1.1 stay as their runs wrote them. With rows
open in ``signoff/pending``, the release bars (``--release``) were not run.

CI
--

``.ci/run`` from a clean checkout of 621b86a with an empty ``HOME`` passed
in 33 minutes (``make ci``: the function checks with coverage and mutants,
synthesis, the bad cases, the unit bench, the layout of release 1.2 with
both earlier releases' stages, the routing gate, the early sign-off, the
scan shift, the clock check, the neighbour check and its bad case, the cell
report and equivalence).
