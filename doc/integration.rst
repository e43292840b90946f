Wels-RTE integration notes
==========================

Wels-RTE is the retransmit engine of one 100 GbE FCIP tunnel port, and the
switch has four of them. Each is a flat hard block that faces the FC core on
its west edge, the TCP engine on its east edge and the frame store
interconnect on its south edge. The clocks, resets, register port and test
ports enter from the north. The ports and registers are described in the
Wels-RTE interface document, and the views that you place are described at
the end of these notes.

Outline and pins
----------------

The block is a rectangle of 307.80 x 205.20 um. Its core lies 2.16 um inside
each edge (303.48 x 200.88 um). Each interface lies on the edge that faces its
neighbour. The pins of the west and east edges are on M4, and those of the
north and south edges on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - ``fc_`` (163 pins)
   * - east
     - M4
     - ``tcp_`` (464 pins), kept below the group-start table in the
       north-east corner
   * - south
     - M5
     - ``fs_`` (394 pins), the write channels (``aw``, ``w``, ``b``) in the
       west half and the read channels (``ar``, ``r``) in the east half
   * - north
     - M5
     - ``core_clk`` at the centre (x = 153.90 um), ``cfg_`` (77 pins),
       ``reg_clk`` and ``reg_rst_n`` in the west part above the register
       block, ``core_rst_n``, ``test_mode``, ``scan_en``, and each
       ``scan_in[k]`` beside its ``scan_out[k]``, chain 0 in the west

The exact pin shapes are those of the abstract.

Clocks
------

``core_clk`` (690 ps, 1.45 GHz) and ``reg_clk`` (4 ns) are asynchronous in
functional mode. The crossings between them assume that ``core_clk`` is more
than three and at most sixteen times as fast as ``reg_clk``.

The core tree reaches every flop and macro clock pin at most 380 ps after the
``core_clk`` pin at SS, with at most 60 ps of skew, which are the
specification's limits. The neighbours on ``core_clk`` time flop to flop as
if the block's registers were clocked at 380 ps at SS. The port registers, the
1,141 registers on paths from and to the ``fc_`` (165), ``tcp_`` (546) and
``fs_`` (430) ports, are therefore held to 350 to 380 ps at SS with a mean of
at least 360 ps, and release 1.2 aims 3 ps inside that window. The
figures below are those of the final layout of release 1.2 (layout run 16),
from the flow's extraction of the routed layout, without derates
(``make clock-check``). Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - clock pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - ``core_clk``, 1,141 port registers
     - 353.7
     - 362.2
     - 375.8
   * - SS
     - ``core_clk``, every flop and macro (20,447), skew 57.0 ps
     - 318.7
     - 355.1
     - 375.8
   * - SS
     - ``reg_clk``, every flop (712)
     - 141.2
     - 147.0
     - 152.6
   * - FF
     - ``core_clk``, 1,141 port registers
     - 221.5
     - 230.0
     - 238.4
   * - FF
     - ``core_clk``, every flop and macro (20,447), skew 41.2 ps
     - 200.7
     - 224.3
     - 241.9
   * - FF
     - ``reg_clk``, every flop (712)
     - 91.7
     - 95.8
     - 101.6

The sign-off command's own extraction reads the tree's long wires slower
than the flow's, so its arrivals can be a few picoseconds later than these.

Balance the flops of your tree at the block's edge to 380 ps at SS. The
block's port registers then clock 4.2 to 26.3 ps before yours, 17.8 ps on
average. Data from the block leaves that much early, which adds to the setup
margin of each path from a block output and takes up to 26.3 ps from its hold
margin. Data into the block is captured that much early, which takes up to
26.3 ps from the setup margin of each path into the block and adds to its
hold margin. The margins that remain are those of ``make neighbour-check``
below.

At FF the port registers clock at 221.5 to 238.4 ps. Your tree is faster at FF
as well, though not in the same ratio, and the SS skew does not carry over.
Check hold at FF with your arrival at the edge flops. Each picosecond by
which one of your flops clocks after 221.5 ps is taken from the hold margin of
the block's outputs into it, and each picosecond by which it clocks before
238.4 ps is taken from the hold margin of its paths into the block. Time the
top with the block's timing models, which carry the real arrivals at each
corner, rather than with the 380 ps assumption.

These notes take your edge flops at 241 ps at FF, where a tree balanced to
380 ps at SS that scales as the block's does lands. ``make neighbour-check``
times every ``fc_``, ``tcp_`` and ``fs_`` port against your flops at that
arrival with the mode's derates (late for your capture in hold, early for
your launch), on the flow's extraction of the final layout. The worst hold
slack at FF:

.. list-table::
   :header-rows: 1

   * - ports
     - outputs, against your capture at 241 ps
     - inputs, from your launch at 241 ps
   * - ``fc_``
     - +36.4 ps (``fc_credit_valid``)
     - +36.5 ps
   * - ``tcp_``
     - +42.4 ps (``tcp_tx_seq[28]``)
     - +37.9 ps
   * - ``fs_``
     - +12.4 ps (``fs_wdata[41]``)
     - +37.6 ps

Each picosecond by which one of your capturing flops clocks after 241 ps,
derated by 5%, is taken from the output figure, and each picosecond by which
a launching flop clocks before it from the input figure. So hold at FF holds
while your frame store flops clock between about 202 and 253 ps, and your FC
core and TCP engine flops within the wider bounds that the other rows give.
This is case C2 of *Wels-RTE design review*.

The register port has no arrival target. Its budget counts from the block's
mean ``reg_clk`` arrival, as below.

Port budgets
------------

A budget is the part of the clock period that a path may spend outside the
block. For an input it runs from your launching clock edge to the input of
the cell that drives the pin, and for an output from the pin to your capturing
flop, its setup included. Budgets count from the mean clock arrival at the
block's registers on the port's clock, at each corner, and not from the clock
pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in func
     - budget in shift
   * - ``fc_``
     - ``core_clk``
     - 345 ps
     - 2.0 ns
   * - ``tcp_``
     - ``core_clk``
     - 280 ps
     - 2.0 ns
   * - ``fs_``
     - ``core_clk``
     - 310 ps
     - 2.0 ns
   * - ``cfg_``
     - ``reg_clk``
     - 1.6 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 276 ps
     - 2.0 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - their own
     - none, asynchronous
     - 2.0 ns

In shift all ports have 2.0 ns of the tester's 5 ns period. The scan ports
carry a functional budget only so that every port has one, since they are
used in shift alone. The minimum delay is 0 ps at all ports in both modes.
The block's hold timing lets an input change from the block's mean clock
arrival on, and the block's outputs do not change before it.

The block is timed with a BUFx4_ASAP7_75t_R driving each input and 4 fF of
load on each output, and its side of an input path includes that buffer's
delay into the pin. With a weaker driver or a larger load the block's side is
slower than signed off. Time such a port with the block's timing models and
your driver and load.

The budgets count from the block's mean arrival (355.1 ps at SS on the
final layout), while your flops launch and capture at 380 ps. The block
therefore also meets every budget of the specification timed from and to
your flops clocked at 380 ps at SS with the 5% derates: the layout flow
repairs the inputs from that launch, and release 1.2 keeps 5 ps of slack on
every such port. ``make neighbour-check`` reads, on the flow's extraction of
the final layout at SS:

.. list-table::
   :header-rows: 1

   * - ports
     - budget that you must meet
     - inputs, worst setup slack from your launch
     - outputs, worst setup and hold slack against your capture
   * - ``fc_``
     - 345 ps
     - +24.3 ps (``fc_rx_sof`` to ``u_ingest.u_rx_buffer.in_frame``)
     - +49.8 ps, +72.2 ps
   * - ``tcp_``
     - 280 ps
     - +5.9 ps (``tcp_tx_new_ok`` to ``u_tx_merge.tcp_tx_data[107]``)
     - +37.2 ps, +95.7 ps
   * - ``fs_``
     - 310 ps
     - +19.6 ps (``fs_awready`` to ``u_ingest.u_fs_writer.bursts_issued[6]``)
     - +52.5 ps, +49.2 ps

No budget is tighter than the specification's. Release 1.0 asked the TCP
engine for 267 ps on ``tcp_tx_new_ok`` and the frame store for 306 ps on
``fs_awready``; release 1.1 withdrew both. This is case C1 of *Wels-RTE
design review*.

Release 1.4
-----------

Release 1.4 is the RTL with the configuration copy after a core reset and
the resend builder's 32 frames repaired, at 666 ps, laid out anew by release
1.3's straight flow. The port budgets, the 380 ps arrival of your tree at SS
and ``reg_clk`` stay as above. The outline, ports, pins, pin order and pin
shapes are release 1.3's: the sign-off command's frozen check holds them
against release 1.3's routed layout, and ``make views-drop-in`` holds the
LEF abstract to release 1.3's, so the block drops into a top built for
release 1.3. The logic, placement, tree and routing are new. For the top,
what changes is below. The figures are the own checks on the sign-off
command's parasitics of the final layout (``8_hold_eco``) in sign-off run
22's build, at SS and FF without derates for arrivals.

.. list-table::
   :header-rows: 1

   * - corner
     - clock pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - ``core_clk``, 1,141 port registers
     - 353.2
     - 364.6
     - 376.5
   * - SS
     - ``core_clk``, every flop and macro, skew 52.1 ps
     - 324.4
     - 343.0
     - 376.5
   * - SS
     - ``reg_clk``, every flop (712)
     - 119.7
     - 130.1
     - 134.5
   * - FF
     - ``core_clk``, 1,141 port registers
     - 225.8
     - 236.3
     - 251.3
   * - FF
     - ``core_clk``, every flop and macro, skew 45.9 ps
     - 205.5
     - 221.7
     - 251.3
   * - FF
     - ``reg_clk``, every flop (712)
     - 73.1
     - 80.9
     - 84.2

The port registers' mean at SS is 2.3 ps later than in release 1.3 and
their earliest 1.2 ps earlier. ``reg_clk`` arrives 13 to 19 ps earlier at SS
than in release 1.3.

From and to your flops at 380 ps (SS) and 241 ps (FF), with the mode's
derates (``make neighbour-check``), the worst slack of each interface:

.. list-table::
   :header-rows: 1

   * - ports
     - inputs, setup at SS
     - outputs, setup at SS
     - inputs, hold at FF
     - outputs, hold at FF
   * - ``fc_``
     - +5.4 ps (``fc_rx_sof``)
     - +56.6 ps
     - +40.4 ps
     - +15.7 ps (``fc_credit_port[0]``)
   * - ``tcp_``
     - +7.3 ps (``tcp_ack_valid``)
     - +61.7 ps
     - +40.7 ps
     - +19.0 ps (``tcp_tx_data[80]``)
   * - ``fs_``
     - +12.5 ps (``fs_awready``)
     - +42.0 ps
     - +39.9 ps
     - +12.4 ps (``fs_wdata[101]``)

The ``fc_`` inputs keep 0.4 ps over the release's 5 ps target, at the
``u_ingest.u_rx_buffer`` clock gates that ``fc_rx_sof`` enables, against
+8.0 ps in release 1.3. If your FC core launches later than 380 ps at SS,
time these paths again.

The block draws 155.48 mW at TT in the workload run at 666 ps (sign-off run
22), against 154.17 mW in release 1.3; 17.54 mW of it is in the clock tree
(``make power-split``), against 16.42 mW. The macros' share is as in
release 1.3 below (120.0 mW by their Liberty and the specification's 2.5 mW
each). The static IR drop, which the sign-off command computes with each
macro at 2.5 mW, is 0.92% on VDD and 1.17% on VSS (sign-off run 22), against
the 2% limit.

Release 1.3, the 1.5 GHz grade
------------------------------

Release 1.3 runs the same RTL with ``core_clk`` at 666 ps (1.5 GHz) at SS,
laid out by one straight flow from its own synthesis (*Wels-RTE
specification*, The 1.5 GHz grade). The port budgets, the 380 ps arrival of
your tree at SS and ``reg_clk`` stay as above, so a layout closed at 666 ps
also serves the 1.45 GHz grade. The outline, ports, pins, pin order and pin
shapes are release 1.2's: the sign-off command's frozen check holds them
against release 1.2's routed layout, and ``make views-drop-in`` holds the
LEF abstract to release 1.2's. The logic, placement, tree and routing are
new. For the top, what changes is below; the figures are the own checks on
the sign-off command's parasitics of the final layout (``8_hold_eco``) in
the clean build of sign-off run 17, at SS and FF without derates for
arrivals; sign-off run 19's clean build gave the same figures on the same
layout.

.. list-table::
   :header-rows: 1

   * - corner
     - clock pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - ``core_clk``, 1,141 port registers
     - 354.4
     - 362.3
     - 376.0
   * - SS
     - ``core_clk``, every flop and macro, skew 46.5 ps
     - 329.5
     - 347.2
     - 376.0
   * - SS
     - ``reg_clk``, every flop (712)
     - 140.7
     - 143.5
     - 153.7
   * - FF
     - ``core_clk``, 1,141 port registers
     - 216.8
     - 225.9
     - 239.9
   * - FF
     - ``core_clk``, every flop and macro, skew 40.7 ps
     - 201.0
     - 216.2
     - 241.7
   * - FF
     - ``reg_clk``, every flop (712)
     - 82.1
     - 85.5
     - 96.8

From and to your flops at 380 ps (SS) and 241 ps (FF), with the mode's
derates (``make neighbour-check``), the worst slack of each interface:

.. list-table::
   :header-rows: 1

   * - ports
     - inputs, setup at SS
     - outputs, setup at SS
     - inputs, hold at FF
     - outputs, hold at FF
   * - ``fc_``
     - +8.0 ps (``fc_rx_valid``)
     - +46.9 ps
     - +43.3 ps
     - +13.4 ps (``fc_credit_port[3]``)
   * - ``tcp_``
     - +7.7 ps (``tcp_ack_valid``)
     - +43.8 ps
     - +44.1 ps
     - +17.0 ps (``tcp_tx_data[75]``)
   * - ``fs_``
     - +7.6 ps (``fs_awready``)
     - +48.0 ps
     - +42.8 ps
     - +12.3 ps (``fs_wdata[0]``)

The ``fc_`` and ``fs_`` inputs keep less setup in hand than in release 1.2
(+27.0 and +15.8 ps), because the block's share of each input path is 24 ps
shorter; the ``tcp_`` inputs keep more (+5.5 ps in release 1.2), since the
transmit merge's port side is placed by their pins.

The block draws 154.17 mW at TT in the workload run at 666 ps (sign-off run
17), against 149.4 mW at 690 ps in release 1.2; 16.42 mW of it is in the
clock tree (``make power-split``), against 15.3 mW in release 1.2 (15.8 mW
scaled to 666 ps). The sign-off command takes each SRAM at the specification's 2.5 mW and adds the power at
its pins that its Liberty gives: 4.17 mW a macro at 666 ps (4.04 mW of it
internal, 0.13 mW leakage; 4.03 mW at 690 ps), the same for each of the 18
to within 1 uW, however often it is read or written. Against the
specification's 2.5 mW, a macro thus draws 6.67 mW by this account, and the
18 draw 120.0 mW of the block's 154.17 mW. The static IR drop, which the
sign-off command computes with each macro at 2.5 mW, is 1.20% on VDD and 1.08% on
VSS (sign-off runs 18 and 20), against the 2% limit, as above (1.01% and 1.18% in
release 1.2). Plan your grid
for the macros' share by their Liberty if you take it at its word.

Release 1.2
-----------

Release 1.2 is release 1.1's logic and placement with a new clock tree, new
routing and two ECO stages of its own (``flow/tree.tcl``, ``flow/tree_eco.tcl``,
``flow/hold_eco.tcl``; layout runs 15 and 16). The RTL, synthesis, floorplan, pins,
power grid and placement are those of release 1.1, and the ports, pin
shapes, pin order and outline are release 1.1's, which the sign-off
command's frozen check holds against release 1.1's routed layout. The LEF
abstract has release 1.1's size, pins and pin shapes (``make
views-drop-in``), so the block drops into a top built for release 1.1. For
the top, what changes is:

* the clock arrivals above: the port registers at SS from 353.7 to 375.8 ps
  (mean 362.2 ps) against 351.0 to 375.9 ps (mean 365.4 ps), and up to
  2.7 ps earlier at FF;
* the margins from and to your flops: inputs at least +7.6 ps at SS, and
  outputs at least +12.4 ps of hold at FF, against +2.0 ps and +5.5 ps;
* the power and the IR drop below.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with one engineering change
(``flow/eco_neighbour.tcl``, ``runs/10_release_1_1_eco.rst``). The RTL, the
constraints and the layout up to release 1.0's are unchanged, and the ports,
pin shapes, pin order and outline are release 1.0's, which the sign-off
command's frozen check holds. The change:

* clocks 6 capture registers of near-missing inputs later with a pad buffer
  of their own, and gives 20 pads of release 1.0 ahead of such registers a
  slower threshold, each register staying under 375 ps at SS;
* sizes and buffers the cells on the ``tcp_tx_new_ok`` and ``fs_awready``
  paths in two repair rounds on the routed wires, with no logic rebuilt;
* adds a hold buffer ahead of 9 frame store read-data registers.

The frozen check of sign-off run 9 counts 113 cells added, 70 resized,
12 moved and none removed, and 396 nets routed again.

Resets
------

Both resets are active low. Each asserts asynchronously and is released
through a two-flop synchronizer in its own clock domain. While a reset is low,
and until its synchronizer releases, every valid, ready and acknowledge output
of its domain is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - first transfer after release
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles (2.76 ns)
     - ``fs_bready`` and ``fs_rready`` first sampled high at the third rising
       edge, ``fc_rx_ready`` and ``tcp_ack_ready`` once the core holds its
       configuration copy, at most 12 ``reg_clk`` cycles plus 8 ``core_clk``
       cycles later with the register block out of reset
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles (16 ns)
     - a ``cfg_req`` sampled high at the third rising edge is answered
       (``cfg_ack`` in the next cycle)

Each clock must run while its reset is held low for the minimum time. Drive
each reset from a glitch-free source, because a shorter low pulse is outside
the specification. The block bounds the path from each reset pin to one period
of its clock. The two resets can be asserted in any order and overlap in any
way.

Release passes the synchronizer and needs no timing relation to the clock at
the pin, but assertion does. ``core_rst_n`` clears ``fc_rx_ready``,
``fc_credit_valid``, ``tcp_tx_valid``, ``tcp_ack_ready`` and every ``fs_``
valid and ready, and ``reg_rst_n`` clears ``cfg_ack``, at once and without a
clock edge. The FC core, the TCP engine and the register port's master stay
out of reset, so their flops can catch such a handshake signal falling in
flight and, for example, count a credit in one flop and not in another. Where
the neighbours on a reset's clock stay out of reset, assert that reset from a
flop on the same clock, and time the path from that flop through the block to
the neighbours' flops.

At power-up, start both clocks and assert both resets. Release ``core_rst_n``
while ``reg_rst_n`` is still low, so that the core's first configuration copy
comes from registers that have been reset, and then release ``reg_rst_n``.

A core reset alone empties the frame ring, the hole scoreboard, the resend
queue and every pipeline. Frames in flight are lost, and no credit is returned
for them. A register reset alone returns every register to its default while
the core keeps running on its last configuration copy. How to rewrite the
registers after it is given in *Wels-RTE interface*, Resets.

Frame store at a core reset
---------------------------

When ``core_rst_n`` falls, frame store transactions can be outstanding. The
block drops them all. Write data owed after an accepted ``fs_aw`` transfer is
not sent, and the block expects no ``fs_b`` or ``fs_r`` response for a
transaction accepted before the reset. The frame store must be reset with the
core, as AXI4 resets master and slave together. Its AXI ARESETn must be
``core_rst_n``.

A frame store port that is not reset would take the block's next write data
for the burst it was still waiting for. A response from before the reset
would be counted against the block's new transactions, because the block
counts responses by burst and checks no ID. The bench resets its frame store
model with ``core_rst_n``, with W beats owed and with R beats outstanding, and
no other arrangement has been verified.

AXI4 requires ARESETn to be released on a rising edge of the port's clock,
here ``core_clk``. The block itself accepts an asynchronous release. Release
``core_rst_n`` from a ``core_clk`` flop, or let the frame store port
synchronize its copy of the reset.

Test
----

In scan shift the tester drives ``core_clk`` and ``reg_clk`` at 5 ns
(200 MHz), in phase at the block's pins, and holds ``scan_en`` and
``test_mode`` high. In functional mode both must be held low, because the
block's functional timing takes them as constant low. ``test_mode`` takes each
reset straight from its pin past its synchronizer, which gives the tester
direct control of both resets. Hold them still through shift.

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, with 21,126
flops in all. Every scan flop is an SDFH cell, whose only output is QN, so
each flop inverts the bit that it passes on. A chain with an odd number of
flops therefore returns the complement of the bits shifted in.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock, in shift order
     - ``scan_out`` gives
   * - 0
     - 1,321
     - 703 ``reg_clk`` flops, the lockup latch, 618 ``core_clk`` flops
     - the complement
   * - 1 to 5
     - 1,321
     - ``core_clk``
     - the complement
   * - 6 to 15
     - 1,320
     - ``core_clk``
     - the bits shifted in

Chain 0 is the only chain that changes clock. A lockup latch
(DLLx1_ASAP7_75t_R, instance ``scan_lockup_0``) sits between its last
``reg_clk`` flop and its first ``core_clk`` flop. It is clocked by
``reg_clk``, is open while ``reg_clk`` is low and does not invert. It holds
the last register-clock bit over the next rising ``core_clk`` edge, so its
hold margin is half the shift period less the skew between the two clock
trees. Inside the block the ``reg_clk`` tree is about 200 ps earlier than the
``core_clk`` tree at SS. Skew that your test clock paths add between the two
pins changes this margin. Keep the clocks in phase at the pins, as the shift
timing assumes.

Power
-----

The block takes its supply from your bumps on M9, one 16 um pad for each rail
every 50 um. The pads form a staggered grid, with the VDD pads 25 um from the
VSS pads in both directions, and each pad is centred on the crossing of its
own rail's M8 and M9 bundles. In die coordinates of the unrotated block the
VSS pads are at (16.36 + 50i, 14.0 + 50j) um and the VDD pads at
(41.36 + 50i, 39.0 + 50j) um, for i from 0 to 5 and j from 0 to 3, which
makes 24 pads a rail. Place the block so that your bump grid lands on these
points.

Below the pads the grid runs M1 and M2 rails, M5 straps over the macros, and
M6 and M7 straps. On M8 and M9 each rail has a bundle of four 1.8 um straps at
a 4 um pitch every 50 um. The bundles are centred at x = 16.36 + 50k um (VSS)
and 41.36 + 50k um (VDD) on M9, and at y = 14.0 + 50k um (VSS) and
39.0 + 50k um (VDD) on M8.

The block draws 149.4 mW at TT in the workload run (sign-off run 13, release
1.2; 156.5 mW in release 1.1). Its static IR drop from the pads to the cells
is held to 2% of each rail (14 mV), with each of the 18 macros taken at
2.5 mW. The sign-off configuration feeds each rail at three points along
each of the four M9 straps under every pad. On the final layout sign-off run
13 gave 1.01% on VDD and 1.18% on VSS (1.07% and 1.08% in release 1.1).
Your drop up to the pads adds to the block's. Plan against the 2% limit
rather than the measured figure, so that your grid, bumps and package take at
most the chip's static budget less 2% of each rail.

Routing over the block
----------------------

Inside the block, signals use M2 to M7 and the supply uses M1 to M9. The
abstract obstructs M1 to M7 over the whole die, and nothing of yours can
cross the block on those layers. On M8 and M9 the block holds only its supply
bundles, which the abstract gives as the ``VDD`` and ``VSS`` pins (16 straps a
rail on M8 and 24 on M9). Connect your grid to them there.

Each bundle is 13.8 um wide, which leaves 11.2 um of each layer free in two
gaps every 50 um. The block's timing was closed with nothing above M7 but its
supply straps. A signal of yours in those gaps adds coupling onto the block's
M7 wires that its sign-off did not see. Keep your signals off the
block, or time the block again with them in place.

Views
-----

``make views`` writes the block's hand-off views into ``build/views``. They
are made from the final routed database of release 1.4 (``8_hold_eco.odb``
in ``build/flow``) and the flow's merged GDS of that stage, and are written
again when that database, the mode constraints or ``flow/views.tcl`` change.
The functional SDC is the 666 ps file written out whole. You can point
``FLOW_DIR`` and ``VIEW_DIR`` at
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

``make views-check`` compares each timing model with the block's own timing at
the same corner. The models and both sides of the check read the same timer
settings (``VIEW_SETTINGS``, described in ``tools/README.rst``), which time
the inputs of a gate one by one, as the sign-off timer does. With the router's
default, which takes inputs that one signal reaches to switch together, the
model writer judged that for each port alone and the flat block with all ports
at once: release 1.3's first shift models read the hold of ``cfg_addr[2]`` up
to 5.75 ps more pessimistic than the block, and ``cfg_ack``'s output path 6.7
ps slower at SS than the sign-off timer reads it (*Wels-RTE runs*, View check
of the shift model). The routed block is timed with its SPEF, and the model is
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

The figures below are from ``make views-check`` on release 1.4's views, in
sign-off run 22's build.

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
     - 0.85
     - 0
   * - func
     - TT
     - 2,144
     - 0.80
     - 0
   * - func
     - FF
     - 2,144
     - 0.45
     - 0
   * - shift
     - SS
     - 2,176
     - 0.85
     - 0
   * - shift
     - TT
     - 2,176
     - 0.70
     - 0
   * - shift
     - FF
     - 2,176
     - 0.45
     - 0

On release 1.3's views (sign-off run 19's make call) the models agreed with
the block within 0.90 ps (SS), 0.74 ps (TT) and 0.46 ps (FF).

The abstract check passed on all 1,136 signal pins and both supply pins.
``make views-check-bad`` shows that both checks fail on bad inputs. Checked at
FF, the SS functional model (which stands for a fast model written with both
corners loaded) missed on 2,041 port slacks by up to 355 ps on sign-off run
22's views. The abstract in
``tests/cases/views_bad.lef`` fails on its size, a moved and a renamed pin, a
pin on the wrong edge, missing M8 supply pins and an M8 obstruction.

The following were not checked:

* the SPEF against the sign-off extraction,
* LVS of the GDS against ``wels_rte_lvs.v``,
* the arcs of the ports left out above (the resets, and ``scan_in`` in func),
* the models in a real top, with its own clock tree and drivers.

``make own-checks``, and so ``make signoff``, runs ``make views-check`` and
``make views-check-bad``. It also runs ``make views-drop-in``, which holds
the LEF abstract to release 1.3's (``reference/release_1_3``): the same
size, the same pins with the same direction, use and shapes. On sign-off run
22's views it found all 1,138 pins alike, and ``make views-drop-in-bad``
shows it fail on the bad abstract above.
