Sign-off runs 2 to 5
====================

Sign-off run 1 judged the layout of run 04. The runs below judged the
layouts of runs 07 to 10, each with ``-j 4``. Only run 3 was a whole run;
runs 4 and 5 repeated the checks that read the layout, since the RTL, the
netlist and the bench did not change after run 3.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - layout
     - checks
     - result
   * - 2
     - run 07
     - all, stopped after 55 minutes
     - electrical failed on 131 scan-enable pins over the slew limit; the
       layout was replaced while the run read it, so its other results
       were not used
   * - 3
     - run 08
     - all, with ``--record``
     - FAIL: 26 passed; drc failed, mutants open
   * - 4
     - run 09
     - the layout checks, stopped after 30 minutes
     - electrical failed on one unbuffered port
   * - 5
     - run 10
     - the layout checks, with ``--record``
     - PARTIAL: all 19 checks run passed
   * - 6
     - not read
     - bench, coverage and mutants on the new bench
     - bench 16 of 16, coverage 3 of 3, mutants 26 of 30 and 16 of 20
       caught

Scan enable slew (run 2)
------------------------

::

   fail slew/func/SS: 131 pins over; worst u_hole_scoreboard.lk_start_q[20]$_DFFE_PP_/SE 0.5069 ns (at most 0.32)

The repairs of the flow leave nets under case analysis alone, and on the
placement estimate the scan enable's tree showed no violation. The ECO stage
now repairs the tree below ``scan_en`` and ``test_mode`` on the extracted
wires, with every other net held and long wires buffered (run 08).

M7 width and mutants (run 3)
----------------------------

::

   fail rule/M7.W.2: 54 of 'Max. horizontal width of M7 : 640nm' at (262.36, 102.57) in wels_rte, (264.04, 102.96) in wels_rte, (251.56, 102.57) in wels_rte and 51 more; stock blocks have none
   fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)

The 1.2 um M7 straps of run 06 broke the deck's maximum M7 width. The grid
now runs 0.544 um M7 straps every 5.4 um instead (run 09). The mutation check
caught 20 of the 30 mutants drawn over all modules, against 26 needed, and 16
of the 20 drawn in control logic, against 14 needed. The ten survivors over
all modules lie in the scoreboard (four), the lookup's summary and fill
(three), the resend builder's sequence register, a statistics counter's
reset value and a scoreboard copy register. They are listed as open; the
bench gets better tests for them.

The other checks of run 3 passed, among them bench, gatesim, coverage, rtl,
equiv, structure and crossings.

Port buffer (run 4)
-------------------

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: fs_awready

The timing repair at global route had moved a gate onto the port's net.
The ECO now puts a buffer behind each switching input port whose net holds
anything else than one buffer (run 10).

Run 5
-----

Every layout check passed on run 10. The worst slack by mode and corner,
with 5% OCV and the sign-off command's own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - ``func``
     - +2.3
     - +102.2
     - +154.0
     - +33.1
     - +18.5
     - +7.6
   * - ``shift``
     - +1,824.1
     - +2,195.9
     - +2,278.2
     - +33.1
     - +18.5
     - +7.6

::

   ir  pass drop/VDD: 0.91057 % (at most 2), 6.37 mV at clkbuf_leaf_106_core_clk (23.112, 12.69)
   ir  pass drop/VSS: 0.98414 % (at most 2), 6.89 mV at clkbuf_0_u_hole_scoreboard__05296_ (171.828, 130.14)
   drc PASS 3 of 3 items; 139804 markers lie in 14 rules that stock blocks break too, and are not judged

The deck ran on 131 of the die's 651 windows. Setup at SS has 2.3 ps left,
so the next layout change must be watched there. Sign-off run 6 repeated
bench, coverage and mutants after the bench gained directed phases; the
mutation check then caught 26 of 30 and 16 of 20, and the survivors 4, 12,
26 and 27 remain. No whole sign-off run has been made on run 10, so the
block is not signed off.
