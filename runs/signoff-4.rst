Whole sign-off of the closure base and its late change
======================================================

The base was rebuilt from the frozen RTL with the flow of ``runs/route-3.rst`` (scan chains ordered by clock leaf after the tree, a hold margin of 5 ps, narrow M5 straps), and ``flow/eco_voffset.tcl`` was run again on its routed database.
Both revisions were then signed off whole with ``--record`` at twelve cores, one after the other, on the layout of commit 301c2cc with the configuration of commit 7847c4b, which holds the outline's area goal and the 45,000-cell ceiling.

.. code-block:: text

   SIGNOFF PASS triangle_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base run took 12.8 minutes and the ECO run 18.2 minutes, the latter while the project's own checks and the layout pictures ran beside it.
Both wrote their figures to ``runs/signoff.csv``.

.. list-table:: Figures, against the third whole sign-off
   :header-rows: 1

   * - Figure
     - Third sign-off
     - Base
     - ECO
   * - worst setup slack, func at SS, TT, FF
     - +26.4, +181.4, +264.4 ps
     - +32.3, +177.8, +261.8 ps
     - +32.3, +179.4, +261.0 ps
   * - worst hold slack, func at SS, TT, FF
     - +25.3, +18.3, +10.1 ps
     - +25.7, +14.9, +5.7 ps
     - +25.7, +14.9, +5.7 ps
   * - worst setup slack, shift at SS
     - +935.1 ps
     - +934.1 ps
     - +934.1 ps
   * - clock skew, latency at SS, slew at TT
     - 16.5 ps, 296 ps, 26.6 ps
     - 17.5 ps, 300 ps, 27.4 ps
     - 17.6 ps, 300 ps, 27.4 ps
   * - port-register skew
     - 9.5 ps
     - 7.1 ps
     - 7.1 ps
   * - power on the workload, TT
     - 102.2 mW
     - 102.1 mW
     - 102.1 mW
   * - static drop, TT, worst rail
     - 0.75%
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
   * - cells placed, cell area, utilization
     - 35,490, 5,177.2 um2, 57.8%
     - 32,512, 4,922.3 um2, 56.6%
     - 32,543, 4,926.8 um2, 56.6%
   * - wire, vias, router violations
     - 307,404 um, 315,102, 0
     - 322,806 um, 305,658, 0
     - 323,610 um, 306,035, 0
   * - synthesized cells
     - 21,945
     - 21,945
     - 22,455 (the patched RTL)
   * - coverage, mutants
     - 99.5% and 99.0%, 30/30 and 20/20
     - 99.5% and 99.0%, 30/30 and 20/20
     - 99.5% and 99.0%, all killed
   * - throughput (``FIGURE block_cycles``)
     - 2,196
     - 2,196
     - 2,196

The ECO added 31 cells and moved or resized none, against its goals of at most 150 added and 300 moved, and ``frozen`` passed for placement, clock tree, ports, pins and outline.
Its setup slack from the window row into the disparity bank's row register fell from +558.1 to +170.4 ps, and the new path from the offset registers has +234.9 ps, both from the flow's report of the ECO script.
Equivalence proves the ECO netlist equal to the patched RTL's synthesis.

The worst paths of both revisions are the same: setup at SS inside the SAD array's quarter sum (+32.3 ps), and hold at FF on a pass-through input (+5.7 ps) and on a scan link between two clock leaves (+6.9 ps).
``runs/route-3.rst`` gives their stages and what would come next on each.

The project's own checks passed on both netlists: the scan shift through all nine chains (694 to 697 flops, chain 5 holding the three offset flops), the four-state reset check, and on the base the floorplan and scan targets and the clock and hold reports.
``scripts/count_cells.py`` counts 32,512 cells in the base's final netlist, 65% of the specification's 50,000, of which 6.8% are SLVT.
Global route ended without overflow, and ``signoff/pending`` is empty.
