Compact-1: trial and floorplan of the compact derivative
=========================================================

The trial placed the base's synthesized netlist with the base's constraints in the derivative's outline, as planned in the plan's section The compact derivative, after that section's review, and judged it at global route.
The flow ran at 8 threads from the files of commit ``f1afb79``: die 159.948 x 106.650 um, banks of two abutting pairs at the side edges, the fabric bus on every fourth M6 track, and the base's repairs with the 1.2 GHz grade's margins.
Each fix after it was judged at global route in a run of its own at 4 threads.

Trial at global route
---------------------

Global route overflowed on 2 M6 edges at its first pass and ended with 5 gcell edges over capacity after the repairs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              221016         45213           20.46%             0 /  0 /  0
   M3              318938        103899           32.58%             0 /  0 /  0
   M4              278232        103020           37.03%             0 /  0 /  0
   M5              384979         60220           15.64%             0 /  0 /  0
   M6              401174        167113           41.66%             1 /  0 /  2
   M7              398196         67128           16.86%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (120.8, 44.5) (123.1, 46.7) um: 117% of what detailed routing can fill
   [WARNING FLW-0850] global route ends with 5 gcell edges over capacity

All five edges stood at the banks' middle, between y = 44 and 58 um: three at the east channel's pin front (x = 133.4 um), one at the west channel's, and one at the middle's east edge.
The congestion map (``images/congestion_compact_1.png``) shows the same band across both banks and through the middle at the height of the array.
There the read and write buses of both pairs turn toward the array on M6, the only free horizontal layer over the macros, and the fabric bus took a quarter of the same tracks.
The repairs at global route added 705 hold buffers, and the first pass's 2 edges became 5, at the channels' pin fronts.

.. image:: images/congestion_compact_1.png
   :width: 600

Setup at SS after global route, by class of path (``make compact-classes CLASS_STAGE=grt``), was positive everywhere:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints
     - Worst path
   * - port
     - +11.4
     - 2,024
     - ``pix_data[17]`` to ``u_dw2.write_data[17]``
   * - port into a clock gate
     - +32.1
     - 23
     - ``res_ready`` to a result entry's gate
   * - lane arithmetic
     - +33.3
     - 1,440
     - ``quarter_sum`` to ``accumulator`` in lane 2
   * - control
     - +49.5
     - 3,634
     - ``u_cost.lane_bank`` to ``u_cost.rate_term[12]``
   * - array, other
     - +81.0
     - 3,473
     - ``sad`` of lane 0 to ``u_cost.candidate_cost[14]``
   * - clock gating
     - +123.5
     - 21
     - ``u_ctrl.finish_count[0]`` to the fetch gate
   * - macro write
     - +501.1
     - 779
     - ``u_tbank.row[0]`` to ``u_tw1`` address
   * - macro read
     - +647.0
     - 2,048
     - ``u_cb1`` read data to the array

Placement density by region after placement and design repair (``scripts/region_density.py``):

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - west channel, east channel
     - 486 each
     - 87 and 199
     - 18% and 41%
   * - strips above and below the banks
     - 354 to 397 each
     - 22 to 104
     - 6 to 28%
   * - middle, beside the current blocks
     - 922
     - 582
     - 63%
   * - middle, upper and lower halves
     - 2,089 and 2,091
     - 1,244 and 1,363
     - 60% and 65%
   * - middle, beside the neighbor line
     - 1,265
     - 864
     - 68%
   * - whole core
     - 8,662
     - 4,600
     - 53%

Fixes, each judged at global route
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the trial
     - Edges over capacity, first pass and after repairs
     - Worst port setup at SS (ps)
   * - trial
     - none
     - 2 and 5
     - +11.4
   * - upper pairs upside down
     - the upper macros' address pins at the banks' middle
     - 2 and 7
     - +71.2
   * - lower pairs upside down
     - both pairs' read pins at the banks' middle
     - 7 and 6
     - +37.6
   * - fabric bus split
     - every third track in two halves 26 um apart
     - 0 and 3
     - +51.3
   * - split, halves 32 um apart
     - a wider gap
     - 2 and 9
     - +30.1
   * - split, hold margin 5 ps
     - the base's margin
     - 4 and 3
     - +31.8
   * - split, macros' clocks one level up
     - each macro's clock pin on the net above its nearest ungated leaf
     - 2 and 8
     - -4.6
   * - split, no hold repair at global route
     - hold left to the routed repair
     - 0 and 1
     - +60.8

Flipping a pair moved the hot spot and did not remove it, so the orientation stays.
The split bus kept the first pass clean, and with no hold repair at global route only 1 edge stayed over, at the east channel's pin front.
Hanging the macros on the register tree put 3,339 hold buffers into the tree's repair instead of 1,560, because the nearest ungated leaves were up to 58 um away, and it was dropped (the plan, section Hold repair).

The split bus with no hold repair at global route was taken through detailed routing.
Detailed routing reached no violation, and then 4 M4 spacing markers came back at y = 52.8 um in every bank, where the supply pins along the lower and upper macros' facing edges touch.
They stayed through 10 rounds (``DRT-9910``).
The pairs therefore stand 2.16 um apart, one step of the macro grid, which also gives the bank's middle M2 and M4 tracks.

The derivative's floorplan
--------------------------

The floorplan of commit ``0167f2e`` has the split bus, the pairs 2.16 um apart and no hold repair at global route.
Its global route had 1 M4 edge over capacity at the first pass and 1 after the repairs, at the east channel's pin front (x = 133.4, y = 60.4 um), and detailed routing ended with no violation.
Its setup at SS after global route was positive in every class (port +38.1 ps, lane arithmetic +39.6 ps), and the middle was filled to 61 to 68%.
The outline closed at this first floorplan, so no larger outline was needed.
Its sign-off is run record compact-2.

Not done: the remaining edge over capacity was left to detailed routing, which cleared it, rather than removed at global route.
