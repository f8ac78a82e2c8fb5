Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS func ``core_clk`` (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - candidate sweep
     - 6 to 10 candidates
     - synthesis
     - +1 to +9 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 3,095 to 3,623
     - candidates
   * - first placement
     - 8 candidates
     - global placement and repair
     - +24.2
     - 0
     - not run
     - not run
     - not run
     - 4,243
     - place-1
   * - placement at 10 candidates
     - 10 candidates
     - global placement and repair
     - +36.8
     - 0
     - not run
     - 742 tracks in a trial global route
     - not run
     - 4,545
     - place-2
   * - first routed run
     - 10 candidates
     - GDS
     - +19.4
     - 0
     - +11.0 ps (FF)
     - 14 edges at global route
     - 0
     - 5,158
     - route-1
   * - first whole sign-off
     - first routed run
     - sign-off, FAIL
     - +23.4
     - 0
     - +11.4 ps
     - not judged
     - 0 (routing), none beyond stock rules (drc)
     - 5,158
     - signoff-1
   * - routed run on the frozen RTL
     - frozen RTL
     - GDS
     - +16.1
     - 0
     - +12.1 ps (FF)
     - 10 single-track edges at global route
     - 0
     - 5,219
     - route-2
   * - second whole sign-off
     - routed run on the frozen RTL
     - sign-off, PASS
     - +22.2
     - 0
     - +12.9 ps (FF)
     - not judged
     - 0 (routing), none beyond stock rules (drc)
     - 5,219
     - signoff-2
   * - routed run after the second review
     - reset and restart changes
     - GDS
     - +18.1 (flow)
     - 0
     - +11.9 ps (FF, flow)
     - 17 tracks on 16 edges at global route
     - 0
     - 5,177
     - review-2
   * - third whole sign-off
     - routed run after the second review
     - sign-off, PASS
     - +26.4
     - 0
     - +10.1 ps (FF)
     - not judged
     - 0 (routing), none beyond stock rules (drc)
     - 5,177
     - signoff-3
   * - late change (ECO)
     - the base of signoff-3 and the offset patch
     - sign-off, PASS
     - +25.4
     - 0
     - +10.1 ps (FF)
     - incremental, no new overflow
     - 0
     - 5,182
     - eco-1
   * - previous flow rebuilt
     - the base of signoff-3
     - GDS
     - +18.1 (flow)
     - 0
     - +11.9 ps (FF, flow)
     - 14 edges after repair
     - 0
     - 5,273 (flow)
     - route-3
   * - hold and grid variants, eleven runs
     - the same netlist
     - tree or global route, two to GDS
     - +3.3 to +27.2 (flow)
     - 0
     - +6.3 to +15.0 ps (FF, flow)
     - 0 to 13 edges
     - not run
     - not recorded
     - route-3
   * - closure run of the base
     - the same netlist
     - GDS
     - +25.8 (flow)
     - 0
     - +6.3 ps (FF, flow)
     - none
     - 0
     - 5,018 (flow)
     - route-3
   * - fourth whole sign-off
     - closure run of the base
     - sign-off, PASS
     - +32.3
     - 0
     - +5.7 ps (FF)
     - not judged
     - 0 (routing), none beyond stock rules (drc)
     - 4,922
     - signoff-4
   * - late change on the closure base
     - closure run of the base and the offset patch
     - sign-off, PASS
     - +32.3
     - 0
     - +5.7 ps (FF)
     - incremental, no new overflow
     - 0
     - 4,927
     - signoff-4
   * - release run 1.0
     - clean checkout of commit 63960ca
     - sign-off, PASS, both revisions
     - +32.3
     - 0
     - +5.7 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,922
     - release-1
   * - spare pool trials, five runs
     - the same netlist
     - GDS
     - +17.4 to +42.7 (flow)
     - 0
     - +7.6 to +8.4 ps (FF, flow)
     - 0 to 3 edges after repair
     - not run
     - not recorded
     - spares-1
   * - default-activity power of the two chain orders
     - closure bases before and after route-3
     - flow power report, read again
     - not timed
     - not timed
     - not timed
     - not judged
     - not run
     - not changed
     - power-1
   * - fifth whole sign-off, base with the spare pool
     - the same netlist
     - sign-off, PASS
     - +27.6
     - 0
     - +7.3 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980
     - signoff-5
   * - offset change on the pool base
     - base with the pool and the offset patch
     - sign-off, PASS
     - +27.6
     - 0
     - +7.3 ps (FF)
     - incremental, no new overflow
     - 0
     - 4,985
     - signoff-5
   * - seed flag in metal on the pool base
     - base with the pool and the seed patch
     - sign-off, PASS
     - +26.5
     - 0
     - +7.3 ps (FF)
     - incremental, no new overflow
     - 0
     - 4,980
     - metal-1, signoff-5
   * - release run 1.1
     - clean checkout of commit 4554d41
     - sign-off, PASS, three revisions
     - +27.6 (base), +26.5 (metal)
     - 0
     - +7.3 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980
     - release-2
   * - further mutant draws, seeds 2 and 3
     - the RTL of release 1.1
     - function checks
     - not timed
     - not timed
     - not timed
     - not judged
     - not run
     - not changed
     - mutants-1
   * - 1.2 GHz grade, trial
     - the RTL of release 1.1, synthesized for 0.833 ns
     - placement, then sign-off, FAIL on 4 pins and the record
     - -3.4 at placement, +15.3 at sign-off (0.833 ns)
     - -3.8 at placement, 0 at sign-off
     - +2.8 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 5,302
     - grade-1
   * - 1.2 GHz grade, second to fourth runs
     - the same netlist
     - sign-off, PASS (fourth run)
     - +18.5 (0.833 ns)
     - 0
     - +12.2 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 5,291
     - grade-2
   * - release run 1.2
     - clean checkout of commit fea02a1
     - sign-off, PASS, four revisions
     - +27.6 (base), +26.5 (metal), +18.5 (grade, 0.833 ns)
     - 0
     - +7.3 ps (FF), +12.2 ps (grade)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980 (base), 5,291 (grade)
     - release-3
   * - compact derivative, trial and floorplan
     - the base's netlist in a die of 17,058 um2
     - global route, 2 edges over capacity at the first pass and 5 after repair; 0 and 1 in the floorplan kept
     - +11.4 (port, global route)
     - 0
     - not timed
     - 5, then 1 on M4
     - 4 M4 spacing markers with the pairs abutting, then 0
     - not measured
     - compact-1
   * - compact derivative, sign-off
     - the base's netlist, commit 65fe59e
     - sign-off, FAIL on one slew, then PASS
     - +45.6
     - 0
     - +11.9 ps (FF)
     - 1 on M4, cleared in detailed routing
     - 0 (routing), none beyond stock rules (drc)
     - 4,924
     - compact-2
   * - release run 1.3
     - clean checkout of commit 840f6f7
     - sign-off, PASS, five revisions
     - +27.6 (base), +26.5 (metal), +18.5 (grade, 0.833 ns), +45.6 (compact)
     - 0
     - +7.3 ps (FF), +12.2 ps (grade), +11.9 ps (compact)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980 (base), 5,291 (grade), 4,924 (compact)
     - release-4
   * - low-power revision, trial and trees
     - the base's RTL with ``TME_LOW_POWER``, commit cabf398
     - routed, and a trial sign-off: all passed but ``record``, 83.5 mW; two other trees routed or stopped
     - +30.7 (lane arithmetic, placement), +32.6 (global route)
     - 0
     - +11.5 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 5,014
     - lp-1
   * - low-power revision, sign-off
     - commit d5105c1
     - sign-off, PASS, 83.5 mW on the workload
     - +42.6
     - 0
     - +11.5 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 5,014
     - lp-2
   * - release run 1.4
     - clean checkout of commit 27a1bb4
     - sign-off, PASS, six revisions
     - +27.6 (base), +26.5 (metal), +18.5 (grade, 0.833 ns), +45.6 (compact), +42.6 (low-power)
     - 0
     - +7.3 ps (FF), +12.2 ps (grade), +11.9 ps (compact), +11.5 ps (low-power)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980 (base), 5,291 (grade), 4,924 (compact), 5,014 (low-power)
     - release-5
   * - 256x32 window derivative, trial
     - the RTL with ``TME_LOW_POWER`` and ``TME_W32``, commit 25e3e1c with the derivative's floorplan
     - global route, no overflow
     - +22.9 (control, placement), +31.0 (lane arithmetic, global route)
     - 0
     - not run
     - none
     - not run
     - 4,691 in the core at placement
     - w32-1
   * - 256x32 window derivative, sign-off
     - commit 2ee5b35
     - sign-off, PASS, 92.7 mW on the workload
     - +34.3
     - 0
     - +10.7 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 5,024
     - w32-2
   * - release run 1.5
     - clean checkout of commit c8cec4c
     - sign-off, PASS, seven revisions
     - +27.6 (base), +26.5 (metal), +18.5 (grade, 0.833 ns), +45.6 (compact), +42.6 (low-power), +34.3 (256x32)
     - 0
     - +7.3 ps (FF), +12.2 ps (grade), +11.9 ps (compact), +11.5 ps (low-power), +10.7 ps (256x32)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,980 (base), 5,291 (grade), 4,924 (compact), 5,014 (low-power), 5,024 (256x32)
     - release-6
   * - area recovery of the base, trial
     - the released netlist and placement, four attempts
     - GDS
     - +40.9, +35.3, +41.6, +29.7 (flow, routed)
     - 0
     - +11.0, +10.9, +10.8, +10.9 ps (FF, flow)
     - none
     - not run
     - 4,790, 4,719, 4,727, 4,718
     - recovery-1
   * - area recovery of the base, sign-off with both late changes
     - commit 3422860, the base's flow made the default
     - sign-off, PASS, three revisions
     - +37.1 (base, ECO, metal)
     - 0
     - +10.6 ps (FF)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,718 (base), 4,723 (ECO), 4,718 (metal)
     - recovery-2
   * - release run 1.6
     - clean checkout of commit f17adce
     - sign-off, PASS, seven revisions
     - +37.1 (base, ECO, metal), +18.5 (grade, 0.833 ns), +45.6 (compact), +42.6 (low-power), +34.3 (256x32)
     - 0
     - +10.6 ps (FF), +12.2 ps (grade), +11.9 ps (compact), +11.5 ps (low-power), +10.7 ps (256x32)
     - none
     - 0 (routing), none beyond stock rules (drc)
     - 4,718 (base), 5,291 (grade), 4,924 (compact), 5,014 (low-power), 5,024 (256x32)
     - release-7
   * - area recovery of the grade and the three derivatives, trials
     - the released netlists and placements, commit 0fa0958, one attempt each and three for the grade
     - GDS
     - +32.0, +32.5, +31.2 (grade), +35.3 (compact), +27.2 (low-power), +30.8 (256x32) (flow, routed)
     - 0
     - +14.5 to +14.8 ps (FF, flow), +13.9 ps (256x32)
     - 1 to 4 edges one track over after the repairs at global route (compact, low-power, 256x32)
     - 0 (detailed routing)
     - 5,062, 5,074, 5,038 (grade), 4,692 (compact), 4,827 (low-power), 4,828 (256x32)
     - recovery-3
   * - area recovery of the grade and the three derivatives, sign-off
     - commit 9728367, each revision's layout.mk made its default
     - sign-off, PASS, four revisions
     - +36.4 (grade, 0.833 ns), +41.4 (compact), +40.9 (low-power), +38.3 (256x32)
     - 0
     - +14.5 ps (grade), +14.1 ps (compact), +12.9 ps (low-power), +13.2 ps (256x32)
     - as the trials
     - 0 (routing), none beyond stock rules (drc)
     - 5,038 (grade), 4,692 (compact), 4,827 (low-power), 4,828 (256x32)
     - recovery-4
   * - release run 1.7
     - clean checkout of commit 9728367
     - sign-off, PASS, seven revisions, make exit 0
     - +37.1 (base, ECO, metal), +36.4 (grade, 0.833 ns), +41.4 (compact), +40.9 (low-power), +38.3 (256x32)
     - 0
     - +10.6 ps (FF), +14.5 ps (grade), +14.1 ps (compact), +12.9 ps (low-power), +13.2 ps (256x32)
     - as recovery-3
     - 0 (routing), none beyond stock rules (drc)
     - 4,718 (base), 5,038 (grade), 4,692 (compact), 4,827 (low-power), 4,828 (256x32)
     - release-8
   * - neighbor store's clear, trial layouts
     - the netlists with the clear, commit e4f0758 and after, the base's six and the 256x32 derivative's four settings
     - GDS
     - +24.7 (grade, 0.833 ns) to +47.3 (flow, routed)
     - 0
     - +8.5 to +14.7 ps (FF, flow)
     - not judged
     - 0 (detailed routing)
     - 4,759 to 4,795 (base), 5,052 (grade), 4,719 (compact), 4,823 (low-power), 4,872 to 4,908 (256x32)
     - clear-1
   * - release run 1.8
     - clean checkout of commit 607d8a7, the metal revision's sign-off repeated at commit 2648232
     - sign-off with --record: PASS for six revisions (the metal revision after its repeat), OPEN for the base on its cell area goal; make exit 2 on the metal revision's first frozen check
     - +44.0 (base, ECO, metal), +34.3 (grade, 0.833 ns), +43.4 (compact), +41.2 (low-power), +39.8 (256x32)
     - 0
     - +10.3 ps (FF), +12.7 ps (grade), +14.1 ps (compact), +11.4 ps (low-power), +10.6 ps (256x32)
     - none after the repairs but the grade's 1 edge one track over
     - 0 (routing), none beyond stock rules (drc)
     - 4,765 (base), 5,052 (grade), 4,719 (compact), 4,818 (low-power), 4,872 (256x32)
     - release-9

Slack is at SS with OCV and uncertainty; up to placement with ideal clocks and estimated parasitics, after it with the trees and extracted parasitics.
The figures of the last whole sign-off of each revision are kept in ``signoff.csv`` for the sign-off's record check.

Releases
--------

Release 1.8
~~~~~~~~~~~

Release 1.8 is commit 607d8a7, recorded in ``release-9.rst``.
It carries the neighbor store's clear after a core reset, so that no upper seed comes from a block processed before the reset (``clear-1.rst``), and the SLVT count of the base's, ECO's and metal revision's final netlists in their sign-off targets; all seven revisions are laid out again on the new netlists in their released outlines, with their released pins and macro places.
Its release run was one ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout, 2 hours 3 minutes; the metal revision failed its frozen check on stale spare names and passed when repeated on the same build at commit 2648232, and the base ends SIGNOFF OPEN on its cell area goal (4,764.7 um2 against at most 4,750 um2).

Release 1.7
~~~~~~~~~~~

Release 1.7 is commit 9728367, recorded in ``release-8.rst``.
It lays the 1.2 GHz grade, the compact derivative, the low-power revision and the 256x32 window derivative out again from their released netlists and placements with the base's tree, clock branch, repair rule and recovery (the plan, section Area recovery; ``recovery-3.rst``, ``recovery-4.rst``), and keeps the base, ECO and metal revisions byte for byte.
The four have 3.7 to 4.8% less cell area, 642 to 1,055 hold buffers against 2,446 to 3,025, and no more power than in release 1.6.
Its release run was one ``make signoff`` from a clean checkout, which passed every sign-off, own check and the whole hand-off check and exited 0 after 3 hours 12 minutes.

Release 1.6
~~~~~~~~~~~

Release 1.6 is commit f17adce, recorded in ``release-7.rst``.
It lays the base out again from the released netlist and placement with an SLVT clock tree, a clock branch of the macros' own, the later revisions' hold repair and a recovery stage (the plan, section Area recovery; ``recovery-1.rst``, ``recovery-2.rst``), and makes both late changes again on it.
The base has 4,717.7 um2 of cells against 4,980.2, 720 hold buffers against 2,386, +37.1 ps of setup at SS and +10.6 ps of hold at FF, and draws 101.6 mW on the workload.
The four other revisions are byte for byte release 1.5's.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit c8cec4c, recorded in ``release-6.rst``.
It adds the 256x32 window derivative ``triangle_me_w32`` (the plan, section The 256x32 window derivative) to the six revisions of release 1.4 and leaves those unchanged.
The derivative holds each window in eight 256x32 macros under the define ``TME_W32``, with the low-power revision's macro gates, laid out in the base's row with eight channels and the released pins, and draws 92.7 mW on the workload against the goal of at most 101.9 mW (``w32-1.rst``, ``w32-2.rst``).

The release run was ``make signoff`` from a clean checkout with an empty ``build/``.
It rebuilt all seven revisions from the RTL to GDS in 150 minutes and ended SIGNOFF PASS for each, ``record`` included, with every own check and the hand-off check passed.
The final netlists and DEFs of the six released revisions are byte for byte those of release 1.4.

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit 27a1bb4, recorded in ``release-5.rst``.
It adds the low-power revision ``triangle_me_lp`` (the plan, section The low-power revision) to the five revisions of release 1.3 and leaves those unchanged.
The revision is the base's RTL with a clock gate at each macro's clock pin under the define ``TME_LOW_POWER``, laid out in the base's floorplan with the released pins, and draws 83.5 mW on the workload against the base's 101.9 mW (``lp-1.rst``, ``lp-2.rst``).

The release run was ``make signoff`` from a clean checkout with an empty ``build/``.
It rebuilt all six revisions from the RTL to GDS in 139 minutes and ended SIGNOFF PASS for each, ``record`` included, with every own check and the hand-off check passed.
The final netlists and DEFs of the five released revisions are byte for byte those of release 1.3.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit 840f6f7, recorded in ``release-4.rst``.
It adds the compact derivative ``triangle_me_compact`` (the plan, section The compact derivative) to the four revisions of release 1.2 and leaves those unchanged.
The derivative is the base's netlist and constraints in a die of 17,058 um2, 80% of the base's, with its own floorplan of two stacked banks at the side edges, the released ports in their order on every edge, the base's spare pool, and the grade's margins with a repair after detailed routing (``compact-1.rst``, ``compact-2.rst``).
The release run rebuilt all five revisions in 110 minutes and ended SIGNOFF PASS for each, with ``record`` included, and every own check and the hand-off check passed.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit fea02a1, recorded in ``release-3.rst``.
It adds the 1.2 GHz grade ``triangle_me_1g2`` (the plan, section The 1.2 GHz grade) to the three revisions of release 1.1 and leaves those unchanged.
The grade is the unchanged RTL synthesized and laid out for 833 ps, with the released block's pins, a spare pool of 53 clusters, hold and setup margins derived from its trial (``grade-1.rst``) and a repair after detailed routing.

The release run was ``make signoff`` from a clean checkout with an empty ``build/``.
It rebuilt all four revisions from the RTL to GDS in 84.5 minutes and ended SIGNOFF PASS for each, with 29, 30, 30 and 30 checks passed, ``record`` included.
Every one of the project's own checks and the hand-off check passed.
The scan-shift and four-state reset checks passed on all four netlists, and the floorplan and scan-target check, the clock report and the hold report on the base and the grade.
The final netlists and DEFs of the 1.0 GHz revisions are byte for byte those of release 1.1, and the grade's are those of its recorded sign-off (``grade-2.rst``).
The outline stays fixed at a 176.364 x 117.450 um core (die 178.524 x 119.610 um), and the locked limits hold its area for both grades.

Up to the release record, the commits after fea02a1 add only the grade's layout picture with its make rule, a sentence of the plan on the south band and the record itself.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 4554d41, recorded in ``release-2.rst``.
Its release run, ``make signoff`` from a clean checkout with an empty ``build/``, rebuilt the base with its spare pool and both late changes from the RTL to GDS in 65.7 minutes.
It ended SIGNOFF PASS for all three revisions, with 29, 30 and 30 checks passed, ``record`` included, and every own check and the hand-off check passed.
Its final netlists and DEFs are byte for byte the ones signed off in ``signoff-5.rst``, whose figures the table of targets in ``doc/targets.rst`` gives.

In that sign-off the three revisions ended as follows:

- The base revision carries a pool of 700 spare cells for metal-only fixes (``spares-1.rst``, and the plan, section Spare cells) and ended SIGNOFF PASS with 28 checks passed.
- The ECO revision adds the vertical offset of the disparity search as one functional ECO with new cells on the base's routed database. It ended SIGNOFF PASS with 29 checks passed, its [frozen] items and goals included.
- The metal revision adds the ``seed`` flag to bit 33 of each result beat with ten of the base's spare cells and changes only metal and via layers (``metal-1.rst``). It ended SIGNOFF PASS with 29 checks passed. Its [frozen] table keeps the base layers, placement, clock tree (but for its three named registers), ports, pins and outline, and its goal allows no added cell.

Both changed netlists are proved equal to the resynthesized changed RTL.

After the release, the testbench gained two tests for controller mutants that further mutant draws had left alive, and three unobservable survivors are explained (``mutants-1.rst``).
The RTL, the layout and every 1.0 GHz figure stayed unchanged, and the testbench is now locked.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 63960ca, recorded in ``release-1.rst``.
The repository holds no tag for it, so it is named by its commit.
It has no spare cells and no metal revision, and it stays buildable from that commit.
