Whole sign-off of the routed run on the frozen RTL
==================================================

The second whole ``signoff run`` read the database, GDS and netlists of the routed run on the frozen RTL, at commit d984037.
It took 19.6 minutes at twelve cores and ended SIGNOFF PASS, and it wrote its figures to ``runs/signoff.csv`` (``--record``).

.. code-block:: text

   PASS  lock, placement, grid, design, macros, size, structure, bench, equiv, parasitics,
         electrical, coverage, slack, corners, crossings, lvs, routing, exceptions, constrained,
         clocks, sdc, rtl, gatesim, drc, mutants, power, ir, goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (first write)
   SIGNOFF PASS triangle_me: 28 passed

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, func at SS
     - +22.2 ps (``u_array`` cycle 3 sums into a lane's quarter sum)
   * - worst hold slack, at FF
     - +12.9 ps
   * - worst setup slack, shift at SS
     - +819.8 ps (the reset recovery path; the shift paths have over 5 ns)
   * - clock skew, latency, slew
     - 24.1 ps, 289 ps at SS, 27.6 ps at TT
   * - port-register skew
     - 9.3 ps on ``core_clk`` (at most 50), 3.6 ps on ``fab_clk`` (at most 62.5)
   * - power on the workload, TT
     - 102.3 mW, 88.3 mW of it the macros' own figures
   * - static drop, TT
     - 0.70% on VDD (4.87 mV), 0.75% on VSS (5.26 mV), at ``u_cb1``
   * - cells, cell area, utilization
     - 36,133 placed, 5,218.9 um2, 58.0%
   * - wire
     - 313,399 um, 322,452 vias, 0 router violations
   * - coverage
     - 99.5% of lines, 99.0% of branches
   * - mutants
     - 30 of 30, and 20 of 20 in control logic
   * - synthesized cells
     - 22,311

The drop is far below the flow's own estimate of 1.6% because sign-off takes the workload's activity and feeds each rail over its M9 pins.
DRC ran on a sample of the die's windows, as it does for every block of this size, and found nothing beyond the rules that stock blocks also break.
The macros' timing rests on typical-only views with a 10% derate, so their paths are estimates.

The project's own checks passed on the same database: the floorplan and scan targets (66 items), the scan shift through all nine chains, the four-state reset, the cell count (36,133 cells, 72% of the planned 50,000, 6.5% SLVT) and the clock report.
Global route still ends with overflow on 10 single-track edges before detailed routing, which is listed as open.
