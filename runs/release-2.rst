Release 1.1
===========

Release 1.1 is commit 4554d41: the base with its spare-cell pool, the vertical-offset ECO and the metal-only seed-flag ECO.
Its release run was ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine, while one short testbench study ran beside it at four threads.
It rebuilt all three revisions from the RTL to GDS, applied both late changes, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the views of all three revisions and the hand-off check.
It took 65.7 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists and DEFs of all three revisions are byte for byte the ones that the fifth whole sign-off passed, so the figures of ``runs/signoff-5.rst`` and the README stand as they are.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
   * - worst setup, func at SS
     - +27.6 ps
     - +27.6 ps
     - +26.5 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
   * - power on the workload at TT
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
   * - cell area
     - 4,980.2 um2
     - 4,984.6 um2
     - 4,980.2 um2
   * - wire
     - 320,911 um
     - 321,712 um
     - 321,183 um
   * - block cycles on the workload
     - 2,196
     - 2,196
     - 2,196

The own checks passed on all three netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
On the base, the floorplan and scan-target check passed (62 items on the floorplan DEF, 69 on the placed one, the spare reach included, and the placed DEF without its pool rejected), as did the clock report and the hold report (2,386 hold buffers).
The hand-off check compared all 18 stand-alone SDCs (three revisions, two modes, three corners) with their constraints in fresh sessions, and every worst slack agreed to the printed 0.001 ps; the copy with one input 100 ps late failed as required.

CI (``.ci/run``) on a fresh clone of the same commit with an empty ``HOME`` ended ``9 passed, 0 failed`` in 7.7 minutes, the metal revision's testbench included.

Release 1.0 (commit ``63960ca``, ``runs/release-1.rst``) is unchanged and builds from its own commit; it has no spare pool and no metal revision.
