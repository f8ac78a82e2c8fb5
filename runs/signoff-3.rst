Whole sign-off after the second review
======================================

The layout was rebuilt from the RTL of commit 8396010, with the synchronizer that samples both edges, the upper-seed flag and the gated ``res_last``, and signed off with the configuration of commit a36e60c.
The first whole run failed only the record check, because the excepted endpoints fell from 16 to 8 when the synchronizers' asynchronous pins gave way to D pins.
The second run, with ``--record``, took 17.6 minutes at twelve cores, ended SIGNOFF PASS and wrote the new figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, placement, grid, design, macros, structure, bench, equiv, parasitics, electrical,
         slack, corners, coverage, crossings, lvs, exceptions, constrained, clocks, sdc, power,
         routing, gatesim, ir, rtl, drc, mutants, size, goals
   SIGNOFF PASS triangle_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run, against the second whole sign-off
   :header-rows: 1

   * - Figure
     - Second sign-off
     - This run
   * - worst setup slack, func at SS, TT, FF
     - +22.2, +176.2, +259.6 ps
     - +26.4, +181.4, +264.4 ps
   * - worst hold slack, func at SS, TT, FF
     - +27.5, +18.9, +12.9 ps
     - +25.3, +18.3, +10.1 ps
   * - worst setup slack, shift at SS
     - +819.8 ps
     - +935.1 ps
   * - clock skew, latency at SS, slew at TT
     - 24.1 ps, 289 ps, 27.6 ps
     - 16.5 ps, 296 ps, 26.6 ps
   * - port-register skew, ``core_clk``
     - 9.3 ps
     - 9.5 ps
   * - power on the workload, TT
     - 102.3 mW
     - 102.2 mW
   * - static drop, TT, worst rail
     - 0.75%
     - 0.75% (5.27 mV)
   * - cells placed, cell area, utilization
     - 36,133, 5,218.9 um2, 58.0%
     - 35,490, 5,177.2 um2, 57.8%
   * - wire, vias, router violations
     - 313,399 um, 322,452, 0
     - 307,404 um, 315,102, 0
   * - coverage, mutants
     - 99.5% and 99.0%, 30/30 and 20/20
     - 99.5% and 99.0%, 30/30 and 20/20

The project's own checks passed on the same database: the floorplan and scan targets (66 items, among them that no synchronizer flop is on a chain and no chain ends on a synchronizer stage), the scan shift through all nine chains, the four-state reset with the new edges, and the clock report.
``scripts/count_cells.py`` counts 35,490 cells in the final netlist, 71% of the planned 50,000, of which 6.4% are SLVT.
Global route ended with 17 tracks of overflow on 16 edges before detailed routing, which ended with 0 violations; the item stays open.
