Placement at 10 candidates
==========================

This run took the 10-candidate netlist through the revised floorplan, scan-flop replacement, stitching, global placement and design repair, with the fabric pins on M6.
It is the trial placement of the full-size design at the chosen lane count.

Outline and utilization
-----------------------

The scan-replaced netlist holds 4,049 um2 of cells and the macros 6,701 um2, so the 52% rule gives a core area of 20,673 um2.
At 1.5 : 1 that is 176.148 x 117.450 um on the site grid, with 8 um channels and a center gap of 10.39 um.
Utilization is 52.0% at the floorplan and 54.4% after placement and repair, when the port buffers (776), the repair buffers and resized cells have added 496 um2.

Timing
------

Slack is read from the placed database with the committed constraints of each mode, estimated parasitics and ideal clocks, at SS, by the place stage's timing step (`3_8_timing_func.log` and `3_8_timing_shift.log` in the flow's logs).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - func
     - ``core_clk``
     - +36.8
     - 0
   * - func
     - ``fab_clk``
     - +361.2
     - 0
   * - shift
     - ``core_clk``
     - +5,767.5
     - 0
   * - shift
     - ``fab_clk``
     - +5,736.0
     - 0

The worst ``core_clk`` paths are the lanes' cycle 3 sums of four absolute differences in ``u_array`` (388 of the 500 worst endpoints), then paths inside ``u_cost`` at +50.0 ps and ``u_loader`` into ``pix_ready`` at +50.3 ps.
The worst ``fab_clk`` path is the second bus stage into ``fab_out_data``.
Hold was not timed, because no clock tree exists yet.

Checks
------

The flow's checks after placement found no unconstrained endpoint, no unmatched constraint, no illegal macro and no unconnected supply in either mode.
The floorplan and scan check passed 61 of 61 items at the floorplan and 66 of 66 after placement, with chains of 694 to 695 flops on ``core_clk`` and 576 on ``fab_clk``.
The placed netlist was proved equal to the RTL with ``scan_en`` held low.
The early sign-off on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions in both modes.

Routing outlook
---------------

A trial global route on this placement, outside the flow, left 742 tracks of overflow, 573 of them on M6, in the north band around the current-block macros and across the row near the center gap.
The grid's 726 via stacks from M5 to M8 cover about 30% of the M6 tracks every 5.4 um, and removing them in the trial route cut the overflow to 178 tracks.
Thinner stacks and the drop they cost are the first work of the routing run.
