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

Views
-----

``make views`` writes the block's hand-off views into ``build/views``. They
are made from the layout of the current flow, that is the final routed
database (``7_eco.odb`` in the flow folder) and the flow's merged GDS, and are
written again when that database, the mode constraints or
``flow/views.tcl`` change. You can point ``FLOW_DIR`` and ``VIEW_DIR`` at
other folders. Every router step runs on 4 threads, one session at a time.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``wels_rte.gds``
     - routed layout
     - copy of the flow's GDS
   * - ``wels_rte.lef``
     - abstract of the block
     - the router's abstract writer, with supply pins and obstructions
       rewritten
   * - ``wels_rte.v``
     - netlist for timing, without taps and fill
     - the router, from the routed database
   * - ``wels_rte_lvs.v``
     - netlist with supply connections, taps and fill, for LVS
     - the router, from the routed database
   * - ``wels_rte_ss.spef``, ``_tt``, ``_ff``
     - parasitics
     - the router's extraction
   * - ``wels_rte_func_ss.lib`` and so on
     - Liberty timing model for each mode (func, shift) at SS, TT and FF
     - the router's model writer
   * - ``wels_rte_func.sdc``, ``wels_rte_shift.sdc``
     - constraints of each mode
     - copy of ``constraints/``

The abstract is 307.80 x 205.20 um. Its signal pins lie on M4 and M5 on the
edges given under Outline and pins, and its obstructions cover the whole die
on M1 to M7. On M8 and M9 it holds nothing but the supply pins ``VDD`` and
``VSS``, which list every strap of their rail (16 on M8 and 24 on M9) for
your grid to land on. ``flow/views.tcl`` rewrites both parts, because the
router's writer gives only the M9 straps as supply pins and blocks M8 and M9
as well. The abstract carries no antenna values.

Each timing model is written in a session of its own with only that corner's
Liberty loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. It is written from the mode's SDC without its
``set_driving_cell`` lines, so that the clock port's driver is not counted into
every arc. The arcs hold no on-chip derate. Read the models with the block's
derates of 5% early and late, as the check below does. The writer drops
exceptions that have ``-to`` or ``-through``, which in these SDC files are the
exceptions between ``core_clk`` and ``reg_clk``.

The three SPEF files hold the same extraction, because the platform's
extraction rules have a single process corner. The mode SDC files source the
sign-off helper ``/opt/signoff/sdc.tcl`` for their port budgets, and a top
that reads them needs that file.

The SRAMs have a typical Liberty view only, which the flow, the models and the
check use at every corner with a 10% derate. In the run below no port path
starts or ends at an SRAM, and the models' port arcs therefore do not rest on
SRAM timing. Any figure that passes an SRAM, such as the block's internal slack
or flat timing of the block at the top with its netlist and SPEF, rests on the
typical view and is an estimate at SS and FF. The GDS holds the SRAMs as empty
cells, because the platform ships no layout for them, and LVS must treat them
as black boxes.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` compares each timing model with the block's own timing
at the same corner. The routed block is timed with its SPEF, and the model is
timed in a small top whose ports connect straight to the block. Both sides get
the clocks, uncertainty, case analysis, loads and derates of the mode's SDC,
propagated clocks, and a delay of zero on every port against its own clock
(``reg_clk`` for ``cfg_`` and ``reg_rst_n``, ``core_clk`` for the rest). The
worst setup and hold slack of every port must agree within 2 ps. Ports that an
exception of the SDC starts or ends at are left out and listed, because the
model keeps their bound in its own way or has no arc for them. These are the
resets in both modes and ``scan_in`` in func. The check also counts the port
paths that start or end at an SRAM.

The same target holds the abstract to the GDS. The die must have the same size
in both, every signal pin must have the same name, layer and shape as its GDS
pin and a label on it, each pin must lie on its interface's edge below M8, the
supply pins must cover all M8 and M9 metal of the GDS and reach no further, and
the obstructions must cover all M1 to M7 metal.

The figures below are from the layout of the current flow whose ECO step
reported -1.7 ps of setup slack at SS and +10.7 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port slacks compared
     - largest difference (ps)
     - port paths through an SRAM
   * - func
     - SS
     - 2,144
     - 0.94
     - 0
   * - func
     - TT
     - 2,144
     - 0.81
     - 0
   * - func
     - FF
     - 2,144
     - 0.42
     - 0
   * - shift
     - SS
     - 2,176
     - 0.94
     - 0
   * - shift
     - TT
     - 2,176
     - 0.73
     - 0
   * - shift
     - FF
     - 2,176
     - 0.42
     - 0

The abstract check passed on all 1,136 signal pins and both supply pins.
``make views-check-bad`` shows that both checks fail on bad inputs. The SS
functional model, checked as the FF one as a model written with both corners
loaded would be, missed on 2,047 port slacks by up to 441 ps. The abstract in
``tests/cases/views_bad.lef`` fails on its size, a moved and a renamed pin, a
pin on the wrong edge, missing M8 supply pins and an M8 obstruction.

The following were not checked:

* the SPEF against the sign-off extraction,
* LVS of the GDS against ``wels_rte_lvs.v``,
* the arcs of the ports left out above (the resets, and ``scan_in`` in func),
* the models in a real top, with its own clock tree and drivers.

Neither ``make signoff`` nor the own checks run ``make views-check``. Run it
after every ``make views``.
