Grade-1: the unchanged RTL at 0.833 ns
======================================

The first run of the 1.2 GHz grade took the RTL of release 1.1 as it stands and synthesized, placed and routed it against ``constraints/1g2/func.sdc``, with scan flops, clock gates, the spare pool, OCV derates and uncertainty in, through the base's flow settings.
It had neither the pin copy nor the grade's margins yet (pins placed by ``flow/pins.tcl``, hold margin 5 ps, setup margin 0), which the second run adds (grade-2).
Synthesis and flow ran at 8 threads from the files of commit ``d3cd925`` with ``flow/config_1g2.mk`` reduced to the netlist and constraints.

Synthesis
---------

Synthesis against 0.833 ns reported the clock met by its layout estimate with 5 ps to spare, on ``u_array.cycle3_current[80]`` into ``u_array.g_lane[1].u_lane.quarter_sum[2][9]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.0 ns)
     - Grade (0.833 ns)
   * - cells
     - 21,945
     - 24,748
   * - flops
     - 6,137
     - 6,137
   * - SLVT share
     - 9.8%
     - 20.9%

Placement
---------

Setup at SS after global placement and design repair, by class of path (``make 1g2-classes``, worst path to each endpoint, clocks still ideal):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing endpoints
     - TNS (ps)
     - Worst path
   * - lane arithmetic
     - -3.4
     - 2 of 1,440
     - -3.8
     - ``u_array.cycle3_current[43]`` to ``g_lane[8].u_lane.quarter_sum[1][7]``
   * - port
     - +15.5
     - 0 of 1,998
     - 0
     - ``u_loader.block_count[3]`` to ``pix_ready``
   * - array, other
     - +25.6
     - 0 of 3,468
     - 0
     - ``g_lane[0].u_lane.sad[0]`` to ``u_cost.candidate_cost[15]``
   * - control
     - +47.6
     - 0 of 3,665
     - 0
     - ``u_loader.lambda_d[0]`` to ``u_cost.rate_term[13]``
   * - clock gating
     - +185.9
     - 0 of 44
     - 0
     - ``pix_data[2]`` to ``u_loader.g_slot[7].u_gate.u_icg/ENA``
   * - macro write
     - +401.0
     - 0 of 779
     - 0
     - ``u_tw0.write_data[12]`` to ``u_tw0.u_macro/wd_in[12]``
   * - macro read
     - +454.7
     - 0 of 2,048
     - 0
     - ``u_cb0.u_macro/rd_out[15]`` to ``u_array.g_block_row[11].pixels[15]``

In all, 2 endpoints failed with a TNS of -3.8 ps, which is within 5% of the period (41.7 ps), so the trial went on to GDS without a change.
The flow's own timing at SS was -8.7 ps after the clock tree and its repair, +5.6 ps after global route and +6.9 ps on the final database, with no global-route overflow.

Whole sign-off
--------------

``signoff run signoff/triangle_me_1g2.toml -j 12`` on the trial ended ``SIGNOFF FAIL``, with 28 checks passed and two failed:

::

    FAIL  frozen       2 of 4 items passed, 106 s
            fail pins: 4 changes: core_clk (was M7 92.8 119.541 92.832 119.61, is M5 95.04 119.526 95.064 119.61), core_rst_n (...), fab_clk (...), scan_en (...)
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_block_cycles=2196 ... power_mw=122.84 period_ns=0.833 setup_slack_ns=0.015298 hold_slack_ns=0.00276

The pin placer puts the clocks, the reset and ``scan_en`` by the netlist's connections inside their regions, and the grade's netlist differs from the base's, so those four pins moved.
The grade's flow therefore copies every pin from the base's floorplan.
The record check fails until the grade's figures are recorded.
The testbench, coverage, mutants, gate-level runs, equivalence and every layout check passed at the grade's period.

.. list-table:: Sign-off figures of the trial
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func``, SS / TT / FF
     - +15.3 / +144.8 / +214.9 ps
   * - hold, ``func``, SS / TT / FF
     - +23.7 / +10.4 / +2.8 ps
   * - workload power at TT, of it macros and leakage
     - 122.8 mW, 105.6 mW and 1.45 mW
   * - static drop
     - 1.14%
   * - placed cells, cell area, utilization
     - 35,942, 5,302.3 um2, 58.4%
   * - hold buffers
     - 2,405
   * - SLVT share of the final netlist
     - 7.7%

Worst paths and their causes
----------------------------

At SS the worst setup paths were pixel inputs: ``pix_data[0]`` into the enable of ``u_loader.g_slot[5]``'s clock gate (+15.3 ps) and ``pix_data[106]`` into ``u_dw0.write_data[42]`` (+17.9 ps), then the lanes' accumulation and difference stages (+18.6 and +18.7 ps).
The second path had an input buffer, two gates and six hold buffers, which took about 220 ps of its 400 at SS.
At FF the same endpoints then held 43 to 48 ps of hold slack, so the hold buffers were placed where one buffer serves several loads of the port bit, for the direct captures beside it, and spent the setup path's slack down to the repair's setup margin of 0.
Before the repair at global route, 24 direct captures of ``pix_data`` and 40 of ``fab_in_data`` were within the 5 ps hold margin at FF, and the repair added 866 hold buffers there.

The worst hold at FF was ``scan_in[2]`` into the scan input of the first register of its chain (+2.8 ps), then scan links in the array (+7.9 ps).
The repair at global route had left the worst hold at +8.0 ps, so 5.2 ps were lost between the last repair and sign-off.

What was not run
----------------

The trial's views, hand-off check and own checks were not run, because its pins already failed the drop-in requirement.
