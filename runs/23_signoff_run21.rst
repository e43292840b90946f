Sign-off runs 21 and 22: release 1.4
====================================

Both runs were ``signoff run signoff/wels_rte.toml -j 6 --record`` on a
build of ``make THREADS=8 layout`` followed by ``make finish views``, with
``make -k own-checks`` on the same build beside the sign-off command.
Sign-off run 21 judged trial d of layout run 19 (commit 812ad36), and
sign-off run 22 judged trial e (commit e1de912), the hold ECO with its new
input pads on the same routed tree.

Sign-off run 21
---------------

The run was stopped after these checks, because the build could not meet
the hold goal and the own neighbour check had failed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 87 s
   PASS  frozen       4 of 4 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 692 s
   PASS  lvs          7 of 7 items passed, 761 s
   PASS  electrical   13 of 13 items passed, 1649 s
   PASS  slack        42 of 42 items passed, 1666 s
   PASS  rtl          7 of 7 items passed, 1733 s

Its timing reports gave setup +21.9 ps at SS and hold +8.6 ps at FF, on
``fc_rx_eof`` to ``u_ingest.u_rx_buffer.in_frame``, under the goal of
+10.5 ps. In the own checks, every check passed but ``neighbour-check``,
which read the ``tcp_`` inputs at +3.0 ps from the neighbours' launch at SS
(target 5 ps). The placement and LVS checks, which had failed on trial c's
taps, passed. Layout run 19 gives the cause and the fix. The run wrote
no figures, since it did not end.

Sign-off run 22
---------------

Run 22 ran from 03:19 to 05:22, beside the own checks and, from 03:24 to
04:29, CI's clean build.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 577 s
   PASS  equiv        6 of 6 items passed, 671 s
   PASS  placement    4 of 4 items passed, 674 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  slack        42 of 42 items passed, 1328 s
   PASS  power        4 of 4 items passed, 4552 s
   PASS  clocks       16 of 16 items passed, 5041 s
   PASS  ir           2 of 2 items passed, 6015 s
   PASS  gatesim      24 of 24 items passed, 6661 s
   PASS  drc          3 of 3 items passed, 7171 s
   PASS  mutants      2 of 2 items passed, 7319 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 4 (all): rtl/hole_entry.v:91: u_hole_scoreboard.entry[0].u_entry.updated stuck at 0 ...
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   FAIL  goals        11 of 12 items passed, 0 s
           power_mw: 155.48 (at most 154.8)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wels_rte-1.4 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every locked limit passed. The one failed item is the release's own power
goal, 0.68 mW over. Against release 1.3 (sign-off run 19):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func SS / TT / FF
     - +36.0 / +114.8 / +149.7 ps
     - +21.9 / +103.6 / +133.8 ps
   * - setup, shift SS / TT / FF
     - +237.2 / +419.3 / +516.8 ps
     - +352.3 / +504.0 / +584.8 ps
   * - hold, both modes, SS / TT / FF
     - +24.6 / +17.1 / +11.9 ps
     - +27.5 / +18.7 / +12.0 ps
   * - power at TT, of it the clock tree
     - 154.17 mW, 16.42 mW
     - 155.48 mW, 17.54 mW
   * - skew, port skew (the command's measure)
     - 46.4 ps, 29.2 ps
     - 50.6 ps, 32.9 ps (limit 33.3 ps)
   * - IR drop, VDD / VSS
     - 1.20% / 1.08%
     - 0.92% / 1.17%
   * - synthesized cells, placed cells, registers
     - 86,657, 108,355
     - 94,805, 117,294, 24,705
   * - coverage, lines / branches
     - 99.6% / 99.0%
     - 99.6% (1,888 of 1,896) / 99.0% (1,016 of 1,026)
   * - mutants, all / control (with the directed bench)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

At a release the mutation check counts the block's own bench alone, 27 of
30 (90.0%, against 85%) and 17 of 20 in control logic (85.0%). Mutants 1
and 22, which the directed bench catches, are among the three that the
block's bench misses over all modules. The command wrote the 19 figures
for ``wels_rte-1.4`` into ``runs/signoff.csv``.

``make power-split FLOW_THREADS=8`` on run 22's activity and TT parasitics
split the power as follows: clock tree 17.54 mW (builder buffers 3.94, delay
buffers 0.74 in 221 cells, macro branches 0.39, clock gates 2.30 in 2,710
cells, wires and pins 10.15), registers 11.79 mW, hold buffers 0.54 mW,
setup buffers 2.15 mW, port buffers 0.42 mW, other logic 3.01 mW, macros'
pins 75.03 mW. Against release 1.3 the clock tree draws 1.12 mW more and
the registers 0.18 mW more.

Own checks
----------

``make -k own-checks`` on the build of run 22 ended with exit status 0:
``cells-final`` (0 of 117,218 logic instances off the list, SLVT 9.1%),
``xcheck``, ``check-floorplan`` (16 chains of 1,543 or 1,544 flops),
``check-route`` (no router violations or unrouted nets, setup +19.6 ps and
hold +11.6 ps on the flow's extraction) and its bad case, ``scan-sim``,
``clock-check`` (port registers 353.2 to 376.5 ps, mean 364.6 ps, every
``core_clk`` sink 324.4 to 376.5 ps and skew 52.1 ps at SS in both modes;
45.9 ps at FF) and its bad cases, ``equiv`` (equivalent, exit 0),
``views-check`` (2,144 functional and 2,176 shift port slacks in each
corner, and the abstract against the stream), ``views-check-bad``,
``selftest``, ``directed``, ``directed-mutants``, ``reset-bench``,
``reset-bench-bad``, ``neighbour-check`` and its bad cases, ``unit-bench``,
``views-drop-in`` (1,138 of 1,138 pins as in release 1.3's abstract) and
its bad case.

.. code-block:: text

   corner   ports way     check   worst ps endpoints     under  worst path
   SS       fc_   input   setup        5.4       184         0  fc_rx_sof to u_ingest.u_rx_buffer.clockgate$_96/ENA
   SS       tcp_  input   setup        7.3       546         0  tcp_ack_valid to u_hole_scoreboard.ack_sack[156]$_DFFE_PP_/D
   SS       fs_   input   setup       12.5       280         0  fs_awready to u_ingest.u_fs_writer.request_read$_SDFFE_PP0P_/D
   FF       fs_   output  hold        12.4       217         0  u_ingest.u_holdback.fs_wdata[101]$_DFFE_PP_/QN to fs_wdata[101]
   NEIGHBOUR PASS

CI
--

``HOME=<empty folder> .ci/run`` in a clean clone of e1de912, with ``build``
linked to an empty scratch folder, ended with exit status 0 after 3,901 s
(65 minutes), with sign-off run 22 running beside it on 6 threads. Its
layout came out byte for byte as the build of run 22 (8_hold_eco.def
e5b846c4, 8_hold_eco.odb 3d1f0773). CI at 812ad36 (trial d) had stopped
after 3,511 s at ``neighbour-check``, on the three ``tcp_`` inputs above.
