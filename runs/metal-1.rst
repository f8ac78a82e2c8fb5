Metal-1: the seed flag as a metal-only change
=============================================

The change sets bit 33 of each result beat to ``seed``: 1 when the search's winner is one of its three seeds, 0 when a search candidate won (``eco/seed.patch``, the plan's section on the seed flag).
``flow/eco_seed.tcl`` makes it on the routed base of commit ``347a645`` with the pool's spare cells alone, and ``make metal`` then runs the stock final report and GDS merge on the result.
The base revision's RTL and database stay as they are.

Spares used
-----------

The script finds every connection by query from registers whose names the RTL fixes (``candidate_restart``, ``best_cost[0]``, ``win_cost[0]``, ``candidate_cost[0]`` and the four queue entries' bit 33) and takes for each function the nearest unused spare of its kind.
It used ten spares in five clusters next to the cost unit and the result queue.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cluster at (um)
     - From its pins
   * - ``candidate_seed`` register
     - ``spare_21_03_flop0``
     - 141.6, 20.8
     - 5.7 um
   * - ``best_seed`` register and its mux (AOI22)
     - ``spare_18_02_flop0``, ``spare_18_02_aoi0``
     - 121.4, 14.0
     - 1.5 and 1.9 um
   * - ``win_seed`` register, next-best mux (AO22) and winner mux (AOI22)
     - ``spare_19_03_flop1``, ``spare_19_03_ao0``, ``spare_19_03_aoi0``
     - 127.9, 20.8
     - 6.0, 8.5 and 5.9 um
   * - ``win_seed`` to the queue (INV)
     - ``spare_18_02_inv0``
     - 121.4, 14.0
     - 4.3 um
   * - queue entries 0, 1, 2 (AO22 each)
     - ``spare_19_01_ao0``, ``spare_18_02_ao0``, ``spare_17_01_ao0``
     - 127.9, 7.0; 121.4, 14.0; 114.5, 7.3
     - 9.7, 9.8 and 8.9 um

Queue entry 3 needed no spare: its bit 33 flop's data pin moved from its tie cell to ``win_seed``.
The three registers' clock pins moved from their tie nets to the leaves of ``candidate_restart``, ``best_cost[0]`` and ``win_cost[0]``, and each went into its neighbour's scan chain just ahead of it, with its scan enable, so chain 6 grew from 695 to 698 flops.

Metal edits
-----------

The script reconnected the spares' pins, removed the wires of every net whose pins changed, and let the router take up only those nets after an incremental global route.
No cell was added, moved or resized, and the fill is untouched.
``make metal-edits`` compares the routed nets of the base and the metal revision:

.. code-block:: text

   nets: 35598 before, 35608 after, 10 added, 0 removed, 32 rerouted
   layer   before      after     (um of wire or vias, on the nets above)
   M2       107.8      111.3
   M3       136.9      194.3
   M4        97.5      189.0
   M5        14.0       85.8
   M6        14.4       57.2
   M7         4.9        9.8
   V1         432        440
   V2         466        507
   V3         166        216
   V4          21         74
   V5          13         33
   V6           5          9

The rerouted nets are the selects and data that the spares joined, the three clock leaves, the cluster tie nets that lost pins, the scan links and the tie net of entry 3's old data.

Timing
------

Setup and hold on the paths that the change touches, from the script's own extraction before and after the change (two corners loaded, SS for setup):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``best_cost`` registers
     - +313.3 ps
     - +300.8 ps
     - +43.4 ps
     - +42.4 ps
   * - ``win_cost`` registers
     - +278.6 ps
     - +266.1 ps
     - +48.5 ps
     - +47.4 ps
   * - queue bit 33 registers
     - +113.2 ps
     - +59.6 ps
     - +24.7 ps
     - +43.1 ps
   * - the three seed registers
     -
     - +326.1 ps
     -
     - +30.2 ps

The queue's bit 33 now takes ``win_seed`` through an inverter and an AO22 from clusters 9 to 10 um away, which costs it 54 ps of its setup slack, and its hold rises because the old tie-low data had no path at all.
Sign-off's worst setup at SS moved from +27.6 ps in the base to +26.5 ps, on ``pix_data[2]`` into ``u_loader.state[2]``, a path that the change does not touch; the router's new wires run past its nets.
Hold at FF stayed at +7.3 ps.

Sign-off and checks
-------------------

``signoff run signoff/triangle_me_metal.toml --record`` ended ``SIGNOFF PASS triangle_me-metal: 29 passed`` in 11.8 minutes (``runs/signoff-5.rst``).
The [frozen] items (base layers, placement, clock tree, ports, pins, pin order and outline) report 0 changes, the clock tree with its three named registers allowed, and the goal of 0 cells added holds.
Equivalence proves 6,140 of 6,140 registers' next states and 355 outputs equal to the synthesized patched RTL, the spare registers included under their own names.
The scan-shift check passes through all nine chains (954 shifts), and it fails when given the base's chain list, which lacks the three registers (3 clocked scan flops on no chain).
The four-state reset check passes.

Pool left
---------

The change used 10 of the 700 spares.
Within 20 um of the cost unit's and the result queue's registers the pool still holds 33 flops, 34 NAND2, 34 NOR2, 35 INV, 14 AO22, 14 AOI22, 17 XOR2 and 16 BUFx6f (the script's closing count).
The AO22s nearest the queue's bit 33 flops are taken; the next unused ones are 15.3, 21.9 and 22.2 um away (``spare_20_01_ao0``, ``spare_21_01_ao0``, ``spare_15_01_ao0``), so a second bit of the same shape would pay about 10 to 30 ps more wire than this one.
