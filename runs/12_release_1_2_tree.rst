Layout run 15: release 1.2's clock tree, on release 1.1's placement
===================================================================

Release 1.1 (layout run 14, sign-off runs 9 and 10) is signed off, and it is
an expensive block to run. This record holds the measurement of release
1.1's power and hold buffers that the new tree was planned from, what each
change was expected to save, the trials of the clock-tree and ECO stages,
and the result (layout run 15). The RTL, synthesis, floorplan, pins and
power grid are release 1.1's. The trials up to f4 started from
``3_place.odb`` (sha256 575baf27..., the placement of releases 1.0 and 1.1
before their repairs); the frozen check then showed that only release 1.1's
routed database keeps its logic, and the final layout starts there
(section Release 1.1's logic). The clock tree, routing and ECO stages are
new (``flow/tree.tcl``, ``flow/route.tcl`` with the release's stage names,
``flow/tree_eco.tcl``).

Measurement of release 1.1
--------------------------

``scripts/power_split.tcl`` splits the power of a layout at TT by what each
cell does, on the workload's activity: the activity file that sign-off run 9
simulated for release 1.1's final netlist. Buffers and inverters take the
activity that the timer propagates from their drivers, because a new layout
gives their names to other cells. A cell is in the clock tree if a clock
leaves it, as the sign-off command groups it; the switching power of each
tree net is split by capacitance into its wire, the clock pins of registers
and SRAMs on it (sink pins), and the inputs of the tree's own buffers and
gates (tree pins).

On release 1.1's ``8_eco.def`` with sign-off run 9's TT parasitics the script
gives the command's own split to the 0.01 mW: clock tree 22.19 mW, registers
11.05 mW, the rest of the logic 5.80 mW.

.. list-table:: Release 1.1 at TT on the workload (``8_eco.def``, sign-off run 9's parasitics)
   :header-rows: 1

   * - part
     - cells
     - mW
   * - builder's buffers (own power)
     - 754
     - 3.52
   * - delay buffers (``clk_pad``, ``clk_late``)
     - 2,177
     - 7.15
   * - SRAM branch buffers
     - 36
     - 0.33
   * - clock gates
     - 2,230
     - 1.63
   * - tree wires (switching)
     - 
     - 2.40
   * - sink pins (switching)
     - 
     - 2.08
   * - tree pins (switching)
     - 
     - 5.08
   * - **clock tree**
     - 
     - **22.19**
   * - registers
     - 21,141
     - 11.05
   * - hold buffers
     - 11,119
     - 0.65
   * - setup repair buffers
     - 10,522
     - 1.35
   * - port buffers
     - 1,087
     - 1.12
   * - the rest of the logic
     - 64,191
     - 2.69
   * - SRAMs (Liberty; the command adds 2.5 mW each)
     - 18
     - 72.50

Leakage of the standard cells is 0.16 mW in all (SLVT 0.12, LVT 0.03, RVT
0.01 mW): threshold swaps have nothing to recover here.

``scripts/hold_split.tcl`` follows each hold buffer's chain back to the first
cell that is not a buffer and forward to the first load that is not one, on
``8_eco.def`` with sign-off run 9's FF parasitics:

.. list-table:: Release 1.1's 11,119 hold buffers by what their chains join
   :header-rows: 1

   * - from
     - to
     - buffers
   * - register
     - scan input (SI) of the next register in the chain
     - 5,827 (and 374 where the chain also feeds logic)
   * - input port
     - register D
     - 1,438 (160 more into logic, 35 more to SI or both)
   * - logic
     - register D
     - 1,342
   * - register
     - logic
     - 1,162
   * - logic
     - SRAM input
     - 647 (12 more with logic)
   * - logic
     - logic, register SI
     - 122

On the worst 3,422 register-to-register hold paths at FF, the capture clock
runs on average 24.8 ps below the point where launch and capture paths part,
4.9 ps of it in delay buffers; 949 of those paths have delay buffers there.
The derate on that part is 5%, so the delay buffers below the common point
cost those paths about 0.5 ps of hold on average, and their skew (port
registers 16 ps later than the rest) costs more where a port register
captures. The chains are padded far past the need: at the end of the chain,
the median hold slack at FF is 27.6 ps on scan inputs, 34.5 ps on D pins and
35.5 ps on SRAM and other inputs, against the 10.5 ps that the release asks.
Summed over the chains, about 5,900 of the 11,119 buffers are more than their
end's slack needed. By the stage logs, 6,929 were put in by the clock-tree
stage's repair (hold margin 15 ps on wires estimated from placement, with the
delay buffers' skew), 1,819 on the global routes, 2,099 by release 1.0's ECO
and 71 by release 1.1's.

Expected savings
----------------

Written from the measurement above. This record was written while the first
trials of the clock-tree stage ran, so these expectations are not wholly
independent of trials t1 to t4.

- Delay at the root in place of the delay buffers: 7.15 mW of the delay
  buffers' own power goes, and most of their pins' and wires' share (about
  2 mW of tree pins and wires), against a chain of a few buffers at the root
  (under 0.1 mW). Expected clock tree: about 13 to 14 mW, if the builder's
  tree stays release 1.1's.
- The builder's tree must then itself fit the port registers' window:
  release 1.1's builder spread the flops over 31 ps, with the port registers
  in its early half, so a bound on the builder's skew was expected to cost
  builder buffers (their power was not estimated beforehand).
- Hold buffers: repairing hold once on global-route wires, only where an end
  misses, and only to the margin, was expected to remove most of the ~5,900
  surplus buffers; the tree's own skew going from 30 ps with deliberate
  offsets to a balanced tree removes the port-register share. Expected: under
  half of release 1.1's 11,119.
- Power of the hold buffers themselves is small (0.65 mW), so the total power
  is expected to fall by about the clock tree's saving: from 156.5 mW to
  about 148 to 150 mW.

Trials of the clock-tree stage
------------------------------

Each trial runs ``flow/tree.tcl`` on ``3_place.odb`` and is judged at the
stage's end on wires estimated from placement: arrivals at SS without
derates (the stage's own report), hold at FF (ends under 10.5 ps and what
they lack in all, before hold repair), and the power split at TT on the
workload's activity. Release 1.1's clock-tree stage (``4_cts.def``) read
22.23 mW of clock tree the same way.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - arrivals (SS, estimate)
     - clock tree
     - result
   * - t1
     - builder skew bound 20 ps; root chain of BUFx4_SL
     - builder 335.7 to 357.6 ps (1,242 buffers); with one chain buffer,
       registers 355.7 to 377.6, port registers 360.8 to 374.0, mean 366.2;
       SRAM pins 372.9 to 387.4
     - 17.72 mW (builder's buffers 6.13)
     - The bound holds the spread to 21.9 ps, but the builder pays with
       latency (about 60 ps more) and 490 more buffers. SRAM pins over the
       cap: the ways to hang them were all late. Hold: 2,502 ends under
       10.5 ps, 34,405 ps short in all.
   * - t2
     - bound 40 ps; port registers under 358 ps padded in groups of four
     - builder 286.8 to 316.5 ps; after two chain buffers and 318 pads,
       317.1 to 381.2 ps, skew 64.1
     - not read
     - Rejected: the port registers sit in the early half of the builder's
       spread, and padding them recreates the skew.
   * - t3, t4
     - no bound; t4 also with no deliberate skew (``-may_skew 0
       -useful_skew 0``)
     - builder 276.0 to 307.1 ps (720 buffers), the same in both; port
       registers 339.7 to 359.2 after three chain buffers, latest register
       368.4
     - not read
     - The unbounded builder spreads the flops over 31 ps on its own, not by
       deliberate skew. The port registers can't reach a 360 ps mean without
       the latest register passing the cap.
   * - t5, t6
     - bound 30 ps; t6 with the chain trimmed by size and threshold
     - builder 274.3 to 298.2 ps (1,027 buffers); t6 chain BUFx4 in RVT,
       LVT, SLVT: registers 350.7 to 374.5, port registers 354.0 to 371.2,
       mean 362.5
     - t6: 15.67 mW (builder's buffers 4.46)
     - Kept. Hanging the SRAM pins after the chain moved registers by up to
       +12.6 ps (a pin hung high in the tree loads every branch below it):
       latest register 387.0 ps.
   * - t7
     - as t6 with inverters offered to the builder
     - the same tree as t6
     - not read
     - The builder takes no inverters for this clock.
   * - t9
     - as t6 with LVT tree buffers
     - builder 375.0 to 398.5 ps (1,750 buffers)
     - not read
     - Rejected: slower cells make a longer, larger tree.
   * - t10
     - as t6, SRAM pins hung before the chain, no later than the latest
       register, through a BUFx4 where they branch high
     - registers and SRAM pins 332.9 to 375.8 ps, skew 42.9 (SRAM pins
       the earliest); port registers 356.5 to 372.4, mean 364.3
     - 15.62 mW (builder's 4.45, chain 0.01, SRAM branches 0.31, gates
       1.78, wires 2.55, sink pins 2.07, tree pins 4.45)
     - Routed. Hold before repair: 2,339 ends under 10.5 ps, 28,302 ps
       short in all.

Routing of t10
--------------

The global-route stage (``5_tree_grt``) repairs hold only at ends that miss
10 ps (``-hold_missed_only``), on the global routes: 3,874 hold buffers,
against 8,748 at the same point of release 1.0's flow (6,929 from the
clock-tree stage and 1,819 on the global routes). It ends with setup at
+6.2 ps and hold at +9.1 ps at FF, and 113,787 instances. Detailed routing
gives ``6_tree_route``, on which every ECO trial below starts. Its wires put
the sinks from 330.7 to 383.2 ps and the port registers from 348.2 to
368.3 ps (mean 358.6 ps), 3 to 8 ps earlier at the port registers and up to
7 ps later at the latest leaves than the estimate of the tree stage.

Trials of the ECO stage
-----------------------

Each trial runs ``flow/tree_eco.tcl`` on ``6_tree_route.odb``, and is judged
on the flow's extraction of its routed result by ``make clock-check``,
``make neighbour-check`` and ``make cells-final``, and where noted by the
sign-off command run with ``--only`` into a folder of its own. The first
trials of the previous session are left out, because that session ended
before their results were read.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - leaf speed-up (buffers and clock gates above sinks over 371 ps),
       root chain trim, a buffer for each port register under 355 ps,
       and release 1.1's later clocking of capture registers (a 22 ps pad)
     - sinks 330.5 to 379.3 ps, port registers 354.9 to 375.6 ps (mean
       360.1 ps). ``tcp_`` inputs -3.0 ps from the neighbours' launch, 45
       ends under 5 ps; ``fs_`` outputs -0.3 ps of hold at FF against the
       neighbours' capture, which no constraint of the flow had shown. No
       capture register had 22 ps of room under 375 ps, and the chain trim
       found no room under the 376 ps sink cap. 4,464 hold buffers.
   * - b
     - the neighbours' capture at FF added to the outputs' hold
       (``constraints/neighbour_capture.sdc``); hold margin 12 to 14 ps;
       capture registers under 8 ps: leaf buffers re-thresholded, RVT flops
       to LVT, pads tried at five sizes
     - ``fs_`` output hold +14.5 ps, ``tcp_`` inputs +3.1 ps, but the mode's
       setup fell from +18.7 to +9.4 ps: the slower leaves took it from the
       paths that their registers launch.
   * - c
     - as b, with a launched path counted 10 ps less in the leaf choice
     - mode setup +18.9 ps; one end left under 5 ps (``ack_sack[60]``,
       +3.1 ps), whose data pin has three hold buffers; 5,336 hold buffers.
   * - d
     - hold buffers driving a capture register's data pin taken out where
       the pin keeps 14 ps of hold
     - none could go: the mode's input hold, which counts from the block's
       mean arrival, needs them behind the slowed leaf.
   * - e
     - hold buffers anywhere on the near-missing capture paths taken out, or
       else given the SLVT threshold
     - none out, 20 faster; ``tcp_`` inputs +6.1 ps. Every target of the
       flow met. Sign-off trial try1 on this layout: setup +25.4 ps (func,
       SS), power 149.5 mW with a clock tree of 15.3 mW, but hold +6.2 ps at
       FF on SRAM inputs, where the flow reads +13.2 ps.
   * - e6, e7
     - leaf speed-up over three levels, and with a 368 ps leaf cap
     - the latest sink 377.2 ps before routing, 379.2 ps after; not kept.
   * - h1 to h3
     - an extra late derate on clock paths in the hold repair, 1.09, 1.08
       and 1.07 in place of the mode's 1.05, to cover sign-off's slower
       reading of the tree
     - 1,179, 779 and 431 hold buffers more, and the ``tcp_`` inputs at
       +0.2, -0.3 and -0.7 ps. Rejected.
   * - k1 to k3
     - hold buffers that end a chain with over 30 ps of hold at FF taken out
       before the repair, with the derates of h1 to h3 and without
     - 238 taken out. With the derates an SRAM input ended at +8.9 ps; k3,
       without, saved 214 hold buffers and kept every other figure.
   * - m1
     - k3 and 17 ps of hold uncertainty on the SRAM clock pins for the repair
     - 5,411 hold buffers, every flow figure as e. Sign-off trial try2: hold
       at the SRAM inputs +10.7 ps or more, but +9.3 ps at
       ``check_pending[12]/SI`` and +9.8 ps at ``tcp_tx_data[18]/D``; setup
       +19.0 ps.
   * - m2, m3
     - m1 with a 1.06 clock derate, and with chain ends over 27 ps taken out
     - ``tcp_`` inputs -0.3 and -0.5 ps. Rejected.
   * - w1 to w3
     - a late derate of 1.30 and 1.50 on the clock wires alone in the hold
       repair
     - 1,700 to 3,600 hold buffers more, since about 2,000 ends sit just
       over the 14 ps margin after the repair. Rejected.
   * - f1
     - m1 with chain ends over 27 ps taken out, and a hold buffer for
       register paths that part at the tree's first level under 20 ps
     - 5,586 hold buffers, over the target, the latest sink at 380.3 ps and
       the ``tcp_`` inputs at +3.7 ps. Rejected.
   * - f2
     - m1, the hold buffers of f3, and the leaves with a sink
       over 376 ps split between two copies of their buffer
     - the copy did not help on the estimate and was taken back, but the
       leaf lost its extracted wires: the latest sink ended at 380.5 ps.
       Rejected.
   * - f3
     - m1 and a hold buffer at the data pin of the 103 register paths that
       part at the tree's first level with under 18 ps of hold at FF, where
       the pin has 40 ps of setup to spare
     - 5,514 hold buffers, every flow figure as m1. Sign-off trial try3: hold
       +9.8 ps at ``tcp_tx_data[18]/D``, whose pin the neighbours' launch
       leaves no setup to spare, and +11.7 ps at the next end.
   * - f4
     - f3, with the buffer at the first pin after the launch register where
       the data pin can't take it (105 paths)
     - kept: see Result. Sign-off trial try4: hold +11.7 ps at FF in both
       modes, setup +19.0 ps (func, SS).

The cause of the hold gap between the flow and sign-off was read from
sign-off trials try1 and try2, timed in the flow's timer with sign-off's
parasitics. Sign-off's extraction reads the long clock wires of the tree's
first levels and of the SRAM branches 15 to 30% slower than the flow's
(``clkbuf_1_0_0_core_clk``'s input 8.8 ps against 6.9 ps, an SRAM branch
17.6 ps against 13.5 ps), and cell delays alike. Paths whose launch and
capture clocks part at those levels lose up to 5.4 ps of hold (registers)
and 7.0 ps (SRAM inputs) against the flow's reading, while the mean over
the 1,249 ends under 16 ps is 0.5 ps. Giving the cut layers a resistance
before the flow's extraction changed nothing there.

Release 1.1's logic
-------------------

Sign-off trial try5 ran the frozen check on f4 against release 1.1's routed
DEF: ports, pins, pin order and outline passed, but logic failed with 7,115
changes (``u_cfg_regs.u_core.count_axi_err[10]``: its logic differs from
``u_cfg_regs.u_core._1860_.Y`` on). ``3_place.odb`` is release 1.0's netlist
before its repairs, and the setup repair on release 1.0's global routes
rebuilt 1,032 cones of logic, so no layout started there can keep release
1.1's logic, which the configuration's ``keep = ["logic", ...]`` asks.

The tree stage therefore starts from release 1.1's routed database
(``8_eco.odb``). It takes off the wires and the fill, takes out the 2,967
buffers of release 1.1's trees from each clock port and clock gate down
(their loads move to the net above) and its 11,119 hold buffers, and builds
the tree on release 1.1's logic and placement. Every setup repair of the
release then runs with ``-skip_pin_swap``, so that no cone of logic is
rebuilt; sizing, buffering and cloning remain. On the same settings as f4
this gave (the first run of the new start):

- a builder's tree of 27.5 ps, but SRAM pins hung up to 59 ps before their
  leaf, because every later way passed the latest register;
- routed sinks 313.3 to 390.5 ps, port registers 346.0 to 371.2 ps;
- 6,194 hold buffers, ``fs_`` inputs at +2.0 ps from the neighbours' launch,
  and 18 sinks over 380 ps after the ECO.

.. list-table:: Trials on release 1.1's logic and placement
   :header-rows: 1

   * - trial
     - change
     - result
   * - v1
     - SRAM pins hung up to 6 ps after the latest register
     - the routed tree came out early (ports 340.0 to 362.2 ps, mean
       350.6 ps), and the root chain, already at its slowest cells, could
       not follow: 859 port pads. An SRAM branch hung high in the tree
       through a BUFx4 drove a 37 ps wire (slew 91 ps), and the SRAM inputs
       behind it missed hold.
   * - v2, v3
     - v1 with a lower aim and ceiling; v1 with the builder's skew bound at
       25 ps
     - v2: latest sink 382.0 ps after routing; v3: SRAM pins from 288 ps,
       skew 88 ps. Rejected.
   * - v1e, v1f
     - the ECO stage adds a root chain buffer where the routed tree is early
       and trims it to fit; the leaf choice reads the latest sink below the
       leaf, pads included
     - sinks 323.7 to 377.3 ps, port registers 354.9 to 377.3 ps, but 6,398
       hold buffers, hold at an SRAM input +7.8 ps and ``tcp_`` inputs at
       +4.0 ps.
   * - x1 to x3
     - v1's tree with hold repaired only in the ECO stage; with margin 13 and
       chain ends over 26 ps taken out; as v1f
     - 6,465, 5,836 and 6,391 hold buffers. Rejected.
   * - z1 to z3
     - high SRAM ways through a BUFx8; SRAM pins up to 6, 6 and 3 ps after
       the latest register; hold margins 13, 12 and 13
     - z1 and z2: -8.9 ps of hold at an SRAM input. z3: 5,562 hold buffers,
       ``fs_`` inputs at -0.7 ps, sinks 315.6 to 375.0 ps. z3's tree kept.
   * - ea to ec
     - on z3's routed tree: hold margin 12 or 13, chain ends over 24 ps
       taken out, far paths under 19 ps, port pads from 356 ps
     - ea: 5,308 hold buffers, but ``fs_`` inputs at +0.2 ps, where the hold
       repair had spent their setup.
   * - eh, ei
     - ea with 6 ps (8 ps) of setup kept by the hold repair, and port pads
       accepted from 354 ps
     - neighbours' ports +5.9 ps, 5,317 hold buffers, but skew 60.1 ps.
   * - ej, ek
     - eh, and a buffer for an SRAM clock pin more than 57 ps before the
       latest sink (ek places it at the pin, ej at the macro's corner, where
       no size fit)
     - ek kept: see Result.
   * - el to eo
     - ek with the window's top at 375 ps, with pads accepted from 355 ps,
       or with pads from 357 and 358 ps
     - el: port registers up to 377.2 ps and ``fc_`` inputs at +1.6 ps; em
       to eo: no change, as no pad size lands those registers under the top.
   * - h14, h15
     - ek with hold margins of 14 and 15 ps (chain ends over 24 ps still
       taken out)
     - 6,212 and 6,955 hold buffers, over half of release 1.1's, and the
       mode's setup at +8.1 and +10.3 ps on the flow's extraction, against
       +11.0 ps for ek. Rejected.

Sign-off trial try6 on ek: the frozen check passed on all five items, setup
+13.3 ps (func, SS), but hold +8.6 ps at FF (``u_frame_index.s4_slot[3]/SI``,
+12.0 ps on the flow's extraction), +9.1 ps at an SRAM input and +10.4 ps at
the next register. The hold target and the count of hold buffers pull
against each other on release 1.1's netlist: each picosecond of margin
costs about 400 hold buffers and 1.5 ps of the mode's setup.

Result
------

Layout run 15 is trial ek, built by ``make`` (``4_tree`` to ``7_tree_eco``)
at eight threads from release 1.1's ``8_eco.odb``; sign-off run 12 rebuilt
it from a clean checkout with the same ``7_tree_eco.def``
(sha256 fccd56d4...). The stage logs read:

.. code-block:: text

   Took out 2967 clock tree buffers and 11119 hold buffers of release 1.1
   core_clk: 20429 clock pins, insertion 284.2 to 311.7 ps (...), mean 298.6 ps, skew 27.5 ps
   Root chain: BUFx4_ASAP7_75t_SL, BUFx4_ASAP7_75t_SL, BUFx4_ASAP7_75t_SL; registers 320.9 to 374.7 ps, port registers 348.0 to 371.1 ps, mean 362.5 ps
   grt: worst setup slack at slow 3.4 ps (u_tx_merge.tcp_tx_data[117]$_DFFE_PP_/D), total negative 0.0 ps
   ECO: routed sinks 315.6 to 378.2 ps, port registers 343.5 to 368.8 ps, mean 356.2 ps
   ECO: 246 port registers on a buffer of their own, 235 left early; sinks 315.6 to 375.0 ps, port registers 353.4 to 375.0 ps, mean 360.9 ps
   ECO: 1 SRAM clock pins on a buffer of their own; sinks 318.7 to 375.0 ps
   ECO: 690 hold buffers taken out, with over 24.0 ps of hold at FF
   ECO: 236 register paths parting at the tree's top under 19.0 ps of hold at FF padded
   tree-eco-mode: worst setup slack at slow 11.0 ps (u_hole_lookup.row_found[2]$_DFFE_PP_/D), total negative 0.0 ps
   tree-eco-mode: worst hold slack at fast 11.1 ps (u_hole_lookup.check1_entry[18]$_DFFE_PP_/SI), total negative 0.0 ps
   ECO: routed sinks 318.7 to 375.8 ps, port registers 352.5 to 375.8 ps, mean 362.2 ps

.. list-table:: The release's targets against layout run 15
   :header-rows: 1

   * - target
     - figure
     - run
     - met
   * - power at TT on the workload at most 150.5 mW
     - 149.4 mW
     - sign-off run 12
     - yes
   * - clock tree at most 16.5 mW
     - 15.3 mW
     - sign-off run 12
     - yes
   * - delay buffers at most 1,088 (half of 2,177)
     - 259
     - cell-list report, run 15
     - yes
   * - hold buffers at most 5,559 (half of 11,119)
     - 5,341
     - cell-list report, run 15
     - yes
   * - fewer placed cells than 113,180
     - 105,731
     - sign-off run 12
     - yes
   * - setup at least +12.5 ps (func, SS)
     - +13.3 ps
     - sign-off run 12
     - yes
   * - hold at least +10.5 ps (FF, both modes)
     - +8.6 ps in both modes
     - sign-off run 12
     - no, in ``signoff/pending``
   * - every other mode and corner non-negative
     - setup +124.8 ps and more, hold +19.4 ps and more
     - sign-off run 12
     - yes
   * - port registers 353 to 377 ps at SS, mean at least 360 ps
     - 352.5 to 375.8 ps, mean 362.2 ps
     - clock-tree check, run 15
     - no: one register 0.5 ps early, in ``signoff/pending``
   * - every sink at most 380 ps at SS, skew at most 60 ps
     - 375.8 ps, skew 57.0 ps (38.5 ps by sign-off's measure)
     - clock-tree check, run 15; sign-off run 12
     - yes
   * - every ``fc_``, ``tcp_``, ``fs_`` port at least +5 ps from and to the
       neighbours' flops at SS and FF
     - +5.9 ps (``tcp_`` inputs at SS), +11.6 ps (``fs_`` output hold at FF)
     - neighbour check, run 15
     - yes
   * - IR drop, SLVT share, approved list, die area, layers as locked
     - 1.00% (VDD), 1.18% (VSS); SLVT 5.9%; none off the list; 63,160.6 um2; M2 to M7
     - sign-off run 12; cell-list report, run 15
     - yes

Against the expectations: the clock tree fell from 22.2 to 15.3 mW, short of
the 13 to 14 mW expected, because the bounded builder's tree and the
SRAM branches kept their share and the ECO stage's 247 pads add 0.3 mW; the
total fell by 7.1 mW to 149.4 mW, as expected. The hold buffers fell to
5,341, just under half, not to the 5,200 or so that removing the surplus
promised, because release 1.1's logic has more short paths than its
placement before repair, and the margins that cover sign-off's reading of
the tree's long wires add about 400.

What was not done or not checked: the hold target at FF is missed by 1.9 ps
and one port register by 0.5 ps (both in ``signoff/pending``); the flow's
extraction still differs from sign-off's on the tree's long wires, and no
own check of the project reads sign-off's parasitics; the split of the tree
at the root (a second tree under the first chain buffer for the SRAMs) was
not tried.
