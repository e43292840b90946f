Layout run 18: release 1.3's ECO stages
=======================================

Layout run 17 (*Layout run 17: release 1.3, the 1.5 GHz grade*) met setup
at 666 ps but missed hold at FF, the port registers' window, one ``tcp_``
input from the neighbours' launch, power and the scan-enable slew. All of
these come from the two ECO stages after routing, so the trials below ran
those stages alone, from run 17's routed ``6_tree_route``, which they do
not change. Every figure is at SS without derates for clock arrivals, and
from the flow's own extraction unless it says the sign-off command's
parasitics.

Cause
-----

A timer run on run 17's ``6_tree_route`` with the flow's setup and
extraction (a scratch script, not kept in the project) listed each sink's
arrival and the cell that drives its clock pin:

- Sinks arrive from 313.6 ps (an SRAM, ``u_frame_index.bank[2]``) to
  369.5 ps; registers from 330 to 369.5 ps, most of them between 335 and
  360 ps. Port registers arrive at 339.3 to 361.9 ps, mean 347.6 ps, so
  1,071 of the 1,141 lie under the tree ECO's low mark of 356 ps.
- The latest sinks sit 22 ps after the port registers' mean, so the root
  chain cannot move the whole tree later under the sink cap of 370 ps (a
  chain buffer added 21 ps). The tree ECO therefore gave 732 port registers
  a clock buffer each, and the hold ECO 149 more. With the tree stage's
  own, the 895 ``clk_pad`` cells drew 1.89 mW at TT in sign-off run 16's
  power report, 2.1 uW each.
- 940 of the 1,071 early port registers sit on leaves that clock port
  registers only, ten or so to a leaf: 553 below buffers and 387 below clock
  gates.
- ``fc_rx_eof`` to ``u_ingest.u_rx_buffer.in_frame`` kept +2.2 ps of hold
  at FF because neither hold repair padded it. The flow times the inputs
  from the neighbours' launch at its SS figure (399 ps) at both corners, so
  at FF it reads their setup some 140 ps short: the same scratch timer, on
  trial y's ``7_tree_eco``, read the path's setup at FF as 8.3 ps, which a
  hold buffer would take under the tree ECO's setup margin of 6 ps and
  which lies under the hold ECO's 13.5 ps. The own neighbour check, which
  takes the neighbours' clock at each corner, read the ``fc_`` inputs at
  +31.7 ps or more at SS.
- The electrical failure is the scan-enable trees: release 1.0's ECO stage
  repairs them with their case analysis lifted, and the straight flow had
  no such step.

Changes
-------

- The tree ECO delays whole leaves (``ECO_LEAF_DELAY``): a buffer or clock
  gate that clocks registers only, at least half of them port registers,
  with one of them under the low mark, takes the slower size or threshold,
  or the buffer ahead of it (seven sizes, with the leaf in its own or a
  slower threshold), that leaves the fewest port registers under the low
  mark with every register under the window's top and the slew at their
  pins under 60 ps. Each leaf's choice is in the stage's log.
- The tree ECO pads the SRAM clock pins more than 50 ps before the latest
  sink (``ECO_MAX_SKEW``, 57 ps in release 1.2).
- The tree ECO repairs the trees below ``scan_en`` and ``test_mode``
  (``ECO_SCAN_TREES``) with release 1.0's procedure, which moved from its
  ECO stage into the shared procedures unchanged; release 1.0's ECO stage
  rebuilt byte for byte after the move (``7_eco`` 037c4aaa, ``.odb``
  c3b7c174), and release 1.2's tree ECO too (``7_tree_eco.def`` fccd56d4,
  ``.odb`` dbd12521).
- The hold ECO slows the clock cells above port registers under 355 ps
  (``HOLD_ECO_LEAF_RESIZE``, ``HOLD_ECO_PORT_FLOOR``), gives the registers
  of any clock buffer that it still adds 10 ps more hold uncertainty for its
  repair (``HOLD_ECO_PAD_HOLD``), and pads each input path that its repair
  leaves under 14.5 ps of hold at FF where setup at SS alone spares 30 ps
  (``HOLD_ECO_INPUT_MARGIN``, ``HOLD_ECO_INPUT_SPARE``).
- The tree ECO's window top is 370 ps (``ECO_PORT_HIGH``, 368 ps in run
  17), which leaves the near-missing ``tcp_`` captures room to be clocked
  later.
- Release 1.2's layout, which release 1.3's frozen check and drop-in check
  compare with, is now built with release 1.3's settings taken out of its
  environment.

Release 1.2 sets none of the new settings, so its stages run as before.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - change
     - result
   * - v
     - run 17's tree ECO with the leaf cap at 357 ps over three levels
     - 394 leaf cells resized; latest sink 366.0 ps, but the port mean fell
       to 346.2 ps and the chain still did not fit; 913 register pads
   * - w
     - leaf delay on buffer leaves of port registers alone; scan-enable
       trees repaired
     - 105 leaves, 21 resized and 41 on a buffer ahead; port mean 355.0 ps
       before the register pads; 373 register pads, 145 left early
   * - x
     - w, with seven buffer sizes ahead and the leaf's slower thresholds
     - 10 resized, 52 on a buffer; 370 register pads
   * - y
     - x, with clock-gate leaves and leaves of at least half port registers
     - 155 leaves, 11 resized, 110 on a buffer; 30 register pads, 73 left
       under 356 ps; routed port registers 350.3 to 368.1 ps, mean 362.7 ps
   * - y2
     - y, with SRAM pins padded from 50 ps before the latest sink; hold ECO
       with its pads held 10 ps longer and landing by 368 ps
     - 2 SRAM pins padded; the hold ECO padded 3 port registers and added
       176 hold buffers; on sign-off's parasitics: sinks 329.5 to 371.3 ps,
       skew 41.8 ps, port registers 351.4 to 370.2 ps (18 early), mean
       361.9 ps; ``tcp_ack_valid`` to ``ack_sack[48]`` +4.8 ps from the
       neighbours' launch; hold at FF still +2.1 ps on the flow's timer
   * - y3
     - y2's tree ECO; hold ECO with input paths padded where setup at SS
       spares 30 ps
     - 1 input path padded; hold at FF on sign-off's parasitics +11.9 ps
       (``in_frame`` no longer the worst)
   * - z
     - y3, with the tree ECO's window top at 370 ps and the hold ECO's floor
       and aim at 355 and 357 ps
     - on sign-off's parasitics: sinks 329.5 to 373.7 ps, skew 44.2 ps;
       neighbours +7.7 ps (``tcp_``), +8.0 ps (``fc_``); hold at FF +11.9 ps
       (``in_frame`` +12.0 ps); port registers 351.4 to 373.7 ps, mean
       362.1 ps, 11 under 353 ps: the hold ECO found no buffer that landed
       them between 357 and 368 ps
   * - z2
     - z, with the tree ECO's low mark at 358 ps and floor at 356 ps
     - 164 leaves, 20 resized, 109 on a buffer; 78 port registers still
       under 358 ps; routed port registers 351.5 to 372.2 ps; not taken
   * - z3
     - z's tree ECO; the hold ECO slows the clock cells above port
       registers under 355 ps (``HOLD_ECO_LEAF_RESIZE``)
     - 14 of 17 cells slowed, none left under the floor; on sign-off's
       parasitics: port registers 354.4 to 376.0 ps, mean 362.3 ps, sinks
       329.5 to 376.0 ps, skew 46.5 ps (clock check passes); neighbours
       +7.7 ps; hold at FF +10.3 ps (``fs_rdata[27]`` to ``beat_data[27]``,
       whose leaf was slowed after the tree ECO's input pads)
   * - z4
     - z3, with the input pads of the hold ECO from 14.5 ps of hold at FF
       (``HOLD_ECO_INPUT_MARGIN``); the settings as committed
     - 15 input paths padded, 195 hold buffers; hold at FF +12.1 ps on the
       flow's timer

The leaf delay judged each leaf on the estimated wires of the nets that its
own and the earlier leaves' buffers had cut, and read some leaves up to
11 ps later than they came out once routed (``u_ingest.u_holdback``'s
clock gate ``$_189``: 363.1 ps in the stage, 352.2 ps routed). The hold ECO
corrects those by resizing only, which keeps every wire that sign-off's
parasitics describe, so its reading holds to the picosecond. A trial's
figures come from the tree ECO and hold ECO logs and from
``make clock-check neighbour-check`` on the sign-off command's parasitics of
the trial's ``8_hold_eco`` (``--only parasitics``); hold at FF from a timer
run on the same parasitics with the mode's constraints alone.

View check of the shift model
-----------------------------

``make views views-check`` on trial z's layout passed every functional view
and the abstract against the stream, and failed the shift views on one port:

.. code-block:: text

   MISS: cfg_addr[2] hold slack flat 99.04 ps, model 93.29 ps, off by -5.75 ps   (SS)
   MISS: cfg_addr[2] hold slack flat 53.13 ps, model 49.52 ps, off by -3.61 ps   (TT)
   MISS: cfg_addr[2] hold slack flat 27.89 ps, model 25.44 ps, off by -2.45 ps   (FF)

The flat block's worst hold path from ``cfg_addr[2]`` in shift mode ends at
``u_cfg_regs.merge_limit[2]``, whose ``reg_clk`` arrives at 109.2 ps, and
the data reach it at 222.5 ps. The model's hold constraint for the port
(its ``fall_constraint`` of -103.29 ps at the first index) amounts to a
clock at 114.9 ps there. The ``reg_clk`` registers that ``cfg_addr[2]``
reaches arrive at 109.2 to 114.1 ps, every ``reg_clk`` register at 107.9 to
120.0 ps, and the model's latest insertion of ``reg_clk``
(``max_clock_tree_path`` at the first index) is 114.3 ps. For the other 41
``cfg_`` inputs with a hold path, the model's hold constraints at the first
index give the block's slack within 0.3 ps; only the falling constraint of
``cfg_addr[2]`` is off, and the worst path in the block is a falling one.
The model is the pessimistic one, by a figure that scales with the corner
(5.75, 3.61 and 2.45 ps) as a delay does; why the model writer sets that one
constraint so was not established. The check holds model and block to 2 ps
either way, and fails. Upsizing the port's input buffer left the offset at
5.75 ps, so it does not come from the port's slew. The check stays as it
is, and the miss is listed. Release 1.2's shift views passed with the same
RTL (largest difference 1.04 ps), so the next step is to find what in
release 1.3's ``reg_clk`` tree or ``cfg`` placement the model cannot carry.

The cause was found after sign-off run 18, and lies in neither: the timer
judged the inputs of one gate on the path to switch together in the model
and not in the flat block (*View check of the shift model: inputs that
switch together*).


Result
------

The settings of trial z4 are release 1.3's flow (commit 2649e57, with
``signoff/pending`` emptied in 1e69efa), and ``make signoff RELEASE=1.3``
from a clean checkout of 1e69efa built it from synthesis as run 18. Its
``6_tree_route``, ``7_tree_eco`` and ``8_hold_eco`` are those of run 17 and
trials z and z4 to the byte (``8_hold_eco.def`` d1dbe0cf). The own checks on
the sign-off command's parasitics of ``8_hold_eco``, in the same make call:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's target
     - run 17
     - run 18
   * - port registers at SS
     - 353 to 377 ps, mean >= 360 ps
     - 352.8 to 380.4 ps, mean 364.2 ps
     - 354.4 to 376.0 ps, mean 362.3 ps
   * - every sink at SS, skew
     - 380 ps, 60 ps
     - 313.5 to 380.4 ps, 66.9 ps
     - 329.5 to 376.0 ps, 46.5 ps (40.7 ps at FF)
   * - from and to the neighbours' flops
     - +5 ps at SS and FF
     - +3.1 ps (``tcp_`` inputs at SS)
     - +7.6 ps (``fs_`` inputs at SS); ``tcp_`` +7.7 ps, ``fc_`` +8.0 ps;
       outputs' hold at FF +12.3 ps or more
   * - clock pads (cell report)
     - (fewer)
     - 881 register pads of the ECO stages
     - 167 delay buffers in the tree: 110 leaf buffers, 39 register pads of
       the tree ECO, 2 SRAM pads and the tree stage's own
   * - hold buffers, SLVT share, logic instances
     - (limits)
     - 5,293, 10.1%, 108,759
     - 5,396, 9.5%, 108,278

The hold ECO slowed 14 clock cells above port registers under 355 ps,
padded no register, padded 15 input paths and added 180 other hold buffers.
Sign-off run 17 on this build gave SIGNOFF PASS (*Wels-RTE runs*, Sign-off
runs 17 and 18). Every own check in the same make call passed except
``views-check`` on the three shift views, above.
