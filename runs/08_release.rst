Sign-off run 8: release 1.0
===========================

Release 1.0 is commit 35067e3. ``make signoff SIGNOFF_ARGS="-j 8 --record
--release"`` from a clean checkout of it rebuilt synthesis, the layout, the
views and the own checks. The layout came out byte for byte equal to layout
run 13 (the same ``7_eco.def``), and every own check passed. The sign-off
command then stopped at once, because it takes ``--release`` and
``--record`` only in separate runs:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record had been written by sign-off run 7 on the same layout, so the
release run was made on that build with ``signoff run
signoff/wels_rte.toml -j 8 --release``, which compares the figures with
``runs/signoff.csv``.

Every check passed, the record too, and nothing was open:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS wels_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of sign-off run 7: setup +12.5 ps at SS, hold
+10.5 ps at FF, 156.5 mW, 87,042 synthesized cells. At ``-j 8`` the command
ran for 73 minutes. It notes that the bench's runs took 60 s, over the 40 s
above which gatesim and mutants are slow (``far_ack`` alone takes most of
it, 39 minutes a run at gate level).
