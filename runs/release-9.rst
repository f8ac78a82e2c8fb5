Release 1.8
===========

Release 1.8 is commit ``607d8a7``: the neighbor store's clear after a core reset (commit ``e4f0758``), the SLVT count of the base's, ECO's and metal revision's final netlists in their sign-off targets, and all seven revisions laid out again on the new netlists (run record clear-1).
Its release run was ``make signoff SIGNOFF_OPTIONS=--record`` in a clean checkout of that commit (``/work/release18``) with an empty ``build/``, on the 15-core machine, from 05:04:27 to 07:07:37 UTC (2 hours 3 minutes).
It rebuilt all seven revisions from the RTL to GDS, applied both late changes to the base, ran the whole sign-off of each at twelve cores with ``--record``, the project's own checks on every netlist, the power breakdowns, the views of all seven revisions six at a time and the whole hand-off check six at a time.

.. code-block:: text

   SIGNOFF OPEN triangle_me (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL triangle_me-metal (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_w32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make exit 2 end 2026-12-22T07:07:37

   (repeated at commit 2648232 on the same build, make metal-signoff SIGNOFF_OPTIONS=--record, 07:14:55 to 07:27:22)
   SIGNOFF PASS triangle_me-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make exit 0 end 2026-12-22T07:27:22

- The base's one open item is its cell area goal, 4,764.7 um2 against at most 4,750 um2, listed in ``signoff/pending`` (run record clear-1).
- The metal revision failed its frozen check alone: its configuration still named the three spare registers that the metal change had taken on release 1.7's base (``spare_21_03_flop0``, ``spare_18_02_flop0``, ``spare_19_03_flop1``), while on the new base the script takes ``spare_19_03_flop0``, ``spare_18_02_flop1`` and ``spare_18_02_flop0``.
  Commit ``2648232`` names these.
  Its sign-off was repeated in the same checkout at that commit, on the same build with nothing rebuilt (``make metal-signoff SIGNOFF_OPTIONS=--record``), and passed with every own check; the other six results are those of the first run.
- ``record`` was not applicable in any run, since each wrote its figures with ``--record``; ``lock`` compared the locked limits beside the checkout and passed in all seven.
- Every own check passed: scan shift and the four-state reset on all seven final netlists with their bad copies rejected, the floorplan and scan-target checks, the clock and hold reports within their bounds, the cell counts and SLVT shares of all seven final netlists, the low-power revision's and the derivative's clock-activity, port-trace and review checks, and the power breakdowns.
- The views of all seven revisions were written, and the hand-off check's 42 comparisons agreed, with its copy of the base's SS constraints with one input 100 ps late rejected.
- Every final DEF and netlist of the run is byte for byte that of the trial layout in the working repository (run record clear-1, commit ``607d8a7``).

.. list-table:: Figures of the release run, from each sign-off and ``scripts/count_cells.py``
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
     - +44.0 ps
     - +44.0 ps
     - +44.0 ps
     - +34.3 ps
     - +43.4 ps
     - +41.2 ps
     - +39.8 ps
   * - hold at FF
     - +10.3 ps
     - +10.3 ps
     - +10.3 ps
     - +12.7 ps
     - +14.1 ps
     - +11.4 ps
     - +10.6 ps
   * - workload power at TT
     - 101.664 mW
     - 101.677 mW
     - 101.669 mW
     - 122.549 mW
     - 101.326 mW
     - 83.192 mW
     - 92.555 mW
   * - cell area
     - 4,764.7 um2
     - 4,769.7 um2
     - 4,764.7 um2
     - 5,051.7 um2
     - 4,718.7 um2
     - 4,818.0 um2
     - 4,872.4 um2
   * - placed cells
     - 31,155
     - 31,191
     - 31,155
     - 33,988
     - 30,491
     - 31,572
     - 32,403
   * - wire
     - 316,856 um
     - 317,852 um
     - 317,031 um
     - 330,865 um
     - 297,592 um
     - 319,205 um
     - 330,483 um
   * - static drop, worst rail
     - 0.95%
     - 0.95%
     - 0.95%
     - 1.14%
     - 0.93%
     - 0.63%
     - 0.60%
   * - ``core_clk`` register skew (sign-off)
     - 20.6 ps
     - 20.6 ps
     - 20.5 ps
     - 17.9 ps
     - 14.1 ps
     - 21.2 ps
     - 19.9 ps
   * - SLVT share of the final netlist
     - 7.6%
     - 7.5%
     - 7.6%
     - 10.6%
     - 7.7%
     - 5.9%
     - 5.2%
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0


The SLVT share stays far under the limit of 32% in every revision, and all of each revision's goals are met but the base's cell area.
