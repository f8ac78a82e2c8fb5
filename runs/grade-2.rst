Grade-2: the 1.2 GHz grade closed and signed off
================================================

The second to fourth runs of the 1.2 GHz grade took the fixes of the trial (grade-1) and of the design review of the grade's plan (the design review's section on the 1.2 GHz grade), one cause at a time.
The RTL is release 1.1's throughout, synthesized against ``constraints/1g2/func.sdc`` into the same netlist of 24,748 cells.
Every run went to GDS at 8 threads, since the flow takes under three minutes, and was judged there.
The signed-off layout is the fourth run, from the flow of commit ``a425bc5``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's setup at SS, final
     - Flow's hold at FF, final
     - Result
   * - trial (grade-1)
     - the base's settings
     - +6.9 ps
     - +4.3 ps
     - sign-off failed on 4 pins and the record
   * - second
     - pins copied from the base, hold margin 10 ps, setup margin 20 ps
     - +32.7 ps
     - +7.1 ps
     - sign-off passed but the record (+37.3 ps setup, +6.9 ps hold), floorplan check failed on spare reach (20.8 um)
   * - setup margin 30 ps (experiment)
     - the third run's settings with a 30 ps margin
     - +7.5 ps
     - +6.6 ps
     - not signed off
   * - third
     - spare reach pass, pins from the committed table
     - -0.2 ps, 1 endpoint
     - +6.1 ps
     - not signed off
   * - fourth
     - repair after detailed routing
     - +14.4 ps
     - +12.0 ps
     - SIGNOFF PASS, 29 checks

The second run moved hold buffers off the pixel paths: its worst pixel path, ``pix_data[4]`` into ``u_loader.column[4]``, had no hold buffer, and ``pix_data[2]`` into ``u_loader.state[2]`` had 87.8 ps.
The reach pass of the third run added one spare cluster, which changed global placement.
Its repair at global route then found 562 endpoints below the 10 ps hold margin, against 92 in the second run, and inserted 1,181 hold buffers, and detailed routing took the worst pixel path from +16.6 ps after global route to -0.2 ps:

::

    corner slow clock core_clk setup worst -0.2 tns -0.2 failing 1 endpoints 11998
      unit pix_valid -> u_loader          11 of worst 500, worst -0.2  pix_valid -> u_loader.column[2]$_DFFE_PP_/D

A 30 ps setup margin on the same placement left +7.5 ps, so a wider margin does not carry the pixel paths through detailed routing either.
The fourth run repairs the routed design with extracted wires and the constraints read again (``flow/route_repair.tcl``), to the same margins, and routes only the nets of the changed cells:

::

    [INFO FLW-0870] route repair: before, worst setup 5.4 ps, worst hold 7.1 ps
    [INFO RSZ-0051] Resized 26 instances: 4 up, 0 up match, 10 down, 12 VT
    [INFO RSZ-0032] Inserted 220 hold buffers.
    [INFO FLW-0872] route repair: 746 nets routed again
    [INFO FLW-0870] route repair: after, worst setup 18.6 ps, worst hold 12.8 ps

Global route had no overflow in any run, and detailed routing ended with no violation.

Sign-off
--------

``signoff run signoff/triangle_me_1g2.toml -j 12 --record`` on the fourth run took 12.1 minutes:

::

    PASS  frozen       4 of 4 items passed, 103 s
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=2196 synth_cells=24748 die_area_um2=21353 core_area_um2=20714 cell_area_um2=5291 wire_length_um=3.4017e+05 power_mw=122.72 period_ns=0.833 setup_slack_ns=0.018463 hold_slack_ns=0.012224 ...
    SIGNOFF PASS triangle_me_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] table keeps ports, pins, pin order and outline against the base's final DEF, with no change.
The goals hold: 2,196 cycles a block against at most 2,451, and the die area of the released outline.

.. list-table:: The grade against the base (sign-off figures; the base's from signoff-5)
   :header-rows: 1

   * - Figure
     - Base, 1.0 GHz
     - Grade, 1.2 GHz
   * - setup, ``func``, SS / TT / FF
     - +27.6 / +190.7 / +270.1 ps
     - +18.5 / +146.8 / +213.5 ps
   * - hold, ``func``, SS / TT / FF
     - +23.0 / +14.5 / +7.3 ps
     - +32.7 / +20.5 / +12.2 ps
   * - ``fab_clk`` setup at SS
     - +358.7 ps
     - +367.8 ps
   * - shift setup at SS
     - +935.6 ps
     - +933.1 ps
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 122.7 mW, 105.6 mW
   * - energy of the workload run
     - 53.4 uJ in 523.9 us
     - 53.6 uJ in 436.9 us
   * - leakage at TT
     - 1.44 mW
     - 1.46 mW
   * - static drop, worst rail
     - 0.95% (6.7 mV)
     - 1.14% (8.0 mV)
   * - placed cells, cell area, utilization
     - 32,740, 4,980.2 um2, 56.9%
     - 36,004, 5,291.0 um2, 58.4%
   * - wire
     - 320,911 um
     - 340,166 um
   * - clock latency and skew at SS, largest clock slew at TT
     - 288.7 ps, 19.1 ps, 27.2 ps
     - 282.7 ps, 20.1 ps, 35.3 ps
   * - port-register skew
     - 9.7 ps
     - 12.2 ps
   * - SLVT share, synthesized and final netlist
     - 9.8% and 4.7%
     - 20.9% and 10.3%

The grade does the same work in the same energy, so its power grows with the clock.
The macros' figure is the specification's 7.2 and 3.6 mW per macro with what their Liberty adds, and so are the drop and the power estimates.

Own checks
----------

``make 1g2-own-checks 1g2-check-floorplan 1g2-clock-report 1g2-hold-report`` on the fourth run:

::

    PASS scan shift: 9 chains, 951 shifts each
    PASS scan-check rejects build/own_checks_1g2/scan/cut.v: cut: scan input of u_array.g_lane[9].u_lane.sad[14]$_DFF_P_ tied low in build/own_checks_1g2/scan/cut.v
    PASS reset four-state: every control output known after the release edges
    PASS reset-check rejects build/own_checks_1g2/reset/unreset.v: u_result.occupied[0]$_SDFF_PP0_: D tied to its own output _06041_ in build/own_checks_1g2/reset/unreset.v
    cells            36004    72.0% of the planned 50000, ceiling 45000
    SLVT              3718    10.3%
    note utilization 53.2% (cells 4325 um2, macros 6701 um2) from the netlist in the released outline
    pass 53 spare clusters; control and read-path registers within 15.0 um of one (u_dw0.write_data[7]$_DFF_P_), bound 18.0 um
    pass other registers within 28.9 um of a spare cluster (u_cb0.write_enable$_SDFF_PP0_), bound 36.0 um
    69 passed, 0 failed

.. list-table:: Clock arrival at the register clock pins, by corner (``make 1g2-clock-report``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, 5,559 registers
     - 276.1 to 296.8, skew 20.7 ps
     - 193.9 to 210.7, skew 16.8 ps
     - 146.7 to 162.1, skew 15.3 ps
   * - ``core_clk``, 11 macros
     - 284.1 to 297.3, skew 13.2 ps
     - 202.7 to 210.5, skew 7.9 ps
     - 156.2 to 162.0, skew 5.8 ps
   * - ``fab_clk``, 578 registers
     - 230.0 to 233.6, skew 3.6 ps
     - 162.8 to 166.7, skew 3.9 ps
     - 125.0 to 129.2, skew 4.1 ps

The grade has 3,025 hold buffers (the base 2,386): 897 at the macros' inputs, 119 on scan links, 202 on the pass-through bus and 1,807 elsewhere, most of them on the pixel and result ports' direct captures.

.. figure:: images/layout_1g2.png

   The grade's routed layout, drawn from its final DEF by ``make 1g2-picture`` with the supply mesh left out.

The macros, channels and bands are the base's, and the logic of the south band reaches further toward its corners than in the base's picture.

Views and hand-off
------------------

``make 1g2-views`` wrote the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the stand-alone SDCs of both modes at each corner, in ``build/1g2/views``.
The hand-off check read each SDC in a fresh session and found every figure within 0.001 ps of the mode's constraints, for example at SS:

::

    1g2 func SS
    ok   setup                19.356       19.356      0.000  pix_data[40] -> u_dw2.write_data[40]$_DFF_P_/D
    ok   hold_inputs          45.867       45.867      0.000  fab_in_data[90] -> u_passthru.first_stage[90]$_SDFF_PP0_/D
    ok   setup_outputs        79.883       79.883      0.000  u_ctrl.finish_count[1]$_SDFFE_PP0P_/QN -> pix_ready

CI's new steps also passed on the working tree: the grade's placement, the equivalence of its placed netlist with the RTL (``EQUIVALENT``), its floorplan check and its early sign-off.

What was not run
----------------

Chip-level flat timing of the block's hold was not run.
The metal and ECO changes are not carried to the grade; the grade has no late change of its own.
