Sign-off run 15: release 1.2 with the directed bench
====================================================

Release 1.2's sign-off was repeated after the directed bench, the own
checks on the sign-off command's parasitics, the modes' move out of the
shared configuration and the core period's variable in the functional
constraints. The run was ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from
a clean checkout of dc0d43d with ``build`` empty (00:23 to 02:06), beside
layout trials of release 1.3.

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  frozen       5 of 5 items passed, 523 s
   PASS  slack        42 of 42 items passed, 641 s
   PASS  power        4 of 4 items passed, 2370 s
   PASS  mutants      2 of 2 items passed, 4305 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wels_rte-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layout rebuilt byte for byte: ``7_eco``, ``8_eco``, ``7_tree_eco`` and
``8_hold_eco`` have the same DEF and database as in sign-off run 13
(``8_hold_eco.def`` 061ea4d0, ``8_hold_eco.odb`` f3c6f6ea), and an earlier
clean layout build of aaf0985 gave the same. The recorded figures came out
equal to run 13's, so ``runs/signoff.csv`` did not change: setup at SS
+13.3 ps, hold at FF +12.0 ps in both modes, power 149.38 mW, skew 38.5 ps.

The mutation check now runs the directed bench beside the block's bench:
29 of 30 over all modules (96.7%, mutant 4 survives) and 20 of 20 in
control logic, where mutant 103 was proved equivalent. Before, 29 of 30 and
16 of 20.

Own checks
----------

Every own check passed in the make call but two. ``views-check`` and
``views-check-bad`` failed because the view check kept the functional
constraints' ``create_clock`` line without the line that sets
``core_period_ps``, so its flat side could not define the clock
(``can't read "core_period_ps": no such variable``). Commit dda4ca2 keeps
that line. Both targets were run again on the same build with the mended
script only (``make RELEASE=1.2 -o build/flow/8_hold_eco.odb views-check
views-check-bad``) and passed: 2,144 port slacks in func and 2,176 in shift
within 1.04 ps at each corner, the abstract against the stream, and both
bad cases failing as they should.

The clock and neighbour checks read the sign-off command's parasitics of
``8_hold_eco`` for the first time:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's extraction (run 13)
     - sign-off's parasitics (run 15)
   * - port registers at SS
     - 353.7 to 375.8 ps, mean 362.2 ps
     - 353.3 to 375.2 ps, mean 361.5 ps
   * - every sink at SS, skew
     - 318.7 to 375.8 ps, 57.0 ps
     - 321.1 to 375.2 ps, 54.1 ps
   * - ``tcp_`` inputs from the neighbours' launch at SS
     - +7.6 ps
     - +5.5 ps
   * - ``fs_`` outputs' hold against the neighbours' capture at FF
     - +12.4 ps
     - +12.4 ps

Both stay inside release 1.2's targets (353 to 377 ps, +5 ps), by 0.3 and
0.5 ps.
