Integration notes
=================

``triangle_me`` is handed to the chip as a hard block, placed and routed flat in ASAP7.
It runs on ``core_clk`` at 1.0 GHz, and it carries the frame-memory controller's 288-bit return bus from its west edge to its east edge through two flop stages on ``fab_clk`` at 800 MHz.
Its die is 178.524 x 119.610 um around a core of 176.364 x 117.450 um, and this outline was frozen with the RTL.
The function and the port protocols are defined in the interface specification, and the floorplan and clocking in the plan.

The measured figures in this document come from the release build of release 1.8, which ``make signoff`` made from a clean checkout (``runs/release-9.rst``), unless a table names another run.
Figures for paths through the SRAM macros, the macros' power and the static drop rest on the kit's SRAM views, which are abstract and characterized at the typical corner only, and on the specification's macro power, so they are estimates.

Three revisions are handed over, all with the same outline, pins, macros and clock tree.
The base revision ignores CONFIG's ``voffset`` field and returns zero in bit 33 of each result beat.
The ECO revision adds the vertical offset of the disparity search as one functional ECO on the base's routed database, with new cells in the base layers.
The metal revision adds the ``seed`` flag in bit 33 of each result beat as a change in the metal and via layers alone, using the base's spare cells.
Each revision's views differ from the base's only in the netlist, the GDS and the timing of the changed paths, and their LEFs are identical.
``make views`` writes the base revision's views to ``build/views``, ``make eco-views`` the ECO revision's to ``build/eco/views`` and ``make metal-views`` the metal revision's to ``build/metal/views``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``triangle_me.gds``
     - merged layout of the block; the SRAM macros are empty cells, see below
   * - LEF
     - ``triangle_me.lef``
     - outline, 797 signal pins, the supply pins on M9 and obstructions
   * - Liberty
     - ``triangle_me_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model with the clock insertion delays, each corner written with only that corner loaded and without the ports' driving cell
   * - netlist
     - ``triangle_me.v``
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - ``triangle_me_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics; the kit has one set of extraction rules, so the three files carry the same wires
   * - SDC
     - ``triangle_me_func_SS.sdc`` and so on, six files
     - stand-alone constraints of each mode at each corner, see below

Each SDC holds the clocks, uncertainty, derates, case analysis, driving cells, loads, the maximum transition, the reset exceptions and every port delay as a number.
The port delays differ by corner because they count from the mean clock arrival at the port registers, which the file resolves for its corner.
``make handoff-check`` reads each file with the netlist and SPEF of its corner into a fresh timing session and requires the same worst setup and hold, port paths included, as the session with the mode's constraints from ``constraints/``, within 1 ps.
It also requires a copy with one input 100 ps late to fail.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Edge
     - Clock
     - Budget in
     - Budget out
   * - pixel
     - ``pix_valid``, ``pix_ready``, ``pix_data[127:0]``, ``pix_last``
     - north
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - result
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``res_last``
     - south
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - fabric in
     - ``fab_in_data[287:0]``
     - west
     - ``fab_clk``
     - 600 ps
     -
   * - fabric out
     - ``fab_out_data[287:0]``
     - east
     - ``fab_clk``
     -
     - 600 ps
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     -
     -
     -
   * - fabric clock and reset
     - ``fab_clk``, ``fab_rst_n``
     - west
     -
     -
     -
   * - scan in
     - ``scan_en``, ``scan_in[8:0]``
     - north
     - both
     - 4.0 ns
     -
   * - scan out
     - ``scan_out[8:0]``
     - south
     - both
     -
     - 4.0 ns

A budget is the time that the chip's logic outside the block may take, applied as an input or output delay in the ``func`` mode, or in the ``shift`` mode for the scan ports, where it is 40% of the 10 ns shift period.
Budgets are counted from the mean arrival of the clock at the block's port registers, not from its clock pin.
The chip's clock tree must therefore treat the block's insertion delay, which the Liberty view carries, as part of its own tree, so that the port registers on both sides of each port are clocked together.

.. list-table:: Port timing inside the block with the budgets applied, worst slack (ps) in the ``func`` mode, from the hand-off views in ``make handoff-check``
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - from inputs
     - +67.2
     - +48.0
     - +275.4
     - +13.6
   * - to outputs
     - +71.1
     - +123.5
     - +287.8
     - +51.8

Every port path meets its budget at every corner.
The worst input paths end on the loader's temporal window count (from ``pix_valid``) at setup, on a current-block macro's write data (from ``pix_data``) at SS hold and on the first pass-through stage at FF hold, and the worst output paths leave for ``pix_ready`` at setup and for ``res_data`` at hold.
Sign-off extracts its own parasitics, so its figures differ from these by a few picoseconds.
The port registers of each clock lie within 10.7 ps of its mean arrival, well inside sign-off's bound.

Pin positions are given in die coordinates from the LEF's lower left corner.

.. list-table:: Pin positions
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``pix_data[127:0]``, ``pix_last``, ``pix_ready``, ``pix_valid``
     - north
     - M5
     - x = 99.372 to 111.852, 0.096 apart, in that order
   * - ``core_clk``
     - north
     - M7
     - x = 92.816
   * - ``core_rst_n``
     - north
     - M7
     - x = 103.824
   * - ``scan_en``
     - north
     - M5
     - x = 93.036
   * - ``scan_in[7:0]``
     - north
     - M5
     - x = 12.11, 34.14, 56.17, 78.25, 100.28, 122.32, 144.40 and 166.43, one in the middle of each eighth of the core width
   * - ``scan_in[8]``
     - north
     - M5
     - x = 5.10
   * - ``res_data[63:0]``, ``res_last``, ``res_ready``, ``res_valid``
     - south
     - M5
     - x = 112.908 to 119.244, 0.096 apart, in that order
   * - ``scan_out[7:0]``
     - south
     - M5
     - below ``scan_in[7:0]``
   * - ``scan_out[8]``
     - south
     - M5
     - x = 157.45
   * - ``fab_in_data[287:0]``
     - west
     - M6
     - y = 52.304 to 89.040, 0.128 apart
   * - ``fab_out_data[287:0]``
     - east
     - M6
     - y = 52.304 to 89.040, 0.128 apart
   * - ``fab_clk``
     - west
     - M6
     - y = 96.784
   * - ``fab_rst_n``
     - west
     - M4
     - y = 101.676

The pixel port and the core clock and reset enter between the two current-block macros, which span x = 47.92 to 64.64 um and 113.88 to 130.60 um at the north edge.
Their wires reach the loader below them without crossing a macro.
The fabric bus pins lie level with the macro row (y = 49.68 to 91.68 um), centered on it, and each ``fab_out_data`` bit leaves at the height at which its ``fab_in_data`` bit enters.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fab_clk`` (800 MHz) are asynchronous, and no signal crosses between them inside the block.
The chip need not relate or balance them to each other.
In the ``shift`` mode both run at 10 ns with ``scan_en`` high.
Every clock gate in the block is open while ``scan_en`` is high.

.. list-table:: Insertion delay, the mean clock arrival at the registers (ps), from the clock report of the signed-off layout (run record release-9)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Skew at SS
   * - ``core_clk``
     - 209.8
     - 158.4
     - 130.9
     - 21.2
   * - ``fab_clk``
     - 138.5
     - 108.3
     - 92.6
     - 4.0

The 11 macros' clock pins arrive ahead of the registers, 144.7 ps at SS and 87.2 ps at FF on average, on a branch of their own that keeps their hold inside the block.
They are no ports, so the chip sees only the registers' insertion delay.
The largest clock-pin slew at TT is 38.7 ps.

Release 1.6 gave the base a shorter clock tree, and release 1.7 gave the grade and the three derivatives the same method, each in its released outline, with its released pins, pin order and macro places (run records recovery-2 and recovery-4).
Release 1.8 lays all five out again for the neighbor store's clear after a core reset, in the same outlines, with the same pins, pin order and macro places (run records clear-1 and release-9); the base and the 256x32 window derivative take the grade's trees, which stop at BUFx12f but at their roots.
Against release 1.7 the base's insertion delay on ``core_clk`` changed by +2.7, +1.2 and +0.1 ps at SS, TT and FF, and on ``fab_clk`` by -0.9, -2.0 and -2.8 ps.
Each revision's Liberty views carry its new insertion delays, against which the chip's tree must be balanced again, and the ECO and metal revisions are made on release 1.8's base.
The port budgets count from the registers' mean arrival and are unchanged.

.. list-table:: Insertion delay of the later revisions, the mean clock arrival at the registers (ps) at SS, TT and FF, release 1.7 and release 1.8, from the clock reports of the signed-off layouts
   :header-rows: 1

   * - Revision
     - ``core_clk``, release 1.7
     - ``core_clk``, release 1.8
     - ``fab_clk``, release 1.7
     - ``fab_clk``, release 1.8
   * - 1.2 GHz grade
     - 212.3, 160.2, 132.2
     - 208.4, 157.6, 130.4
     - 136.9, 106.8, 91.2
     - 139.6, 109.6, 94.3
   * - compact derivative
     - 193.6, 146.5, 121.4
     - 196.2, 148.8, 123.6
     - 122.2, 95.9, 82.7
     - 123.6, 96.8, 82.7
   * - low-power revision
     - 212.2, 162.0, 135.6
     - 209.3, 159.4, 133.0
     - 141.9, 115.2, 101.2
     - 137.5, 108.6, 93.8
   * - 256x32 window derivative
     - 216.4, 165.7, 139.1
     - 219.9, 166.7, 138.2
     - 140.5, 113.5, 99.5
     - 138.4, 107.8, 92.0

In each of them the macros' clock pins, or the gates that clock the macros in the low-power revision and the 256x32 window derivative, take a branch of their own ahead of the registers.

There are nine scan chains.
``scan_in[7:0]`` and ``scan_out[7:0]`` belong to the eight chains on ``core_clk``, and bit 8 to the chain on ``fab_clk``, which holds the 576 pass-through flops.
The core chains hold 695 or 696 flops each in the base revision, chain 5 holds 698 in the ECO revision, and in the metal revision chain 5 holds 696 and chain 6 holds 698.
The chains are ordered by clock leaf inside the block, and the netlist gives their order.
Each chain ends on a flop that the synchronous reset of its domain clears, so every scan output is known after a reset in the ``func`` mode.

The chip can assert and release each reset at any time, because each reset pin is sampled by a two-stage synchronizer in its own domain, on both edges of the pin.
A reset pulse must last at least two periods of its domain's clock.
Both handshake ports stop right after the second clock edge after ``core_rst_n`` falls, and every output changes only right after a clock edge.
After a core reset the host restarts with CONFIG and the first block of any block row.
A fabric reset clears the bus stages and leaves the core running, and a core reset leaves the bus running.
The edges at which each port stops and starts again are given in the interface specification, section Resets.

Fabric bus
----------

``fab_out_data`` shows ``fab_in_data`` two ``fab_clk`` edges later, uninterpreted.
The two stages are the count fixed for this block by the neighbors' latency budget, and the chip's timing of the route counts on exactly two.
Stage one sits near the west pins and stage two near the east pins, and the bus crosses the block between them on M6 within one fabric cycle.
The worst ``fab_clk`` path has 324.7 ps of setup slack at SS, from the fabric reset's synchronizer into a pass-through stage.
With 600 ps outside at each end, the block's side of each port has the other 650 ps of the 1.25 ns period, less the clock uncertainty.

Power
-----

VDD and VSS are brought out as pins on the block's M9 straps, 1.6 um wide with a pair every 10.8 um, 17 for VDD and 18 for VSS, and the chip grid must land on all of them.
Inside the block, signals use M1 to M7, and M8 and M9 carry only the block's supply mesh, so the chip routes no signal over the block's area.

The block's static drop is checked from ideal supplies at its M9 pins, with the cells' power from the activity of the testbench's workload run and the macros at the specification's power.
The specification allows 3% per rail at the typical corner, 21 mV of 0.70 V, and in a hierarchy the levels' drops add.
The block takes 0.95% (6.7 mV) on its worst rail, so 2.05% (14.3 mV) is left for the chip grid up to the block's pins.
These figures are estimates, since the macros' power is the specification's assumption.

.. list-table:: Macro power (the specification's estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - fakeram_256x64
     - 8
     - 6 mW
     - 48 mW
   * - fakeram7_128x64
     - 3
     - 3 mW
     - 9 mW

On the workload at TT the block draws 101.7 mW, of which 88.3 mW is the macros' by their Liberty models and 13.4 mW the cells', an estimate for the same reason.

Spare cells
-----------

The base carries 50 clusters of spare cells for later metal-only fixes, 700 cells in all, named ``spare_<column>_<row>_<kind><index>`` after their grid point on a 6.75 um lattice from the core's lower left corner.
Each cluster holds two SDFHx1 scan flops, two each of NAND2x1, NOR2x1 and INVx2, one each of AO22x1, AOI22x1, XOR2x1 and BUFx6f, and a TIELOx1 and a TIEHIx1 that tie the others' inputs and clock pins.
Clusters stand every 27 um over the core, every 13.5 um over the control units, the bank address registers and the window wrappers, and beside the registers behind ``pix_valid`` and ``res_ready``.
None stands in a channel mouth of the window row, where routing is scarcest.
Every register of the control units lies within 18 um of a cluster, and every other register within 36 um.

A metal-only change takes the nearest unused spares of the kinds it needs, moves their inputs from the tie nets to its signals, and routes the touched nets again; no cell is added, moved or resized, so only the metal and via masks change.
A spare flop in use gets its clock from the leaf net of its neighbour in the logic and joins that neighbour's scan chain just ahead of it, so the block stays full scan.
The metal revision's ECO script (``flow/eco_seed.tcl``) is the worked example, and its run record lists the spares it used.
The chip's LVS and DRC see the spares as ordinary cells, and their unused outputs are open by design.

SRAM macros in the GDS
----------------------

The kit has abstract views of its SRAM macros and no layout for them.
The block's GDS holds each of the 11 macros as an empty cell of its name, placed and oriented as in the DEF, with the block's own wires ending on the macro's LEF pins.
The chip's DRC therefore sees nothing inside the macros' outlines, and runs that check density or spacing across a macro's edge judge only the block's side.
The chip's LVS must treat the two macro cells as black boxes with the LEF's pins, as the block's own check did, until a layout of the memories replaces them.
Whoever supplies the memories' layout must keep their pins and obstructions within the LEF's, since the block's routing relies on them.

The 1.2 GHz grade
-----------------

``triangle_me_1g2`` is a drop-in replacement for the base revision that runs ``core_clk`` at 1.2 GHz (833 ps).
It has the same function cycle for cycle, the same cell name, outline, ports, pin shapes and places, macros, scan chains and supply pins, so the chip takes either grade in the same place with the same wiring.
Its sign-off compares its ports, pins, pin order, outline and fixed cells with the frame of its released floorplan, whose pins are the base's, and finds no change.
Release 1.8 laid it out again for the neighbor store's clear, and the figures in this section come from its release run (run record release-9).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade, release 1.5
     - 1.2 GHz grade
   * - ``core_clk``
     - 1.000 ns, 30 ps setup and 10 ps hold uncertainty
     - 0.833 ns, the same uncertainty
   * - ``fab_clk``
     - 1.25 ns
     - 1.25 ns
   * - pixel port budget, in and out
     - 450 ps
     - 375 ps
   * - result port budget, in and out
     - 400 ps
     - 333 ps
   * - fabric bus budget
     - 600 ps
     - 600 ps
   * - scan budgets in ``shift`` (10 ns)
     - 4.0 ns
     - 4.0 ns
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 122.5 mW, 105.6 mW
   * - leakage at TT
     - 1.44 mW
     - 1.47 mW
   * - static drop, worst rail
     - 0.95%
     - 1.14%
   * - clock insertion delay at SS, TT and FF (register mean)
     - 288.7, 203.5 and 155.4 ps
     - 208.4, 157.6 and 130.4 ps

The macros' power is the specification's figure scaled to 1.2 GHz (7.2 and 3.6 mW per macro) with what their Liberty adds, so the power and the drop are estimates.
The insertion delay at SS is 80.3 ps shorter than that of release 1.5's base and 1.4 ps shorter than that of release 1.8's base (section Clocks and resets), and port budgets count from the registers' mean arrival, so the chip's budgets are unchanged.

.. list-table:: Port timing inside the 1.2 GHz grade with its budgets applied, worst slack (ps) in the ``func`` mode, from its hand-off views
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - from inputs
     - +35.8
     - +54.3
     - +216.0
     - +13.9
   * - to outputs
     - +77.6
     - +119.1
     - +230.4
     - +51.5

The worst input paths end on the loader's temporal window count (from ``pix_valid``) at SS setup, on a loader clock-gate enable (from ``pix_data``) at FF setup and on the first pass-through stage at hold, and the worst outputs are ``pix_ready`` at setup and ``res_data`` at hold.
The port registers lie within 9.1 ps of the clock's mean arrival.

The grade's views are in ``build/1g2/views`` (``make 1g2-views``), with the same files as the base's: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner, each Liberty corner written in a session of its own.
Its LEF equals the base's in outline, pins and supply pins.
``make handoff-check`` reads each of its SDCs in a fresh session, as for the other revisions, and requires the same worst slacks as ``constraints/1g2/`` within 1 ps.

The compact derivative
----------------------

``triangle_me_compact`` is the 1.0 GHz block in a smaller outline for a slot of at most 17,100 um2.
It has the base's function cycle for cycle, the same cell name, ports, clocks, constraints, scan chains and spare pool, and neither late change.
Release 1.8 laid it out again for the neighbor store's clear, in its released outline with its released pins and macro places, and the figures in this section come from its release run (run record release-9).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 159.948 x 106.650 um (17,058 um2, 1.50 : 1), with the core 1.08 um inside it on every side.
Every port keeps its edge, layer and order along the edge from the released block, and its sign-off compares the ports, pins, pin order, outline and fixed cells with the frame of the derivative's released floorplan and finds no change.
The pin places change with the outline:

.. list-table:: Pin places of the compact derivative, die coordinates in um
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place
   * - ``core_clk``, ``scan_en``, ``pix_*`` and ``core_rst_n``, in the released order
     - north, M5 and M7
     - x = 70.53 to 89.57, the released group moved 22.272 um west
   * - ``res_*``
     - south, M5
     - x = 90.24 to 96.58, the released group moved 22.656 um west
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - north and south, M5
     - the middle of each eighth of the core's width, as in the base, except ``scan_in[4]``, which moves with the pixel pins among which it lies
   * - ``scan_in[8]``, ``scan_out[8]``
     - north and south, M5
     - 4 um inside the core's west edge and 20 um inside its east edge
   * - ``fab_in_data``, ``fab_out_data``
     - west and east, M6
     - every third track in two halves, y = 13.31 to 40.77 and 66.94 to 94.40
   * - ``fab_clk``, ``fab_rst_n``
     - west, M6 and M4
     - y = 96.77 and 101.66, as released

The fabric bus pins spread over the height of the window banks and leave their middle free, because that band of M6 carries the banks' read and write buses toward the array.
A chip that wires the released block's fabric bus in place must spread it the same way at the derivative's edge.
No edge changes its order.

Power and views
~~~~~~~~~~~~~~~

The supply pins are on M9 as in the base, and the chip feeds them the same way.
The derivative draws the base's power in 80% of the area, so its supply current is the base's, and the chip's grid must deliver it into a smaller area.

.. list-table::
   :header-rows: 1

   * - Item
     - Base, release 1.5
     - Derivative
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 101.3 mW, 88.3 mW
   * - leakage at TT
     - 1.44 mW
     - 1.45 mW
   * - static drop, worst rail
     - 0.95%
     - 0.93%
   * - clock insertion delay at SS, TT and FF (register mean)
     - 288.7, 203.5 and 155.4 ps
     - 196.2, 148.8 and 123.6 ps
   * - port registers from the clock's mean arrival
     - within 9.7 ps
     - within 7.3 ps

The macros' power is the specification's figure with what their Liberty adds, so the power and the drop are estimates.
The insertion delay at SS is 92.5 ps shorter than that of release 1.5's base and 13.6 ps shorter than that of release 1.8's base (section Clocks and resets), and port budgets count from the registers' mean arrival, so the chip's budgets are unchanged.

.. list-table:: Port timing inside the derivative with its budgets applied, worst slack (ps) in the ``func`` mode, from its hand-off views
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - from inputs
     - +44.0
     - +53.9
     - +259.7
     - +19.6
   * - to outputs
     - +85.6
     - +118.0
     - +289.3
     - +51.4

The worst input paths end on the enable of a loader clock gate (from ``pix_valid``) at setup and on the first pass-through stage at hold, and the worst outputs are ``pix_ready`` at setup and ``scan_out[4]`` at hold.

The derivative's views are in ``build/compact/views`` (``make compact-views``), with the same files as the other revisions': GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner, each Liberty corner written in a session of its own.
``make handoff-check`` reads each of its SDCs in a fresh session and requires the same worst slacks as ``constraints/`` within 1 ps.

The low-power revision
----------------------

``triangle_me_lp`` is a drop-in replacement for the base revision that draws 83.2 mW on the testbench's workload at TT, against the base's 101.9 mW.
It has the same cell name, outline, ports, pin shapes and places, macros and their places, scan chains, supply pins and constraints, and its sign-off compares its ports, pins, pin order, outline and fixed cells with the frame of its released floorplan, whose pins are the base's, and finds no change.
Its outputs match the base's in every cycle of the bench's twelve tests.
Release 1.8 laid it out again for the neighbor store's clear, and the figures in this section come from its release run (run record release-9).

Each macro's clock is gated by the registered chip enable that drives the macro's ``ce_in``, so a macro is clocked only in the cycles that read or write it, and its read data holds its last word between accesses.
The chip must not read a macro's data outside the cycle after a read, which the block never does.
The specification's figure for each macro (6 mW for each 256x64 macro, 3 mW for each 128x64 macro) is charged to each instance whatever its activity, so no design change moves its 57 mW.
The kit's macro model charges its clock pin on every edge, chip enable or not, so gating the macro clock stands for the enable gating inside a compiled SRAM, and the saving of 18.6 mW is the model's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base, release 1.5
     - Low-power revision
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 83.2 mW, 69.7 mW
   * - leakage at TT
     - 1.44 mW
     - 1.45 mW
   * - static drop, worst rail, at the workload's average activity
     - 0.95%
     - 0.63%
   * - clock insertion delay at SS, TT and FF (register mean)
     - 288.7, 203.5 and 155.4 ps
     - 209.3, 159.4 and 133.0 ps
   * - port registers from the clock's mean arrival
     - within 9.7 ps
     - within 11.9 ps

The revision's drop is an average over the workload, and in a phase that accesses every window macro the block draws about the base's current, which the base's 0.95% bounds.
Its insertion delay at SS is 79.4 ps shorter than that of release 1.5's base and 0.5 ps shorter than that of release 1.8's base (section Clocks and resets), and port budgets count from the registers' mean arrival, so the chip's budgets are unchanged.

.. list-table:: Port timing inside the low-power revision with its budgets applied, worst slack (ps) in the ``func`` mode, from its hand-off views
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - from inputs
     - +55.2
     - +58.9
     - +272.3
     - +12.5
   * - to outputs
     - +79.0
     - +114.0
     - +286.8
     - +44.0

The worst input paths end on the enable of a loader clock gate (from ``pix_valid``) at setup and on the first pass-through stage at hold, and the worst outputs are ``pix_ready`` at setup and ``res_data`` at hold.

The revision's views are in ``build/lp/views`` (``make lp-views``), with the same files as the other revisions': GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner, each Liberty corner written in a session of its own.
``make handoff-check`` reads each of its SDCs in a fresh session and requires the same worst slacks as ``constraints/`` within 1 ps.

The 256x32 window derivative
----------------------------

``triangle_me_w32`` is a drop-in replacement for the 1.0 GHz block on a chip whose memory set has no 256x64 instance.
It has the base's function cycle for cycle, the same cell name, outline, ports, pin shapes and places, scan chains, supply pins and constraints, and its sign-off compares its ports, pins, pin order, outline and fixed cells with the frame of its released floorplan, whose pins are the released block's, and finds no change.
Its outputs match the base's in every cycle of the bench's twelve tests, also with random words in place of the macro models' unknown read data.
It carries the low-power revision's macro clock gates.
Release 1.8 laid it out again for the neighbor store's clear, and the figures in this section come from its release run (run record release-9).

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Instances
     - Macro
     - Holds
   * - ``u_tw0.u_macro`` to ``u_tw7.u_macro``
     - fakeram7_256x32
     - temporal window, word column j of a row in macro j mod 8
   * - ``u_dw0.u_macro`` to ``u_dw7.u_macro``
     - fakeram7_256x32
     - disparity window, the same map
   * - ``u_cb0.u_macro``, ``u_cb1.u_macro``, ``u_nl.u_macro``
     - fakeram7_128x64
     - current blocks and neighbor line, as in the base

The block has no memory test logic of its own, as in every revision, so the chip's memory test must reach all 19 instances, 16 of them 256x32 and 3 of them 128x64.
Each macro's clock passes through its own clock gate, whose test enable is ``scan_en``, so the macros are clocked on every edge in shift mode and in a capture cycle only where their chip enable is set.
The macro places and their keep-outs are in the derivative's DEF and LEF, sixteen window macros in one row at y = 49.68 um with eight channels of 5.292 um.
The block's GDS holds each macro as an empty cell, as for the other revisions (section SRAM macros in the GDS).

.. list-table::
   :header-rows: 1

   * - Item
     - Base, release 1.5
     - Derivative
   * - workload power at TT, of it macros
     - 101.9 mW, 88.3 mW
     - 92.6 mW, 78.9 mW
   * - leakage at TT
     - 1.44 mW
     - 2.48 mW
   * - static drop, worst rail
     - 0.95%
     - 0.60%
   * - clock insertion delay at SS, TT and FF (register mean)
     - 288.7, 203.5 and 155.4 ps
     - 219.9, 166.7 and 138.2 ps
   * - port registers from the clock's mean arrival
     - within 9.7 ps
     - within 9.0 ps

The specification gives figures for the 256x64 and 128x64 macros only, so the derivative charges 3 mW for each 256x32 macro, the 256x64's 6 mW by bits, and the macro figure stays 57 mW in all.
Each window macro is clocked only in the cycles that read or write it, and a read leaves one of the window's eight macros without chip enable, because the word it holds is not used.
The macros' power is the specification's figure with what their Liberty adds, so the power and the drop are estimates.
The insertion delay at SS is 68.8 ps shorter than that of release 1.5's base and 10.1 ps longer than that of release 1.8's base (section Clocks and resets), and port budgets count from the registers' mean arrival, so the chip's budgets are unchanged.

.. list-table:: Port timing inside the derivative with its budgets applied, worst slack (ps) in the ``func`` mode, from its hand-off views
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - from inputs
     - +40.4
     - +50.1
     - +269.1
     - +11.3
   * - to outputs
     - +65.3
     - +120.6
     - +272.7
     - +49.1

The worst input paths end on the loader's column register (from ``pix_data``) at SS setup, on its disparity window count (from ``pix_valid``) at FF setup and on the first pass-through stage at hold, and the worst outputs are ``pix_ready`` at setup and ``res_data`` at hold.

The derivative's views are in ``build/w32/views`` (``make w32-views``), with the same files as the other revisions': GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner, each Liberty corner written in a session of its own.
``make handoff-check`` reads each of its SDCs in a fresh session and requires the same worst slacks as ``constraints/`` within 1 ps.
Its Liberty and LEF name the same cell, ``triangle_me``, as every other revision, so a chip takes one revision's views at a time.
