Runs 11 and 12: the core clock at the top's arrival
===================================================

Both neighbors time flop to flop against a core clock tree balanced to
380 ps at SS. In run 10 the port registers were clocked at 312.8 to
330.2 ps (mean 321.5 ps), so the tree had to come about 40 ps later
overall and much more evenly. The target, on the routed layout at SS in
both modes: every port register between 350 and 380 ps with a mean of at
least 360 ps, every flop and macro clock pin at most 380 ps, skew at most
60 ps.

Cause
-----

With the root-delay section of run 10 taken out, the stock builder clocks
the flops at 269.7 to 301.1 ps on estimated wires (mean 279.7 ps). Gated and
free branches, and near and far flops, differ by about 1 ps on average. The
spread comes from the 18 macro pins, hung on the tree through buffers of
their own (up to 321.6 ps), and from 761 flops one buffer level deeper than
the rest (mean 287.9 ps). The tree is early as a whole rather than uneven,
so it was delayed from the root down, each branch as far as its latest sink
allows.

Attempts
--------

All trials below start from the placement of run 10's netlist. Arrivals
are at SS without derates: "estimate" on wires estimated from placement in
the clock stage, "routed" on the flow's own extraction of the routed
layout, as ``make clock-check`` reads it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - port registers, routed (min / mean / max ps)
     - every sink, routed
     - setup (flow)
     - result
   * - c1
     - pads ahead of the highest subtrees below a 350 ps floor, then ahead
       of groups of four flops
     - 349.9 / 361.5 / 382.4
     - 340.2 to 382.4, skew 42.2
     - -12.0
     - 16 pins over 380 ps; setup repaired at global route was taken back
       for hold
   * - c2
     - c1's tree; hold mended before setup in routing and the ECO
     - as c1
     - as c1
     - -6.3
     - setup better by 5.7 ps
   * - c4
     - port registers padded singly to a 368 ps floor, 352 ps elsewhere,
       376 ps ceiling (3,289 pads)
     - 345.4 / 358.3 / 376.7
     - 336.5 to 379.4, skew 42.9
     - -1.7
     - 156 port registers early, mean short; sign-off setup -2.9 ps at
       SS (``tcp_tx_new_ok`` to ``u_tx_merge.tcp_tx_seq[1]``)
   * - e1
     - c4, then the ECO pads each port register still below 353 ps on
       the routed wires (347 pads)
     - 352.9 / 364.5 / 376.7
     - 336.5 to 379.4, skew 42.9
     - +9.6
     - clock target met; sign-off slack and electrical pass, setup
       +10.3 ps, hold +10.5 ps
   * - c5
     - ceiling 372 ps (2,079 pads), and the ECO pads to a 363 ps mean,
       counting 20 ps a pad (578 pads)
     - 354.1 / 364.3 / 381.1
     - 335.0 to 381.1
     - +16.0
     - 8 port registers over 380 ps, where an ECO pad added 22.8 ps
   * - c6
     - macro pins hung after the balancing
     - not routed
     - macros up to 397 ps
     - not run
     - the macros' own buffers could not reach under the cap; dropped
   * - e2
     - c5's tree, the ECO counting 24 ps a pad and none past 377 ps
       (470 pads)
     - 353.0 / 362.2 / 374.6
     - 335.0 to 376.5, skew 41.5
     - +13.2
     - clock target met with 2 to 5 ps to spare; hold +12.3 ps

Inputs against the neighbors, and pads by clock net
---------------------------------------------------

The review of the clock plan (*Wels-RTE design review*, C1 to C5) showed
that inputs lose up to 26 ps when timed from the neighbors' 380 ps launch
rather than from the block's mean arrival, and that sign-off's extraction
can read a leaf up to 7 ps later than the flow's. Trial n1 added the
repair against the neighbors' launch, a tree ceiling of 370 ps and an ECO
ceiling of 375 ps, and the ECO variants e3 to e7 ran on n1's routing:

.. list-table::
   :header-rows: 1

   * - trial
     - ECO stage
     - port registers, routed (min / mean / max ps)
     - result
   * - n1
     - a pad at each register, 24 ps counted
     - 351.3 / 365.7 / 382.4
     - 14 over 380 ps: all eight flops of one clock gate got pads, and the
       gate's rerouted net came out 8 ps later
   * - e3
     - whole nets padded at their driver where all sinks were chosen
     - 351.4 / 365.0 / 379.7
     - pads at single flops behind gates still added 29 ps
   * - e4
     - 30 ps counted for a pad behind a gate
     - 345.1 / 359.2 / 372.6
     - 277 registers behind gates left early, mean short
   * - e6
     - a net padded at its driver where every sink had room
     - 350.9 / 365.3 / 384.5
     - a pad ahead of a leaf buffer also delayed the pads below it
   * - e7
     - as e6, only for nets that drive flops alone
     - 350.9 / 365.1 / 375.4
     - met; adopted, and repeated exactly by layout run 13

Against the neighbors' launch the worst input went from -26 ps to -12.1 ps
(``tcp_tx_new_ok``), for about 5 ps of the mode's own setup slack on the
flow's extraction (+13.9 ps on the placement of 88f1347 without it, +7.9 ps
with it). Sign-off run 7 read +12.5 ps.

Why the ECO stage
-----------------

Against the routed layout the estimate of the clock stage reads 7.7 ps late
on average, and single leaves range from 16.5 ps late to 14.0 ps early. The
early ones are leaves behind a small clock gate, whose wire the estimate
puts on M5. Raising every floor by the worst error would push the late
leaves past the cap, so the tree aims at the band on the estimate and the
ECO stage, which reads the routed wires, moves only the port registers that
came out early. Sign-off's own extraction reads a leaf 3.0 ps later than the
flow's on average, from 2.4 ps earlier to 8.5 ps later (port registers 1.7
ps earlier to 5.3 ps later, trial c4), so the ECO aims a few ps inside the
window. Note that a gated leaf's late arrival can read up to 15 ps after its
early one, because extraction counts the coupling differently for each.
The clock check reads the late arrival.

Not checked
-----------

The trials were judged at SS in the functional mode. The shift mode shares
the tree, and the final run checks both modes. c3, which changed only the
pad sizes of c1, and c6 were stopped before routing.
