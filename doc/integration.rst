Integration notes
=================

``triangle_me`` is handed to the chip as a hard block, placed and routed flat in ASAP7.
It runs on ``core_clk`` at 1.0 GHz, and it carries the frame-memory controller's 288-bit return bus from its west edge to its east edge through two flop stages on ``fab_clk`` at 800 MHz.
Its die is 178.524 x 119.610 um around a core of 176.364 x 117.450 um, and this outline was frozen with the RTL.
The function and the port protocols are defined in the interface specification, and the floorplan and clocking in the plan.

The measured figures in this document, the pin positions included, come from the routed run on the frozen RTL, before the second review.
The base revision was rebuilt after that review with the same outline and pins, and its sign-off figures, which differ by a few picoseconds and tenths of a percent, are in the run records.
The repository's Makefile builds all views from a clean checkout.

Two revisions are handed over.
The base revision ignores CONFIG's ``voffset`` field.
The ECO revision adds the vertical offset of the disparity search as one functional ECO on the base's routed database.
It has the same outline, pins, macros and clock tree, and its views differ from the base's only in the netlist, the GDS and the timing of the new paths; its LEF is identical.
``make views`` writes the base revision's views to ``build/views``, and ``make eco-views`` the ECO revision's to ``build/eco/views``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Variants
     - Status
   * - GDS
     - merged layout of the block
     - one
     - produced in the base revision's routed run and by the ECO; the kit has no layout for the SRAM macros, which stay empty cells
   * - LEF
     - outline, pins and obstructions
     - one
     - produced by ``make views``, 178.524 x 119.610 um, 797 signal pins and the supplies on M9
   * - Liberty
     - timing model of the block, with its clock insertion delays
     - SS, TT and FF
     - produced by ``make views``, each corner written with only that corner loaded and without the ports' driving cell
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - one
     - produced in the base revision's routed run and by the ECO
   * - SPEF
     - extracted parasitics
     - SS, TT and FF
     - produced by ``make views``; the kit has one set of extraction rules, so the three files carry the same wires
   * - SDC
     - the block's constraints
     - ``func`` and ``shift``
     - produced by ``make views``; both source the sign-off helper that sets port delays from the mean clock arrival, which integration must provide or replace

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
The LEF will carry the pin positions below, which are given in die coordinates from its lower left corner.

.. list-table:: Pin positions
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``pix_*``, 131 pins
     - north
     - M5
     - x = 99.37 to 111.85, 0.096 apart
   * - ``core_clk``
     - north
     - M5
     - x = 89.87
   * - ``core_rst_n``
     - north
     - M7
     - x = 102.67
   * - ``scan_en``
     - north
     - M7
     - x = 91.92
   * - ``scan_in[7:0]``
     - north
     - M5
     - x = 12.11 to 166.43, one in the middle of each eighth of the core width
   * - ``scan_in[8]``
     - north
     - M5
     - x = 5.10
   * - ``res_*``, 67 pins
     - south
     - M5
     - x = 112.91 to 119.24
   * - ``scan_out[7:0]``
     - south
     - M5
     - below ``scan_in[7:0]``, x = 12.11 to 166.43
   * - ``scan_out[8]``
     - south
     - M5
     - x = 157.45
   * - ``fab_in_data[287:0]``
     - west
     - M6
     - y = 52.30 to 89.04, 0.128 apart
   * - ``fab_out_data[287:0]``
     - east
     - M6
     - y = 52.30 to 89.04, 0.128 apart
   * - ``fab_rst_n``, ``fab_clk``
     - west
     - M6
     - y = 95.76 and 96.78

The pixel port and the core clock and reset enter between the two current-block macros, which span x = 47.92 to 64.64 um and 113.88 to 130.60 um at the north edge.
Their wires reach the loader below them without crossing a macro.
The fabric bus pins lie level with the macro row (y = 49.68 to 91.68 um), centered on it, and each ``fab_out_data`` bit leaves at the height at which its ``fab_in_data`` bit enters.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fab_clk`` (800 MHz) are asynchronous, and no signal crosses between them inside the block.
The chip need not relate or balance them to each other.
In the ``shift`` mode both run at 10 ns with ``scan_en`` high.
Every clock gate in the block is open while ``scan_en`` is high.

There are nine scan chains.
``scan_in[7:0]`` and ``scan_out[7:0]`` belong to the eight chains on ``core_clk``, and bit 8 to the chain on ``fab_clk``, which holds the 576 pass-through flops.
The core chains hold 694 or 695 flops each.
Each chain ends on a flop that the synchronous reset of its domain clears, so every scan output is known after a reset in the ``func`` mode.

The chip can assert and release each reset at any time, because each reset pin is sampled by a synchronizer in its own domain.
A reset pulse must last at least two periods of its domain's clock.
Both handshake ports stop two edges after ``core_rst_n`` falls, and after a core reset the host restarts with CONFIG and the first block of any block row.
A fabric reset clears the bus stages and leaves the core running, and a core reset leaves the bus running.
The edges at which each port stops and starts again are given in the interface specification, section Resets.

Fabric bus
----------

``fab_out_data`` shows ``fab_in_data`` two ``fab_clk`` edges later, uninterpreted.
The two stages are the count fixed for this block by the neighbors' latency budget, and the chip's timing of the route counts on exactly two.
Stage one sits near the west pins and stage two near the east pins, and the bus crosses the block between them on M6 within one fabric cycle.
With 600 ps outside at each end, the block's side of each port has the other 650 ps of the 1.25 ns period, less the clock uncertainty.

Power
-----

VDD and VSS are brought out as pins on the block's M9 straps, which are 1.6 um wide with a pair every 10.8 um, and the chip grid must land on all of them.
Inside the block, signals use M1 to M7, and M8 and M9 carry only the block's supply mesh, so the chip routes no signal over the block's area.

The block's static drop is checked with ideal supplies at its M9 pins, against the specification's 3% per rail at the typical corner, which is 21 mV of 0.70 V.
That 3% is the block's own share.
The chip grid's drop up to the pins adds to it, and the chip's IR-drop budget must hold both together.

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

With the flow's default activity at TT, the cells draw about 69 mW and the block about 126 mW with the macros (an estimate).
Sign-off's power and drop take the activity of the testbench's workload run on the routed netlist and are kept in the run records.

.. list-table:: Static drop at TT with the flow's default activity (an estimate)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
   * - VDD
     - 11.0 mV
     - 1.57%
   * - VSS
     - 11.3 mV
     - 1.61%
