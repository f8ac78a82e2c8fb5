First whole sign-off run
========================

The first whole ``signoff run`` read the first routed run's DEF, GDS and netlists, copied aside, against the RTL and testbench of the time.
Its RTL already had the last changes before the freeze (explicit lane and seed selects, ``res_last`` gated by the queue's head), and its testbench the new check that ``res_last`` is low without a beat, while the layout still came from the RTL before them.
It took 27 minutes at six cores and ended SIGNOFF FAIL.

.. code-block:: text

   PASS  placement    4 of 4     PASS  lvs          7 of 7     PASS  slack       42 of 42
   PASS  grid         7 of 7     PASS  crossings    4 of 4     PASS  macros      11 of 11
   PASS  size         2 of 2     PASS  parasitics   3 of 3     PASS  coverage     3 of 3
   PASS  structure    6 of 6     PASS  electrical  13 of 13    PASS  bench       15 of 15
   PASS  equiv        6 of 6     PASS  corners     11 of 11    PASS  routing      6 of 6
   PASS  drc          3 of 3     PASS  mutants      2 of 2     PASS  clocks      16 of 16
   PASS  exceptions   3 of 3     PASS  constrained 19 of 19    PASS  sdc         23 of 23
   FAIL  rtl          4 of 6     FAIL  gatesim      0 of 22
   SIGNOFF FAIL triangle_me (not signed off): 24 passed; failed: gatesim, rtl, power, ir, record

Every failure came from the layout being older than the RTL.
``rtl`` found ``res_last`` and the cost unit's ``lane_sad`` registers different from the RTL, which are exactly the two changes.
``gatesim`` failed every run on both netlists with "res_last not low while res_valid is low", at core cycle 9 on the synthesized netlist, whose queue bit starts unknown, and later on the final one.
``power`` and ``ir`` could not run, because they take their activity from the workload run on the final netlist, which failed the same way.
``record`` had no row yet in ``runs/signoff.csv``.

The figures of this run were setup +23.4 ps and hold +11.4 ps over every mode and corner, 5,158 um2 of cells in a core of 20,689 um2, and 316,150 um of signal wire.
DRC ran on 44 of the die's 216 windows and found nothing beyond the 14 rules that stock blocks also break.
The next whole run reads a layout rebuilt from the frozen RTL.
