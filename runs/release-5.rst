Release 1.4
===========

Release 1.4 is commit 27a1bb4: the five revisions of release 1.3, unchanged, and the low-power revision ``triangle_me_lp``.
Its release run was ``make signoff`` in a clean checkout of that commit with an empty ``build/`` and an empty HOME, on the 15-core machine.
It rebuilt all six revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the power breakdown of the base and the revision, the views of all six revisions and the hand-off check.
It took 139 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

All six runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists and DEFs of the five released revisions are byte for byte those of release 1.3's release run (``runs/release-4.rst``), and so is the base's synthesized netlist, which the new RTL gives unchanged without the define.
The revision's final netlist and DEF are byte for byte those of its recorded sign-off (``runs/lp-2.rst``).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1.2 GHz grade
     - Compact derivative
     - Low-power revision
   * - die area
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 17,058 um2
     - 21,353 um2
   * - worst setup, func at SS
     - +27.6 ps
     - +27.6 ps
     - +26.5 ps
     - +18.5 ps (0.833 ns)
     - +45.6 ps
     - +42.6 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
     - +12.2 ps
     - +11.9 ps
     - +11.5 ps
   * - power on the workload at TT
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
     - 122.7 mW
     - 101.7 mW
     - 83.5 mW
   * - cell area
     - 4,980.2 um2
     - 4,984.6 um2
     - 4,980.2 um2
     - 5,291.0 um2
     - 4,923.8 um2
     - 5,014.0 um2
   * - placed cells
     - 32,740
     - 32,771
     - 32,740
     - 36,004
     - 31,907
     - 32,847
   * - block cycles on the workload
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196

The own checks passed on all six netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
The floorplan and scan-target check passed on the base (62 and 69 items), the grade (61 and 69), the derivative (66 and 73) and the low-power revision (62 and 70, with a macro gate moved from its pin rejected), as did the clock and hold reports.
On the low-power revision the clock-activity check passed on its RTL and on its routed netlist with equal counts and rejected its seven bad inputs, the port-trace check found all twelve bench tests alike at every output and rejected its two bad copies, and the review's tests passed 18 of 18.
The power breakdown of the base and of the revision added up to their sign-off figures, and each rejected its cut-off power table.
The hand-off check compared all 36 stand-alone SDCs (six revisions, two modes, three corners) with their constraints in fresh sessions, and every worst slack agreed within 0.001 ps; the copy with one input 100 ps late failed as required.

CI ran on a fresh clone of commit d907ab6, whose changes after 27a1bb4 are documents only, with an empty HOME: 25 passed, 0 failed in 20.8 minutes, after the release run had ended.

Up to this record, the commits after 27a1bb4 add only sentences to the plan on the macro gates' cost, the hold buffers' power and the spare pool, and the record itself.
