Release 1.3
===========

Release 1.3 is commit 840f6f7: the four revisions of release 1.2, unchanged, and the compact derivative ``triangle_me_compact``.
Its release run was ``make signoff`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine, with the CI run of the same commit beside it for its first 14 minutes.
It rebuilt all five revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the views of all five revisions and the hand-off check.
It took 110 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists and DEFs of the base, ECO, metal and 1.2 GHz revisions are byte for byte those of release 1.2's release run (``runs/release-3.rst``), and the derivative's are byte for byte those of its recorded sign-off (``runs/compact-2.rst``).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1.2 GHz grade
     - Compact derivative
   * - die area
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 17,058 um2
   * - worst setup, func at SS
     - +27.6 ps
     - +27.6 ps
     - +26.5 ps
     - +18.5 ps (0.833 ns)
     - +45.6 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
     - +12.2 ps
     - +11.9 ps
   * - power on the workload at TT
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
     - 122.7 mW
     - 101.7 mW
   * - cell area
     - 4,980.2 um2
     - 4,984.6 um2
     - 4,980.2 um2
     - 5,291.0 um2
     - 4,923.8 um2
   * - block cycles on the workload
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196

The own checks passed on all five netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
The floorplan and scan-target check passed on the base (62 and 69 items), the grade (61 and 69) and the derivative (66 and 73, with its mirrored bank and swapped pins rejected), as did the clock reports and the hold reports, which now count hold buffers by endpoint class (2,386, 3,025 and 2,764).
The hand-off check compared all 30 stand-alone SDCs (five revisions, two modes, three corners) with their constraints in fresh sessions, and every worst slack agreed within 0.001 ps; the copy with one input 100 ps late failed as required.

CI ran on a fresh clone of the same commit with an empty HOME: 17 passed, 0 failed in 13.9 minutes, with the release run beside it.

Up to this record, the commits after 840f6f7 add only two sentences to the plan on the derivative's hold drift and the record itself.
