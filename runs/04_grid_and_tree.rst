Runs 05 to 07: ports, power grid and clock tree
===============================================

Sign-off run 1 on the layout of run 04 failed its electrical check on 260
ports without a buffer and 30 scan-enable pins over the 320 ps slew limit,
and its IR drop check on 11.3% on VDD and 2.9% on VSS against 2%. The
clock-tree check of the project, written after run 05, then found one flop
1.9 ps over the 380 ps insertion cap once the tree was extracted.

Ports and slew (run 05)
-----------------------

The placement stage now buffers every port, and the repair after the clock
tree works with 20% slew and capacitance margins. An ECO stage on the routed
design repairs what routing moved. Run 05 left the routed design at -6.7 ps
and the ECO at +0.4 ps setup and +12.4 ps hold, with no router violation.

Power grid (run 06)
-------------------

The drop map of sign-off run 1 showed a smooth gradient over the whole
block, 35 to 79 mV on VDD. Every VDD pad lay between two VDD M8 straps, so its
current ran up to 25 um along a 1.6 um M9 strap before it reached M8, and the
cells' current then ran up to 25 um along 0.544 um M7 straps. Both paths were
too resistive at 0.4 ohm a square. M8 and M9 have a maximum width of 2 um, so
each rail now runs as a bundle of four 1.8 um straps under its pads, the M7
straps are 1.2 um wide, and the pads of the two rails lie on a staggered grid,
each on the crossing of its own rail's bundles.

::

   ir  fail drop/VDD: 2.1206 % (at most 2), 14.8 mV at clkbuf_macro_108005 (44.793, 105.03)
   ir  pass drop/VSS: 1.6001 % (at most 2), 11.2 mV at clkbuf_macro_108005 (44.793, 104.76)

The rest of the block stayed at 3 to 7 mV. The worst points were the large
buffers that drive the macros' clock pins, beside the macros, where a rail
reaches M5 only through a single-cut stack every 5.4 um. Run 07 halves the
M5 pitch to 2.7 um.

Clock tree and resend builder (run 07)
--------------------------------------

The resend builder gained its second ack compare (86,993 cells at commit
7a24a56). The step that delays the core clock's root now holds the latest
pin to 372 ps on estimated wires, since extraction adds about 4 ps. A bound
of 40 ps on the tree builder's skew was tried at the same time, on six
threads, and routed at -0.4 ps against +16.2 ps without it, so it was left
out.

.. list-table::
   :header-rows: 1

   * - stage
     - run 05 setup / hold (ps)
     - run 06 setup / hold (ps)
     - run 07 setup / hold (ps)
   * - clock tree
     - -40.0 / +9.3
     - -29.3 / +2.8
     - -4.0 / +11.4
   * - global route, after repair
     - -30.6 / +11.9
     - -31.7 / +10.3
     - -20.5 / +12.4
   * - detailed route
     - -6.7 / +4.9
     - +3.5 / +6.0
     - +16.2 / +10.8
   * - ECO
     - +0.4 / +12.4
     - +3.5 / +11.7
     - +16.2 / +13.5
   * - utilization
     - 68.5%
     - 68.7%
     - 69.0%

The IR drop check of the sign-off command on run 07 (layout of run 07, with
its own folder, before sign-off run 2):

::

   ir  pass drop/VDD: 1.0256 % (at most 2), 7.18 mV at clkbuf_leaf_91_core_clk (22.086, 13.77)
   ir  pass drop/VSS: 0.98243 % (at most 2), 6.88 mV at u_hole_lookup.u_group_start.u_ram (288.785, 179.328)

Global routing of run 07 left 73 congested edges, the tightest 110% at
(157.3, 191.5) um, and detailed routing no violation. Run 07 ran on eight
threads, the CI count; the six-thread run of the same inputs gave the same
figures at every stage.

The clock-tree check on run 07, on the extracted layout:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion min / mean / max (ps)
     - skew (ps)
     - port registers min / mean / max (ps)
   * - SS
     - ``core_clk``
     - 323.6 / 337.0 / 370.5
     - 46.9
     - 326.8 / 334.9 / 344.4
   * - FF
     - ``core_clk``
     - 197.3 / 208.9 / 235.2
     - 37.9
     - 200.4 / 208.6 / 219.3
   * - SS
     - ``reg_clk``
     - 142.8 / 148.7 / 154.1
     - 11.4
     - not applicable
   * - FF
     - ``reg_clk``
     - 88.0 / 96.0 / 100.9
     - 12.9
     - not applicable

The mean insertion at SS is 337 ps, below the 350 to 370 ps that the
specification aims at, because the tree's skew of 47 ps and the cap on the
latest pin leave no room for another delay buffer at the root. The port
registers arrive 45 ps before the 380 ps that the neighbors assume. This is
listed as open.
