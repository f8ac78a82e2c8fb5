First placement at 8 candidates
===============================

The first run of the layout flow took the 8-candidate netlist through floorplan, scan-flop replacement, stitching and global placement with design repair.
It decided two things: the outline rule at the measured area, and the removal of every port exception from the constraints.

Outline
-------

The scan-replaced netlist held 3,812 um2 of cells against the plan's estimate of 6,500 um2, and the macros 6,701 um2.
At 52% utilization and 1.5 : 1 that gives a core of 174.6 x 116.4 um, narrower than the plan's macro row of 8 x 16.72 + 4 x 9 + 20 = 189.8 um.
The run let the row set the width, which gave 189.8 x 106.1 um at 52.1%, an aspect of 1.79 : 1.

The fix keeps the specification's 52% and about 1.5 : 1.
The lane count rose to 10, the count nearest the planned cells, and the row was tightened to 8 um channels with a center gap that takes the rest of the width, at least 10 um.
The plan and the review table record the change.

Unconstrained endpoints
-----------------------

The placement check failed on unconstrained endpoints, 9 in ``func`` and 508 in ``shift``.
Both came from false paths on input ports: the scan inputs in ``func`` left the first scan pin of each chain with no timed path, and the functional inputs in ``shift`` left 508 data pins so, the write-data registers of ``u_cb0`` among them.
The constraints now time every port in both modes from the mean clock arrival, with no port exception.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - utilization at floorplan, after repair
     - 52.1%, 54.3%
   * - ``core_clk`` worst setup slack at SS, ideal clocks
     - +24.2 ps, total 0
   * - ``fab_clk`` worst setup slack at SS
     - +379.2 ps
   * - scan chains
     - 8 on ``core_clk`` of 670 to 671 flops, 1 on ``fab_clk`` of 576
   * - floorplan and scan check
     - 59 of 59 items at floorplan, 64 of 64 after placement

The worst ``core_clk`` paths were the lanes' cycle 3 sums in ``u_array`` (353 of the 500 worst endpoints), then ``u_array`` into ``u_cost`` at about +90 ps and ``pix_valid`` into the loader at +110 ps.
The placement congestion estimate was highest in the center gap and along the north edge of the macro row, and at the channel mouths under ``u_tw2`` and ``u_tw3``.
Not run: shift-mode slack on this netlist (an earlier netlist gave over +5.7 ns on both clocks), the drop analysis and any DRC.
