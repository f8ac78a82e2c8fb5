W32-2: sign-off of the 256x32 window derivative
===============================================

The derivative was laid out from synthesis to GDS by the flow of commit ``2ee5b35`` at 8 threads (``make w32-final``), which differs from the trial (run record w32-1) only in the spare pool's dense units.
The flow took 2.5 minutes.
It was signed off with ``signoff run signoff/triangle_me_w32.toml -j 12 --record`` against the released block's frame (``make w32-frame``, commit of this record), and the project's own checks ran on its final netlist.

Sign-off
--------

The first sign-off run failed only ``frozen``, whose start database is the base's final DEF: the derivative's libraries have no 256x64 macro, so the DEF could not be read (``unknown library cell referenced (fakeram_256x64)``).
``scripts/frame_def.py`` now writes the released block's frame, its die, rows, tracks, pins and cells without the eight 256x64 macros and without nets, and ``[frozen]`` compares the derivative's ports, pins, pin order and outline with that frame.
The second run passed, 10.5 minutes at 12 threads:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 626 s
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2196 synth_cells=22217 die_area_um2=21353 core_area_um2=20714 cell_area_um2=5024.4
            wire_length_um=3.3114e+05 power_mw=92.661 period_ns=1 setup_slack_ns=0.034309 hold_slack_ns=0.010729
   SIGNOFF PASS triangle_me_w32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw caught 29 of 30.
The survivor holds one wrapper's chip-enable register at 1 in reset, which only clocks the macro in reset and reaches no port; the same mutant of ``tme_window_ram32`` is killed by the wrapper tests of ``make w32-mutants`` (``ram_reset_enable``: the macro gates are not closed in reset).

Against the base and the low-power revision
-------------------------------------------

.. list-table:: Base (release 1.3 sign-off), low-power revision (run record lp-2) and derivative (this run)
   :header-rows: 1

   * - Figure
     - Base
     - Low-power revision
     - Derivative
   * - die
     - 21,353 um2
     - 21,353 um2
     - 21,353 um2
   * - cell area, final
     - 4,980 um2
     - 5,014 um2
     - 5,024 um2
   * - utilization at the floorplan, final
     - 52.05%, 56.9%
     - 52.1%, 57.0%
     - 52.1%, 57.2%
   * - wire length, vias
     - 320,911 um, 304,860
     - 325,869 um, 312,433
     - 331,141 um, 318,353
   * - global route overflow, first routes and final
     - 8,815 tracks, none
     - 12,425 tracks, none
     - 13,362 tracks, none
   * - setup at SS and FF
     - +27.6 and +270.1 ps
     - +42.6 and +268.1 ps
     - +34.3 and +268.0 ps
   * - hold at SS and FF
     - +23.0 and +7.3 ps
     - +30.2 and +11.5 ps
     - +30.9 and +10.7 ps
   * - workload power at TT
     - 101.934 mW
     - 83.533 mW
     - 92.661 mW (goal at most 101.9)
   * - energy a block
     - 222.5 nJ
     - 182.3 nJ
     - 202.3 nJ
   * - static drop, worst rail
     - 0.95%
     - 0.63%
     - 0.60% (4.19 mV)
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, other ports, scan links, register to register
     - 1,573, 447, 227, 18, 71, 50: 2,386
     - 1,422, 594, 267, 14, 132, 17: 2,446
     - 1,326, 646, 353, 26, 133, 42: 2,526
   * - ``core_clk`` latency at SS, registers (mean), skew
     - 282.0 to 300.8 ps (289.5), 19.1 ps
     - 323.3 to 345.0 ps (332.5), 21.7 ps
     - 311.4 to 333.9 ps (321.4), 22.5 ps
   * - ``core_clk`` latency at FF, registers (mean)
     - 146.6 to 164.8 ps (155.4)
     - 167.0 to 185.5 ps (175.2)
     - 158.0 to 174.6 ps (166.4)
   * - macro clocks against their launching registers at FF
     - +0.3 to +9.3 ps
     - -6.8 to +2.2 ps
     - -9.9 to +5.3 ps (mean -1.2)
   * - ``fab_clk`` latency at SS, skew
     - not recorded here
     - 227 to 231 ps at the tree step
     - 226.4 to 232.4 ps, 6.1 ps
   * - placed cells, SLVT share
     - 32,740, 4.7%
     - 32,847, 4.6%
     - 33,599, 6.8%
   * - spare pool: clusters, control and read-path reach, all registers
     - 50, 14.7 um, 29.9 um
     - 53, 14.1 um, 30.7 um
     - 52, 13.8 um, 32.9 um

.. list-table:: Workload power at TT by class, mW (``make power-breakdown``)
   :header-rows: 1

   * - Class
     - Base
     - Low-power revision
     - Derivative
   * - macros, the specification's figure
     - 57.000
     - 57.000
     - 57.000
   * - macros, the kit model's clock pin
     - 29.590
     - 10.984
     - 19.226
   * - macros, other pins and read-data nets
     - 0.276
     - 0.278
     - 0.228
   * - macros, leakage
     - 1.418
     - 1.418
     - 2.449
   * - clock buffers and inverters
     - 2.009
     - 1.996
     - 1.912
   * - clock gates
     - 0.017
     - 0.030
     - 0.039
   * - register clock pins
     - 2.646
     - 2.645
     - 2.697
   * - registers, the rest
     - 1.550
     - 1.562
     - 1.550
   * - combinational logic
     - 4.366
     - 4.462
     - 4.356
   * - hold buffers
     - 0.093
     - 0.130
     - 0.173
   * - port buffers
     - 0.400
     - 0.586
     - 0.394
   * - other repair buffers
     - 2.569
     - 2.442
     - 2.637
   * - spare, tap, filler and decap cells
     - 0.001
     - 0.001
     - 0.001
   * - total
     - 101.934
     - 83.533
     - 92.661

The plan expected 19.21 mW at the window macros' clock pins and about 93.1 mW in all, and the run gave 19.23 and 92.66 mW.
Each 256x32 window macro is clocked 957 to 990 times a block (43.9 to 45.4% of the cycles), against 1,106 for a 256x64 macro of the revision, because a read leaves one macro of eight without chip enable.
The cells outside the macros draw 13.76 mW against the revision's 13.85 mW.

Timing
------

Setup at SS by class of path on the final layout (``make w32-classes CLASS_STAGE=final``), and the worst path of each class in full in ``runs/w32-2-paths.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Endpoints
     - Worst path
   * - port
     - +35.0 ps
     - 2,060
     - ``pix_valid`` to ``u_loader.column[3]``
   * - lane arithmetic
     - +38.9 ps
     - 1,440
     - ``u_array.cycle3_reference[41]`` to lane 2's quarter sum
   * - array
     - +94.8 ps
     - 3,471
     - ``u_array.sad_bank`` to ``u_cost.seed_rate_x[11]``
   * - control
     - +68.8 ps
     - 3,680
     - ``u_cost.lane_prefix_x[0]`` to ``u_cost.rate_term[12]``
   * - port gating
     - +44.5 ps
     - 31
     - ``pix_valid`` to a loader slot's gate
   * - clock gating
     - +225.6 ps
     - 40
     - ``u_ctrl.start_count[0]`` to the fetch gate
   * - macro read
     - +473.8 ps
     - 2,056
     - ``u_tw1`` read data to span register 175
   * - macro write
     - +400.1 ps
     - 859
     - ``u_tw2`` write data register to its macro

These are the flow's final figures, and sign-off's worst setup is +34.3 ps on the same layout.
The worst path of the block is the port class's ``pix_valid``, which enters from the north edge and fans out to the loader, as in the revision.
Hold is repaired after the tree (1,608 buffers at the 10 ps margin) and on the routed design with extracted wires (918 more), from a worst hold of +2.4 ps to +10.4 ps in the flow's repair.

Hold, clock tree and drop
-------------------------

The macro-input class fell to 1,326 buffers, against the plan's estimate of about 1,570, with 16 window macros of 42 clocked inputs each.
Each macro's clock arrives 9.9 ps before to 5.3 ps after the mean of its launching registers at FF, so the class is set by the kit's flat 50 ps hold time against a register's clock-to-output, as in the revision.
``pix_data`` took 646 buffers and ``fab_in_data`` 353, against 594 and 267 in the revision: their captures sit 25.6 and 18.9 ps after the ports' early reference at FF, and the ports' minimum delay of 0 counts from that reference (plan, section The compact derivative, Hold repair).
The worst hold at FF is +10.7 ps at sign-off.

The margins are the later revisions' 10 ps for hold and 20 ps for setup, and this run bears them out.
The routed repair with extracted wires ended at +10.4 ps of hold and +31.4 ps of setup, and sign-off found +10.7 and +34.3 ps on the same layout, so the flow's figures drift from sign-off's by under 3 ps, within either margin.
Hold is repaired where its cause lies: at the macro inputs against the model's flat hold time, and at the port captures against the ports' derate gap, with no hold repair at global route, whose clock estimate added buffers that the extracted design did not need in the grade (plan, section The compact derivative, Hold repair).

The tree's 408 buffers put ``core_clk`` at 311.4 to 333.9 ps at SS, 22.5 ps of register skew, and the 19 macro clocks at 315.3 to 326.2 ps.
The trunk drops from the clock pin through the channel between ``u_dw0`` and ``u_dw1`` with its first buffer at (99.4, 78.3) um, since the row has no gap between the banks.
``fab_clk`` has 22 buffers, 226.4 to 232.4 ps at SS.

.. list-table:: Insertion delay and skew at the registers by corner (``make w32-clock-report``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, 5,603 registers
     - 311.4 to 333.9 ps, skew 22.5 ps
     - 215.4 to 231.4 ps, skew 16.1 ps
     - 158.0 to 174.6 ps, skew 16.6 ps
   * - ``core_clk``, 19 macros
     - 315.3 to 326.2 ps
     - 214.4 to 226.7 ps
     - 157.3 to 169.8 ps
   * - ``fab_clk``, 578 registers
     - 226.4 to 232.4 ps, skew 6.1 ps
     - 162.3 to 167.6 ps, skew 5.3 ps
     - 125.7 to 131.0 ps, skew 5.3 ps

The drop is 0.60% (4.19 mV) on the worst rail, against the review's estimate of 0.73% and the limit of 3%.

Own checks on the final netlist
-------------------------------

.. code-block:: text

   PASS scan shift: 9 chains, 957 shifts each                  (8 x 700 to 701 on core_clk, 576 on fab_clk)
   PASS reset four-state: every control output known after the release edges
   137 passed, 0 failed                                          (make w32-check-floorplan, placed DEF, with both bad copies rejected)
   pass 19 macro clock gates within 1.83 um of their clock pins (u_cb0.u_macro), bound 3.0 um
   PASS w32-clock-activity-netlist: 19 macros and 52 gates give the same counts as in build/w32/clock_activity/w32/sim.log
   PASS w32-clock-activity-netlist rejects stuck: macro dut.u_dw2.u_macro: clocked in 289625 cycles with no access

The final netlist has 33,599 cells (67.2% of the planned 50,000, below the limit's ceiling of 45,000), 6.8% of them SLVT.
The port-trace, clock-activity, review and mutant checks on the RTL passed (``make w32-port-trace``, ``w32-clock-activity``, ``w32-review-tests``, ``w32-mutants``): 24 of 24 traces alike with and without random read data, the three bad copies rejected, 32 of 33 mutants killed, and the one survivor (``dw3_write_col``) equivalent, since the write column of base pair 0 equals that of pair 1 in every beat that writes pair 1.

.. image:: images/layout_w32.png

Open
----

- The derivative's drop and macro power rest on the specification's 3 mW per 256x32 macro, which the derivative's limits set by bits, and on the kit's typical-only model.
- The identity with the base at the ports is shown over the bench's twelve tests with and without random read data, not proved.
