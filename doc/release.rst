Wels-RTE release 1.0
=====================

Release 1.0 of Wels-RTE is commit 35067e3, which added this document. Its
RTL is that of the RTL freeze (commit 7a24a56), and its layout is layout run 13,
which ``make signoff`` rebuilds from a clean checkout, since the flow runs
at a pinned thread count and gives the same database each time.

Sign-off
--------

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
--------------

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
------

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
----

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
