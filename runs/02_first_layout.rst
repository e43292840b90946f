Run 02: first layout and the frozen outline
===========================================

The first layout took the trial netlist (81,982 cells, 2,976 clock gates, an
RTL from before commit cfeec65) through every stage of ``make route`` and the
ECO stage, on 8 threads. The floorplan script sized the outline so that
standard cells (12,824.4 um2) and macros (24,730.0 um2) filled 62% of the
core. That outline is now frozen in ``flow/outline.tcl``:

.. list-table::
   :header-rows: 1

   * - item
     - width x height (um)
     - area (um2)
   * - die
     - 307.80 x 205.20
     - 63,161
   * - core
     - 303.48 x 200.88
     - 60,963

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - utilization
   * - placement
     - -311.1
     - -100,285
     - -11.4 (ideal clocks)
     - 65.9%
   * - clock tree
     - -46.8
     - -6,215
     - +10.7
     - 67.4%
   * - global route
     - -47.3
     - -3,014
     - +10.1
     - 67.9%
   * - detailed route
     - -29.5
     - -866
     - +0.4
     - 67.9%
   * - ECO
     - -19.6
     - -1,331
     - +9.2
     - 68.0%

The router left no violation. The clock tree of ``core_clk`` came to a mean
insertion of 353.1 ps at SS with 34.1 ps of skew on estimated wires, and
``reg_clk`` to 109.5 ps with 7.1 ps. The scan step built 16 chains of 1,189
or 1,190 flops with one lockup latch, and kept 14 synchronizer and reset
flops out of them.

The worst paths were the credit read's bank multiplexer and the row compare
in the frame index, the gather of the selected entry on its way to the
lookup, and the port inputs ``tcp_tx_ready`` and ``tcp_tx_new_ok`` into the
merge's clock-gate enables. Placement slack moved between -311 and -383 ps
from run to run with the scan chain order, because the stage has no timing
repair. These paths were taken up in the RTL (run 03).
