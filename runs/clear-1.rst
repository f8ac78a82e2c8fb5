Clear-1: the neighbor store's clear after a core reset, its tests and the trial layouts
=======================================================================================

A block at a column that no block had reached since a core reset took its upper seed from a neighbor-store word written before the reset, or from an unknown word after power-up.
The controller now writes zero vectors into all 128 words of the store in the 128 cycles after a reset (interface specification, sections Seeds and Shared resources; plan, section Clocks, resets and modes).
This record gives the tests of the change on commit ``e4f0758``, the synthesis of two ways of making it, and the trial layouts of the five laid-out revisions on the new netlist, all on this machine at 8 threads a layout.

Tests
-----

The locked testbench's new case ``run_restart_partial_row`` runs inside ``+test=core_reset``: after three block rows and a second core reset, block row 2 is sent again for three blocks and row 3 follows.
It was run in the simulator on three designs:

.. code-block:: text

   earlier RTL, earlier model   BENCH FAIL  upper seed read from a column with no block since reset (core cycle 171726)
   earlier RTL, new model       BENCH FAIL  result beat 152 differs from the model (core cycle 174955)
                                            expected search 1 block (3, 3) vector (10, 4) cost 515, the design gave cost 497
   new RTL, new model           BENCH PASS  restart_partial_row: 10 nonzero vectors left in the neighbor store beyond
                                            the resent part, 6 upper seeds taken from the resent part

- All twelve bench tests of ``design.json`` passed in the simulator on the new RTL, and so did the twelve on each of the ECO and metal copies, whose patches were refreshed against the new sources (24 runs).
- Sign-off's function checks on the new RTL (``make function``: lock, design, bench, coverage, mutants) passed: bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2 (the draw caught at least 85% of 30 mutants and 70% of 20 in control logic), ``block_cycles`` 2,196 as before.
- The controller's simulation assertion that no block's write meets the clear's writes was seen to fail on a bad copy: with the clear held on and the fetch no longer waiting for it, ``+test=workload`` stopped with ``tme_ctrl.sv:723: immediate assertion failed``.

Two ways of making it
---------------------

.. list-table:: Synthesis of the release 1.7 RTL and of two mends, at 10 candidates (``make synth`` and ``make unit-cells``; area as synthesis reports it, macros included)
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area, um2
   * - release 1.7
     - 21,945
     - 6,137
     - 10,138.9
   * - 128 column flags, set by each store write and cleared by the reset, behind a clock gate of their own
     - 22,880
     - 6,266
     - 10,248.2
   * - clear of the store's 128 words after the reset (taken)
     - 22,202
     - 6,145
     - 10,160.6

The flags cost 935 cells and 109 um2, the clear 257 cells and 22 um2.
Of the clear's cells, 8 registers and about 50 gates are its own (the controller gains 27 cells and the neighbor-line wrapper's inputs 40); the rest is synthesis mapping the unchanged SAD array with 171 more cells and the cost unit with 30 more.

Reproduction
------------

Commit ``39fd8b5`` (release 1.7's layouts) built on this machine gave the base at 4,717.7 um2 and the 256x32 window derivative at 4,827.7 um2 of cells, release 1.7's figures, so every difference below comes from the changed netlist.

Trial layouts
-------------

Each revision was laid out from its released frame with its released settings (``make <revision>-final``), the base's variants in ``build/next/base-*`` and the derivative's in ``build/next/w32-*``.
Cell area is ``scripts/area_classes.py``'s, hold buffers and slacks are the flow's hold report on extracted wires, and power is sign-off's power check run alone on the layout (``signoff run ... --only power``).

.. list-table:: Trial layouts on the new netlist
   :header-rows: 1

   * - Layout
     - Cell area, um2 (goal)
     - Hold buffers
     - Hold at FF, setup at SS (flow)
     - Power, mW (goal)
   * - base, released settings
     - 4,781.2 (4,750)
     - 789
     - +8.5, +29.0 ps
     - 101.79 (101.9)
   * - base, recovery setup margin 12 ps
     - recovery stage 4,732.8 against 4,732.9; stopped there
     - not routed
     - not routed
     - not run
   * - base, recovery slew bound 120 ps
     - 4,775.2
     - 809
     - +9.1, +47.3 ps
     - not run
   * - base, repair setup margin 12 ps to global route, 20 ps routed
     - 4,794.7
     - 756
     - +9.4, +29.3 ps
     - not run
   * - base, the grade's trees and BUFx6f taps (taken)
     - 4,760.7
     - 672
     - +9.9, +40.9 ps
     - 101.66
   * - base, the grade's trees and taps, slew bound 120 ps
     - 4,758.9
     - 677
     - +9.0, +33.6 ps
     - not run
   * - 1.2 GHz grade
     - 5,051.7 (5,185)
     - 972
     - +12.7, +24.7 ps at 833 ps
     - 122.55 (122.7)
   * - compact derivative
     - 4,718.7 (4,776)
     - 598
     - +14.7, +39.3 ps
     - 101.33 (101.7)
   * - low-power revision
     - 4,822.9 (4,863)
     - 1,036 (16 at macro inputs)
     - +13.3, +37.4 ps
     - 83.12 (83.5)
   * - 256x32 window derivative, released settings
     - 4,891.9 (4,873)
     - 1,177 (19 at macro inputs)
     - +11.4, +35.3 ps
     - 92.837 (92.7)
   * - 256x32, recovery slew bound 120 ps
     - 4,907.5
     - 1,222
     - +13.0, +43.0 ps
     - not run
   * - 256x32, hold margin 10 ps
     - 4,878.8
     - 1,018
     - +9.9, +33.7 ps
     - not run
   * - 256x32, the grade's trees and BUFx6f taps (taken)
     - 4,872.4
     - 1,082
     - +11.9, +33.5 ps
     - 92.555

The grade, the compact derivative and the low-power revision met every goal with their released settings.
The 256x32 window derivative missed its area and power goals with them; the grade's trees, which stop at BUFx12f but at their roots, and its BUFx6f taps met both, and its layout takes them (``flow/w32/layout.mk``).
The hold margin of 10 ps saved area but left the flow's hold at FF at +9.9 ps, under the goal of +10 ps, and was not taken.

The base's area
~~~~~~~~~~~~~~~

With its released settings the base had 63.5 um2 more cells than release 1.6, by class (um2, release 1.6 against the new netlist): registers 2,238.1 and 2,241.1, logic 1,803.9 and 1,820.8, repair buffers and inverters 385.0 and 411.0, port buffers 58.8 and 68.4, hold buffers 56.7 and 62.6, clock tree 69.6 and 69.8, spare pool 94.0 and 95.9.
The difference is already there after placement (4,677.5 against 4,623.3 um2) and before the recovery (4,803.6 against 4,738.1); the recovery saved 70.7 against 69.7 um2, and the stages after it added 48.3 against 49.3 um2.
The clear's own cells are about 8 um2; the rest comes from synthesis of the changed netlist and from the placement repair on it, whose output buffers took larger sizes (67 BUFx4 against 19) and whose rebuffering took 628 more INVx1.

- The recovery's setup margin of 12 ps changed nothing (0.1 um2): the recovery is bounded by its slew bound and the smallest sizes, not by setup.
- A slew bound of 120 ps let the recovery save 104.7 um2, but the stages after it gave back 74 um2, and the layout ended 6.0 um2 smaller.
- A repair setup margin of 12 ps up to global route, with 20 ps kept on the routed design, gave a larger layout (+13.5 um2): the repair on routed wires took back more than the margin saved.
- The grade's trees and taps gave 20.5 um2 less, 101.66 mW and a worst setup of +40.9 ps, and the base takes them (``flow/base/config.mk``).
- With them a slew bound of 120 ps saved 1.8 um2 more, far short of the goal, and the bound stays at 90 ps.

The ECO and metal revisions were built on the new base: the ECO added its 36 cells and moved none, and the metal change used its 10 spares and added none.

Pins
~~~~

Sign-off's frozen check, run alone on the base with its frame (``make base-frame``), failed on the layouts above: the base placed its pins with the pin placer (``flow/pins.tcl``), whose places for ``core_clk``, ``core_rst_n`` and ``scan_en`` within their region follow the netlist, and on the new netlist it moved them (``core_clk`` from x = 92.800 to 94.976 um, ``core_rst_n`` from 103.808 to 111.744 um, ``scan_en`` from M5 at 93.024 um to M7 at 91.904 um), which changed the pin order at six pins.
The other four revisions copy the released pin table, and their frozen checks passed.
The base now copies it too (``flow/base/config.mk``, ``flow/pins_copy.tcl``), and its frozen check passed.
With the released pins and the settings taken above, the base came out at 4,764.7 um2 of cells (4,778.3 before the recovery, 4,713.5 after it), 666 hold buffers, hold at FF +10.7 ps and setup at SS +39.3 ps (flow), and its goal of at most 4,750 um2 stays open, listed in ``signoff/pending``.

SLVT share of the final netlists (``scripts/count_cells.py``): base, ECO and metal 6.4% with the released trees, the grade 10.6%, the compact derivative 7.7%, the low-power revision 6.1%, the 256x32 window derivative 7.7% with the released trees and 5.2% with the grade's.

Spare pool of the low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI's floorplan check of the low-power revision's placement (``make lp-check-floorplan``) failed on the new netlist: the spare pool's one pass left ``u_dw3.write_data[17]`` 18.4 um from its nearest cluster, beyond the plan's 18 um for the control and read-path registers.
The revision now takes the spare pool's second pass for reach at 16 um, as the grade and the compact derivative do (``flow/lp/layout.mk``), which added two clusters, 55 in all, with every control and read-path register within 14.2 um of one.
Its layout came out at 4,818.0 um2 of cells with 1,000 hold buffers, and sign-off's slack check, run alone on it, gave setup at SS +41.2 ps and hold at FF +11.4 ps.
The other four revisions' floorplan checks passed (control and read-path registers within 12.9 to 15.9 um of a cluster).
