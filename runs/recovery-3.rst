Recovery-3: trials of the grade and the three derivatives
=========================================================

The 1.2 GHz grade, the compact derivative, the low-power revision and the 256x32 window derivative were laid out again with the base's method (the plan, section Area recovery, subsections The other revisions to The 256x32 window derivative), each in a build folder of its own (``build/next/<revision>``) with the settings of ``flow/<revision>/layout.mk``, at 8 threads, from the flow of commit ``0fa0958``, after the design review of these subsections (design review, section Area recovery of the other revisions).
Each folder ran its floorplan and placement again with the new settings, and each placed DEF came out byte for byte the released one, so every trial starts from its revision's released placed database:

.. code-block:: text

   1g2      placed DEF byte for byte the released one  243ac23e525e84a536b9223c7759c94c
   compact  placed DEF byte for byte the released one  3c036cc153ed1af775126d1301fc4106
   lp       placed DEF byte for byte the released one  6af8a5257204804768fae239ee2cb2e5
   w32      placed DEF byte for byte the released one  439f88046f7c619b924f84c93378541a

The base was built again from an empty folder with the scripts that now also serve gated macros, and its placed DEF, final DEF and final netlist came out byte for byte release 1.6's.
Every trial took six to eight minutes to the routed layout, two side by side, so each was routed and judged on its routed database as well as at the tree and global route.
The release 1.6 figures below are those of run record release-7, whose four layouts are byte for byte release 1.5's.

Results
-------

.. list-table:: Flow figures of the routed trials against release 1.6 (cell area by ``scripts/area_classes.py``, hold buffers by the hold report's endpoint classes, slacks from the flow's final timing on extracted wires)
   :header-rows: 1

   * - Revision
     - Cell area, um2
     - Hold buffers, at macro inputs
     - Setup at SS, hold at FF
     - ``core_clk`` registers at SS, skew
   * - grade, release 1.6
     - 5,291.0
     - 3,025, 1,573
     - +18.5 ps, +12.2 ps (sign-off)
     - 276.1 to 296.8 ps, 20.7 ps
   * - grade, third attempt
     - 5,038.4
     - 852, 0
     - +31.2 ps, +14.7 ps
     - 200.9 to 224.5 ps, 23.6 ps
   * - compact, release 1.6
     - 4,923.8
     - 2,764, 1,747
     - +45.6 ps, +11.9 ps (sign-off)
     - 293.4 to 306.1 ps, 12.7 ps
   * - compact, first attempt
     - 4,691.6
     - 642, 0
     - +35.3 ps, +14.5 ps
     - 184.9 to 203.0 ps, 18.1 ps
   * - low-power, release 1.6
     - 5,014.0
     - 2,446, 1,422
     - +42.6 ps, +11.5 ps (sign-off)
     - 323.3 to 345.0 ps, 21.7 ps
   * - low-power, first attempt
     - 4,827.4
     - 1,026, 45
     - +27.2 ps, +14.8 ps
     - 203.9 to 223.4 ps, 19.5 ps
   * - 256x32 window, release 1.6
     - 5,024.4
     - 2,526, 1,326
     - +34.3 ps, +10.7 ps (sign-off)
     - 311.4 to 333.9 ps, 22.5 ps
   * - 256x32 window, first attempt
     - 4,827.7
     - 1,055, 36
     - +30.8 ps, +13.9 ps
     - 199.3 to 231.2 ps, 31.9 ps

The grade's first attempt met its goals of area, hold buffers, setup and hold, but sign-off's power check, run alone on its layout, gave 122.79 mW against the goal of at most 122.7 mW, as the design review had warned (design review, section Area recovery of the other revisions, finding 3).
Its power breakdown put the cause in the clock class, 2.478 mW for the tree's buffers against 2.192 mW in release 1.6, while the logic and the repair's buffers fell by 0.24 mW.
Two parts of the new tree drew most of it: the eleven BUFx12f at the branch taps (188 uW, about 9 uW each in internal power) and the fabric tree, whose tree builder took BUFx24 for 19 of its 21 leaves from the SLVT list, 0.483 mW against 0.266 mW for the whole released fabric tree.
Two further attempts took these causes in turn:

.. list-table:: The grade's attempts (flow figures of the routed layout, power from sign-off's power check on each layout)
   :header-rows: 1

   * - Attempt
     - Change
     - Cell area
     - Hold buffers, at macro inputs
     - Setup at SS, hold at FF
     - Power
     - Outcome
   * - first
     - the method, recovery margin 40 ps
     - 5,061.5 um2
     - 1,047, 0
     - +32.0 ps, +14.7 ps
     - 122.79 mW
     - power over the goal
   * - second
     - a BUFx6f at each branch tap, recovery margin 30 ps
     - 5,074.1 um2
     - 977, 0
     - +32.5 ps, +14.6 ps
     - 122.75 mW
     - power over the goal, the branch 53 uW lower
   * - third
     - the second's settings, with the trees built from BUFx4 to BUFx12f and a BUFx24 only at each root
     - 5,038.4 um2
     - 852, 0
     - +31.2 ps, +14.7 ps
     - 122.50 mW
     - every goal met, taken to sign-off

In the first attempt the recovery at 40 ps left the routed layout at +32.0 ps, since global route and the routed repair raised the worst path from the stage's +27.1 ps, so the second kept 30 ps, 10 ps over the repair's margin.
It sized 3,504 cells down and saved 73.2 um2 against 86.6 um2 at 40 ps, because the smaller tap buffers left the tree stage with less slack to give.
The third attempt's fabric tree took BUFx12f leaves and drew 0.285 mW, and all the tree builder's buffers of both clocks drew 1.837 mW against 2.088 mW in the second attempt, with the ``core_clk`` register skew at SS at 23.6 ps against 20.6 ps.
The grade's third attempt is built again from ``flow/1g2/layout.mk``, which holds all three changes, and taken to sign-off.

The compact derivative, the low-power revision and the 256x32 window derivative met every goal of their sign-off configurations with their first attempt, and were taken to sign-off (run record recovery-4).

The trees and the branches
--------------------------

.. list-table:: Tree builder's report of each ``core_clk`` tree, and the routed clock report
   :header-rows: 1

   * - Revision
     - Tree builder
     - Registers at SS, routed
     - Registers at FF, routed
     - Macro pins at FF, routed
   * - grade, third attempt
     - 204.8 to 222.3 ps, skew 17.5 ps, 17,090 um
     - 200.9 to 224.5, mean 212.3
     - 123.9 to 140.8, mean 132.2
     - 67.3 to 88.4, mean 82.3
   * - compact
     - 184.6 to 201.4 ps, skew 16.8 ps, 12,547 um
     - 184.9 to 203.0, mean 193.6
     - 113.1 to 128.2, mean 121.4
     - 60.9 to 77.6, mean 69.5
   * - low-power
     - 206.3 to 220.5 ps, skew 14.3 ps, 15,835 um
     - 203.9 to 223.4, mean 212.2
     - 124.7 to 145.5, mean 135.6
     - 74.2 to 98.8, mean 83.0
   * - 256x32 window
     - 200.4 to 220.8 ps, skew 20.4 ps, 17,056 um
     - 199.3 to 231.2, mean 216.4
     - 122.7 to 148.5, mean 139.1
     - 78.4 to 98.9, mean 86.5

The compact derivative's smaller outline gives the shortest tree, 193.6 ps at SS on average against 299.4 ps in release 1.6, and all eleven of its branches hang from the root's net, which reaches both side banks: the middle buffer's net arrives too late for a lead of 46 ps.
The gated revisions also hang every branch from the root's net, as the plan derived, and their farthest macros land late of the aim, by 14.9 ps for ``u_nl`` in the low-power revision and 18.5 ps for ``u_nl`` and 11.2 ps for ``u_tw0`` in the 256x32 window derivative:

.. code-block:: text

   [INFO FLW-0880] clock tree: 19 macro clock pins set aside, 19 of them behind a gate
   [INFO FLW-0883] macro branch: u_nl.u_macro from clkbuf_0_core_clk/Y, earliest launch 136.9 ps, clock 109.4 ps, aim 90.9 ps, off by +18.5 ps
   [INFO FLW-0883] macro branch: u_tw0.u_macro from clkbuf_0_core_clk/Y, earliest launch 133.4 ps, clock 98.6 ps, aim 87.4 ps, off by +11.2 ps

On the routed layouts every macro leads its earliest launching register at FF: by 38.8 to 60.3 ps in the grade (third attempt), 42.0 to 55.2 ps in the compact derivative, 33.2 to 61.2 ps in the low-power revision and 33.6 to 58.2 ps in the 256x32 window derivative (hold report, the earliest launch less the macro's clock), and the worst hold into a macro pin is +26.3 ps (``u_nl`` of the 256x32 window derivative).
The late macros keep their inputs' hold with 45 buffers in the low-power revision and 36 in the 256x32 window derivative, where the plan expected under 100.

The 256x32 window derivative's register skew at SS is 31.9 ps routed against 20.4 ps in the tree builder's report, 6 ps more than the 5 to 6 ps that extraction added in the base (the plan, section Register skew of the shorter tree).
Its hold is met with the repair's margin, sign-off sets no limit on it and it is listed as an open item.

Hold buffers
------------

.. list-table:: Hold buffers by endpoint class, routed, release 1.6 and the layout taken to sign-off (the grade's third attempt, the others' first)
   :header-rows: 1

   * - Class
     - Grade
     - Compact
     - Low-power
     - 256x32 window
   * - macro inputs
     - 1,573 / 0
     - 1,747 / 0
     - 1,422 / 45
     - 1,326 / 36
   * - ``pix_data`` captures
     - 1,022 / 496
     - 591 / 448
     - 594 / 523
     - 646 / 515
   * - ``fab_in_data`` captures
     - 202 / 202
     - 125 / 23
     - 267 / 240
     - 353 / 332
   * - ``res_ready`` and ``pix_valid`` captures
     - 78 / 23
     - 51 / 5
     - 14 / 65
     - 26 / 10
   * - scan links
     - 123 / 125
     - 149 / 140
     - 132 / 138
     - 133 / 150
   * - register to register and output ports
     - 27 / 6
     - 101 / 26
     - 17 / 15
     - 41 / 12
   * - total
     - 3,025 / 852
     - 2,764 / 642
     - 2,446 / 1,026
     - 2,526 / 1,055

The tree stage's repair added 290 (compact) to 511 (256x32 window) hold buffers, 332 in the grade, and the routed repair the rest, for the captures that global route left under the hold margin of 12 ps at FF (the routed repair's ``FLW-0870`` lines give +0.7 to +8.6 ps before it and +13.9 to +14.7 ps after it).
The port classes stay near their released sizes, since their gap is set by the ports' minimum delay of 0 (the plan, section The port captures).

Setup by class and global route
-------------------------------

.. list-table:: Setup at SS by class of path, worst path to each endpoint (``make <revision>-classes``), global route and routed, the grade's third attempt
   :header-rows: 1

   * - Class
     - Grade
     - Compact
     - Low-power
     - 256x32 window
   * - port
     - +41.2 / +39.9
     - +41.3 / +49.5
     - +54.7 / +52.1
     - +50.1 / +30.8
   * - port gating
     - +53.1 / +45.6
     - +50.8 / +49.4
     - +47.2 / +27.2
     - +55.1 / +49.6
   * - lane arithmetic
     - +30.4 / +31.2
     - +31.9 / +35.3
     - +34.7 / +34.1
     - +30.7 / +34.1
   * - array
     - +37.9 / +49.5
     - +64.0 / +67.9
     - +138.3 / +137.4
     - +117.8 / +122.4
   * - control
     - +29.0 / +35.3
     - +37.7 / +42.1
     - +34.9 / +36.8
     - +53.4 / +55.7
   * - clock gating
     - +162.8 / +179.3
     - +213.4 / +209.2
     - +208.7 / +221.5
     - +188.2 / +195.0
   * - macro read
     - +539.0 / +531.6
     - +742.5 / +741.1
     - +715.2 / +711.8
     - +720.5 / +713.4
   * - macro write
     - +264.6 / +276.2
     - +400.3 / +396.6
     - +444.5 / +452.1
     - +447.4 / +454.1

The macro write class keeps 265 to 454 ps after the lead, against the plan's expected 230 (grade), 410 (compact), 400 (low-power) and 330 ps (256x32 window), and the read class gains more than expected.
In the gated revisions the clock-gating class includes the macro gates' enables, and it keeps over 200 ps.

Global route ended without overflow in the layer tables of the grade, the compact derivative and the low-power revision, and with one horizontal edge over on M4 in the 256x32 window derivative.
After the repairs at global route, the report of its incremental routing listed one edge one track over capacity in the low-power revision and the 256x32 window derivative and four in the compact derivative, each on signal nets near the banks' pin fronts (``congestion_post_recover_power.rpt``), and detailed routing ended with no violation in every trial.
Release 1.6's compact derivative had one M4 edge over at global route as well.

.. code-block:: text

   compact  Total          2001680        540471           27.00%             0 /  0 /  0
   lp       Total          2664989        556376           20.88%             0 /  0 /  0
   w32      M4              395909        107278           27.10%             1 /  0 /  1

Cell area and the recovery
--------------------------

.. list-table:: Cell area (um2) after the tree, after the recovery and routed (``make area-classes`` on each stage's DEF)
   :header-rows: 1

   * - Revision
     - After the tree
     - After the recovery
     - Routed
     - Recovery's log
   * - grade, first attempt (margin 40 ps)
     - 5,082.9
     - 4,996.3
     - 5,061.5
     - 3,866 cells sized down, 86.6 um2
   * - grade, third attempt (margin 30 ps)
     - 5,060.4
     - 4,980.8
     - 5,038.4
     - 3,655 cells, 79.6 um2
   * - compact
     - 4,720.3
     - 4,652.7
     - 4,691.6
     - 2,757 cells, 67.5 um2
   * - low-power
     - 4,822.7
     - 4,763.0
     - 4,827.4
     - 2,784 cells, 59.7 um2
   * - 256x32 window
     - 4,827.9
     - 4,770.4
     - 4,827.7
     - 2,961 cells, 57.5 um2

.. list-table:: Cell area by class (um2) after the tree, after the recovery and routed, ``scripts/area_classes.py``; the registers, clock gates and spare pool keep their area at every stage
   :header-rows: 1

   * - Revision and stage
     - logic
     - repair buffers and inverters
     - port buffers
     - hold buffers
     - clock tree buffers
   * - grade, third attempt, after the tree
     - 2,095.3
     - 451.7
     - 66.7
     - 27.4
     - 69.5
   * - grade, third attempt, after the recovery
     - 2,069.5
     - 397.9
     - 66.7
     - 27.4
     - 69.5
   * - grade, third attempt, routed
     - 2,072.5
     - 411.4
     - 68.5
     - 66.7
     - 69.5
   * - compact, after the tree
     - 1,829.0
     - 396.3
     - 61.8
     - 23.5
     - 65.9
   * - compact, after the recovery
     - 1,807.1
     - 350.7
     - 61.8
     - 23.5
     - 65.9
   * - compact, routed
     - 1,808.9
     - 360.1
     - 62.6
     - 50.3
     - 65.9
   * - low-power, after the tree
     - 1,856.2
     - 441.8
     - 68.5
     - 36.4
     - 67.5
   * - low-power, after the recovery
     - 1,842.6
     - 395.8
     - 68.5
     - 36.4
     - 67.5
   * - low-power, routed
     - 1,842.0
     - 414.2
     - 70.1
     - 81.4
     - 67.5
   * - 256x32 window, after the tree
     - 1,822.2
     - 469.7
     - 52.5
     - 41.2
     - 71.5
   * - 256x32 window, after the recovery
     - 1,810.5
     - 424.0
     - 52.5
     - 41.2
     - 71.5
   * - 256x32 window, routed
     - 1,811.1
     - 437.0
     - 54.2
     - 83.3
     - 71.5

The repair of the limits added nothing back after any recovery, and the routed area adds the routed repair's hold buffers, 352 (compact) to 679 (the grade's first attempt).
