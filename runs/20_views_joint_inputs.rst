View check of the shift model: inputs that switch together
==========================================================

Sign-off run 17's make call failed ``views-check`` on release 1.3's three
shift views, on one port (*Layout run 18: release 1.3's ECO stages*, View
check of the shift model):

.. code-block:: text

   MISS: cfg_addr[2] hold slack flat 99.04 ps, model 93.29 ps, off by -5.75 ps   (SS)
   MISS: cfg_addr[2] hold slack flat 53.13 ps, model 49.52 ps, off by -3.61 ps   (TT)
   MISS: cfg_addr[2] hold slack flat 27.89 ps, model 25.44 ps, off by -2.45 ps   (FF)

The sessions below read layout run 18's ``8_hold_eco`` (``8_hold_eco.def``
d1dbe0cf, sign-off run 17's build) with the views' SS parasitics. They ran
scratch scripts, which are not kept in the project; each figure names the
session that gave it.

Cause
-----

1. **Flat block, both modes.** In the router's timer, with the view check's
   flat constraints and ``cfg_addr[2]`` on ``reg_clk`` at 0 ps, the worst
   falling hold path from the port is the same in both modes: the port's
   input buffer, an AND4x1, an AO21x1 and the OA22x2 ``u_cfg_regs._3356_``
   (A2 to Y) into ``u_cfg_regs.merge_limit[2]``, whose clock arrives at
   109.16 ps. The OA22x2 takes 34.13 ps in the shift mode and 28.72 ps in
   the functional mode, so the slack is 99.04 ps in shift and 93.29 ps in
   the functional mode: the shift model's figure.
2. **Model written again, one change at a time** (shift, SS). The model's
   falling hold constraint at the first index stayed at -103.29 ps with the
   view constraints, with the check's own flat constraints plus propagated
   clocks, without the ``set_false_path -hold`` to the core-side copies and
   without ``set_load``. Without the derates it moved to -119.91 ps, so the
   model writer keeps them. The rising constraint was off too: -132.92 ps in
   the model against the block's -138.44 ps (slack 128.44 ps to
   ``u_cfg_regs.isn[9]``); the check compares each port's worst slack, so
   only the falling one showed.
3. **The OA22x2's delay.** ``report_dcalc`` on ``_3356_`` from A2 to Y
   prints, in the functional mode only, "Inputs that switch together: delay
   -5.700, slew -1.229". ``cfg_addr[2]`` reaches A2 and B2 of that cell and
   neither A1 nor B1. The router's timer takes the inputs of a gate that one
   signal reaches to switch at once, which makes early edges faster; in the
   flat block it judged so in the functional mode and not in the shift mode,
   while the model writer, which times each input port alone, judged so in
   both. The tools' notes name the setting (``tools/README.rst``).
4. **Model with the inputs timed one by one.** Written again with that
   setting off, the shift model's constraints at the first index became
   -109.05 ps falling and -138.44 ps rising, the flat block's -109.04 and
   -138.44 ps.
5. **The sign-off timer.** OpenROAD's timer, which the sign-off command runs,
   read sign-off run 18's ``layout/final.odb`` with the same SS parasitics
   and the same flat constraints: 98.94 ps of slack on the same path in both
   modes, with the OA22x2 at 34.13 ps. It counts no inputs that switch
   together, so the flat block without them is what sign-off reads.

6. **A late path.** The same three timers on ``cfg_ack`` in the functional
   mode at SS (setup, the port on ``reg_clk`` at 0 ps): the data arrive at
   601.99 ps in the sign-off timer, 608.67 ps in the router's timer with its
   default and 601.49 ps with the inputs one by one. The default slows the
   AO21x2 ``_3015_`` from 74.88 to 81.05 ps, so it moves late edges too.

Change
------

The timing models and the view check now read the same timer settings,
which time the inputs of a gate one by one, as the sign-off timer does
(``VIEW_SETTINGS``; commits 2295690 and 74fd9d0). The layout's own stages
keep the timer's default, which is the more pessimistic for hold. The
message of commit 74fd9d0 gives the largest differences of a trial check
(0.90 ps for release 1.3, 1.04 ps for release 1.2). The release 1.3 figure
came from layout run 17's ``8_hold_eco``, which was the layout in the
working build, not from layout run 18's.

Sign-off run 19's make call (*Sign-off runs 19 and 20: release 1.3*) built
layout run 18 again, byte for byte, wrote its views with the setting and
checked them: every mode and corner passed.

.. code-block:: text

   views-check: func at ss     largest difference 0.90 ps (fs_araddr[20] late)    VIEWS PASS
   views-check: func at tt     largest difference 0.74 ps (fc_credit_port[4] late) VIEWS PASS
   views-check: func at ff     largest difference 0.46 ps (tcp_tx_data[50] late)  VIEWS PASS
   views-check: shift at ss    largest difference 0.90 ps (fs_araddr[20] late)    VIEWS PASS
   views-check: shift at tt    largest difference 0.74 ps (fc_credit_port[4] late) VIEWS PASS
   views-check: shift at ff    largest difference 0.46 ps (tcp_tx_data[50] late)  VIEWS PASS

The flat block's hold of ``cfg_addr[2]`` at SS is now 99.05 ps in both
modes (93.29 ps in the functional mode before). Against sign-off run 17's
models of the same layout, 740 of the 4,412 first-index values of the
functional SS model moved by more than 0.005 ps (789 in the shift model),
nearly all hold and setup constraints; the largest moves at SS are
``cfg_ack``'s clock-to-output fall (6.84 ps earlier), ``cfg_addr[2]``'s hold
constraints (5.76 and 5.52 ps smaller) and, in the shift model,
``reg_rst_n``'s setup constraint (7.52 ps smaller; that port is left out of
the check for its exception). The check holds the new models to the flat
block timed the same way; only the two paths above were compared with the
sign-off timer itself.

The trial check of release 1.2's layout (``build/flow``, ``8_hold_eco``)
with the setting passed all six mode and corner pairs of timing models, the
largest difference 1.04 ps (``scan_out[7]`` early at SS, as before the
change); that trial did not check the abstract against the stream, since no
GDS of release 1.2 was in the working build. ``views-check-bad`` on the
release 1.3 trial still failed the slow model read as the fast one (2,137 of
2,144 port slacks off by more than 2 ps). After sign-off run 20, the same
trial on sign-off run 19's build checked the timing models of release 1.1
(``8_eco``) and release 1.0 (``7_eco``) written with the setting: all six
mode and corner pairs passed for each, the largest difference 0.88 ps
(``scan_out[10]`` early at SS).
