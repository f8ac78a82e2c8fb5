Targets and results
===================

Every revision of ``triangle_me`` is signed off against the specification's targets.

Revisions
---------

The base revision ``triangle_me`` is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.
Its SAD array has ten lanes, each search is centered on the best of three seeds, and both vectors are returned with their rate-weighted costs.
In its routed layout the window macros (tw, dw) form the middle row, the current-block macros (cb0, cb1) sit at the north edge around the loader, the neighbor line (nl) is in the south-east corner and the SAD array fills the south band.

The ECO revision adds the vertical offset of the disparity search as one functional ECO on the base's routed database.
The metal revision adds the ``seed`` flag of each result beat in the metal and via layers alone, with the base's spare cells.
The base, ECO and metal revisions run at 1.0 GHz in one outline with the same pins.

The 1.2 GHz grade ``triangle_me_1g2`` runs the same RTL at 833 ps for 1080p60 stereo, in the same outline with the same pins.

The compact derivative ``triangle_me_compact`` is the 1.0 GHz block in a die of 17,058 um2, 80% of the released area, with the same ports in the same order on every edge.

The low-power revision ``triangle_me_lp`` is the 1.0 GHz block in the released outline and pins, with each macro clocked only in the cycles that access it, to at most 85 mW on the workload.

The 256x32 window derivative ``triangle_me_w32`` is a drop-in replacement for the 1.0 GHz block, in the released outline and pins, on a chip whose memory set has no 256x64 macro.
Its two windows are held in sixteen 256x32 macros, 19 macros in all, with the low-power revision's macro clock gates.

Figures
-------

The table below gives each target with the figure that each revision reached.
The first row names the run record of each column: every revision's figures come from the release run of release 1.8 (``runs/release-9.rst``, commit ``607d8a7``, the metal revision's sign-off repeated on its build at commit ``2648232``), whose sign-offs wrote them to ``runs/signoff.csv``.
A figure that another run made names that run in its cell, and the last column gives the check or script that measures it.
Where the ECO or metal revision reads "the same" or "unchanged", its figure is the base revision's.
Paths through the SRAMs, the macros' power and the static drop rest on the kit's typical-only SRAM views and the specification's macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base revision
     - ECO revision
     - Metal revision
     - 1.2 GHz grade
     - Compact derivative
     - Low-power revision
     - 256x32 window derivative
     - Source
   * - sign-off run
     -
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - ``runs/release-9.rst``
     - each column's figures, unless its cell names another run
   * - ``core_clk`` setup at SS
     - 1.0 GHz (grade: 1.2 GHz), 30 ps uncertainty, 5% OCV
     - +44.0 ps worst, 0 total
     - +44.0 ps
     - +44.0 ps
     - +34.3 ps at 833 ps, 0 total
     - +43.4 ps, 0 total
     - +41.2 ps, 0 total
     - +39.8 ps, 0 total
     - sign-off
   * - ``fab_clk`` setup at SS
     - 800 MHz, 25 ps uncertainty
     - +324.7 ps
     - +324.7 ps
     - +324.7 ps
     - +374.2 ps
     - +346.1 ps
     - +339.6 ps
     - +375.6 ps
     - sign-off
   * - hold at SS and FF
     - 10 ps uncertainty
     - +28.4 ps at SS, +10.3 ps at FF
     - +28.4 ps at SS, +10.3 ps at FF
     - +28.4 ps at SS, +10.3 ps at FF
     - +35.4 ps at SS, +12.7 ps at FF
     - +35.0 ps at SS, +14.1 ps at FF
     - +35.7 ps at SS, +11.4 ps at FF
     - +35.7 ps at SS, +10.6 ps at FF
     - sign-off
   * - shift mode at 100 MHz
     - setup and hold
     - +940.1 ps setup, +10.3 ps hold
     - +940.1 ps setup, +10.3 ps hold
     - +940.1 ps setup, +10.3 ps hold
     - +952.9 ps setup, +12.7 ps hold
     - +940.7 ps setup, +14.1 ps hold
     - +929.8 ps setup, +11.4 ps hold
     - +933.6 ps setup, +10.6 ps hold
     - sign-off
   * - port budgets
     - pixel 450 ps, result 400 ps (grade: 375 and 333 ps), fabric 600 ps, scan 4 ns
     - met; port-register skew 10.7 ps
     - met; 10.6 ps
     - met; 10.6 ps
     - pixel 375 ps, result 333 ps: met; 9.1 ps
     - met; 7.3 ps
     - met; 11.9 ps
     - met; 9.0 ps
     - sign-off
   * - throughput
     - at most 4,085 cycles a block (grade: 2,451)
     - 2,196 (``FIGURE block_cycles``)
     - 2,196
     - 2,196
     - 2,196, goal at most 2,451 at 1.2 GHz
     - 2,196
     - 2,196
     - 2,196
     - testbench ``+test=workload``, sign-off
   * - cells
     - about 50,000, corrected to about 22,500 synthesized at 10 candidates
     - 22,202 synthesized, 31,155 placed (700 spares)
     - 22,444 synthesized, 31,191 placed
     - 22,302 synthesized (reference), 31,155 placed
     - 24,842 synthesized, 33,988 placed (742 spares)
     - 22,202 synthesized (the base's netlist), 30,491 placed (700 spares)
     - 22,558 synthesized, 31,572 placed (770 spares)
     - 22,366 synthesized, 32,403 placed (756 spares)
     - sign-off, ``scripts/count_cells.py``, ``doc/plan.rst`` (Size)
   * - cell area
     - base from release 1.6: at most 4,750 um2 (release 1.5: 4,980.2 um2), the other four from release 1.7: 2% (grade) or 3% under release 1.6, with no saving from the spare pool, taps, decaps or fill
     - 4,764.7 um2, open (``signoff/pending``)
     - 4,769.7 um2
     - 4,764.7 um2
     - 5,051.7 um2, goal at most 5,185 (release 1.6: 5,291.0 um2)
     - 4,718.7 um2, goal at most 4,776 (release 1.6: 4,923.8 um2)
     - 4,818.0 um2, goal at most 4,863 (release 1.6: 5,014.0 um2)
     - 4,872.4 um2, goal at most 4,873 (release 1.6: 5,024.4 um2)
     - sign-off goal ``cell_area_um2``, ``make area-classes``
   * - starting utilization
     - 52% (compact: at least 65%)
     - 52.05% at the frozen outline (``runs/route-2.rst``), 55.8% final
     - 55.8% final
     - 55.8% final
     - 53.2% in the released outline, 57.2% final
     - 65.2% in its own outline, 69.7% final
     - 52.1% in the released outline, 56.1% final
     - 52.1% in the released outline, 56.5% final
     - sign-off
   * - outline
     - about 1.5 : 1 (compact: at most 17,100 um2)
     - 1.50 : 1, die 21,353 um2
     - unchanged
     - unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - 1.50 : 1, die 17,058 um2 (goal at most 17,100), its released pins unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - sign-off goal ``die_area_um2``
   * - SLVT share
     - at most 32%
     - 9.9% synthesized, 7.6% final
     - 7.5% final
     - 7.6% final
     - 19.8% synthesized, 10.6% final
     - 7.7% final
     - 11.5% synthesized, 5.9% final
     - 10.2% synthesized, 5.2% final
     - ``scripts/count_cells.py`` (``make final-cells`` and each revision's own checks)
   * - signal layers
     - M1 to M7, M8 and M9 for power
     - no net above M7
     - no net above M7
     - no net above M7
     - no net above M7
     - no net above M7
     - no net above M7
     - no net above M7
     - sign-off
   * - global route
     - no overflow before detailed routing
     - none after the repairs
     - incremental, none new
     - incremental, none new
     - 1 gcell edge one track over after the repairs, cleared in detailed routing
     - none after the repairs
     - none after the repairs
     - none after the repairs
     - flow
   * - static IR drop
     - at most 3% per rail
     - 0.95% worst rail on the workload
     - 0.95%
     - 0.95%
     - 1.14%
     - 0.93%
     - 0.63%, at the workload's average activity
     - 0.60%, at the workload's average activity
     - sign-off
   * - clock tree
     -
     - skew 20.6 ps, latency 210 ps at SS, slew 38.0 ps at TT; macros on their own branch, 34.9 to 64.5 ps ahead of their earliest launching registers at FF
     - frozen
     - frozen but three new sinks
     - skew 17.9 ps, latency 208 ps at SS, slew 33.7 ps at TT; macros on their own branch, 42.0 to 61.8 ps ahead of their earliest launching registers at FF
     - skew 14.1 ps, latency 195 ps at SS, slew 33.3 ps at TT; macros on their own branch, 45.0 to 60.5 ps ahead of their earliest launching registers at FF
     - skew 21.2 ps, latency 209 ps at SS, slew 35.2 ps at TT; macro gates on their own branch, macros 36.9 to 59.1 ps ahead of their earliest launching registers at FF
     - skew 19.9 ps, latency 219 ps at SS, slew 32.6 ps at TT; macro gates on their own branch, macros 32.4 to 67.0 ps ahead of their earliest launching registers at FF
     - sign-off, ``make clock-report``, ``make hold-report``
   * - hold repair
     -
     - 666 hold buffers, none at macro inputs, 48 on scan links (release 1.7: 720)
     - frozen, none added
     - frozen, none added
     - 972 hold buffers, none at macro inputs, 160 on scan links (release 1.7: 852)
     - 598 hold buffers, none at macro inputs, 117 on scan links (release 1.7: 642)
     - 1,000 hold buffers, 10 at macro inputs, 146 on scan links (release 1.7: 1,026)
     - 1,082 hold buffers, 19 at macro inputs, 120 on scan links (release 1.7: 1,055)
     - ``make hold-report``
   * - scan
     - nine chains, eight on ``core_clk``
     - 8 x 695 to 696, 1 x 576; shift through every chain passes
     - chain 5 holds 698; shift passes
     - chain 5 holds 696, chain 6 holds 698; shift passes
     - 8 x 695 to 696, 1 x 576; shift passes
     - 8 x 695 to 696, 1 x 576; shift passes
     - 8 x 695 to 696, 1 x 576; shift passes
     - 8 x 701 to 702, 1 x 576; shift passes
     - ``make scan-check``
   * - reset
     - no control output unknown after reset
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - ``make reset-check``
   * - power
     - low-power revision: at most 85 mW on the workload at TT; 256x32 window derivative: at most 101.9 mW
     - 101.7 mW on the workload at TT, goal at most 101.9 mW
     - 101.7 mW
     - 101.7 mW
     - 122.5 mW on the workload at TT (macros 105.6 mW), goal at most 122.7 mW
     - 101.3 mW on the workload at TT (macros 88.3 mW), goal at most 101.7 mW
     - 83.2 mW on the workload at TT (macros 69.7 mW), goal at most 83.5 mW
     - 92.6 mW on the workload at TT (macros 78.9 mW), goals at most 101.9 and 92.7 mW
     - sign-off
   * - spare pool
     -
     - 50 clusters; control registers within 14.0 um of one, all within 30.0 um
     -
     - 10 spares used, 0 cells added
     - 53 clusters; control registers within 12.9 um, all within 30.0 um
     - 50 clusters; control registers within 13.2 um, all within 25.9 um
     - 55 clusters, two for reach; control registers within 14.2 um, all within 29.8 um
     - 54 clusters; control registers within 15.9 um, all within 31.5 um
     - ``make check-floorplan``
   * - ECO size
     - at most 150 cells added, 300 moved
     -
     - 36 added, 0 moved
     - 0 added, 0 moved
     -
     -
     -
     -
     - sign-off goals
   * - ECO freeze
     - macros and clock tree frozen, new flops on existing leaves and chains
     -
     - placement, clock tree, pins and outline unchanged; 3 flops on the configuration clock leaf and in chain 5
     - base layers unchanged; 3 spare flops on the cost unit's leaves, 2 in chain 6 and 1 in chain 5
     -
     -
     -
     -
     - sign-off ``frozen``, ``make scan-check``


Open items
----------

Six revisions pass sign-off; the base ends SIGNOFF OPEN on one item of ``signoff/pending``, its cell area goal.
The items below qualify the figures above or are left for a later layout rebuild.

The base's cell area is 4,764.7 um2 against its goal of at most 4,750 um2 (release 1.6: 4,717.7 um2).
The neighbor store's clear adds 8 registers and about 50 gates, and synthesis and the placement repair of the changed netlist add the rest before the recovery stage, which is bounded by its slew bound and the smallest sizes rather than by setup.
Six layouts tried the recovery's margin and slew bound, the repair's margin and the grade's trees, and the best gave 4,758.9 um2 (``runs/clear-1.rst``).

About 22,000 cells are synthesized, well below the specification's 50,000 at every lane count.
The plan corrects the estimate to about 22,500 in its section Size.

The GDS holds the SRAM macros as empty cells, since the kit has no layout for them.

In four-state simulation from power-up, the memory wrappers' assertion fires on unknown enables before the testbench's first reset, in every revision.
The project's own simulations therefore start registers at 0, and sign-off's testbench runs in two states.

The base's port captures keep 607 hold buffers (442 on ``pix_data``, 162 on ``fab_in_data``, 3 on the other inputs), because the ports' minimum delay of 0 counts from the reference register's early clock arrival and the derates leave each capture a gap of about 21 ps at FF.

The metal revision's frozen check names the three spare registers that its script takes, which follow the base's placement; release 1.8's names replace release 1.7's.

The grade's tightest path at SS lies in the lane arithmetic, +34.3 ps at sign-off, and its tightest pixel input has +35.8 ps in its hand-off views (``pix_valid`` into ``u_loader.twin_count[4]``).
Its macro-pin hold figures rest on typical-only SRAM views.
Chip-level flat timing of either grade was not run.

The low-power revision saves the kit macro model's clock-pin charge, which stands for a compiled SRAM's enable gating, and ends under its goal of 85 mW.
Its identity with the base at the ports is shown over the testbench's twelve tests, also with random words in place of unknown read data, and is not proved (the plan, section The low-power revision).
``runs/lp-1.rst`` gives the other trees that were tried for it.
In it and in the 256x32 window derivative every branch hangs from the root's net, and their farthest macros keep 10 and 19 hold buffers at their inputs.

The 256x32 window derivative's macro power and drop rest on 3 mW for each 256x32 macro, the specification's 256x64 figure scaled by bits, which its limits set, and on the kit's typical-only model.
Its identity with the base at the ports is shown over the testbench's twelve tests with and without random read data, and is not proved.
One of its 33 own mutants is equivalent (the plan, section The 256x32 window derivative).
