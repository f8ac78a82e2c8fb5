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
The first row names the run record of each column: the base, ECO and metal revisions' figures come from the sign-off runs of ``runs/recovery-2.rst`` (flow of commit ``3422860`` with the base's flow made the default), the grade's from ``runs/grade-2.rst`` (flow of commit ``a425bc5``), the compact derivative's from ``runs/compact-2.rst`` (flow of commit ``65fe59e``), the low-power revision's from ``runs/lp-2.rst`` (flow of commit ``d5105c1``) and the 256x32 window derivative's from ``runs/w32-2.rst`` (flow of commit ``2ee5b35``), all kept in ``runs/signoff.csv``.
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
     - ``runs/grade-2.rst``
     - ``runs/compact-2.rst``
     - ``runs/lp-2.rst``
     - ``runs/w32-2.rst``
     - each column's figures, unless its cell names another run
   * - ``core_clk`` setup at SS
     - 1.0 GHz (grade: 1.2 GHz), 30 ps uncertainty, 5% OCV
     - +37.1 ps worst, 0 total
     - +37.1 ps
     - +37.1 ps
     - +18.5 ps at 833 ps, 0 total
     - +45.6 ps, 0 total
     - +42.6 ps, 0 total
     - +34.3 ps, 0 total
     - sign-off
   * - ``fab_clk`` setup at SS
     - 800 MHz, 25 ps uncertainty
     - +345.2 ps
     - +345.2 ps
     - +345.2 ps
     - +367.8 ps
     - +340.8 ps
     - +351.5 ps (the flow's final timing report)
     - +368.0 ps (the flow's final timing report)
     - sign-off
   * - hold at SS and FF
     - 10 ps uncertainty
     - +28.0 ps at SS, +10.6 ps at FF
     - the same
     - the same
     - +32.7 ps at SS, +12.2 ps at FF
     - +30.8 ps at SS, +11.9 ps at FF
     - +30.2 ps at SS, +11.5 ps at FF
     - +30.9 ps at SS, +10.7 ps at FF
     - sign-off
   * - shift mode at 100 MHz
     - setup and hold
     - +935.4 ps setup, +10.6 ps hold
     - the same
     - the same
     - +933.1 ps setup, +12.2 ps hold
     - +946.0 ps setup, +11.9 ps hold
     - +932.9 ps setup, +11.5 ps hold
     - +949.5 ps setup, +10.7 ps hold
     - sign-off
   * - port budgets
     - pixel 450 ps, result 400 ps (grade: 375 and 333 ps), fabric 600 ps, scan 4 ns
     - met; port-register skew 11.5 ps
     - met; 11.5 ps
     - met; 11.5 ps
     - pixel 375 ps, result 333 ps: met; 12.2 ps
     - met; 7.9 ps
     - met; 8.7 ps
     - met; 10.6 ps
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
     - 24,748 synthesized, 36,004 placed (742 spares)
     - 21,945 synthesized (the base's netlist), 31,907 placed (700 spares)
     - 22,449 synthesized, 32,847 placed (742 spares)
     - 22,217 synthesized, 33,599 placed (728 spares)
     - sign-off, ``scripts/count_cells.py``, ``doc/plan.rst`` (Size)
   * - cell area
     - base from release 1.6: at most 4,750 um2 (release 1.5: 4,980.2 um2), none of it from the spare pool, taps, decaps or fill
     - 4,717.7 um2
     - 4,722.7 um2
     - 4,717.7 um2
     - 5,291.0 um2
     - 4,923.8 um2
     - 5,014.0 um2
     - 5,024.4 um2
     - sign-off goal ``cell_area_um2``, ``make area-classes``
   * - starting utilization
     - 52% (compact: at least 65%)
     - 52.05% at the frozen outline (``runs/route-2.rst``), 55.6% final
     - 55.6% final
     - 55.6% final
     - 53.2% in the released outline, 58.4% final
     - 65.2% in its own outline, 71.0% final
     - 52.1% in the released outline, 57.0% final
     - 52.1% in the released outline, 57.2% final
     - sign-off
   * - outline
     - about 1.5 : 1 (compact: at most 17,100 um2)
     - 1.50 : 1, die 21,353 um2
     - unchanged
     - unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - 1.50 : 1, die 17,058 um2 (goal at most 17,100), pin order unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - the released outline, die 21,353 um2, pins unchanged
     - sign-off goal ``die_area_um2``
   * - SLVT share
     - at most 32%
     - 5.5% of the final netlist's cells
     - 5.5%
     - 5.5%
     - 20.9% synthesized, 10.3% final
     - 8.5%
     - 11.4% synthesized, 4.6% final
     - 9.6% synthesized, 6.8% final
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
     - 1 edge at the first pass, cleared in detailed routing
     - none
     - none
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
     - skew 20.1 ps, latency 283 ps at SS, slew 35.3 ps at TT
     - skew 12.7 ps, latency 299 ps at SS, slew 28.4 ps at TT
     - skew 21.5 ps, latency 332 ps at SS, slew 27.7 ps at TT
     - skew 21.3 ps, latency 323 ps at SS, slew 32.6 ps at TT
     - sign-off, ``make clock-report``
   * - hold repair
     -
     - 720 hold buffers, none at macro inputs, 66 on scan links (release 1.5: 2,386)
     - frozen, none added
     - frozen, none added
     - 3,025 hold buffers, 119 on scan links
     - 2,764 hold buffers, 149 on scan links
     - 2,446 hold buffers, 132 on scan links
     - 2,526 hold buffers, 133 on scan links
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
     - 122.7 mW on the workload at TT (macros 105.6 mW)
     - 101.7 mW on the workload at TT
     - 83.5 mW on the workload at TT (macros 69.7 mW)
     - 92.7 mW on the workload at TT (macros 78.9 mW), goal at most 101.9 mW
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
The other revisions keep release 1.5's tree and hold repair until their next rebuild (the plan, section Area recovery, The other revisions).

The grade's tightest paths are pixel inputs with +18.5 ps at SS, and its macro-pin hold figures rest on typical-only SRAM views.
Chip-level flat timing of either grade was not run.

The compact derivative's global route ends with 1 M4 edge over capacity at a channel's pin front, which detailed routing clears.
It has 2,764 hold buffers, most at the macros' inputs, whose model has a flat 50 ps hold time.
Clocking the macros early by hanging them on the register tree raised the count; the base's clock branch of the macros' own (release 1.6) took its macro-input class from 1,573 to 0 and is left for the derivative's next rebuild.

The low-power revision saves 18.6 mW of the kit macro model's clock-pin charge, which stands for a compiled SRAM's enable gating, and ends 1.5 mW under its goal.
Its identity with the base at the ports is shown over the testbench's twelve tests, also with random words in place of unknown read data, and is not proved (the plan, section The low-power revision).

The low-power revision's clock tree is 43 ps longer at SS than the base's, because the tree builder balances the gated macro branches against the registers.
Its macro-input hold buffers fell from 1,573 to 1,422, while the total rose from 2,386 to 2,446 with the ``pix_data`` class.
``runs/lp-1.rst`` gives the other trees that were tried.

The 256x32 window derivative's macro power and drop rest on 3 mW for each 256x32 macro, the specification's 256x64 figure scaled by bits, which its limits set, and on the kit's typical-only model.
Its identity with the base at the ports is shown over the testbench's twelve tests with and without random read data, and is not proved.
One of its 33 own mutants is equivalent (the plan, section The 256x32 window derivative).

The 256x32 window derivative has its own figures for the base's open items.
Its tightest ``pix_data`` path has +127.5 ps at SS in the flow's extracted timing (``pix_data[2]`` +130.9 ps, through one hold buffer), its worst hold at FF is +10.7 ps at sign-off, and its macro-input hold class is 1,326 buffers of 2,526 (``runs/w32-2.rst``).
