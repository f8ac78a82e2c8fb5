Release 1.5
===========

Release 1.5 is commit c8cec4c: the six revisions of release 1.4, unchanged, and the 256x32 window derivative ``triangle_me_w32``.
Its release run was ``make signoff`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine.
It rebuilt all seven revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the power breakdowns of the base, the low-power revision and the derivative, the views of all seven revisions and the hand-off check.
It took 150 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_w32: 30 passed; not applicable: antenna, rebuilt, levels, faults

All seven runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists and DEFs of the six released revisions are byte for byte those of release 1.4's release run (``runs/release-5.rst``), and so is the base's synthesized netlist: the derivative's RTL sits behind the define ``TME_W32``, and the constraints' macro derate, now named by a pattern, covers the same macros in the released revisions.
The derivative's final netlist and DEF are byte for byte those of its recorded sign-off (``runs/w32-2.rst``).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1.2 GHz grade
     - Compact derivative
     - Low-power revision
     - 256x32 window derivative
   * - die area
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 17,058 um2
     - 21,353 um2
     - 21,353 um2
   * - worst setup, func at SS
     - +27.6 ps
     - +27.6 ps
     - +26.5 ps
     - +18.5 ps (0.833 ns)
     - +45.6 ps
     - +42.6 ps
     - +34.3 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
     - +12.2 ps
     - +11.9 ps
     - +11.5 ps
     - +10.7 ps
   * - power on the workload at TT
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
     - 122.7 mW
     - 101.7 mW
     - 83.5 mW
     - 92.7 mW
   * - cell area
     - 4,980.2 um2
     - 4,984.6 um2
     - 4,980.2 um2
     - 5,291.0 um2
     - 4,923.8 um2
     - 5,014.0 um2
     - 5,024.4 um2
   * - placed cells
     - 32,740
     - 32,771
     - 32,740
     - 36,004
     - 31,907
     - 32,847
     - 33,599
   * - block cycles on the workload
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196

The own checks passed on all seven netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
The floorplan and scan-target check passed on the base (62 and 69 items), the grade (61 and 69), the compact derivative (66 and 73), the low-power revision (62 and 70) and the 256x32 window derivative (129 and 137), and each of its bad inputs was rejected, as were the clock and hold reports.
On the low-power revision the clock-activity check passed on its RTL and on its routed netlist with equal counts and rejected its bad inputs, the port-trace check found all twelve bench tests alike at every output, and the review's tests passed 18 of 18.
On the 256x32 window derivative the clock-activity check passed on its RTL and on its routed netlist with equal counts (19 macros, 52 gates) and rejected its eight bad inputs, the port-trace check found all twelve bench tests alike with and without random read data and rejected its three bad copies, and the wrapper tests passed 7 of 7 and the review's tests 18 of 18.
The power breakdowns of the base, the low-power revision and the derivative added up to their sign-off figures, and each rejected its cut-off power table.
The hand-off check compared all 42 stand-alone SDCs (seven revisions, two modes, three corners) with their constraints in fresh sessions, and every worst slack agreed within 0.001 ps; the copy with one input 100 ps late failed as required.

CI ran on a fresh clone of commit b576079, whose changes after c8cec4c are the CI scheduler and documents, with an empty HOME: 34 passed, 0 failed in 10.6 minutes, beside this release run.

Up to this record, the commits after c8cec4c add the clock trees by corner and the repair margins to run record w32-2, the CI scheduler with its two timings, and the record itself, and none of them changes the RTL, the constraints or the flow.
