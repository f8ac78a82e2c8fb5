Recovery-1: trial of the base's next layout
===========================================

The base's netlist and constraints were laid out again in a build folder of their own (``build/next``) with the settings of ``flow/base/config.mk``, at 8 threads (the fourth attempt at 6), from the flow of commit ``dedbc64`` and, for the fourth attempt, its changes after the review.
Floorplan and placement are the released ones: the placed DEF came out byte for byte that of the released base, so the trial starts from the released placed database.
The tree, its repair, the recovery stage and global route were judged first, and since each run took about four minutes to the routed layout, every attempt was also routed.
Four attempts were made, each after reading the paths, the hold report and the sign-off's reports of the one before.
The first three were built while the plan's section was written and reviewed, and the review worked on the third (design review, section Area recovery); the fourth takes the review's fixes.

Trees on the released placement
-------------------------------

Before the first attempt the tree was built on the released placement with three lists of buffers, without repair, the macros taken off the clock net:

.. list-table:: ``core_clk`` tree, from the tree builder's report and the placed wires
   :header-rows: 1

   * - Buffers
     - Insertion at SS
     - Registers at FF, mean
     - Levels
     - Buffers, area
   * - RVT, macros on the tree (released)
     - 296 to 310 ps
     - 157 ps
     - 8
     - 589, 106 um2
   * - RVT
     - 309 to 323 ps
     - 165 ps
     - 9
     - 582, 108 um2
   * - LVT
     - 235 to 250 ps
     - 137 ps
     - 7
     - 411, 75 um2
   * - SLVT
     - 196 to 216 ps
     - 126 ps
     - 7
     - 346, 65 um2

A sink cluster of 40 and 60 um changed the LVT tree by under 3 ps, and a slew aim of 30 ps made it 15 ps longer with 162 more buffers, so the SLVT list with the tree builder's own clustering was taken.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Cell area
     - Hold buffers
     - Setup at SS, hold at FF (flow, routed)
     - Outcome
   * - 1
     - the macros' branch, the SLVT tree, hold repair after the tree and on the routed design (8 and 20 ps), no recovery
     - 4,789.5 um2
     - 827, 33 at macro inputs
     - +40.9 ps, +11.0 ps
     - 39.5 um2 over the goal: the logic and the repair's buffers kept their sizes from before the tree
   * - 2
     - the recovery stage, 25 ps and 90 ps
     - 4,718.9 um2
     - 801, 29 at macro inputs
     - +35.3 ps, +10.9 ps
     - sign-off's electrical check failed: 1,352 pins over 150 ps of slew at SS, most of them ``SE`` pins behind the ``scan_en`` tree
   * - 3
     - ``scan_en`` free in the recovery, as in the tree's repair
     - 4,726.7 um2
     - 820, 32 at macro inputs
     - +41.6 ps, +10.8 ps
     - sign-off's timing group passed, +45.7 ps setup at SS and +10.1 ps hold at FF; the review's seven findings
   * - 4
     - the review's fixes: two buffers a macro, the first at its tap, aimed 42 ps ahead of the earliest launching register in two passes; slew repaired in the tree's stage before its hold repair; recovery to 20 ps
     - 4,717.7 um2
     - 720, none at macro inputs
     - +29.7 ps, +10.9 ps
     - taken to sign-off (run record recovery-2)

In the second attempt the constraints held ``scan_en`` at 0 during the recovery, so its buffer tree carried no transition and every cell on it looked free to shrink.
The recovery sized the tree's buffers down to x1 and x2, and the pass-through stages' ``SE`` pins then saw 276 ps at SS.
With ``scan_en`` free the stage keeps its tree, recovers 68.2 um2 instead of 80.2 at the tree stage, and the repair of the limits after it adds back 8.7 um2.

The review found that the branch's wires, hung on four tree nets with 666 um in all, made the registers 10 to 17 ps later and their skew at SS 30.8 ps, and that the aim against the launching registers' mean left two macros only 23 to 27 ps ahead of their earliest register, where six of the macro-input hold buffers sat.
In a first try of the fix one BUFx12f at the tap drove the wire and the pin, and the 25 fF at the wire's far end left six macros 21 to 43 ps late even from the tree's root, so a BUFx4f beside the pin was added.
The fourth attempt is the layout that sign-off judged (run record recovery-2), and its figures follow.

The tree and the branch
-----------------------

.. code-block:: text

   [INFO CTS-0901]  Latency 196.4 - 216.3 ps, skew 19.9 ps, largest slew at a register 44.8 ps, wire 15939 um
   [INFO FLW-0883] macro branch: u_cb0.u_macro from clkbuf_1_0__f_core_clk/Y, earliest launch 127.4 ps, clock 91.9 ps, aim 85.4 ps, off by +6.5 ps
   [INFO FLW-0883] macro branch: u_nl.u_macro from clkbuf_0_core_clk/Y, earliest launch 133.9 ps, clock 83.6 ps, aim 91.9 ps, off by -8.3 ps
   [INFO FLW-0883] macro branch: u_tw0.u_macro from clkbuf_1_0__f_core_clk/Y, earliest launch 129.5 ps, clock 96.7 ps, aim 87.5 ps, off by +9.2 ps

Ten macros take the tree's second level (the BUFx16f at the die's middle) and the neighbor line the root, and each lands within 9.2 ps of its aim, eight of them late of it by 1.6 to 9.2 ps, since the next earlier tap, the root, would put them 20 ps early.
After the repair and routing, by the clock and hold reports of the routed layout:

.. list-table:: Clock arrival (ps) on the routed layout
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - ``core_clk``, 5,559 registers
     - 195.4 to 220.8, mean 207.1, skew 25.5
     - 120.7 to 139.9, mean 130.8, skew 19.2
   * - ``core_clk``, 11 macros
     - 120.3 to 148.1, mean 142.0
     - 76.6 to 92.7, mean 88.5
   * - ``fab_clk``, 578 registers
     - 136.5 to 141.5, skew 5.0
     - 93.4 to 96.9, skew 3.6

Each macro's clock at FF leads the mean of its launching registers by 37.5 (``u_cb0``) to 55.1 ps (``u_nl``), against 0.3 to 9.3 ps behind them in the released layout, and the worst hold into a macro pin is +23.5 ps.
The register skew at SS is 25.5 ps, against 30.8 ps in the third attempt, 19.9 ps in the tree builder's report and 18.8 ps in the released layout.
The largest clock-pin slew at TT is 34.2 ps at the registers and 37.9 ps at the macros, under the limit of 60 ps.

Hold buffers
------------

The repair after the tree added 265 hold buffers (1,577 in the released layout), none at a macro input, and the routed repair 455 more for 35 endpoints, which global route had left up to 7.5 ps under 0 at FF, most of them on the first pass-through stage.

.. list-table:: Hold buffers by endpoint class, from the hold report of each routed layout
   :header-rows: 1

   * - Class
     - Release 1.5
     - Third attempt
     - Fourth attempt
   * - macro inputs
     - 1,573
     - 32
     - 0
   * - ``pix_data`` captures
     - 447
     - 450
     - 425
   * - ``fab_in_data`` captures
     - 227
     - 224
     - 186
   * - ``res_ready`` and ``pix_valid`` captures
     - 18
     - 9
     - 6
   * - scan links
     - 71
     - 68
     - 66
   * - register to register
     - 50
     - 37
     - 37
   * - total
     - 2,386
     - 820
     - 720

The port classes stay near the released ones, because the ports' derate gap is set by the minimum input delay of 0 and shrinks with the tree by only about 0.1 of the tree's own saving.
The slew repair in the tree's stage brought the placed estimate of hold closer to the routed one: global route read the worst ``core_clk`` hold at +2.5 ps, against -11.3 ps in the third attempt, and the routed repair added 455 buffers against 584.

Setup by class and global route
-------------------------------

.. list-table:: Setup at SS by class of path, worst path to each endpoint (``make path-classes``)
   :header-rows: 1

   * - Class
     - Release 1.5, routed
     - Trial, global route
     - Trial, routed
   * - port
     - +25.8 ps
     - +50.1 ps
     - +45.1 ps
   * - lane arithmetic
     - +22.8 ps
     - +28.1 ps
     - +29.7 ps
   * - array
     - +57.1 ps
     - +131.5 ps
     - +137.8 ps
   * - control
     - +52.0 ps
     - +29.0 ps
     - +38.2 ps
   * - port gating
     - +29.1 ps
     - +51.3 ps
     - +45.9 ps
   * - clock gating
     - +171.0 ps
     - +228.6 ps
     - +232.8 ps
   * - macro read
     - +466.8 ps
     - +703.3 ps
     - +696.0 ps
   * - macro write
     - +478.7 ps
     - +443.2 ps
     - +471.9 ps

The recovery brought the lane, control and port classes down toward its margin, and the flow's worst setup at SS went from +21.0 ps after the stage to +28.1 ps at global route and +29.7 ps routed.
The tightest macro write path is ``u_tw0.write_data[60]`` into ``u_tw0.u_macro/wd_in[60]``, whose register sits behind the channel's data gate, and it keeps +443.2 ps at global route.
``pix_data[2]`` into ``u_loader.state[2]`` is no longer the tightest port path, and its setup stays over the repair's margin.

Global route ended without overflow on every layer, with 20.7% of the tracks used against 21.1% in the released layout:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              343973         59251           17.23%             0 /  0 /  0
   M3              444098        102362           23.05%             0 /  0 /  0
   M4              397659        106326           26.74%             0 /  0 /  0
   M5              478677         61442           12.84%             0 /  0 /  0
   M6              503324        151967           30.19%             0 /  0 /  0
   M7              496945         70746           14.24%             0 /  0 /  0
   [INFO FLW-0851] global route ends without overflow

The congestion map of the routed layout is ``runs/images/congestion.png``.

Cell area and the recovery
--------------------------

.. code-block:: text

   [INFO FLW-0890] recovery: 4493 cells could be smaller, 4738.1 um2 of cells, setup margin 20.0 ps
   [INFO FLW-0891] recovery: 3216 cells sized down, 4668.4 um2 of cells, 69.7 um2 less
   [INFO FLW-0892] recovery: 4668.4 um2 of cells after the limits, 0.0 um2 added back

The stage's own totals count the taps as well.
With the slew repaired in the tree's stage, the recovery's own slew bound left nothing for the repair of the limits to add back.
Its worst hold at FF is +8.1 ps on ``core_clk``, as the tree's repair had left it.

.. list-table:: Cell area by class (um2), ``make area-classes`` on the DEF of each stage
   :header-rows: 1

   * - Class
     - Release 1.5, routed
     - Trial, after the tree
     - Trial, after the recovery
     - Trial, routed
   * - registers
     - 2,238.1
     - 2,238.1
     - 2,238.1
     - 2,238.1
   * - clock gates
     - 11.5
     - 11.5
     - 11.5
     - 11.5
   * - combinational logic
     - 1,815.2
     - 1,820.3
     - 1,802.0
     - 1,803.9
   * - repair buffers and inverters
     - 450.7
     - 431.6
     - 380.2
     - 385.0
   * - port buffers
     - 60.4
     - 57.4
     - 57.4
     - 58.8
   * - hold buffers
     - 204.4
     - 21.9
     - 21.9
     - 56.7
   * - clock tree buffers
     - 105.7
     - 69.6
     - 69.6
     - 69.6
   * - spare pool
     - 94.0
     - 94.0
     - 94.0
     - 94.0
   * - total
     - 4,980.2
     - 4,744.5
     - 4,674.8
     - 4,717.7

The recovery took 51.4 um2 from the repair's buffers and inverters and 18.3 um2 from the logic.

The spare pool, the taps and the registers are unchanged, so the 262.5 um2 come from the hold buffers (147.7), the repair's buffers and inverters (65.7), the tree (36.1), the logic (11.3) and the port buffers (1.6).

Not run in the trial: the full sign-off, the own checks and the power breakdown, which run record recovery-2 gives, and a sign-off of the first, second and fourth attempts' timing alone.
