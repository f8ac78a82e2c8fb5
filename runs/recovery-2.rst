Recovery-2: sign-off of the base's new layout and both late changes on it
=========================================================================

The base was built from the committed flow with ``flow/base/config.mk`` (``make final``, the fourth attempt of run record recovery-1, byte for byte the same DEF), and ``flow/eco_voffset.tcl`` and ``flow/eco_seed.tcl`` then ran on its routed database.
The three revisions were signed off whole with ``--record`` at twelve cores, one after the other, from the files of commit ``3422860`` with the base's flow made the default:

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run took 18.2 minutes, and its ``frozen`` check compared the ports, pins, pin order, outline and the fixed cells (the 11 macros and 3,287 taps) with the released frame (``make base-frame``) and found no change.
Its ``goals`` check held the job's goals: cell area at most 4,750 um2, hold at FF at least +7.3 ps, setup at SS at least +20 ps and power at most 101.9 mW.

.. code-block:: text

   figures: cell_area_um2=4717.7 wire_length_um=3.1527e+05 power_mw=101.58 setup_slack_ns=0.037114 hold_slack_ns=0.010643
   PASS hold bounds: 720 hold buffers (at most 1200), 0 at macro inputs (at most 300)

The project's own checks passed on all three netlists: scan shift through the nine chains and the four-state reset, each with its bad copy rejected.
The floorplan and scan-target check, the clock and hold reports, the power breakdown and the cell area by class ran on the base.
The hand-off views of the three revisions were written, and every hand-off SDC agreed with its constraints (``make handoff-check`` for the three, 18 comparisons, and its bad copy rejected).

.. list-table:: Release 1.5's base against the new base, from sign-off, ``make clock-report``, ``make hold-report``, ``make area-classes`` and ``make power-breakdown``
   :header-rows: 1

   * - Figure
     - Release 1.5 (run record signoff-5)
     - Release 1.6
   * - cell area, placed cells
     - 4,980.2 um2, 32,740
     - 4,717.7 um2, 30,253
   * - registers, clock gates, logic
     - 2,238.1, 11.5, 1,815.2 um2
     - 2,238.1, 11.5, 1,803.9 um2
   * - repair buffers and inverters, port buffers
     - 450.7, 60.4 um2
     - 385.0, 58.8 um2
   * - hold buffers, clock tree buffers, spare pool
     - 204.4, 105.7, 94.0 um2
     - 56.7, 69.6, 94.0 um2
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,573, 447, 227, 18, 71, 50: 2,386
     - 0, 425, 186, 6, 66, 37: 720
   * - ``core_clk`` registers at SS, mean, skew
     - 282.0 to 300.8 ps, 289.5, 18.8 ps
     - 195.4 to 220.8 ps, 207.1, 25.5 ps
   * - ``core_clk`` registers at FF, mean, skew
     - 146.6 to 164.8 ps, 155.4, 18.2 ps
     - 120.7 to 139.9 ps, 130.8, 19.2 ps
   * - ``fab_clk`` at SS and FF, mean, skew
     - 216.1 and 120.3 ps, 6.9 and 4.4 ps
     - 139.4 and 95.4 ps, 5.0 and 3.6 ps
   * - macro clocks against their launching registers' mean, FF
     - 0.3 to 9.3 ps behind
     - 37.5 to 55.1 ps ahead
   * - setup at SS, TT, FF (``func``)
     - +27.6, +190.7, +270.1 ps
     - +37.1, +190.6, +263.4 ps
   * - hold at SS, TT, FF (``func``)
     - +23.0, +14.5, +7.3 ps
     - +28.0, +17.3, +10.6 ps
   * - ``fab_clk`` setup at SS
     - +358.7 ps
     - +345.2 ps
   * - tightest port path at SS (flow's final timing)
     - ``pix_data[2]`` into ``u_loader.state[2]``, +25.8 ps, three hold buffers
     - ``pix_valid`` into ``u_loader.dwin_count[4]``, +45.1 ps
   * - ports' derate gap at FF, ``pix_data`` and ``fab_in_data``
     - 21.3 and 17.3 ps
     - 21.0 and 13.9 ps
   * - workload power at TT
     - 101.934 mW
     - 101.581 mW
   * - of it: clock buffers, logic, hold buffers, port and repair buffers
     - 2.009, 4.366, 0.093, 2.969 mW
     - 1.929, 4.318, 0.082, 2.761 mW
   * - static drop, worst rail
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
   * - wire, global-route overflow
     - 320,911 um, none
     - 315,270 um, none
   * - SLVT share of the final netlist
     - 4.7%
     - 5.5%
   * - spare reach: control and read-path registers, all registers (final DEF)
     - 14.7 um, 30.7 um
     - 14.7 um, 30.2 um
   * - ECO: cells added, moved
     - 31, 0
     - 36, 0

The cell area is 262.5 um2 (5.3%) below release 1.5's, and no part of it came from the spare pool, the taps, the decaps or the fill.
Hold at FF is +10.6 ps against the released +7.3 ps, and setup at SS +37.1 ps, above the repair's margin of 20 ps.
The power fell by 0.35 mW, most of it in the repair buffers and the clock tree, and the macros' 88.28 mW, which no layout choice moves, stayed as it was.
The static drop is the released one to the tenth of a millivolt, since the macros' current dominates it.

The worst path at SS is a SAD lane's ``quarter_sum`` (+37.1 ps), as in release 1.5, and the worst hold at FF is on the first pass-through stage, ``fab_in_data`` into ``u_passthru.first_stage``, where each bit has one register and the port's minimum delay of 0.
Setup at SS by class of path on the final layout (``make path-classes CLASS_STAGE=final``), with the worst path of each class in full in ``runs/recovery-2-paths.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
     - Worst path
   * - lane arithmetic
     - +22.8 ps
     - +29.7 ps
     - ``u_array.cycle3_reference[192]`` into ``g_lane[9]`` ``quarter_sum[3][9]``
   * - control
     - +52.0 ps
     - +38.2 ps
     - ``u_cost.best_vx[0]`` into ``u_ctrl.read_col[8]``
   * - port
     - +25.8 ps
     - +45.1 ps
     - ``pix_valid`` into ``u_loader.dwin_count[4]``
   * - port gating
     - +29.1 ps
     - +45.9 ps
     - ``res_ready`` into ``u_result.g_entry[0]``'s gate enable
   * - array
     - +57.1 ps
     - +137.8 ps
     - ``u_array.sad_bank`` into ``u_cost.rate_y[11]``
   * - clock gating
     - +171.0 ps
     - +232.8 ps
     - ``u_ctrl.start_count[1]`` into the fetch gate's enable
   * - macro write
     - +478.7 ps
     - +471.9 ps
     - ``u_tw0.write_data[60]`` into ``u_tw0.u_macro/wd_in[60]``
   * - macro read
     - +466.8 ps
     - +696.0 ps
     - ``u_cb0.u_macro/rd_out[0]`` into ``u_array.g_block_row[1].pixels[0]``

The flow's final timing reads the worst setup 7.4 ps lower than sign-off (+29.7 against +37.1 ps), and its worst hold at FF 0.3 ps higher.

The ECO and the metal revision
------------------------------

Both late changes were made again on the new base by their scripts and signed off with their frozen checks started from its final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Metal
   * - cells added, moved, resized; nets routed again
     - 36, 0, 0; 49
     - 0, 0, 0; 41
   * - setup at SS, hold at SS and FF
     - +37.1, +28.0, +10.6 ps
     - +37.1, +28.0, +10.6 ps
   * - cell area, placed cells
     - 4,722.7 um2, 30,289
     - 4,717.7 um2, 30,253
   * - power on the workload at TT, static drop
     - 101.595 mW, 0.95%
     - 101.587 mW, 0.95%
   * - synthesized cells of the reference netlist
     - 22,455
     - 22,572
   * - scan chains
     - chain 5 holds 697 flops
     - chain 6 holds 698 flops

The ECO's 36 cells are the 31 of release 1.5 and the five row drivers of the review's fifth finding, and its worst row path keeps +129.0 ps at SS in the flow's timing.
The metal revision took ten spare cells, as in release 1.5, and its edits stay in the metal and via layers (``cells_added`` 0, the ``frozen`` check's base layers unchanged).

Pictures and reports
--------------------

The routed layout is ``doc/images/layout.png`` and its congestion map ``runs/images/congestion.png``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 118 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  power        4 of 4 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  goals        7 of 7 items passed, 0 s

Not run here: a release run from a clean checkout, which run record release-7 records, and chip-level timing against the new views.
