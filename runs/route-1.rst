First routed run
================

This run took the placement at 10 candidates through the clock trees, repair at two corners, global and detailed routing, fill and the GDS merge.
It decided the tree settings, the grid's via stacks and strap widths, and left two items open: global-route overflow and the drop margin.

Clock trees
-----------

The trees were built with skew bounded to 30 ps and clock wires estimated on M5.
The closing notes suggest taking the SRAM clock pins off the tree and hanging them on the register tree afterwards.
Three variants of that were measured and each was worse: the macros landed 30 to 100 ps from the registers, register skew rose to 27, 52 and 89 ps, and one variant left 244 ps of slew at a macro pin.
With the pins left on the tree the builder put the macros within the registers' spread, 8 ps after their mean at TT, so the pins stay connected.

.. list-table:: Clock arrival at the registers (ps), from ``scripts/clock_report.tcl``
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, 5,558 registers
     - 274 to 300, skew 25.7
     - 194 to 216, skew 21.6
     - 148 to 168, skew 19.4
   * - ``core_clk``, 11 macros
     - 284 to 306
     - 204 to 220
     - 157 to 171
   * - ``fab_clk``, 578 registers
     - mean 212, skew 8.8
     - mean 156, skew 7.4
     - mean 123, skew 6.7

The largest clock-pin slew at TT was 27.5 ps, against sign-off's 60 ps.

Grid
----

The M5-to-M8 via stacks now have three rows of cuts instead of 14, which raised the M6 capacity that global route sees from 389k to 506k and lowered M6 usage from 40% to 31%.
The M5 straps were widened to 0.504 um, because at 0.12 um the drop under the array reached 65 mV.
The drop at TT with the macros at 6 and 3 mW and default activity was 21.0 mV (3.0%) on VDD and 19.6 mV (2.8%) on VSS, at the limit.

Timing
------

.. list-table:: Worst slack (ps) at each stage, total negative slack 0 throughout
   :header-rows: 1

   * - Stage
     - Mode
     - ``core_clk`` setup SS
     - ``core_clk`` hold SS, FF
     - ``fab_clk`` setup SS
     - ``fab_clk`` hold SS, FF
   * - after the tree
     - func
     - +14.5
     - +19.8, +15.0
     - +338.3
     - +49.1, +15.3
   * - global route
     - func
     - +13.4
     - +18.4, +11.3
     - +271.8
     - +50.4, +14.4
   * - detailed route
     - func
     - +19.4
     - +13.5, +11.0
     - +299.8
     - +47.1, +13.5
   * - detailed route
     - shift
     - +5,678.4
     - +13.5, +11.0
     - +5,663.3
     - +47.1, +13.5

Sign-off's timing group on this routed DEF passed all eight of its checks, with setup +23.4 ps and hold +11.4 ps.
Repair added 4,856 hold buffers after the tree and 1,000 at global route, three to four on each macro input, within the room planned for five.
The final database held 35,553 cells (fill and taps aside), 5.7% of them SLVT, at 58% utilization.

Open
----

Global route ended with overflow on 14 gcell edges after the repairs' incremental routes, on M6 over ``u_cb1`` and ``u_dw0`` near x = 109 um and in the strip above ``u_cb1``.
The pixel pins span the center of the north edge over both current-block macros, so their wires cross the macros on M6.
Detailed routing ended with 0 violations, but the rule is no overflow before detailed routing, so the pins move in the next run.
