Compact-2: sign-off of the compact derivative
=============================================

The derivative's layout was built from the base's synthesized netlist with the floorplan of run record compact-1 and signed off with ``signoff run signoff/triangle_me_compact.toml -j 12 --record``.
The flow ran at 8 threads from the files of commit ``65fe59e``.
Its first sign-off, on the flow of commit ``0167f2e``, failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold11214/Y 0.1562 ns (at most 0.15)

``hold11214`` was one of the kit's hold cells (HB1xp67), which the routed repair had placed 17 um from the macro input ``u_dw0`` ``wd_in[41]`` that it drove.
The flow's detailed-routing step sets no cells aside, unlike the earlier stages, so the repair there took the weak hold cells.
The derivative's routed repair now sets aside the same cells as the other stages (``flow/compact/route_repair.tcl``); it then added 914 hold buffers and routed 327 nets again, against 616 buffers and 1,495 nets before.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       2 of 2 items passed          ports: 0 changes, pin_order: 0 changes
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed          bench_block_cycles 2196 (at most 4085), die_area_um2 17058 (at most 17100)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangle_me_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the final netlist: scan shift through all nine chains (8 x 694 to 695 and 1 x 576 flops) with the cut copy rejected, the four-state reset check with its bad copy rejected, the floorplan and scan-target check (73 passed on the placed design, and the mirrored bank with two pins swapped rejected), the clock report and the hold report.
The hand-off check agreed on all six of the derivative's SDCs within 1 ps.

.. image:: images/layout_compact.png
   :width: 600

The derivative against the base
-------------------------------

The base's figures are those of its sign-off in release 1.2 (``release-3.rst``), and its hold buffers by class come from the hold report run on its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - die
     - 178.524 x 119.610 um, 21,353 um2
     - 159.948 x 106.650 um, 17,058 um2
   * - core
     - 20,714 um2
     - 16,487 um2
   * - cell area, final
     - 4,980 um2
     - 4,924 um2
   * - utilization, starting and final
     - 51.9% and 56.9%
     - 65.2% and 71.0%
   * - wire length
     - 320,911 um
     - 302,034 um
   * - global route, edges over capacity
     - none
     - 1 on M4 at the first pass and after the repairs, cleared in detailed routing
   * - setup, SS and FF
     - +27.6 and +270.1 ps
     - +45.6 and +276.6 ps
   * - hold, SS and FF
     - +23.0 and +7.3 ps
     - +30.8 and +11.9 ps
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 101.7 mW, 88.3 mW
   * - leakage at TT
     - 1.44 mW
     - 1.45 mW
   * - static drop, worst rail
     - 0.95% (6.67 mV)
     - 0.93% (6.54 mV)
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, ``res_ready`` and ``pix_valid``, scan links, register to register
     - 1,573, 447, 227, 18, 71, 50
     - 1,747, 591, 125, 51, 149, 101
   * - hold buffers in all
     - 2,386
     - 2,764
   * - ``core_clk`` insertion delay (register mean) at SS, TT and FF
     - 289.5, 203.8 and 155.4 ps
     - 299.4, 210.8 and 160.7 ps
   * - ``core_clk`` skew at SS, TT and FF
     - 18.8, 15.0 and 18.2 ps
     - 12.7, 11.1 and 12.6 ps
   * - ``fab_clk`` insertion delay and skew at SS
     - 216.1 and 6.9 ps
     - 196.1 and 4.6 ps
   * - port-register skew
     - 9.7 ps
     - 7.9 ps
   * - placed cells
     - 32,740
     - 31,907
   * - SLVT share of the final netlist
     - 4.7%
     - 8.5%
   * - spare clusters, reach of control registers and of all others
     - 50, 14.7 and 29.9 um
     - 50, 13.6 and 24.9 um

The derivative fills its core to 71%, and its worst setup and hold are better than the base's, because its read and write paths are shorter and the routed repair brings hold to a 10 ps margin with extracted wires.
Its worst drop stays where the base's was, at the current-block macros, since each macro draws the same current and the grid is the same.
It has 378 more hold buffers than the base: the repair after the tree added 1,850 and the routed repair 914, mostly at macro inputs (the plan, section Hold repair, gives the cause of each class).

Not checked: chip-level flat timing of the derivative, and the SRAMs' layout, which the GDS holds as empty cells, so the macro-based figures are estimates.
