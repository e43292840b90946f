Run 03 and 04: timing fixes in the RTL
======================================

Run 03 took the committed RTL (cfeec65) to the clock tree. It missed setup by
77.7 ps there. The worst paths, grouped by start and end (SS, 5% OCV, 20 ps
uncertainty, scan in):

::

   -76.9 x4    tcp_tx_ready -> u_tx_merge.clockgate/ENA
   -69.2 x4    u_hole_scoreboard.ack_nxt -> u_hole_scoreboard.check_applied
   -56.0 x7    u_hole_scoreboard.copy_left -> entry[*].u_entry.head
   -51.4 x24   u_frame_index.bank[*].u_ram/rd_out -> u_frame_index.cr_rsp_entry
   -42.7 x26   u_frame_index.s3_search -> u_hole_lookup.fifo_entry
   -33.9 x1    fs_awready -> u_ingest.u_fs_writer.clockgate/ENA
   -25.9 x1    tcp_ack_valid -> u_hole_scoreboard.clockgate/ENA

Each was a matter of logic or distance in one cycle, so each was fixed where
it starts:

- The merge chooses its source without ``tcp_tx_ready``, and registers whose
  enable comes from a port keep a multiplexer instead of a clock gate, since
  the gate's enable setup and its early clock leave too little after a port
  budget.
- The frame index registers each bank's read word next to the bank before the
  credit read's multiplexer, splits the row compare into three short groups
  joined a cycle later, and registers the gathered entry inside each column
  pair before it crosses to the lookup. The first resend now reaches the
  queue in cycle 12 of the 13 allowed.
- The scoreboard compares a block with the entries during the previous
  block's update, classifies from registered compare bits, and registers each
  window compare once for each candidate of ``snd_una``.

The fixes cost 4,778 cells (86,649 at commit 265dd70). Run 04 took that
netlist through detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - run 03 setup (ps)
     - run 04 setup (ps)
     - run 04 hold (ps)
   * - placement, before repair
     - -311.5
     - -163.6
     - -9.6
   * - clock tree
     - -77.7
     - -28.9
     - +10.1
   * - global route
     - not run
     - -10.7
     - +10.6
   * - detailed route
     - not run
     - +3.8
     - +7.4

Global routing left 72 congested edges (0.0% of the edges, the tightest 112%
at (157.3, 34.2) um) and detailed routing no violation. At the clock tree
``core_clk`` reached every flop and macro clock pin between 344.1 and 376.9
ps at SS on estimated wires, a mean of 352.8 ps and 32.8 ps of skew.

After the clock tree the remaining misses were all port inputs into the
merge (``tcp_tx_ready`` and ``tcp_tx_new_ok``, up to -35 ps), which the
repair of the later stages closed. They have little margin and stay to be
watched.
