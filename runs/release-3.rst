Release 1.2
===========

Release 1.2 is commit fea02a1: the three 1.0 GHz revisions of release 1.1, unchanged, and the 1.2 GHz grade ``triangle_me_1g2``.
Its release run was ``make signoff`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine with nothing else running.
It rebuilt all four revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the views of all four revisions and the hand-off check.
It took 84.5 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists and DEFs of the base, ECO and metal revisions are byte for byte those of release 1.1's release run (``runs/release-2.rst``), and the grade's are byte for byte those of its recorded sign-off (``runs/grade-2.rst``), so the figures of ``runs/signoff-5.rst``, ``runs/grade-2.rst`` and the README stand as they are.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1.2 GHz grade
   * - clock period of ``core_clk``
     - 1.000 ns
     - 1.000 ns
     - 1.000 ns
     - 0.833 ns
   * - worst setup, func at SS
     - +27.6 ps
     - +27.6 ps
     - +26.5 ps
     - +18.5 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
     - +12.2 ps
   * - power on the workload at TT
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
     - 122.7 mW
   * - cell area
     - 4,980.2 um2
     - 4,984.6 um2
     - 4,980.2 um2
     - 5,291.0 um2
   * - block cycles on the workload
     - 2,196
     - 2,196
     - 2,196
     - 2,196

The own checks passed on all four netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
On the base and the grade, the floorplan and scan-target check passed (the base 62 and 69 items, the grade 61 and 69 with its spare reach of 15.0 um), as did the clock and hold reports (2,386 and 3,025 hold buffers).
The hand-off check compared all 24 stand-alone SDCs (four revisions, two modes, three corners) with their constraints in fresh sessions, and every worst slack agreed to the printed 0.001 ps; the copy with one input 100 ps late failed as required.

CI (``.ci/run``) on a fresh clone of the same commit with an empty ``HOME`` ended ``13 passed, 0 failed`` in 10.2 minutes, with the grade's placement, placed-netlist equivalence, floorplan check and early sign-off among the steps.

Releases 1.0 (commit ``63960ca``) and 1.1 (commit ``4554d41``) are unchanged and build from their own commits.
