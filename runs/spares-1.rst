Spares-1: a spare-cell pool in the base
=======================================

The base revision gained a pool of spare cells for metal-only fixes (commits ``544fce3`` and ``347a645``, the plan's Spare cells section).
Its RTL is unchanged, and the flow places the pool after global placement with ``flow/spare_cells.tcl``.
This record follows the pool from its first trial to the signed-off base and states what it costs against release 1.0.

Trials
------

The first trial put 27 clusters of two plain flops and twelve gates on a 27 um grid and a 13.5 um grid where the control units' registers gather, with the spare flops clocked by ``core_clk``.
The tree then reached the clusters in the empty south-west of the core, and at SS the insertion delay rose from 301 to 343 ps and the skew from 20 to 24 ps.
With the spare flops' clocks tied low the tree came back to 293 ps and 18 ps, so every later pool ties them off.
The placement checks then failed on 54 unclocked register pins, and they now accept such a pin only on a spare register whose clock is on its cluster's tie-low net.
A copy of the placed base with ``u_ctrl.rd_valid``'s clock moved onto a spare tie net fails them (``unclocked register pin u_ctrl.rd_valid$_SDFFE_PP0P_/CLK``).

The pool was then reviewed against its own plan before a signed-off base was built on it (the design review's section on spare cells).
The review showed that the first script kept every cluster out of the channels and the inclusive regions, so that loader and read-path registers were 40 to 54 um from a spare and two-gate trials there missed setup by 6 and 68 ps, and that the used spares would stay off the scan chains.
The script now uses the flow's 1.08 um halo and a 2.7 um wide cluster, moves a blocked cluster to the nearest clear place in its tile, keeps out of fences only, adds a cluster beside the registers behind ``pix_valid`` and ``res_ready``, and uses scan flops as spare registers.
That gave 50 clusters.

The first base built with those 50 clusters left 3 gcell edges over capacity after the repairs' incremental global routes, at x = 93 to 96 um and y = 93 to 97 um, the north mouth of the window row's centre gap, where cluster (14, 14) had its grid point:

::

    violation type: Horizontal congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (92.9100, 92.9100) - (93.4800, 93.4800) on Layer -

The channel mouths already carry the read buses and most of the macros' hold buffers, so the script keeps clusters out of all of them (10 um into and out of each channel), and global route now ends without overflow.
That run also showed that the overflow count could read the previous run's congestion report when the router wrote none; the route stage now removes the old reports first.

Reach
-----

The floorplan check measures, on the placed base, the distance from every register to the nearest cluster and fails above the plan's bounds.
A copy of the placed DEF without the pool fails it.

.. list-table:: Reach on the placed base (``make check-floorplan``)
   :header-rows: 1

   * - Registers
     - Bound
     - Farthest
   * - control units, bank registers and window wrappers
     - 18 um
     - 14.7 um (``u_dw0.write_data[29]``)
   * - all others
     - 36 um
     - 29.9 um (``u_array.g_block_row[15].pixels[82]``)

Cost against release 1.0
------------------------

Both columns are whole sign-off runs of the base, release 1.0's from signoff-4 and the pool's from signoff-5, with the flow of commit ``347a645``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With the pool
   * - spare cells
     - none
     - 700 in 50 clusters (100 scan flops)
   * - placed cells
     - 32,512
     - 32,740
   * - hold buffers (``make hold-report``)
     - 2,648
     - 2,386
   * - cell area
     - 4,922.3 um2
     - 4,980.2 um2
   * - utilization
     - 56.6%
     - 56.9%
   * - workload power at TT
     - 102.1 mW
     - 101.9 mW
   * - leakage at TT
     - 1.441 mW
     - 1.437 mW
   * - static drop, worst rail
     - 6.67 mV (0.95%)
     - 6.67 mV (0.95%)
   * - global route overflow after repairs
     - none
     - none
   * - wire length
     - 322,806 um
     - 320,911 um
   * - setup at SS, TT, FF
     - +32.3, +177.8, +261.8 ps
     - +27.6, +190.7, +270.1 ps
   * - hold at SS, TT, FF
     - +25.7, +14.9, +5.7 ps
     - +23.0, +14.5, +7.3 ps
   * - ``core_clk`` insertion at SS, skew
     - 300 ps, 17.5 ps
     - 289 ps, 19.1 ps

The pool itself is 94 um2, 1.9% of the cell area, and its cells leak about 0.4 uW at TT by the kit's average leakage, so it costs nothing measurable in power.
The other differences come from a new placement: the pool shifts global placement, and the hold repair that follows it placed 262 fewer buffers.
Setup at SS fell by 4.7 ps and hold at FF rose by 1.6 ps, well within the spread of the flow's own SS setup figure over the five pool trials, +17.4 to +42.7 ps.

Not checked: the pool's effect at the chip level, and the trials' two-gate costs on the final routed base, which rest on placement-estimated wires.
