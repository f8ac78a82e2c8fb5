Routed run on the frozen RTL
============================

This run rebuilt the layout from the frozen RTL, with the outline frozen, the current-block macros moved apart, a denser M8 mesh and scan chains that end on reset flops.
Its database is the one that the second whole sign-off run reads.

Changes and their reasons
-------------------------

The pixel pins spanned the center of the north edge over both current-block macros, so the first routed run's global route ended with 14 overflowed edges on M6 over ``u_cb1`` and ``u_dw0``.
``u_cb0`` and ``u_cb1`` now stand in the north band just inside the bank-register regions, facing the middle, and the pixel pins, core clock and reset sit between them over the loader.
The old hot spot is gone, and 10 single-track edges remain, in the 3.4 um strip between the macro row and the current-block macros beside the center gap and at two spots in the array.
Four other floorplans were tried at global route and ended with 8 to 23 edges.
Fences around the channel registers did not help and raised the skew at the pixel-port registers from 25 to 66 to 75 ps, so they were dropped.

The static drop under the array was at the limit.
M8 straps every 5.4 um instead of 10.8, and two cut rows in the M5-to-M8 stacks instead of three, lowered it from 21.0 to 11.0 mV on VDD and from 19.6 to 11.3 mV on VSS at TT, with the flow's default activity.
Supply shapes now cover about 9% of the M6 tracks instead of about 7%.

The four-state reset check found ``scan_out[7:0]`` unknown after reset in functional mode, because the core chains ended on flops without a reset.
Each chain now ends on the flop nearest its scan output that the synchronous reset clears.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that removed its last unknown values and gated ``res_last``, and later RTL changes need a reason from a report, a review or a failing test.
The outline was derived from the frozen RTL's scan-replaced netlist, 4,079.9 um2 of cells and 6,701.4 um2 of macros, at 52% and 1.5 : 1, and is now fixed in the flow settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
   * - core
     - 176.364 x 117.450
     - 20,713.9
   * - die
     - 178.524 x 119.610
     - 21,353.3

Figures
-------

.. list-table:: Worst and total slack (ps) on the final database
   :header-rows: 1

   * - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``core_clk`` setup
     - +16.1, 0
     - +254.8, 0
     - +5,683.9, 0
     - +5,836.3, 0
   * - ``core_clk`` hold
     - +25.7, 0
     - +12.1, 0
     - +25.7, 0
     - +12.1, 0
   * - ``fab_clk`` setup
     - +343.8, 0
     - +495.1, 0
     - +5,749.2, 0
     - +5,866.7, 0
   * - ``fab_clk`` hold
     - +51.3, 0
     - +13.6, 0
     - +51.3, 0
     - +13.6, 0

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 280 to 305, skew 24.8
     - 198 to 216, skew 17.4
     - 150 to 167, skew 17.3
   * - ``fab_clk``
     - 227 to 234, skew 6.9
     - skew 7.5
     - skew 7.3

The macros' clock pins lie within 13 ps of each other at every corner, and the largest clock-pin slew at TT is 26.9 ps.
The final netlist has 36,133 cells, 9,878 of them buffers (6,285 hold buffers and 585 in the clock trees), and 6.5% SLVT.
Utilization is 52.0% at the floorplan, 54.4% after placement and 58% in the final database.
Detailed routing ended with 0 violations.
The flow from the netlist to GDS took 4 minutes 10 seconds on 8 threads.
The floorplan, equivalence, scan-shift, four-state reset and early checks all passed on this database.

Open
----

Global route still ends with overflow on 10 single-track edges before detailed routing, whose own result is clean.
A third attempt, outside the committed flow, moved the current-block macros up to the core's north edge to widen the strip under them from 3.4 to 5.2 um.
It made global route worse, 26 edges with a new column of 16 vertical edges at x = 104 um over ``u_dw0`` and the loader, and cost 15 ps of setup at global route, so it was not adopted.
That column, where an M5 strap and its via stacks meet the loader's wires, is the next place to look.
