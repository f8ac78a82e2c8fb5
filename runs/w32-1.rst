W32-1: trial of the 256x32 window derivative
============================================

The derivative's RTL (``TME_LOW_POWER`` and ``TME_W32``) was synthesized with the base's constraints and laid out on the planned floorplan (``flow/w32/floorplan.tcl``): sixteen window macros in the base's row in eight facing pairs, the released pins, each macro's clock gate fixed beside its clock pin, and the later revisions' repair margins (``flow/w32/config.mk``).
The flow ran at 8 threads from the files of commit ``25e3e1c`` with the floorplan and settings later committed as ``2ee5b35``, less that commit's spare-unit setting, through global route, after the plan's review (design review, section The 256x32 window derivative).

Synthesis
---------

The netlist has 22,217 cells, 6,181 registers and 71 clock gates, against the low-power revision's 22,449, 6,137 and 55, and 9.6% SLVT.
Synthesis of the base's and the low-power revision's RTL after the change gave netlists byte for byte the release's.

Floorplan
---------

The row stands at y = 49.68 um with channels of 5.292 um and 0.268 um between the banks, and each channel keeps 57 sites of rows (3.078 um, one site less than the plan's 58, since the rows are cut back to the site grid).
The 19 macro gates were fixed 1.70 to 1.83 um from their clock pins, and the floorplan check passed (``--w32``, 129 checks).

Placement
---------

Setup at SS by class of path (``make w32-classes``), the worst path to each endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Low-power revision, global route
   * - port
     - +58.0 ps
     - +48.1 ps
     - +50.7 ps
   * - lane arithmetic
     - +33.1 ps
     - +31.0 ps
     - +32.6 ps
   * - array
     - +162.3 ps
     - +90.1 ps
     - +131.0 ps
   * - control
     - +22.9 ps
     - +51.0 ps
     - +47.2 ps
   * - port gating
     - +197.4 ps
     - +37.3 ps
     - +63.5 ps
   * - clock gating
     - +327.4 ps
     - +196.3 ps
     - +168.0 ps
   * - macro read
     - +487.3 ps
     - +437.8 ps
     - +479.5 ps
   * - macro write
     - +495.5 ps
     - +379.5 ps
     - +467.3 ps

No class failed at either stage.
The worst macro read at global route runs from ``u_tw3`` to the span register 185 of the array, and the read class kept within 42 ps of the low-power revision's, as the plan expected from the unchanged rotate.
The port gating class lost most between the stages: ``pix_valid`` reaches the loader's slot gates across the north band, as in the revision.

Placement density by region after placement and design repair (``scripts/region_density.py``), 11,517 um2 of cells at 56% of the core:

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - temporal channels 0 to 3
     - 132 each
     - 33, 40, 58, 74
     - 26 to 56%
   * - disparity channels 0 to 3
     - 132 each
     - 59, 72, 17, 18
     - 13 to 55%
   * - north band, west and east halves
     - 1,826 each
     - 683 and 578
     - 37% and 32%
   * - south band, west and east halves
     - 4,190 and 3,767
     - 1,835 and 1,212
     - 44% and 32%
   * - whole core
     - 12,056
     - 4,691
     - 39%

The four channels nearest the middle are the fullest (44 to 56%), where the read buses leave toward the array, and the two outer disparity channels are the emptiest.

Global route
------------

Global route ended without overflow on every layer, from 13,972 tracks over capacity at its first routes (the low-power revision's 12,425) through 1 edge after seven extra passes.
The tightest area is (61.6, 103.7) to (63.8, 106.0) um, at 113% of what detailed routing can fill, over the pin edge of ``u_cb0``, and 1.3% of the die is above 100%, against 118% and 1.4% in the revision.

.. list-table:: Final congestion by layer
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 340,692
     - 61,490
     - 18.1%
     - 0
   * - M3
     - 445,926
     - 112,837
     - 25.3%
     - 0
   * - M4
     - 395,909
     - 110,258
     - 27.9%
     - 0
   * - M5
     - 478,677
     - 69,652
     - 14.6%
     - 0
   * - M6
     - 503,324
     - 148,745
     - 29.6%
     - 0
   * - M7
     - 496,945
     - 77,954
     - 15.7%
     - 0

The wire length is 396,495 um against 389,450 um in the revision.
The congestion map shows the channels and the north band around the current-block macros as the hot spots, with the band south of the row where the eight read buses turn toward the array.

.. image:: images/congestion_w32_1.png

The clock tree and hold
-----------------------

The tree step built ``core_clk`` with 441 buffers in 9 levels, at 394.9 to 412.5 ps at SS, against 338 to 351 ps in 8 levels for the low-power revision.
Its first two buffers took 50 and 72 ps between the clock pin over the middle of the row and the south band, where the revision's took 39 and 60.
The tree step added 1,575 hold buffers at the 10 ps margin, by class (``scripts/hold_report.tcl`` on the tree's database):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
   * - macro inputs
     - 885
   * - ``pix_data``
     - 493
   * - ``fab_in_data``
     - 121
   * - ``pix_valid``, ``res_ready``
     - 29 and 1
   * - scan links
     - 46
   * - total
     - 1,575

The ``pix_data`` class follows the tree's insertion delay: its captures sit 29.8 ps later than the port's early reference at FF at the tree step, where the revision's final layout has 24.4 ps.

Fixes for the next run
----------------------

The trial met every class with no overflow, so the next run went on to detailed routing with one change, in the spare pool.
The dense grid of spare clusters covered ``u_dw0`` to ``u_dw3`` only, by the base's list, and so half of the disparity read path that the late change touches.
``flow/w32/config.mk`` now names all eight disparity wrappers (``TME_SPARE_UNITS``), and the floorplan check holds them to the dense reach.
The changed placement also changed the tree: the second run built ``core_clk`` in 8 levels at 325.6 to 344.7 ps, with its trunk through the channel between ``u_dw0`` and ``u_dw1``, so the trial's deeper tree came from where placement left room for the trunk's buffers, not from the floorplan.
