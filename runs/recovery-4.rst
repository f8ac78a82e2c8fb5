Recovery-4: sign-off of the grade and the three derivatives on their new layouts
================================================================================

Each revision was built from the committed flow with its ``flow/<revision>/layout.mk`` made the default, in its own build folder: the compact derivative, the low-power revision and the 256x32 window derivative from their first trials (run record recovery-3), whose folders became the build folders, and the grade again from an empty folder with its third attempt's settings, byte for byte that attempt's final DEF and netlist.
The four were signed off whole with ``--record`` at twelve cores, one after the other, from the files of commit ``9728367``:

.. code-block:: text

   SIGNOFF PASS triangle_me_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me_w32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run took about 20 minutes.
Each ``frozen`` check compared the ports, pins, pin order, outline and fixed cells (macros and taps) with the frame of the revision's released floorplan (``make <revision>-frame``) and found no change, and each ``goals`` check held the job's goals for the revision.

.. code-block:: text

   1g2      figures: cell_area_um2=5038.4 wire_length_um=3.3335e+05 power_mw=122.5 period_ns=0.833 setup_slack_ns=0.036431 hold_slack_ns=0.014479
   compact  figures: cell_area_um2=4691.6 wire_length_um=3.0858e+05 power_mw=101.27 setup_slack_ns=0.041384 hold_slack_ns=0.014071
   lp       figures: cell_area_um2=4827.4 wire_length_um=3.194e+05 power_mw=83.196 setup_slack_ns=0.04091 hold_slack_ns=0.012877
   w32      figures: cell_area_um2=4827.7 wire_length_um=3.2861e+05 power_mw=92.542 setup_slack_ns=0.038322 hold_slack_ns=0.013244
   PASS hold bounds: 852 hold buffers (at most 1512), 0 at macro inputs (at most 300)
   PASS hold bounds: 642 hold buffers (at most 1382), 0 at macro inputs (at most 300)
   PASS hold bounds: 1026 hold buffers (at most 1223), 45 at macro inputs (at most 300)
   PASS hold bounds: 1055 hold buffers (at most 1263), 36 at macro inputs (at most 300)

.. list-table:: The goals, release 1.6 and release 1.7 (sign-off's ``goals`` check and ``make <revision>-hold-report``)
   :header-rows: 1

   * - Revision
     - Cell area, goal
     - Hold buffers, goal, at macro inputs
     - Setup at SS, goal
     - Hold at FF, goal
     - Power, goal
   * - 1.2 GHz grade
     - 5,291.0 to 5,038.4 um2 (-4.8%), at most 5,185
     - 3,025 to 852, at most 1,512, 0
     - +18.5 to +36.4 ps at 0.833 ns, at least +18.5
     - +12.2 to +14.5 ps, at least +10
     - 122.717 to 122.504 mW, at most 122.7
   * - compact derivative
     - 4,923.8 to 4,691.6 um2 (-4.7%), at most 4,776
     - 2,764 to 642, at most 1,382, 0
     - +45.6 to +41.4 ps, at least +20
     - +11.9 to +14.1 ps, at least +10
     - 101.719 to 101.266 mW, at most 101.7
   * - low-power revision
     - 5,014.0 to 4,827.4 um2 (-3.7%), at most 4,863
     - 2,446 to 1,026, at most 1,223, 45
     - +42.6 to +40.9 ps, at least +20
     - +11.5 to +12.9 ps, at least +10
     - 83.533 to 83.196 mW, at most 83.5
   * - 256x32 window derivative
     - 5,024.4 to 4,827.7 um2 (-3.9%), at most 4,873
     - 2,526 to 1,055, at most 1,263, 36
     - +34.3 to +38.3 ps, at least +20
     - +10.7 to +13.2 ps, at least +10
     - 92.661 to 92.542 mW, at most 92.7

No part of any saving came from the spare pool, the taps, the decaps or the fill: each revision keeps its spare pool's area, and the saving lies in the hold buffers, the clock tree and the logic and repair buffers that the recovery sized down.
Each revision's synthesized netlist is the one of release 1.6, since no RTL, constraint or synthesis file changed.

Own checks
----------

The project's own checks passed on each final netlist: scan shift through the nine chains and the four-state reset, each with its bad copy rejected, the floorplan and scan-target check with its bad copies rejected, and the clock and hold reports with the hold bounds above.
In the low-power revision and the 256x32 window derivative the clock-activity check on the routed netlist counted every macro's and gate's clock pulses over the workload and found the RTL's counts, so the gates and their enables keep the release's activity, and the port-trace and review checks passed.
The power breakdowns of both add up to their sign-off figures.
The hand-off views were written and every hand-off SDC agreed with its constraints (``make handoff-check-<revision>-<mode>-<corner>``, six comparisons a revision).

.. code-block:: text

   PASS lp-clock-activity-netlist: 11 macros and 44 gates give the same counts as in build/lp/clock_activity/lp/sim.log
   PASS w32-clock-activity-netlist: 19 macros and 52 gates give the same counts as in build/w32/clock_activity/w32/sim.log

Release 1.6 against release 1.7
-------------------------------

The tables come from sign-off, the clock and hold reports, ``make area-classes`` and ``scripts/count_cells.py`` on each final layout.

.. list-table:: The 1.2 GHz grade, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - cell area, placed cells
     - 5,291.0 um2, 36,004
     - 5,038.4 um2, 33,749
   * - logic, repair buffers and inverters, port buffers
     - 2,091.6, 456.1, 65.8 um2
     - 2,072.5, 411.4, 68.5 um2
   * - hold buffers, clock tree buffers, spare pool
     - 240.0, 87.8, 99.7 um2
     - 66.7, 69.5, 99.7 um2
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,573, 1,022, 202, 78, 123, 27: 3,025
     - 0, 496, 202, 23, 125, 6: 852
   * - ``core_clk`` registers at SS, mean, skew
     - 276.1 to 296.8 ps, 283.1, 20.7 ps
     - 200.9 to 224.5 ps, 212.3, 23.6 ps
   * - ``core_clk`` registers at FF, mean, skew
     - 146.7 to 162.1 ps, 155.0, 15.3 ps
     - 123.9 to 140.8 ps, 132.2, 16.9 ps
   * - ``fab_clk`` at SS and FF, mean
     - 232.2 and 127.3 ps
     - 136.9 and 91.2 ps
   * - macro clocks against their earliest launching register, FF
     - 10.1 ps behind to 0.1 ps ahead
     - 38.8 to 60.3 ps ahead
   * - setup at SS, hold at FF (sign-off)
     - +18.5 ps, +12.2 ps
     - +36.4 ps, +14.5 ps
   * - workload power at TT
     - 122.717 mW
     - 122.504 mW
   * - static drop, worst rail
     - 1.14%
     - 1.14%
   * - wire
     - 340,166 um
     - 333,349 um
   * - SLVT share of the final netlist
     - 10.3%
     - 13.8%

.. list-table:: The compact derivative, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - cell area, placed cells
     - 4,923.8 um2, 31,907
     - 4,691.6 um2, 29,948
   * - logic, repair buffers and inverters, port buffers
     - 1,826.4, 358.1, 63.5 um2
     - 1,808.9, 360.1, 62.6 um2
   * - hold buffers, clock tree buffers, spare pool
     - 225.6, 106.5, 94.0 um2
     - 50.3, 65.9, 94.0 um2
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,747, 591, 125, 51, 149, 101: 2,764
     - 0, 448, 23, 5, 140, 26: 642
   * - ``core_clk`` registers at SS, mean, skew
     - 293.4 to 306.1 ps, 299.4, 12.7 ps
     - 184.9 to 203.0 ps, 193.6, 18.1 ps
   * - ``core_clk`` registers at FF, mean, skew
     - 155.5 to 168.1 ps, 160.7, 12.6 ps
     - 113.1 to 128.2 ps, 121.4, 15.1 ps
   * - ``fab_clk`` at SS and FF, mean
     - 196.1 and 111.1 ps
     - 122.2 and 82.7 ps
   * - macro clocks against their earliest launching register, FF
     - 10.2 ps behind to 0.1 ps ahead
     - 42.0 to 55.2 ps ahead
   * - setup at SS, hold at FF (sign-off)
     - +45.6 ps, +11.9 ps
     - +41.4 ps, +14.1 ps
   * - workload power at TT
     - 101.719 mW
     - 101.266 mW
   * - static drop, worst rail
     - 0.93%
     - 0.93%
   * - wire
     - 302,034 um
     - 308,577 um
   * - SLVT share of the final netlist
     - 8.5%
     - 6.4%

.. list-table:: The low-power revision, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - cell area, placed cells
     - 5,014.0 um2, 32,847
     - 4,827.4 um2, 31,886
   * - logic, repair buffers and inverters, port buffers
     - 1,859.8, 427.2, 69.5 um2
     - 1,842.0, 414.2, 70.1 um2
   * - hold buffers, clock tree buffers, spare pool
     - 195.9, 109.4, 99.7 um2
     - 81.4, 67.5, 99.7 um2
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,422, 594, 267, 14, 132, 17: 2,446
     - 45, 523, 240, 65, 138, 15: 1,026
   * - ``core_clk`` registers at SS, mean, skew
     - 323.3 to 345.0 ps, 332.5, 21.7 ps
     - 203.9 to 223.4 ps, 212.2, 19.5 ps
   * - ``core_clk`` registers at FF, mean, skew
     - 167.0 to 185.5 ps, 175.2, 18.5 ps
     - 124.7 to 145.5 ps, 135.6, 20.9 ps
   * - ``fab_clk`` at SS and FF, mean
     - 221.7 and 130.0 ps
     - 141.9 and 101.2 ps
   * - macro clocks against their earliest launching register, FF
     - 3.8 ps behind to 6.1 ps ahead
     - 33.2 to 61.2 ps ahead
   * - setup at SS, hold at FF (sign-off)
     - +42.6 ps, +11.5 ps
     - +40.9 ps, +12.9 ps
   * - workload power at TT
     - 83.533 mW
     - 83.196 mW
   * - static drop, worst rail
     - 0.63%
     - 0.63%
   * - wire
     - 325,869 um
     - 319,401 um
   * - SLVT share of the final netlist
     - 4.6%
     - 6.5%

.. list-table:: The 256x32 window derivative, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - cell area, placed cells
     - 5,024.4 um2, 33,599
     - 4,827.7 um2, 31,876
   * - logic, repair buffers and inverters, port buffers
     - 1,825.4, 478.4, 58.4 um2
     - 1,811.1, 437.0, 54.2 um2
   * - hold buffers, clock tree buffers, spare pool
     - 203.2, 88.2, 97.8 um2
     - 83.3, 71.5, 97.8 um2
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,326, 646, 353, 26, 133, 41: 2,526
     - 36, 515, 332, 21, 150, 1: 1,055
   * - ``core_clk`` registers at SS, mean, skew
     - 311.4 to 333.9 ps, 321.4, 22.5 ps
     - 199.3 to 231.2 ps, 216.4, 31.9 ps
   * - ``core_clk`` registers at FF, mean, skew
     - 158.0 to 174.6 ps, 166.4, 16.6 ps
     - 122.7 to 148.5 ps, 139.1, 25.8 ps
   * - ``fab_clk`` at SS and FF, mean
     - 230.4 and 129.2 ps
     - 140.5 and 99.5 ps
   * - macro clocks against their earliest launching register, FF
     - 7.8 ps behind to 5.3 ps ahead
     - 33.6 to 58.2 ps ahead
   * - setup at SS, hold at FF (sign-off)
     - +34.3 ps, +10.7 ps
     - +38.3 ps, +13.2 ps
   * - workload power at TT
     - 92.661 mW
     - 92.542 mW
   * - static drop, worst rail
     - 0.60%
     - 0.60%
   * - wire
     - 331,141 um
     - 328,608 um
   * - SLVT share of the final netlist
     - 6.8%
     - 5.9%

Every revision keeps its released static drop to the hundredth of a percent, since the macros' current dominates it.
The register skew at SS grew by 2.9 ps in the grade, 5.4 ps in the compact derivative and 9.4 ps in the 256x32 window derivative, and fell by 2.2 ps in the low-power revision. The plan gives the base's cause (section Register skew of the shorter tree), extraction's pricing of the trunks against the tree builder's estimate, and the 256x32 window derivative's 31.9 ps is the largest and is listed as open.
The SLVT share, limited to 32% of the cells by the requirements, grew in the grade (10.3 to 13.8%) and the low-power revision (4.6 to 6.5%) and fell in the compact derivative (8.5 to 6.4%) and the 256x32 window derivative (6.8 to 5.9%).

The worst path of each class at SS on each final layout is in ``runs/recovery-4-1g2-paths.txt``, ``runs/recovery-4-compact-paths.txt``, ``runs/recovery-4-lp-paths.txt`` and ``runs/recovery-4-w32-paths.txt`` (``make <revision>-classes CLASS_STAGE=final``), and the routed pictures are ``runs/images/layout_1g2.png``, ``layout_compact.png``, ``layout_lp.png`` and ``layout_w32.png``.

Not run
-------

The release run of all seven revisions from a clean checkout was not part of these runs (run record release-8).
Chip-level flat timing was not run for any revision.
