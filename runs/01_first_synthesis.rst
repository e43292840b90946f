Run 01: first synthesis and the scoreboard depth
================================================

The complete RTL at commit cfeec65 was synthesized at the SS corner on the
approved cell list, with registers kept and clock gates inferred, by ``make
synth``. It gave 81,871 cells, of which 19,554 are registers and 2,242 are
clock gates, and 36,884 um2. The layout estimate of synthesis met 690 ps with
1 ps to spare. The cell-list report passed, with no instance outside the list
and 1.6% SLVT.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - macros
   * - hole_scoreboard
     - 33,930
     - 4,689
     - 493
     - 0
   * - hole_lookup
     - 12,070
     - 2,977
     - 406
     - 1
   * - ingest
     - 9,879
     - 3,375
     - 392
     - 0
   * - frame_index
     - 8,595
     - 3,145
     - 375
     - 16
   * - resend_builder
     - 6,536
     - 2,360
     - 293
     - 0
   * - cfg_regs
     - 3,959
     - 1,345
     - 88
     - 0
   * - top level (port buffers, reset gating)
     - 2,653
     - 0
     - 0
     - 0
   * - tx_merge
     - 2,224
     - 980
     - 117
     - 0
   * - resend_queue
     - 1,057
     - 410
     - 50
     - 1
   * - credit_return
     - 962
     - 269
     - 28
     - 0
   * - reset synchronizers
     - 6
     - 4
     - 0
     - 0

A scoreboard entry costs about 850 cells, so 39 entries would give about
81,000 cells and 41 about 82,700. ``SB_ENTRIES`` stays at 40, which comes
nearest the 82,000 of the requirements. The trial synthesis of the same flow
at 24 and 32 entries gave 75,880 and 82,873 cells on an earlier RTL at a lower
effort, which agrees with the per-entry cost.

The timing fixes of run 03 later raised the count to 86,649 cells (commit
265dd70) at the same depth. The depth was not lowered again, since it is set
once from the first synthesis.
