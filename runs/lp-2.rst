Lp-2: sign-off of the low-power revision
========================================

The revision's layout was built with the settings of run record lp-1, less the revision's own repair step after the tree, and signed off with ``signoff run signoff/triangle_me_lp.toml -j 10 --record``.
The flow ran at 8 threads from the files of commit ``d5105c1``, and its final netlist and DEF are byte for byte those of the trial.
The sign-off passed at its first run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed          ports, pins, pin_order and outline against the base's final DEF
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed          power_mw 83.533 (at most 85.0), die_area_um2 21353, bench_block_cycles 2196
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangle_me_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the final netlist (``make lp-signoff`` runs them after the sign-off):

- scan shift through all nine chains (8 x 694 to 695 and 1 x 576 flops), with the cut copy rejected, and the four-state reset check with its bad copy rejected;
- the floorplan and scan-target check, 70 items on the placed design, with every macro gate within 1.83 um of its clock pin and a copy with one gate moved 132 um away rejected;
- the clock-activity check on the RTL and on the routed netlist: every macro is clocked exactly in its 265,344 to 265,472 access cycles (the window macros), 7,680 (the current-block macros) and 480 (the neighbor line) of the 523,881, and each of the 44 register gates in exactly its enable cycles, with the netlist's counts equal to the RTL's; the copies with the macro gates' enable held high, held low or one cycle late or their test enable held high, the base's RTL and a gate without its latch are rejected, and so is the netlist with one gate's enable tied high, on which the bench still passes;
- the port-trace check, all twelve bench tests alike at every output in every cycle against the base's RTL, and the review's tests (18 passed), with their bad copies rejected;
- the clock and hold reports.

The hand-off check agreed on all six of the revision's SDCs within 1 ps.

.. image:: images/layout_lp.png
   :width: 600

The revision against the base
-----------------------------

The base's figures are those of its sign-off in release 1.3 (``release-4.rst``), and the power classes come from ``make power-breakdown`` on each sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - power on the workload at TT
     - 101.934 mW
     - 83.533 mW
   * - energy a block (240 blocks)
     - 222.5 nJ
     - 182.3 nJ
   * - macros: the specification's figure, the model's clock pin, its other pins, its leakage
     - 57.000, 29.590, 0.276, 1.418 mW
     - 57.000, 10.984, 0.278, 1.418 mW
   * - clock tree: buffers, gates, register clock pins
     - 2.009, 0.017, 2.646 mW
     - 1.996, 0.030, 2.645 mW
   * - registers (rest) and combinational logic
     - 1.550 and 4.366 mW
     - 1.562 and 4.462 mW
   * - hold, port and other repair buffers
     - 0.093, 0.400, 2.569 mW
     - 0.130, 0.586, 2.442 mW
   * - leakage
     - 1.437 mW
     - 1.437 mW
   * - setup at SS and FF
     - +27.6 and +270.1 ps
     - +42.6 and +268.1 ps
   * - hold at SS and FF
     - +23.0 and +7.3 ps
     - +30.2 and +11.5 ps
   * - hold buffers: macro inputs, ``pix_data``, ``fab_in_data``, ``res_ready`` and ``pix_valid``, scan links, register to register
     - 1,573, 447, 227, 18, 71, 50
     - 1,422, 594, 267, 14, 132, 17
   * - hold buffers, total
     - 2,386
     - 2,446
   * - ``core_clk`` latency and skew at SS
     - 288.7 and 19.1 ps
     - 332.0 and 21.5 ps
   * - macros' clock against their launching registers at FF
     - +0.3 to +9.3 ps
     - -6.8 to +2.2 ps
   * - port registers from the clock's mean arrival
     - within 9.7 ps
     - within 8.7 ps
   * - static drop, worst rail
     - 0.95% (6.7 mV)
     - 0.63% (4.4 mV)
   * - placed cells, synthesized cells
     - 32,740 and 21,945
     - 32,847 and 22,449
   * - cell area and final utilization
     - 4,980 um2, 56.9%
     - 5,014 um2, 57.0%
   * - SLVT share of the final netlist
     - 4.7%
     - 4.6%
   * - wire length
     - 320,911 um
     - 325,869 um
   * - spare pool and reach (control and read-path registers, all registers)
     - 50 clusters, 14.7 and 29.9 um
     - 53 clusters, 14.1 and 30.7 um

The power falls by 18.4 mW, of which 18.6 mW is the macro model's clock pin, and the cells' classes move by less than 0.2 mW each.
The tree is 43 ps longer at SS, because it balances the macros' gated branches against the registers (run record lp-1), yet its buffers draw 0.013 mW less, since the macro branches switch only on access.
The spare pool follows the base's rule, whose dense grid follows where the control registers land, so it has 53 clusters here and none added for reach.
The drop is the workload's average, and a phase that accesses every window macro draws about the base's current.
Paths through the macros, the macros' power and the drop rest on the kit's typical-only SRAM views and the specification's macro power, so they are estimates.
