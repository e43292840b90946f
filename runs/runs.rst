Wels-RTE runs
=============

Each row is one run of synthesis or of the layout flow on the full design.
Setup slack is at SS with 5% OCV and 20 ps uncertainty, hold at FF. Slack
before routing is on estimated wires, after routing on the flow's own
extraction; sign-off extracts again. Area is the share of the core that
cells, taps and macros fill.

.. list-table::
   :header-rows: 1

   * - run
     - netlist from
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 01 first synthesis
     - cfeec65
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 81,871 cells, 36,884 um2
   * - 02 first layout
     - trial RTL before cfeec65
     - ECO on the routed design
     - -19.6
     - -1,331
     - +9.2
     - 83 edges at global route
     - 0
     - 68.0%
   * - 03 layout of the committed RTL
     - cfeec65
     - clock tree
     - -77.7
     - -8,348
     - +10.1
     - not routed
     - not routed
     - 66.5%
   * - 04 layout after the timing fixes
     - 265dd70
     - detailed route
     - +3.8
     - 0
     - +7.4
     - 72 edges at global route
     - 0
     - 68.2%
   * - 05 port buffers, slew margins, ECO stage
     - 265dd70
     - ECO on the routed design
     - +0.4
     - 0
     - +12.4
     - 84 edges at global route
     - 0
     - 68.5%
   * - 06 power grid bundles
     - ca0d089
     - ECO on the routed design
     - +3.5
     - 0
     - +11.7
     - 80 edges at global route
     - 0
     - 68.7%
   * - 07 second ack compare, M5 pitch, tree target
     - 7a24a56
     - ECO on the routed design
     - +16.2
     - 0
     - +13.5
     - 73 edges at global route
     - 0
     - 69.0%
   * - 08 scan enable tree repaired in the ECO
     - 7a24a56
     - ECO on the routed design
     - +16.2
     - 0
     - +12.2
     - 73 edges at global route
     - 0
     - 69.0%
   * - 09 M7 straps within the deck's width
     - 7a24a56
     - ECO on the routed design
     - +15.4
     - 0
     - +12.7
     - 68 edges at global route
     - 0
     - 69.0%
   * - 10 port buffers restored in the ECO
     - 7a24a56
     - ECO on the routed design
     - +8.3
     - 0
     - +12.7
     - 68 edges at global route
     - 0
     - 69.0%
   * - 11 tree delayed to the top's arrival, port registers padded in the ECO (trial e1)
     - 7a24a56
     - ECO on the routed design
     - +9.6
     - 0
     - +10.7
     - 73 edges at global route
     - 0
     - 69.8%
   * - 12 lower ceiling, ECO to a mean (trial e2)
     - 7a24a56
     - ECO on the routed design
     - +13.2
     - 0
     - +12.3
     - 70 edges at global route
     - 0
     - 69.7%
   * - 13 final layout: repair against the neighbours' launch, ECO pads by clock net
     - 7a24a56 (flow at 29b916a)
     - ECO on the routed design
     - +7.9 (+12.5 at sign-off)
     - 0
     - +10.7 (+10.5 at sign-off)
     - 46 edges at global route
     - 0
     - 69.7%
   * - 14 release 1.1: ECO on run 13 from the neighbours' launch (trial K)
     - 7a24a56 (flow at b4863f6)
     - second ECO on the routed design
     - +8.0 (+12.6 at sign-off); +2.0 from the neighbours' launch
     - 0
     - +10.7 (+10.5 at sign-off)
     - n/a (incremental routes)
     - 0
     - 69.7%
   * - 15 release 1.2: tree with its delay at the root, routing and ECO on run 14's logic and placement (trial ek)
     - 7a24a56 (flow at 51e80be)
     - ECO on the routed design
     - +11.0 (+13.3 at sign-off); +5.9 from the neighbours' launch
     - 0
     - +11.1 (+8.6 at sign-off)
     - 49 edges at global route
     - 0
     - 68.6%
   * - 16 release 1.2: hold ECO on sign-off's parasitics of run 15
     - 7a24a56 (flow at 78e55fe)
     - second ECO on the routed design
     - +11.1 (+13.3 at sign-off); +7.6 from the neighbours' launch
     - 0
     - +12.0 (+12.0 at sign-off)
     - n/a (incremental routes)
     - 0
     - 68.7%

   * - 17 release 1.3: the 1.5 GHz grade by one straight flow (trial r)
     - 7a24a56 (flow at e98f83b, pin file at 729b364)
     - second ECO on the routed design
     - +20.0 (+36.3 at sign-off); +2.6 from the neighbours' launch (+3.1
       on sign-off's parasitics)
     - 0
     - +2.4 (+2.2 at sign-off)
     - 206 edges at global route
     - 0
     - 69.4%
   * - 18 release 1.3: ECO stages with whole-leaf delays, scan-enable trees
       and input hold pads (trial z4, clean build of sign-off run 17)
     - 7a24a56 (flow at 1e69efa)
     - second ECO on the routed design
     - +17.9 (+36.0 at sign-off); +6.6 from the neighbours' launch (+7.6
       on sign-off's parasitics)
     - 0
     - +12.1 (+11.9 at sign-off)
     - 206 edges at global route (run 17's)
     - 0
     - 69.3%
   * - 19 release 1.4: the repaired RTL by release 1.3's flow, with the
       hold ECO's new input pads (trial e, build of sign-off run 22)
     - ef27c76 (flow at e1de912)
     - second ECO on the routed design
     - +2.1 (+21.9 at sign-off); +5.4 from the neighbours' launch on
       sign-off's parasitics
     - 0
     - +11.6 (+12.0 at sign-off)
     - 152 edges at global route
     - 0
     - 72.7%

Records
-------

.. toctree::

   01_first_synthesis
   02_first_layout
   03_timing_fixes
   04_grid_and_tree
   05_signoff_run3
   06_clock_at_top_arrival
   07_signoff_run7
   08_release
   09_neighbour_launch_cause
   10_release_1_1_eco
   11_signoff_run9
   12_release_1_2_tree
   13_signoff_run12
   14_release_1_2_hold_eco
   15_signoff_run13
   16_release_1_3_grade
   17_signoff_run15
   18_release_1_3_eco_stages
   19_signoff_run17
   20_views_joint_inputs
   21_signoff_run19
   22_release_1_4_layout
   23_signoff_run21
