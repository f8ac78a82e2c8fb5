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
The first row names the run record of each column: the base, ECO and metal revisions' figures come from the sign-off runs of ``runs/recovery-2.rst`` (release 1.6, flow of commit ``3422860`` with the base's flow made the default), and those of the grade, the compact derivative, the low-power revision and the 256x32 window derivative from the sign-off runs of ``runs/recovery-4.rst`` (release 1.7, flow of commit ``9728367`` with each revision's layout settings made the default), all kept in ``runs/signoff.csv``.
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
     - ``runs/recovery-2.rst``
     - ``runs/recovery-2.rst``
     - ``runs/recovery-2.rst``
     - ``runs/recovery-4.rst``
     - ``runs/recovery-4.rst``
     - ``runs/recovery-4.rst``
     - ``runs/recovery-4.rst``
     - each column's figures, unless its cell names another run
   * - ``core_clk`` setup at SS
     - 1.0 GHz (grade: 1.2 GHz), 30 ps uncertainty, 5% OCV
     - +37.1 ps worst, 0 total
     - +37.1 ps
     - +37.1 ps
     - +36.4 ps at 833 ps, 0 total
     - +41.4 ps, 0 total
     - +40.9 ps, 0 total
     - +38.3 ps, 0 total
     - sign-off
   * - ``fab_clk`` setup at SS
     - 800 MHz, 25 ps uncertainty
     - +345.2 ps
     - +345.2 ps
     - +345.2 ps
     - +356.3 ps
     - +319.5 ps
     - +365.6 ps
     - +352.2 ps
     - sign-off
   * - hold at SS and FF
     - 10 ps uncertainty
     - +28.0 ps at SS, +10.6 ps at FF
     - the same
     - the same
     - +36.5 ps at SS, +14.5 ps at FF
     - +32.0 ps at SS, +14.1 ps at FF
     - +36.6 ps at SS, +12.9 ps at FF
     - +31.8 ps at SS, +13.2 ps at FF
     - sign-off
   * - shift mode at 100 MHz
     - setup and hold
     - +935.4 ps setup, +10.6 ps hold
     - the same
     - the same
     - +936.9 ps setup, +14.5 ps hold
     - +947.0 ps setup, +14.1 ps hold
     - +936.8 ps setup, +12.9 ps hold
     - +950.1 ps setup, +13.2 ps hold
     - sign-off
   * - port budgets
     - pixel 450 ps, result 400 ps (grade: 375 and 333 ps), fabric 600 ps, scan 4 ns
     - met; port-register skew 11.5 ps
     - met; 11.5 ps
     - met; 11.5 ps
     - pixel 375 ps, result 333 ps: met; 11.8 ps
     - met; 10.0 ps
     - met; 10.8 ps
     - met; 15.6 ps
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
     - 21,945 synthesized, 30,253 placed (700 spares)
     - 22,455 synthesized, 30,289 placed
     - 22,572 synthesized (reference), 30,253 placed
     - 24,748 synthesized, 33,749 placed (742 spares)
     - 21,945 synthesized (the base's netlist), 29,948 placed (700 spares)
     - 22,449 synthesized, 31,886 placed (742 spares)
     - 22,217 synthesized, 31,876 placed (728 spares)
     - sign-off, ``scripts/count_cells.py``, ``doc/plan.rst`` (Size)
   * - cell area
     - base from release 1.6: at most 4,750 um2 (release 1.5: 4,980.2 um2), the other four from release 1.7: 2% (grade) or 3% under release 1.6, with no saving from the spare pool, taps, decaps or fill
     - 4,717.7 um2
     - 4,722.7 um2
     - 4,717.7 um2
     - 5,038.4 um2, goal at most 5,185 (release 1.6: 5,291.0 um2)
     - 4,691.6 um2, goal at most 4,776 (release 1.6: 4,923.8 um2)
     - 4,827.4 um2, goal at most 4,863 (release 1.6: 5,014.0 um2)
     - 4,827.7 um2, goal at most 4,873 (release 1.6: 5,024.4 um2)
     - sign-off goal ``cell_area_um2``, ``make area-classes``
   * - starting utilization
     - 52% (compact: at least 65%)
     - 52.05% at the frozen outline (``runs/route-2.rst``), 55.6% final
     - 55.6% final
     - 55.6% final
     - 53.2% in the released outline, 57.1% final
     - 65.2% in its own outline, 69.6% final
     - 52.1% in the released outline, 56.1% final
     - 52.1% in the released outline, 56.3% final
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
     - 5.5% of the final netlist's cells
     - 5.5%
     - 5.5%
     - 20.9% synthesized, 13.8% final
     - 6.4%
     - 11.4% synthesized, 6.5% final
     - 9.6% synthesized, 5.9% final
     - ``scripts/count_cells.py``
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
     - none (``runs/recovery-1.rst``)
     - incremental, none new
     - incremental, none new
     - none
     - none at the first pass, 4 edges one track over after the repairs, cleared in detailed routing (``runs/recovery-3.rst``)
     - none at the first pass, 1 edge one track over after the repairs, cleared in detailed routing (``runs/recovery-3.rst``)
     - 1 M4 edge at the first pass, 1 edge one track over after the repairs, cleared in detailed routing (``runs/recovery-3.rst``)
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
     - skew 25.5 ps, latency 207 ps at SS, slew 33.6 ps at TT; macros on their own branch, 37.5 to 55.1 ps ahead of their registers at FF
     - frozen
     - frozen but three new sinks
     - skew 23.6 ps, latency 212 ps at SS, slew 34.9 ps at TT; macros on their own branch, 38.8 to 60.3 ps ahead of their earliest launching registers at FF
     - skew 18.1 ps, latency 194 ps at SS, slew 32.5 ps at TT; macros on their own branch, 42.0 to 55.2 ps ahead of their earliest launching registers at FF
     - skew 19.5 ps, latency 212 ps at SS, slew 34.7 ps at TT; macro gates on their own branch, macros 33.2 to 61.2 ps ahead of their earliest launching registers at FF
     - skew 31.9 ps, latency 216 ps at SS, slew 36.1 ps at TT; macro gates on their own branch, macros 33.6 to 58.2 ps ahead of their earliest launching registers at FF
     - sign-off, ``make clock-report``
   * - hold repair
     -
     - 720 hold buffers, none at macro inputs, 66 on scan links (release 1.5: 2,386)
     - frozen, none added
     - frozen, none added
     - 852 hold buffers, none at macro inputs, 125 on scan links (release 1.6: 3,025)
     - 642 hold buffers, none at macro inputs, 140 on scan links (release 1.6: 2,764)
     - 1,026 hold buffers, 45 at macro inputs, 138 on scan links (release 1.6: 2,446)
     - 1,055 hold buffers, 36 at macro inputs, 150 on scan links (release 1.6: 2,526)
     - ``make hold-report``
   * - scan
     - nine chains, eight on ``core_clk``
     - 8 x 694 to 695, 1 x 576; shift through every chain passes
     - chain 5 holds 697; shift passes
     - chain 6 holds 698; shift passes
     - 8 x 694 to 695, 1 x 576; shift passes
     - 8 x 694 to 695, 1 x 576; shift passes
     - 8 x 694 to 695, 1 x 576; shift passes
     - 8 x 700 to 701, 1 x 576; shift passes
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
     - 101.6 mW on the workload at TT
     - 101.6 mW
     - 101.6 mW
     - 122.5 mW on the workload at TT (macros 105.6 mW), goal at most 122.7 mW
     - 101.3 mW on the workload at TT (macros 88.3 mW)
     - 83.2 mW on the workload at TT (macros 69.7 mW)
     - 92.5 mW on the workload at TT (macros 78.9 mW), goal at most 101.9 mW
     - sign-off
   * - spare pool
     -
     - 50 clusters; control registers within 14.7 um of one, all within 30.2 um
     -
     - 10 spares used, 0 cells added (``runs/metal-1.rst``)
     - 53 clusters; control registers within 15.0 um, all within 28.9 um
     - 50 clusters; control registers within 13.6 um, all within 24.9 um
     - 53 clusters; control registers within 14.1 um, all within 30.7 um
     - 52 clusters; control registers within 13.8 um, all within 32.9 um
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
     - base layers unchanged; 3 spare flops on the cost unit's leaves and in chain 6
     -
     -
     -
     -
     - sign-off ``frozen``, ``make scan-check``

Open items
----------

Every revision passes sign-off, and nothing is open in ``signoff/pending``.
The items below qualify the figures above or are left for a later layout rebuild.

About 22,000 cells are synthesized, well below the specification's 50,000 at every lane count.
The plan corrects the estimate to about 22,500 in its section Size.

The GDS holds the SRAM macros as empty cells, since the kit has no layout for them.

In four-state simulation from power-up, the memory wrappers' assertion fires on unknown enables before the testbench's first reset, in every revision.
The project's own simulations therefore start registers at 0, and sign-off's testbench runs in two states.

Release 1.6 laid the base out again with a shorter tree, a clock branch of the macros' own, the grade's repair and a recovery stage (``runs/recovery-2.rst``): its hold at FF is +10.6 ps, against release 1.5's +7.3 ps, and ``pix_data[2]`` into ``u_loader.state[2]`` carries no hold buffer.
Its port captures keep 617 hold buffers (425 on ``pix_data``, 186 on ``fab_in_data``, 6 on the other inputs), because the ports' minimum delay of 0 counts from the reference register's early clock arrival and the derates leave each capture a gap of about 21 ps at FF, which the shorter tree reduced by under 1 ps.
Release 1.7 laid the grade, the compact derivative, the low-power revision and the 256x32 window derivative out again in the same way, each from its released placement (``runs/recovery-4.rst``).
All four now have the branch of the macros' own, which feeds the macros' clock gates in the low-power revision and the 256x32 window derivative, and they carry 642 to 1,055 hold buffers, against 2,446 to 3,025 in release 1.6.

The 256x32 window derivative's ``core_clk`` register skew at SS is 31.9 ps on the routed layout, against 20.4 ps in the tree builder's report.
Its hold is met with the repair's margin and sign-off sets no limit on the skew, so it is left for the next rebuild.

The grade's trees are built from BUFx4 to BUFx12f, with a BUFx24 only at each root, to meet its power goal of at most 122.7 mW, and it draws 122.5 mW at sign-off.
Its ``core_clk`` register skew at SS is 23.6 ps on the routed layout, against 17.5 ps in the tree builder's report.

In the low-power revision and the 256x32 window derivative every branch hangs from the root's net, and the farthest macros land late of the branch's aim (``u_nl`` by 14.9 ps in the low-power revision, ``u_nl`` by 18.5 ps and ``u_tw0`` by 11.2 ps in the 256x32 window derivative).
Their macro inputs therefore keep 45 and 36 hold buffers, against 1,422 and 1,326 in release 1.6.

After its repairs, global route of the compact, low-power and 256x32 window layouts listed 4, 1 and 1 gcell edges one track over capacity, on signal nets near the banks' pin fronts, and detailed routing resolved them with no violation (``runs/recovery-3.rst``).

The grade's tightest path at SS lies in the lane arithmetic, +36.4 ps at sign-off (``u_array.cycle3_current[24]`` into a lane's quarter sum), and its tightest pixel input has +43.9 ps in its hand-off views (``pix_data[3]`` into ``u_loader.column[4]``).
Its macro-pin hold figures rest on typical-only SRAM views.
Chip-level flat timing of either grade was not run.

The low-power revision saves 18.6 mW of the kit macro model's clock-pin charge, which stands for a compiled SRAM's enable gating, and ends 1.8 mW under its goal of 85 mW.
Its identity with the base at the ports is shown over the testbench's twelve tests, also with random words in place of unknown read data, and is not proved (the plan, section The low-power revision).
``runs/lp-1.rst`` gives the other trees that were tried for it.

The 256x32 window derivative's macro power and drop rest on 3 mW for each 256x32 macro, the specification's 256x64 figure scaled by bits, which its limits set, and on the kit's typical-only model.
Its identity with the base at the ports is shown over the testbench's twelve tests with and without random read data, and is not proved.
One of its 33 own mutants is equivalent (the plan, section The 256x32 window derivative).

The 256x32 window derivative has its own figures for the base's open items.
Its tightest port path has +30.8 ps at SS in the flow's final timing by class (``pix_valid`` into ``u_loader.state[2]``), its worst hold at FF is +13.2 ps at sign-off, and its port captures keep 857 hold buffers (515 on ``pix_data``, 332 on ``fab_in_data``, 10 on the other inputs).
