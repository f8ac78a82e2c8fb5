Release 1.6
===========

Release 1.6 is commit f17adce: the base laid out again with the area recovery (run records recovery-1 and recovery-2), both late changes made again on it, and the four other revisions of release 1.5, unchanged.
Its release run was ``make signoff`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine.
It rebuilt all seven revisions from the RTL to GDS, applied both late changes to the new base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the power breakdowns of the base, the low-power revision and the derivative, the views of all seven revisions and the hand-off check.
It signed off all seven revisions in 141 minutes (12:38 to 14:59), ran the own checks and power breakdowns and wrote the views of all seven, and its make was stopped at 15:49 inside the hand-off check, as described below, so it has no exit status of its own.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_w32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All seven runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The ``lock`` check had nothing to compare in the clean checkout, whose folder has no locked limits beside it, and ``signoff lock`` in the working repository passed (``LOCK PASS``, 0 of 7 locked files missing or changed).

The base's, the ECO's and the metal revision's final netlists and DEFs are byte for byte those of their recorded sign-offs (``runs/recovery-2.rst``).
The four other revisions' final netlists and DEFs are byte for byte those that commit c8cec4c (release 1.5) builds, which were built again beside this run for the comparison.
The base's synthesized netlist is byte for byte the one that commit c8cec4c synthesizes, since neither the RTL, the constraints nor the synthesis script changed.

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
     - +37.1 ps
     - +37.1 ps
     - +37.1 ps
     - +18.5 ps (0.833 ns)
     - +45.6 ps
     - +42.6 ps
     - +34.3 ps
   * - worst hold, func at FF
     - +10.6 ps
     - +10.6 ps
     - +10.6 ps
     - +12.2 ps
     - +11.9 ps
     - +11.5 ps
     - +10.7 ps
   * - power on the workload at TT
     - 101.6 mW
     - 101.6 mW
     - 101.6 mW
     - 122.7 mW
     - 101.7 mW
     - 83.5 mW
     - 92.7 mW
   * - cell area
     - 4,717.7 um2
     - 4,722.7 um2
     - 4,717.7 um2
     - 5,291.0 um2
     - 4,923.8 um2
     - 5,014.0 um2
     - 5,024.4 um2
   * - placed cells
     - 30,253
     - 30,289
     - 30,253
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
The floorplan and scan-target check passed on the base (62 and 69 items), the grade (61 and 69), the compact derivative (66 and 73), the low-power revision (62 and 70) and the 256x32 window derivative (129 and 137), and each of its bad inputs was rejected.
The base's hold report held its bounds (720 hold buffers, none at macro inputs), and its cell area by class ran.
The low-power revision's and the derivative's clock-activity, port-trace, wrapper and review checks passed as in release 1.5, each rejecting its bad inputs.
The power breakdowns of the base, the low-power revision and the derivative added up to their sign-off figures (101.581, 83.533 and 92.661 mW), and each rejected its cut-off power table.
The views of all seven revisions were written.

The hand-off check compares its 42 SDCs one after another, about 80 s each with the seven views loaded, and the run's make was stopped after 26 of them, all of which agreed, so that the session could end in time.
The whole hand-off check was then run again in the same checkout on the same views (``make -j 8 handoff-check``): 42 comparisons, every one agreeing, and the copy with one input 100 ps late failed as required, exit 0 after 541 s.

Up to this record, the commits after f17adce add the layout picture and congestion map of the new base, the plan's base figures, the clock and hold reports and power breakdowns of the ECO and metal databases with the scripts' classes for the late changes' cells, CI's timing and the record itself; none of them changes the RTL, the constraints or the layout.
