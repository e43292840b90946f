Wels-RTE releases
=================

Release 1.4
-----------

Release 1.4 of Wels-RTE is the commit that gave this section its sign-off
run 22; its design files are those of commit e1de912, whose build sign-off
run 22 judged. It carries the 1.5 GHz grade of the RTL with two repairs,
laid out by release 1.3's straight flow from its own synthesis at 666 ps,
with release 1.2's floorplan, macro placement, pins and power grid. Its
configuration is ``signoff/wels_rte.toml``, with the same locked limits and
goals as release 1.3 and a frozen table that holds ports, pins, pin order
and outline to release 1.3's routed layout. Release 1.3's layout, rebuilt at
commit 03536a2 byte for byte, gave the reference in ``reference/release_1_3``
(*Wels-RTE runs*, Layout run 19). This tree builds release 1.4 alone; the
sections below for releases 1.0 to 1.3 describe those releases as they were
built, and their configurations, layout stages and make targets are at
commit 03536a2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - sign-off run 21
     - 812ad36 (layout run 19, trial d)
     - ``signoff run signoff/wels_rte.toml -j 6 --record`` on a working
       build
     - stopped after 19 checks had passed: hold at FF +8.6 ps against the
       goal of +10.5 ps, and the own neighbour check at +3.0 ps on the
       ``tcp_`` inputs
   * - sign-off run 22
     - e1de912 (layout run 19, trial e)
     - ``signoff run signoff/wels_rte.toml -j 6 --record`` on the build of
       ``make layout finish views``
     - SIGNOFF FAIL: 28 checks passed, and the goals check failed on
       power alone (155.48 mW against 154.8 mW); every own check passed

The release commit differs from e1de912 in documents, run records, the
committed pictures, the cell-list report and the recorded figures only. The
runs are recorded in *Wels-RTE runs*: layout run 19 (the trials of the
repaired RTL and of the ECO stages) and sign-off runs 21 and 22.

What changed
~~~~~~~~~~~~

- ``rtl/cfg_core.v``: after its reset the core answers an offer that it
  sees up without loading it, asks for its copy only once the handshake has
  been idle for three cycles, and loads only the offer that follows.
- ``rtl/resend_builder.v``: 32 frames and 96 read beats from the check to
  the last read beat, and the next descriptor taken in the cycle that the
  check decides, one every three cycles. The frame being read and the next
  frame to issue keep their size, end and sequence number in flops chosen
  one frame ahead. ``rtl/credit_return.v`` and ``rtl/wels_rte.v`` widen the
  busy slots to 32.
- The reset bench (``tb/wels_rte_reset_tb.sv``) runs cases A and B and both
  resets at their minimum lengths from random start states, and fails on
  the configuration copy before its repair. The directed bench adds
  ``seq_hold`` and ``busy_credit``. Both benches share their ports, frame
  store model and frame source.
- The tree ECO splits late leaf buffers of 12 loads or more, judges a clock
  gate by the latest sink below the buffer that drives it, and trims the
  root chain while a sink lies over the cap. Both ECO stages unlock only the
  cells they locked, so the tap cells stay where the floorplan put them.
- The hold ECO pads each input path under 14.5 ps of hold at FF at the pin
  nearest the register, and with the slowest BUFx2, that keeps 8 ps of setup
  at SS on every path through the pad.
- ``make ci`` builds and checks release 1.4's layout and runs the early
  sign-off on its configuration. Releases 1.0 to 1.3, their configurations
  and the ECO stages that release 1.4 does not run left the build.

Closed in release 1.4
~~~~~~~~~~~~~~~~~~~~~

- The configuration copy after a core reset, or at power-up: the reset
  bench's five runs pass, and its three runs on the copy before the repair
  fail.
- The resend rate with 4-beat frames: 0.9921 beats a cycle at 30 and at
  60 cycles of read latency (0.7587 and 0.4448 before), the lowest of the
  workload's three resend phases.
- CI gates release 1.4's layout, through the hold ECO, and its early
  sign-off reads release 1.4's configuration.

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

Release 1.4 is not signed off. ``signoff/pending`` lists two rows:

- ``wels_rte:goals:power_mw``: 155.48 mW at TT on the workload, 0.68 mW over
  the release's own goal of 154.8 mW (release 1.2's energy a cycle at
  666 ps). The clock tree draws 17.5 mW, 1.1 mW more than release 1.3's,
  with 2,679 clock gates on ``core_clk`` against 2,199. No power recovery has
  been tried on the routed layout.
- ``ci:minutes``: ``make ci`` took 65 minutes on 8 threads from a clean
  clone, over the 30-minute aim, since it runs the product's whole flow at
  full size.

Not misses but still open:

- The macros' power by their Liberty, 4.17 mW each at 666 ps, which the
  sign-off command adds to the specification's 2.5 mW each; the IR drop
  analysis takes the 2.5 mW (*Wels-RTE integration notes*, Release 1.3).
- The ``fc_`` inputs keep 5.4 ps from the neighbours' launch at SS, 0.4 ps
  over the release's target, and the earliest port register clocks 0.2 ps
  inside its window.

Release 1.3
-----------

Release 1.3 of Wels-RTE is the commit that gave this section its sign-off
runs 19 and 20; its design files are those of commit 74fd9d0, which sign-off
run 19 built from a clean checkout. The layout is layout run 18's, which
sign-off run 17 first built from commit 1e69efa and run 19 rebuilt byte for
byte; 74fd9d0 changes only how the hand-off timing models are written and
checked. It carries
the 1.5 GHz grade (*Wels-RTE specification*, The 1.5 GHz grade): release
1.2's RTL at a core period of 666 ps at SS, laid out by one straight flow
from its own synthesis, with release 1.2's floorplan, macro placement, pins
and power grid. Its configuration is ``signoff/wels_rte_1_3.toml``, with the
same locked limits, the period, setup, hold, power and skew as goals, and a
frozen table that holds ports, pins, pin order and outline to release 1.2's
routed layout. A layout closed at 666 ps also serves the 1.45 GHz grade, so
release 1.3 takes release 1.2's place at the top.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - sign-off run 16
     - flow at e98f83b (layout run 17)
     - ``signoff run signoff/wels_rte_1_3.toml -j 8`` on a working build
     - SIGNOFF FAIL: electrical (scan-enable slew), power (155.52 mW) and
       hold at FF (+2.2 ps); the record
   * - sign-off run 17
     - 1e69efa
     - ``make signoff RELEASE=1.3 SIGNOFF_ARGS="-j 8 --record"`` from a
       clean checkout
     - SIGNOFF PASS, 29 checks passed (layout run 18); every own check
       passed but ``views-check`` on the shift views
   * - sign-off run 18
     - 1e69efa
     - ``signoff run signoff/wels_rte_1_3.toml -j 8 --release`` on sign-off
       run 17's build
     - SIGNOFF PASS with the release bars: 30 checks passed, none of
       the command's items open, every recorded figure within 2% of
       ``runs/signoff.csv``
   * - sign-off run 19
     - 74fd9d0
     - ``make signoff RELEASE=1.3 SIGNOFF_ARGS="-j 8 --record"`` from a
       clean checkout
     - SIGNOFF PASS, 29 checks passed (layout run 18 rebuilt byte for
       byte); every own check passed, the make call exited 0
   * - sign-off run 20
     - 74fd9d0
     - ``signoff run signoff/wels_rte_1_3.toml -j 8 --release`` on sign-off
       run 19's build
     - SIGNOFF PASS with the release bars: 30 checks passed, none of
       the command's items open, every recorded figure within 2% of
       ``runs/signoff.csv``

Commit 74fd9d0 differs from 1e69efa in documents, run records, the
committed pictures and cell-list report, the recorded figures, the
cell-list report's count of the tree's leaf buffers and the scan shift
simulation's chain list (both own checks, which sign-off run 19 ran), and
the timer settings of the views. The release commit differs from 74fd9d0 in
documents and run records only; sign-off run 19 recorded the same figures
as run 17, so ``runs/signoff.csv`` is unchanged. The runs
are recorded in *Wels-RTE runs*: layout run 17 (the measurement at 666 ps,
the plan and the flow's trials), sign-off run 16, layout run 18 (the ECO
stages' trials), sign-off runs 17 and 18, the view check of the shift model,
and sign-off runs 19 and 20.

What changed
~~~~~~~~~~~~

- Synthesis reads ``constraints/func_1_3.sdc`` (666 ps); the RTL is release
  1.2's, and release 1.2's synthesis is unchanged.
- The floorplan reads release 1.2's pins from ``flow/pins_1_2.tcl``; the
  transmit merge's port registers and their logic are placed in a region by
  the ``tcp_tx`` pins; the repair may swap pins and rebuild cones, at a
  higher effort.
- The tree is built on release 1.3's own placement (``TREE_IN``), with its
  delay at the root as in release 1.2.
- ``flow/tree_eco.tcl`` delays whole leaves of port registers (121 leaves
  changed, 39 registers on a clock buffer of their own, against 732 in
  layout run 17), pads the SRAM clock pins more than 50 ps before the latest
  sink, and repairs the trees below ``scan_en`` and ``test_mode`` with
  release 1.0's procedure, now in ``flow/eco_procs.tcl``.
- ``flow/hold_eco.tcl`` slows the clock cells above port registers under
  355 ps on the sign-off command's parasitics, holds the registers of its
  own clock buffers to 10 ps more hold uncertainty, and pads the input paths
  that its repair leaves under 14.5 ps of hold at FF where setup at SS
  spares 30 ps.
- The clock and neighbour checks read the sign-off command's parasitics of
  the final layout; ``make views-drop-in`` holds release 1.3's abstract to
  release 1.2's; the directed bench runs with every release's sign-off.
- The timing models and the view check time the inputs of a gate one by
  one, as the sign-off timer does (commit 74fd9d0; *Wels-RTE runs*, View
  check of the shift model). Release 1.2's models, written again so, give
  the same view check figures.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The period: 666 ps with +36.0 ps of setup at SS (sign-off runs 17 and 19).
- Hold at FF +11.9 ps in both modes, against +2.2 ps in layout run 17.
- The port registers at 354.4 to 376.0 ps (mean 362.3 ps), every sink by
  376.0 ps, skew 46.5 ps, and every interface at least +7.6 ps from the
  neighbours' launch, on the sign-off command's parasitics.
- Power at TT on the workload 154.17 mW against the goal of 154.8 mW
  (release 1.2's energy a cycle at 666 ps), with 165 clock pads in place of
  895.
- The slew on the scan-enable trees (electrical passes).
- The mutants that survived release 1.2's bench: 94, 99, 100 and 104 are
  caught by the directed bench; mutant 4 is caught by the scoreboard's unit
  bench only (*Wels-RTE verification plan*, Mutation check).
- The view check of the shift models, which failed in sign-off run 17's make
  call on the hold of ``cfg_addr[2]`` (the model 5.75 ps more pessimistic at
  SS): every own check passed in sign-off run 19's make call, the views'
  within 0.90 ps.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. Not misses but still open:

- The macros' power by their Liberty, 4.17 mW each at 666 ps, which the
  sign-off command adds to the specification's 2.5 mW each; the IR drop
  analysis takes the 2.5 mW (*Wels-RTE integration notes*, Release 1.3).

Release 1.2
-----------

Release 1.2 of Wels-RTE is the commit that added this section; its design
files are those of commit 78e55fe, which sign-off run 13 built. It is release
1.1's logic and placement with a new clock tree, new routing and two
engineering change stages of its own (layout runs 15 and 16): the delay that
brings the registers to the neighbours' 380 ps arrival is carried by one
chain of three buffers at the tree's root, in place of release 1.1's 2,177
delay buffers low in the tree, and hold is repaired on the global routes, on
the routed wires, and last on the sign-off command's own parasitics, each
time only where an end misses. Its RTL, synthesis, floorplan, pins, power
grid and placement are release 1.1's, and the frozen check holds its ports,
logic, pins, pin order and outline against release 1.1's routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - sign-off run 12
     - 621b86a
     - ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean checkout
     - SIGNOFF OPEN: hold at FF +8.6 ps against the release's +10.5 ps, and
       one port register 0.5 ps early (layout run 15)
   * - sign-off run 13
     - 78e55fe
     - ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean checkout
     - SIGNOFF PASS, every own check passed, nothing pending (layout run 16)
   * - sign-off run 14
     - 78e55fe
     - ``signoff run signoff/wels_rte_1_2.toml -j 8 --release`` on sign-off
       run 13's build
     - SIGNOFF PASS with the release bars: 30 checks passed, nothing open,
       every recorded figure within 2% of ``runs/signoff.csv``

The release commit differs from 78e55fe in documents, run records and the
committed pictures and cell-list report only. The runs are recorded in
*Wels-RTE runs*: layout run 15 (the measurement of release 1.1, the plan and
every trial of the tree), sign-off run 12, layout run 16 (the hold ECO) and
sign-off runs 13 and 14.

What changed
~~~~~~~~~~~~

- ``flow/tree.tcl`` (``4_tree``) starts from release 1.1's routed database,
  takes out its trees and hold buffers, builds the register tree with its
  skew bounded to 30 ps, hangs the SRAM clock pins on it, and delays the
  whole tree by a chain of three buffers at the root.
- The global and detailed routing of release 1.0 run again on it
  (``5_tree_grt``, ``6_tree_route``), with hold repaired only where an end
  misses and no cone of logic rebuilt.
- ``flow/tree_eco.tcl`` (``7_tree_eco``) reads the routed wires, places the
  port registers and the SRAM pins inside their windows with buffers of
  their own, clocks near-missing capture registers later by their leaves,
  repairs hold with margins for the paths that sign-off's extraction reads
  shorter, and takes out the hold buffers that the routed wires no longer
  need.
- ``flow/hold_eco.tcl`` (``8_hold_eco``) reads the sign-off command's
  parasitics of ``7_tree_eco`` (its parasitics step, run by make), on which
  the flow's timer gives sign-off's slack, gives the one port register under
  353 ps a clock buffer, repairs setup on the two ``tcp_`` inputs under 7 ps
  there, and pads the 165 or so ends under 12 ps of hold at FF (183 hold
  buffers), keeping 13.5 ps of setup.
- The own checks hold the port registers to 353 to 377 ps, the
  neighbours' ports to 5 ps of slack, and the final netlist to at most
  1,088 delay buffers and 5,559 hold buffers; ``make views-drop-in`` holds
  the LEF abstract to release 1.1's; ``make power-split`` and
  ``make hold-split`` measure a layout on a sign-off run.
- ``make`` builds release 1.2. ``make signoff RELEASE=1.1`` and
  ``RELEASE=1.0`` build the earlier releases, whose databases are byte for
  byte those of their releases.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- The clock tree's power: 15.3 mW against release 1.1's 22.2 mW, and the
  block's 149.4 mW against 156.5 mW at TT on the workload (sign-off run 13).
- The delay buffers in the tree: 260 against 2,177; the hold buffers: 5,524
  against 11,119; placed cells 105,915 against 113,180 by sign-off's count.
- Hold at FF +12.0 ps in both modes against release 1.1's +10.5 ps, and
  setup +13.3 ps (func, SS) against +12.6 ps (sign-off run 13).
- The thin margins of release 1.1: the earliest port register now clocks
  at 353.7 ps (against 351.0 ps), the neighbours' inputs keep at least
  +7.6 ps from their launch (against +2.0 ps), the frame store's outputs
  +12.4 ps of hold at FF against a neighbour capture (against +5.5 ps), and
  every sink is at most 375.8 ps at SS on the flow's extraction (against
  375.9 ps over the flow's own cap).

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

Nothing is pending. Weaknesses, each in the README with its reason: the own
clock and neighbour checks read the flow's extraction, which reads the
tree's long wires faster than sign-off's, and the hold ECO's own new nets
are timed unextracted until sign-off reads them; the ``tcp_`` inputs keep
+7.6 ps from the neighbours' launch on the flow's extraction and +5.6 ps on
sign-off's parasitics of the layout before the hold ECO; mutant 4 survives
the block's bench, and control mutants 99, 100 and 104 are not analysed;
timing and power that touch the SRAMs rest on typical-only views and the
stated 2.5 mW a macro.

Release 1.1
-----------

Release 1.1 of Wels-RTE is commit 817eafb, which added this section. It is
release 1.0's routed layout (layout run 13) with one engineering change on it
(layout run 14): the inputs from the FC core, the TCP engine and the frame
store now meet the specification's budgets timed from the neighbours' flops
at 380 ps, as *Wels-RTE integration notes*, Port budgets, gives them, and
release 1.0's request for tighter budgets on ``tcp_tx_new_ok`` and
``fs_awready`` is withdrawn. Its RTL, constraints and flow up to release
1.0's layout are release 1.0's; ``make`` rebuilt that layout byte for byte
(``7_eco.def`` and ``7_eco.odb`` have the sha256 of release 1.0's build).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - sign-off run 9
     - b4863f6
     - ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean checkout
     - SIGNOFF PASS, own checks passed
   * - sign-off run 10
     - b4863f6
     - ``signoff run signoff/wels_rte_eco.toml -j 8 --release`` on sign-off
       run 9's build
     - SIGNOFF PASS with the release bars, nothing open, record within 2%

The release commit differs from b4863f6 in documents, run records and the
committed pictures and cell-list report only. The runs are recorded in
``runs/09_neighbour_launch_cause.rst`` (what each miss of release 1.0 was
made of), ``runs/10_release_1_1_eco.rst`` (every trial of the change) and
``runs/11_signoff_run9.rst``.

What changed
~~~~~~~~~~~~

- A stage after release 1.0's ECO (``flow/eco_neighbour.tcl``, database
  ``8_eco``) clocks 6 near-missing capture registers later with a pad of
  their own and gives 20 pads of release 1.0 a slower threshold, each
  register staying inside the port registers' window, repairs the inputs
  from the neighbours' launch in two rounds on the routed wires with the
  logic kept, and pads 9 input paths for hold at FF. The frozen check
  counts 113 cells added, 70 resized, 12 moved and none removed, and 396
  nets routed again; ports, pin shapes and order and the outline are
  release 1.0's, and the LEF abstract is byte for byte release 1.0's.
- ``make neighbour-check`` times every ``fc_``, ``tcp_`` and ``fs_`` port
  from and to the neighbours' flops at SS and FF, and is one of the own
  checks; on release 1.0's layout it fails.
- The scoreboard's unit bench, the one bench that catches mutant 4, runs in
  ``make ci`` and in the own checks.
- The sign-off configuration is split into a shared part, release 1.0's
  top (``signoff/wels_rte.toml``) and release 1.1's
  (``signoff/wels_rte_eco.toml``, name ``wels_rte-eco``), which adds the
  frozen table against release 1.0's layout and the change's goals: setup
  and hold no smaller than release 1.0's, at most 500 cells added and
  1,000 nets routed again. The GDS and the picture of the flow are named for
  their last stage (``8_eco.gds``, ``7_eco.gds``).
- ``make`` builds release 1.1. ``make signoff RELEASE=1.0`` builds release
  1.0's layout, its views into ``build/views_1.0`` and its own checks, and
  runs release 1.0's configuration. From a clean checkout of 3c6f7f5 it
  rebuilt release 1.0's ``7_eco.def`` and ``7_eco.odb`` byte for byte,
  passed every own check of release 1.0 and gave SIGNOFF PASS, record
  within 2% (sign-off run 11, ``runs/11_signoff_run9.rst``).

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` builds them from ``8_eco.odb`` into ``build/views``
(*Wels-RTE integration notes*, Views). Sign-off run 9's ``make signoff``
built them and ran the view checks on them, which passed: 2,144 func and
2,176 shift port slacks within 0.88 ps of the flat block at every corner,
and the abstract against the GDS on all 1,136 signal pins and both supply
pins. Sizes are as in release 1.0: GDS 200.4 MB, LEF 0.2 MB (unchanged),
timing netlist 23.1 MB, LVS netlist 58.5 MB, Liberty 2.9 to 3.0 MB each,
SPEF 179.1 MB each, SDC 5.3 and 3.9 kB. The cell-list report of the final
netlist is ``runs/cell_list_run14.txt``: none of 113,180 logic instances off
the approved list, 7.6% SLVT.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- The inputs from the neighbours' launch (design review C1): worst setup
  slack at SS on the flow's extraction went from -12.1 to +2.0 ps
  (``tcp_``), from -3.3 to +5.4 ps (``fs_``) and stayed +2.2 ps (``fc_``).
- The scoreboard's unit bench is no longer run by hand.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. Weaknesses, each in the README
with its reason:

- The inputs from the neighbours' launch are met with 2.0 ps (``tcp_``) and
  2.2 ps (``fc_``) to spare on the flow's extraction, which sign-off does not
  time; the frame store's outputs meet hold against a neighbour capture at
  241 ps at FF with 5.5 ps.
- One port register reads 375.9 ps at SS on the routed wires, over the
  flow's own 375 ps cap and inside the specification's 380 ps.
- The worst shift-mode path at SS lost 1.4 ps (+276.0 ps), because the
  register nearest the mean arrival, which the budgets count from, changed.
- Mutant 4 still survives the block's bench; only the unit bench catches it.
- Timing and power that touch the SRAMs rest on typical-only views and the
  stated 2.5 mW a macro.

Release 1.0
-----------

Release 1.0 of Wels-RTE is commit 35067e3, which added this document. Its
RTL is that of the RTL freeze (commit 7a24a56), and its layout is layout run 13,
which ``make signoff`` rebuilds from a clean checkout, since the flow runs
at a pinned thread count and gives the same database each time.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - sign-off run 7
     - 29b916a
     - ``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a clean checkout
     - SIGNOFF PASS, own checks passed
   * - sign-off run 8
     - 35067e3 (release 1.0)
     - ``make signoff`` from a clean checkout, then ``signoff run
       signoff/wels_rte.toml -j 8 --release`` on that build
     - SIGNOFF PASS with the release bars, nothing open, record within 2%

The command takes ``--release`` and ``--record`` only in separate runs, so
the release's ``make signoff`` stopped at the command after rebuilding the
layout (byte for byte equal to run 13's) and passing the own checks, and
the release run followed on the same build (``runs/08_release.rst``).

The release commit differs from 29b916a in documents, run records, the
committed pictures and the cell-list report, and in one shared procedure of
the flow scripts that moved to the setup file, so both runs build the same
netlist and layout. Every figure in the README's table names the run that
gave it, sign-off run 7 or layout run 13.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views from the final routed database into
``build/views``. *Wels-RTE integration notes*, Views, says how each is made
and what is checked on it. The views of sign-off run 7's build:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - routed GDS
     - ``wels_rte.gds``
     - 200.4 MB
   * - LEF abstract
     - ``wels_rte.lef``
     - 0.2 MB
   * - netlist for timing
     - ``wels_rte.v``
     - 23.1 MB
   * - netlist with physical cells, for LVS
     - ``wels_rte_lvs.v``
     - 58.5 MB
   * - Liberty, func and shift at SS, TT and FF
     - ``wels_rte_{func,shift}_{ss,tt,ff}.lib``
     - 2.9 to 3.0 MB each
   * - SPEF at SS, TT and FF
     - ``wels_rte_{ss,tt,ff}.spef``
     - 179.1 MB each
   * - SDC of each mode
     - ``wels_rte_func.sdc``, ``wels_rte_shift.sdc``
     - 5.3 and 3.9 kB

The cell-list report of the final netlist is ``runs/cell_list_run13.txt``:
no instance off the approved list, 7.6% SLVT.

Closed
~~~~~~

- Every check of the sign-off command on the final layout, in one whole
  run from a clean checkout, and the project's own checks in the same make
  call.
- The core clock tree at the top's arrival: every port register at 350.9 to
  375.4 ps at SS (mean 365.1 ps), every sink at most 375.4 ps, skew 44.5 ps,
  in both modes.
- Mutants 12, 26 and 27, which survived earlier runs, are caught by the
  full-scoreboard phases of the losses run.
- The shift mode's hold cut from ``reg_clk`` to ``core_clk`` covers the
  216 synchronizer and held-copy pins alone, so the lockup latch's path is
  timed for hold.

Open
~~~~

Nothing is listed in ``signoff/pending``. These weaknesses are not misses
of a target; the README lists them with their reasons:

- Mutant 4 survives the block's bench. Only the scoreboard's unit bench,
  run by hand, catches it.
- Timed from the neighbors' 380 ps launch, ``tcp_tx_new_ok`` misses by
  12.1 ps and ``fs_awready`` by 3.3 ps. The integration notes give the
  budgets that the neighbors must meet instead.
- The port registers' lower bound is met with 0.9 ps to spare.
- Timing and power that touch the SRAMs rest on typical-only views and the
  stated 2.5 mW a macro.
- ``make views-check`` joined the own checks after the release commit, so
  neither sign-off make call ran it. Run by hand on sign-off run 7's views,
  it passed (*Wels-RTE integration notes*, Views).
