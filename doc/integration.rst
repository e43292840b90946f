Wels-RTE integration notes
==========================

This document tells you what the top level must provide to place, feed,
clock and time Wels-RTE. The ports and registers are in the Wels-RTE
interface document.

Outline and pins
----------------

The block is a rectangle of 307.80 x 205.20 um (core 303.48 x 200.88 um).
Pins are on M4 and M5, each interface on its own edge:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``fc_`` (FC core)
   * - east
     - ``tcp_`` (TCP engine)
   * - south
     - ``fs_``, write channels in the west half, read channels in the east
       half
   * - north
     - ``cfg_``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``core_rst_n``, ``reg_rst_n``, ``reg_clk``, and ``core_clk`` at the
       centre

Signals use M1 to M7. M8 and M9 are free for the top's power straps, which
the block expects at a 50 um pitch for each rail.

Power
-----

The block's grid runs M1 and M2 rails, M5 straps over the macros, M6 and M7
straps, and M8 and M9 bundles of four 1.8 um straps every 50 um for each rail.
The bundles are centred at x = 16.36 + 50k um (VSS) and 41.36 + 50k um (VDD)
on M9, and at y = 14.0 + 50k um (VSS) and 39.0 + 50k um (VDD) on M8, in die
coordinates. The block expects one 16 um pad a rail every 50 um on a staggered
grid, each pad centred on the crossing of its own rail's bundles, so VSS pads
at (16.36 + 50i, 14.0 + 50j) um and VDD pads at (41.36 + 50i, 39.0 + 50j) um.
The sign-off configuration feeds each rail at three points along each of the
four M9 straps under every pad. Static IR drop is held to 2% of the supply in
the block. The top's own drop adds to it, so the chip's budget must leave the
block that share. Each macro is taken at 2.5 mW.

Clocks
------

``core_clk`` (690 ps) and ``reg_clk`` (4 ns) are asynchronous. The core
clock tree reaches every flop and macro clock pin at most 380 ps after the
pin at the slow corner, with at most 60 ps of skew, and aims at a mean of 350
to 370 ps. Both neighbors time flop to flop against a tree balanced to 380 ps,
so the top should balance its own flops at the block's edge to that arrival.
The port budgets of the block count from its mean clock arrival.

The tree does not reach that aim yet. In run 10 the port registers are
clocked at 312.8 to 330.2 ps at SS (mean 321.5 ps) and at 191.2 to 210.0 ps at
FF, so a neighbor that assumes 380 ps at SS loses up to 67 ps of hold margin
on the block's outputs and gains as much setup on them. Time the top with the
block's Liberty views, which carry the real arrivals, rather than with the
380 ps assumption.

In scan shift both clocks come from the tester at 5 ns, in phase.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - input and output budget (func)
   * - ``tcp_``
     - 280 ps
   * - ``fc_``
     - 345 ps
   * - ``fs_``
     - 310 ps
   * - ``cfg_``
     - 1.6 ns on ``reg_clk``
   * - all ports in shift
     - 2.0 ns

The block assumes a BUFx4 driver on each input and a 4 fF load on each
output.

Resets
------

Each reset is active low and asserts asynchronously. ``reg_rst_n`` must be
low when ``core_rst_n`` is released at power-up. The frame store's AXI
ARESETn must be ``core_rst_n``, since the block expects no response to a
transaction from before a core reset.

Test
----

``test_mode`` takes each reset past its synchronizer. ``scan_en`` shifts 16
chains from ``scan_in[k]`` to ``scan_out[k]``, inverting, because the scan
flops have only an inverted output.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, a Liberty timing view and a
SPEF for each corner (slow, typical, fast), the netlist and both SDC files
into ``build/views``. Each corner's timing view is written in a session of
its own and from constraints without the driving cell, so that the port's
driver is not counted into the block's arcs. The fakerams ship no GDS, so the
merged GDS holds their abstracts only.
