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

Records
-------

.. toctree::

   01_first_synthesis
   02_first_layout
   03_timing_fixes
