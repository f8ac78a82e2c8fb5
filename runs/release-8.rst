Release 1.7
===========

Release 1.7 is commit 9728367: the 1.2 GHz grade, the compact derivative, the low-power revision and the 256x32 window derivative laid out again with the base's method (run records recovery-3 and recovery-4), and the base, ECO and metal revisions of release 1.6, unchanged.
Its release run was ``make signoff`` in a clean checkout of that commit (``/work/release17``) with an empty ``build/``, on the 15-core machine, from 18:28:46 to 21:41:11 UTC.
It rebuilt all seven revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores, the project's own checks on every netlist, the power breakdowns of the base, the low-power revision and the derivative, the views of all seven revisions six at a time and the whole hand-off check six at a time, and make ended with exit status 0, in 3 hours 12 minutes.

.. code-block:: text

   SIGNOFF PASS triangle_me: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me_w32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make exit 0 end 2026-12-21T21:41:11

All seven runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance, and the ``lock`` check, which compared the locked limits beside the checkout and found them unchanged (``signoff lock`` in the working repository: ``LOCK PASS``).

Every final netlist and DEF is byte for byte that of its recorded sign-off: the base's, the ECO's and the metal revision's those of release 1.6 (run record recovery-2, and release 1.6's own release build), and the four others those of run record recovery-4.
The synthesized netlists of the base, the grade, the low-power revision and the 256x32 window derivative are byte for byte release 1.6's, and the frames of the four later revisions are those of their sign-offs.

.. list-table:: Figures of the release run, from each sign-off
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1.2 GHz grade
     - Compact
     - Low-power
     - 256x32 window
   * - setup at SS
     - +37.1 ps
     - +37.1 ps
     - +37.1 ps
     - +36.4 ps
     - +41.4 ps
     - +40.9 ps
     - +38.3 ps
   * - hold
     - +10.6 ps
     - +10.6 ps
     - +10.6 ps
     - +14.5 ps
     - +14.1 ps
     - +12.9 ps
     - +13.2 ps
   * - workload power at TT
     - 101.581 mW
     - 101.595 mW
     - 101.587 mW
     - 122.504 mW
     - 101.266 mW
     - 83.196 mW
     - 92.542 mW
   * - cell area
     - 4,717.7 um2
     - 4,722.7 um2
     - 4,717.7 um2
     - 5,038.4 um2
     - 4,691.6 um2
     - 4,827.4 um2
     - 4,827.7 um2
   * - die area
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
     - 17,058 um2
     - 21,353 um2
     - 21,353 um2
   * - wire
     - 315,270 um
     - 316,221 um
     - 315,543 um
     - 333,349 um
     - 308,577 um
     - 319,401 um
     - 328,608 um
   * - synthesized cells
     - 21,945
     - 22,455
     - 22,572
     - 24,748
     - 21,945
     - 22,449
     - 22,217
   * - block cycles
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196
     - 2,196

The layouts were built from 18:28 to about 19:05, the seven sign-offs with their own checks ran from 19:05 to 21:23, the views of all seven took 4 minutes side by side and the hand-off check 14 minutes.

The own checks passed on all seven netlists: the scan shift through all nine chains with its cut copy rejected, and the four-state reset check with its unreset copy rejected.
The floorplan and scan-target checks passed, each rejecting its bad inputs.
The hold reports held their bounds:

.. code-block:: text

   PASS hold bounds: 720 hold buffers (at most 1200), 0 at macro inputs (at most 300)      base, ECO and metal
   PASS hold bounds: 852 hold buffers (at most 1512), 0 at macro inputs (at most 300)      grade
   PASS hold bounds: 642 hold buffers (at most 1382), 0 at macro inputs (at most 300)      compact
   PASS hold bounds: 1026 hold buffers (at most 1223), 45 at macro inputs (at most 300)    low-power
   PASS hold bounds: 1055 hold buffers (at most 1263), 36 at macro inputs (at most 300)    256x32 window
   PASS lp-clock-activity-netlist: 11 macros and 44 gates give the same counts as in build/lp/clock_activity/lp/sim.log
   PASS w32-clock-activity-netlist: 19 macros and 52 gates give the same counts as in build/w32/clock_activity/w32/sim.log

The low-power revision's and the derivative's clock-activity, port-trace, wrapper and review checks passed, each rejecting its bad inputs.
The power breakdowns of the base, the ECO and metal revisions, the low-power revision and the derivative added up to their sign-off figures (101.581, 101.595, 101.587, 83.196 and 92.542 mW), and each rejected its cut-off power table.
The views of all seven revisions were written, and the hand-off check compared all 42 SDCs with their constraints, every one agreeing, and rejected the copy with one input 100 ps late:

.. code-block:: text

   PASS handoff-check rejects build/handoff_check/base/wrong_func_SS.sdc

Up to this record, the commits after 9728367 change only the documents and run records: the targets, integration notes, run table, README and flow notes on the four new layouts, the trial record's area by class and this record.
