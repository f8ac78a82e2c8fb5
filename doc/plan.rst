Plan
====

triangle-me is the joint disparity and motion estimation engine for the dependent view of a stereo 3D broadcast encoder.
For every 16x16 block of the dependent view it runs two searches on one shared SAD array, a disparity search against the base view and a temporal search against the previous picture of the same view, and returns the best vector of each with its cost.
The block is built flat in ASAP7 at 1.0 GHz as one sign-off level, ``triangle_me``, with about 50,000 cells and 11 SRAM macros.
What is seen at the ports is specified in the interface specification, and the module structure, memory maps and read pipeline are given in the microarchitecture document.

No figure in this plan has been measured yet.
Areas, power and path delays are estimates, and every figure for a path through a macro rests on the kit's SRAM models, which are abstract and characterized at the typical corner only.

Function
--------

.. list-table::
   :header-rows: 1

   * - Search
     - Reference
     - Positions
     - Window
   * - temporal
     - previous picture of the dependent view
     - 32 x 16
     - 128 x 64 pixels
   * - disparity
     - base view, same picture
     - 128 x 5
     - 256 x 32 pixels

Each search first evaluates three seeds, which are the vectors of the left and upper neighbors and the co-located vector that the host sends with the block.
The search area is then centered on the best seed, clamped so that the whole area lies inside the window.
The cost of a candidate is its SAD plus lambda times the signed Exp-Golomb code length of its difference from the median of the seeds, with an 8-bit lambda for each search.
The lowest cost wins, and on equal costs the candidate evaluated first is kept.
The vector and center ranges, the clamping and the evaluation order are defined in the interface specification.

Block sequence and throughput
-----------------------------

Blocks are processed in raster order along a block row.
Each block runs four phases on the array, namely temporal seeds, temporal search, disparity seeds and disparity search, with reads back to back across phases and blocks.
The array has ``CANDIDATES`` lanes (N below), which evaluate N horizontally adjacent candidates over one 16-pixel row a cycle, so one group of N candidates takes 16 cycles.
A seed takes a group of its own in which only lane 0 counts, so the six seeds of a block take 96 cycles.
Each search also spends 9 cycles without reads: one at the start of its seed phase, where the predictor and the first seed address are formed, and 8 while it waits for its best seed, because its first read follows the last seed read by 9 cycles (see the array pipeline below).
When N does not divide the search width (32 or 128), the last group of each candidate row has lanes past the width, and these lanes are masked out of the cost and the winner.

A search takes the number of groups per candidate row, times 16 block rows, times the number of candidate rows (16 temporal, 5 disparity).

.. list-table:: Cycles per block
   :header-rows: 1

   * - N
     - Temporal search
     - Disparity search
     - Seeds and waits
     - Cycles per block
   * - 6
     - 6 x 16 x 16 = 1,536
     - 22 x 16 x 5 = 1,760
     - 96 + 18
     - 3,410
   * - 8
     - 4 x 16 x 16 = 1,024
     - 16 x 16 x 5 = 1,280
     - 96 + 18
     - 2,418
   * - 10
     - 4 x 16 x 16 = 1,024
     - 13 x 16 x 5 = 1,040
     - 96 + 18
     - 2,178

At 1080p the dependent view has 120 x 68 = 8,160 blocks a picture, since 1,080 lines round up to 68 block rows.
At 30 pictures a second that is 244,800 blocks a second, which leaves 10^9 / 244,800 = 4,085 cycles a block at 1.0 GHz, row starts included.
Even N = 6 stays 17% inside this budget.

``CANDIDATES`` started at 8 and was set after the first synthesis to the value from 6 to 10 whose cell count comes nearest 50,000.
Every value gave far fewer cells than planned (18,668 at 6 to 22,231 at 10, in the candidate sweep of the run records), so ``CANDIDATES`` is 10 and a block takes 2,178 cycles.

At the start of a block row the host loads each window whole (512 beats) instead of its 16 new columns.
The pixel port takes one beat a cycle.
During a block's temporal phase it takes that block's DWIN and the next block's BLOCK packet, at most 513 + 17 = 530 beats, and during the disparity phase it takes the next block's TWIN, at most 513 beats.
The shortest phase is the temporal phase at N = 8 or 10, which lasts 1 + 48 + 8 + 1,024 = 1,081 cycles, so whole-window loads never stall the array.

The testbench measures throughput over one block row of 120 blocks (1,920 pixels) with a host and a result sink that never stall, and prints the cycles per block as the figure ``block_cycles``.
Because the row includes its first block's window loads, the figure lies a few cycles above the table.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - window loader
     - ``u_loader``
     - pixel port, packet parsing, configuration registers, write addresses and data for every macro
   * - search controller
     - ``u_ctrl``
     - phase sequencing, seeds and predictor, center clamp, candidate order, read addresses, reload write grants
   * - bank address registers
     - ``u_tbank``, ``u_dbank``
     - row address of the four macros of each window bank
   * - SAD array
     - ``u_array``
     - window select and rotate, current-block buffer, N lanes of 16 absolute differences, adder tree and accumulator
   * - cost unit
     - ``u_cost``
     - rate term, cost, best seed and winner of each search
   * - result port
     - ``u_result``
     - result queue of two blocks and the 64-bit valid/ready port
   * - pass-through
     - ``u_passthru``
     - two flop stages of the 288-bit fabric bus and the fabric reset

SRAMs, clock gates and reset synchronizers are instantiated through wrappers, and the array's lanes are generated from N.

Memories and window reuse
-------------------------

The windows use level C data reuse, as in the estimation core described in Design and Implementation of Scalable Video Coding Systems, section 3 (research methods and results).
Horizontally adjacent blocks share all but 16 columns of their windows, so each block loads only the 16 new columns of each window, and the oldest 16 columns are overwritten.
The core in that section keeps its search range in searching-range SRAMs, its current blocks in a current block array and the predictor vectors of the row above in an MVP stripe buffer.
triangle-me has one store of each kind.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Holds
     - Counterpart in the report
   * - fakeram_256x64
     - 4
     - ``u_tw0`` to ``u_tw3``
     - temporal window, 128 x 64 pixels
     - searching-range SRAM
   * - fakeram_256x64
     - 4
     - ``u_dw0`` to ``u_dw3``
     - disparity window, 256 x 32 pixels
     - searching-range SRAM
   * - fakeram7_128x64
     - 2
     - ``u_cb0``, ``u_cb1``
     - current blocks, 8 slots, left and right halves of each row
     - current block array
   * - fakeram7_128x64
     - 1
     - ``u_nl``
     - neighbor line, both vectors of each of 128 block columns
     - MVP stripe buffer

A window word holds 8 pixels of one row, and word column c is stored in macro c mod 4 of its bank, so any four consecutive word columns are read in one cycle.
The first pixel of a candidate row can sit at any of the 8 offsets in its word, so a group needs at most 7 + 16 + N - 1 pixels, which is 32 pixels or four words at N = 10.
Each window is a ring in x and is loaded whole at a row start.

Every macro has a single port.
The temporal window is written only while the array reads the disparity window or is idle, and the disparity window only while the array reads the temporal window or is idle, so reads and reload writes never meet on a macro.
The current-block macros are read during the first seed group of each block into a 16 x 128-bit register buffer, which serves the rest of the block, and loader writes to them wait during those 16 cycles.

The kit's fakeram model ORs a write into the stored word, and fakeram7_128x64 ships only a stub.
The project therefore simulates both macros with its own model, in which a write replaces the word, a read returns the old word, and the read data goes unknown after a cycle without chip enable.
No read data is used unless a read was issued in the cycle before.

Array pipeline and seed turnaround
----------------------------------

The specification allows at most 10 cycles from the last read of a seed evaluation to the first read of the seeded search.
The array pipeline takes 9, which keeps one cycle in reserve.
The cycle-by-cycle table is in the microarchitecture document, section Read pipeline.
Read data is registered at the array after bank select and word rotate, the pixel shift, absolute differences and adder tree take three more stages, and the cost and seed compare take two.
The controller then needs one cycle for the center clamp and the first search address, and one for the bank address register.
Any stage added for timing comes out of the reserve and adds 2 cycles to every block, one for each search.

Macro read data is not registered in the channels between the macros.
The read path starts with about 240 ps of derated macro access (218 ps in the kit's typical model) and adds the bank select, the word rotate and the wire to the array, about 480 ps in all.
Search costs leave the accumulator one lane a cycle while the next group accumulates, which works because N is below 16.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Registers
   * - ``core_clk``
     - 1.000 ns
     - 30 ps
     - 10 ps
     - everything but the pass-through stages
   * - ``fab_clk``
     - 1.250 ns
     - 25 ps
     - 10 ps
     - the two pass-through stages

The clocks are asynchronous, and no signal crosses between them.
Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with OCV.

Each reset pin is asserted asynchronously by the chip and passes through a synchronizer in its own domain, which asserts at once and releases after two edges.
The path from each reset pin to its synchronizer is held to 1.0 ns.
The logic uses the synchronized reset synchronously, because the ASAP7 scan flops have no asynchronous reset.
``pix_ready`` and ``res_valid`` are gated by the synchronized reset at the port, so no beat moves from the moment the core reset pin falls.
A core reset returns every core register to idle and leaves the macro contents undefined, and a fabric reset clears both pass-through stages.
Neither reset touches the other domain.
The edges at which each port stops and starts again are given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - as in the clock table
     - low
   * - ``shift``
     - both at 10 ns
     - high

There are nine scan chains, eight on ``core_clk`` and one on ``fab_clk``.
The fabric chain holds the 576 pass-through flops, and the eight core chains are balanced in length.
The clock gates are ASAP7 integrated clock gates behind a wrapper, with their test enable on ``scan_en``, so every gate is open during shift.
Port delays are counted from the mean arrival of the clock at the port's registers, so that the port budgets do not depend on the block's own insertion delay.
The budgets themselves are listed in the integration notes.

Floorplan
---------

The outline is fixed at RTL freeze from the specification's starting utilization of 52%, counted as the area of the synthesized, scan-replaced netlist and its macros over the core area, and from an aspect ratio of 1.5 : 1.
The first estimate is 6,500 um2 of cells and 6,700 um2 of macros.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 8
     - 5,618
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - 3
     - 1,084

The core area is (6,500 + 6,700) / 0.52 = 25,400 um2, and at 1.5 : 1 its height is the square root of 25,400 / 1.5, or 130 um.
The core is therefore planned at 195 x 130 um, which gives 52.1% with the first estimate.
At most 32% of the cells may be SLVT.

The eight window macros stand in one row across the core, with the temporal bank in the west half and the disparity bank in the east half.
Within a bank, macros 0 and 1 face each other with their pins across a 9 um channel (``u_tw0`` mirrored with its pins east, ``u_tw1`` unmirrored with its pins west), macros 2 and 3 do the same, and macros 1 and 2 abut back to back.
The row is 8 x 16.72 + 4 x 9 = 170 um long.
Of the remaining 25 um of core width, about 20 um form a gap between the banks, which carries the north-south wiring, and about 2.5 um remain at each end of the row.

Each channel holds the column-address, write-data and enable registers of its two macros, about 140 scan flops or 50 um2, and room for about five hold buffers for each macro input, another 55 um2.
That uses about 28% of the channel's 9 x 42 um before the repeaters of the read buses.
About 260 wires pass each channel vertically (a 128-bit write beat and addresses from the north, two 64-bit read buses to the south), and 9 um gives about 250 tracks on M3, 187 on M5 and 140 on M7.

The row sits high in the core.
The north band needs only the height of the current-block macros (21.6 um) and the loader, about 25 um.
The row takes 42 um, so the south band is 130 - 25 - 42 = 63 um tall, about 12,300 um2, or 11,900 um2 beside the neighbor-line macro.
It takes the array, controller, cost unit and result port, about 5,250 of the 6,500 um2 of cells, which fills 44% of it before the clock tree and repair.
The remaining cells (the loader, the pass-through stages and the channel registers) share the north band and the channels.

.. list-table:: Placement
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - loader and ``u_cb0``, ``u_cb1`` under the pixel pins, pass-through stage one at the west end, stage two at the east end
   * - macro row
     - ``u_tw0`` to ``u_tw3``, ``u_dw0`` to ``u_dw3``, channel registers
   * - south band
     - array centered below the gap between the banks, ``u_tbank`` and ``u_dbank`` just south of their banks, controller, cost unit, ``u_nl`` and result port above the result pins

The read buses leave the channels southward on the vertical layers and converge on the array.
The current-block rows reach the array through the center gap.

The pixel port, the core clock and reset, ``scan_en`` and ``scan_in`` are on the north edge, and the result port and ``scan_out`` on the south edge.
The fabric bus enters on the west edge and leaves on the east edge, with its pins level with the macro row.
The west edge carries 290 pins (the bus, ``fab_clk`` and ``fab_rst_n``) within the row's 42 um, one every 0.145 um.
With the pins alternating between M4 and M6, each layer has a pin every 0.29 um, six M4 tracks or four and a half M6 tracks apart.
Each stage sits a few microns from its pins, and the bus runs from stage one to stage two on M6 over the macro row, about 190 um, within one fabric cycle.
Its 288 wires take 288 x 0.064 = 18.4 um of M6 tracks, 44% of the row's height.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Supply metal
   * - M1, M2
     - rails along the standard cell rows
   * - M5
     - vertical straps over the whole core, crossing every macro to reach its M4 supply pins
   * - M6, M7
     - only the vias between M5 and M8, because the fabric bus and the read buses need these layers
   * - M8, M9
     - mesh, with the block's supply pins on M9

The specification limits the static drop to 3% per rail at the typical corner, which is 21 mV of the 0.70 V supply on each of VDD and VSS.
The check takes 6 mW for each 256x64 macro and 3 mW for each 128x64 macro, and the cells' power from the activity of the workload run.
The macro row is the densest load, 8 x 6 = 48 mW or about 69 mA in its 170 x 42 um (about 7,100 um2).
The three 128x64 macros add 9 mW.
Strap widths and pitches are set in the power grid script and are revised after the first drop check.

The block is fed over its M9 pins, where the chip grid lands on them, and its drop is checked from those pins.
The chip grid's own drop to the pins adds to the block's, so the chip's IR-drop budget must include both, as the integration notes state.

Late change provisions
----------------------

Vertical-misalignment compensation is left out of the base revision and added later as one functional ECO on the routed database.
It adds a signed row offset from -3 to +3, taken from the reserved ``voffset`` field of CONFIG, to the disparity row address, and clamps the result to rows 0 to 31.
The outcome of the field's unused code (-4) is defined with the change.
The new logic goes on the input of the disparity bank address register ``u_dbank``, whose input in the base revision is a plain wire from the controller.
The three new flops that hold the offset are loaded together with the other CONFIG registers, so CONFIG's hold rule covers the offset as well.

.. list-table::
   :header-rows: 1

   * - Provision
     - Base revision
   * - setup slack at SS on the path into ``u_dbank``
     - at least 400 ps, against about six levels or 200 to 280 ps of add and clamp
   * - free placement area next to ``u_dbank``
     - room for 300 cells, about 40 um2 at the mean cell area of 0.13 um2
   * - cells added by the change
     - at most 150
   * - existing cells moved
     - at most 300
   * - macro placement and clock tree
     - frozen
   * - new flops
     - join an existing clock leaf and an existing scan chain

The base revision's RTL and scripts stay unchanged so that its database can be rebuilt, and the change is a script on that database with its RTL change as a patch.
It has its own sign-off configuration with the same limits, and the equivalence checker proves the changed database equal to the changed RTL.
