Layout run 16: release 1.2's hold ECO on sign-off's parasitics
===============================================================

Layout run 15 (trial ek, sign-off run 12) met every target of release 1.2 but
two: hold at FF read +8.6 ps at sign-off in both modes, under the release's
+10.5 ps, and one port register (``u_ingest.u_holdback.w_strobe[7]``) read
352.5 ps on the flow's extraction, under the release's 353 ps. Both rows
stood in ``signoff/pending``. This run adds one ECO stage on run 15's routed
layout (``flow/hold_eco.tcl``, database ``8_hold_eco``) and leaves every
stage before it as it was.

Cause
-----

Run 15's record put the hold gap down to sign-off's extraction reading the
tree's long wires slower than the flow's. Whether the difference lay in the
extraction or in the timing was read here on run 15's ``7_tree_eco``:

.. list-table::
   :header-rows: 1

   * - parasitics in the flow's timer (func constraints, neighbours' launch)
     - hold at FF, ``s4_slot[3]/SI``
     - hold at FF, ``bank[9]`` SRAM ``wd_in[20]``
     - ends under 10.5 / 11.5 / 12 ps
     - setup at SS (mode)
   * - the flow's extraction
     - +11.9 ps
     - +20.1 ps
     - 0 / 4 / 17
     - +11.1 ps
   * - the same, with the cut layers' resistance set first
     - +11.9 ps
     - +20.1 ps
     - 0 / 4 / 17
     - +11.1 ps
   * - the sign-off command's SS and FF parasitics of sign-off run 12
     - +8.6 ps
     - +9.2 ps
     - 3 / 64 / 165
     - +13.5 ps

With the sign-off command's parasitics the flow's timer reads sign-off run
12's hold figure to 0.1 ps, at the same end. The cut layers already carry
the platform's resistances in the flow (17.2 ohm on V1 to V3 and so on),
so that is not the difference. The two extractions differ in their
segmentation and coupling: the flow's router extracts 108,753 nets as
1,549,685 pieces of metal with 1,154,456 coupling capacitors, the sign-off
command's OpenROAD 1,131,153 segments with 1,628,660. Sign-off's SPEF is
the same file at SS, TT and FF.

Plan
----

- Read the sign-off command's own parasitics of the routed layout in the
  ECO stage, corner by corner (``read_spef -corner``), as the sign-off
  command's ECO notes describe, so that the repair sees sign-off's slack. The
  make rule runs ``signoff run signoff/wels_rte_1_2.toml -D layout=7_tree_eco
  --only parasitics`` into ``build/flow/7_tree_eco_signoff`` (7 to 8 minutes
  at four jobs); ``[vars] layout`` names the stage that the configuration's
  DEF and GDS come from, ``8_hold_eco`` by default.
- Repair hold only at ends under a 12 ps margin at FF there, keeping 13.5 ps
  of setup on every path (run 15 had +13.3 ps at sign-off), so that the
  stage adds far fewer than the 5,559 less 5,341 = 218 hold buffers that
  the release allows.
- Bring the one early port register into the window.

Trials
------

Each trial ran ``flow/hold_eco.tcl`` on run 15's ``7_tree_eco.odb`` with
sign-off run 12's parasitics, at eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - g1
     - port registers under 354 ps on sign-off's parasitics: their clock gate
       takes the approved size and threshold that lands them there with every
       sink below it under 374 ps; then hold repair at 12 ps
     - 30 port registers read 352.7 to 354.0 ps on sign-off's parasitics, and
       no gate size fitted any of them. ``w_strobe[7]``'s gate also drives six
       clock pads whose registers sit at 370.6 to 372.7 ps, so a gate slow
       enough for ``w_strobe[7]`` (ICGx1 SLVT: 354.1 ps) takes them to
       376.2 ps, over 374 ps, and LVT or RVT gates take them to 384.7 ps and
       beyond. The hold repair added 182 buffers and reached +12.1 ps at FF
       on sign-off's parasitics. Gate sizing rejected.
   * - g2
     - the port register under the release's 353 ps on sign-off's parasitics
       gets a clock buffer of its own, the first of four sizes that lands it
       between 356 and 374 ps; setup repair on sign-off's parasitics under a
       7 ps margin, which only the ``tcp_`` inputs from the neighbours'
       launch miss there (``tcp_tx_data[114]`` +4.0 ps, ``[107]`` +4.3 ps);
       hold repair at 12 ps
     - kept: see Result.

Result
------

Layout run 16 is trial g2, built by ``make`` (``4_tree`` to ``8_hold_eco``)
at eight threads after the stages' scripts took their common procedures from
``flow/eco_procs.tcl``: ``8_eco``, ``4_tree`` to ``7_tree_eco`` came out byte
for byte as in sign-off run 12's build (``7_tree_eco.def`` sha256
fccd56d4...), and ``8_hold_eco.def`` and ``.odb`` have the sha256 061ea4d0...
and f3c6f6ea... in two builds. The stage log reads:

.. code-block:: text

   hold-eco-before: worst setup slack at slow 4.0 ps (u_tx_merge.tcp_tx_data[114]$_DFFE_PP_/D), total negative 0.0 ps
   hold-eco-before: worst hold slack at fast 8.6 ps (u_frame_index.s4_slot[3]$_DFFE_PP_/SI), total negative 0.0 ps
   ECO: port register u_ingest.u_holdback.w_strobe[7]$_DFFE_PP_ from 352.7 to 372.1 ps on BUFx2_ASAP7_75t_SL
   hold-eco-setup: worst setup slack at slow 5.6 ps (u_tx_merge.tcp_tx_data[114]$_DFFE_PP_/D), total negative 0.0 ps
   ECO: 183 hold buffers added for a hold margin of 12.0 ps at FF
   hold-eco-repair: worst hold slack at fast 12.1 ps (u_resend_builder.fifo_data[7][60]$_DFFE_PP_/SI), total negative 0.0 ps
   ECO: 194 new, resized or moved cells, 388 nets to route again
   hold-eco: worst setup slack at slow 7.6 ps (u_tx_merge.tcp_tx_data[107]$_DFFE_PP_/D), total negative 0.0 ps
   hold-eco-mode: worst setup slack at slow 11.1 ps (u_hole_lookup.row_found[2]$_DFFE_PP_/D), total negative 0.0 ps
   hold-eco-mode: worst hold slack at fast 12.0 ps (u_resend_builder.frame_seq[6][1]$_DFFE_PP_/SI), total negative 0.0 ps

The last four lines are on the flow's extraction of the routed result; the
ones before the routing on sign-off's parasitics of run 15, with the new
nets unextracted. The router left no violation.

Sign-off trial try1 (``signoff run signoff/wels_rte_1_2.toml --only
parasitics,slack``, 8 jobs) on run 16: setup +13.3 ps and hold +12.0 ps,
every mode and corner. The own checks on run 16, in the same build:

.. code-block:: text

   Delay buffers in the clock tree (clk_pad*, clk_late*, clk_delay*): 260, at most 1088
   Hold buffers (hold*): 5524, at most 5559
   PASS: 0 of 105838 logic instances outside the approved list, SLVT 5.8% (limit 32%)
   Port registers at SS in func mode: 1141, arrival min 353.7, mean 362.2, max 375.8 ps
   SS       func   core_clk    20429         18        2199     318.7     355.1     375.8      57.0      136.4
   SS       tcp_  input   setup        7.6       546         0  tcp_tx_new_ok to u_tx_merge.tcp_tx_data[107]$_DFFE_PP_/D
   FF       fs_   output  hold        12.4       217         0  u_ingest.u_holdback.fs_wdata[41]$_DFFE_PP_/QN to fs_wdata[41]
   CLOCK PASS
   NEIGHBOUR PASS

Sign-off run 13 rebuilt run 16 from a clean checkout of 78e55fe with the
same ``8_hold_eco.def`` and gave SIGNOFF PASS with the same setup and hold.

Against run 15: hold at sign-off from +8.6 to +12.0 ps, setup unchanged at
+13.3 ps, the earliest port register from 352.5 to 353.7 ps, the ``tcp_``
inputs from +5.9 to +7.6 ps on the flow's extraction, and 183 hold buffers
and one clock pad more (5,524 and 260, under the release's 5,559 and 1,088).

What was not done or not checked: the stage reads sign-off's parasitics of
the layout before it, so its own new nets are timed unextracted until
sign-off reads the result; the own clock and neighbour checks still read the
flow's extraction, on which the ``tcp_`` inputs show +7.6 ps while sign-off's
parasitics read them at +5.6 ps before routing; the first ECO stage's margins
for sign-off's reading (17 ps on the SRAM pins, 19 ps on paths parting at the
tree's top, 16 ps on inputs) were left as they were, though this stage now
makes some of them unnecessary.
