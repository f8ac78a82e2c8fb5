Plan
====

triangle-me is the joint disparity and motion estimation engine for the dependent view of a stereo 3D broadcast encoder.
For every 16x16 block of the dependent view it runs two searches on one shared SAD array, a disparity search against the base view and a temporal search against the previous picture of the same view, and returns the best vector of each with its cost.
The block is built flat in ASAP7 at 1.0 GHz as one sign-off level, ``triangle_me``, with about 50,000 cells and 11 SRAM macros.
What is seen at the ports is specified in the interface specification, and the module structure, memory maps and read pipeline are given in the microarchitecture document.

A measured figure names the run that gave it, which is the trial synthesis over the candidate count, the placement at 10 candidates, the first routed run, the routed run on the frozen RTL, the closure run of the base and its sign-off, the base with its spare pool and its sign-off, or the workload run of the testbench.
Every other area, power and path delay is an estimate, and every figure for a path through a macro rests on the kit's SRAM models, which are abstract and characterized at the typical corner only.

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
Every value gave far fewer cells than planned (18,668 at 6 to 22,231 at 10, measured in the trial synthesis over the candidate count), so ``CANDIDATES`` is 10, which is also the default of the top module, and a block takes 2,178 cycles.

Size
----

The specification estimates about 50,000 cells.
Synthesis gives 18,668, 19,364, 20,529, 21,329 and 22,231 cells at 6 to 10 candidates, measured in the trial synthesis over the candidate count.
Each lane adds about 890 cells, and the rest of the design comes to about 13,300, so 50,000 cells would take about 40 lanes.
The planned size is therefore corrected to about 22,500 synthesized cells at 10 candidates, and the sign-off limits hold a ceiling of 45,000.
The block is neither padded nor cut to meet the earlier estimate.

.. list-table:: Cells of the synthesized netlist at 10 candidates by unit, from ``make unit-cells``
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other cells
     - Cells
   * - SAD array
     - 3,415
     - 18
     - 10,146
     - 13,579
   * - search controller
     - 434
     - 2
     - 1,597
     - 2,033
   * - window memories, 8 macro wrappers and 2 banks
     - 559
     - 8
     - 1,290
     - 1,857
   * - cost unit
     - 252
     - 0
     - 1,010
     - 1,262
   * - pass-through bus
     - 578
     - 0
     - 585
     - 1,163
   * - result port
     - 264
     - 4
     - 476
     - 744
   * - window loader
     - 454
     - 9
     - 182
     - 645
   * - block memories, 3 macro wrappers
     - 187
     - 3
     - 292
     - 482
   * - output inverters (the scan flops have only QN)
     - 0
     - 0
     - 365
     - 365
   * - shared by two units, and the core reset synchronizer
     - 2
     - 0
     - 70
     - 72
   * - total
     - 6,145
     - 44
     - 16,013
     - 22,202

A cell other than a flop, clock gate or macro counts with the unit whose registers or macro pins its output reaches first.
Layout adds hold buffers, clock trees, repair and 700 spare cells, and the final base with its spare pool holds 32,740 cells, 65% of the specification's 50,000.
The sign-off's size check holds the synthesized logic cells, 22,192 without ties, to the ceiling.

At the start of a block row the host loads each window whole (512 beats) instead of its 16 new columns.
The pixel port takes up to one beat a cycle.
During a block's temporal phase it takes that block's DWIN and the next block's BLOCK packet, at most 513 + 17 = 530 beats, and during the disparity phase it takes the next block's TWIN, at most 513 beats.
The shortest phase is the temporal phase at N = 8 or 10, which lasts 1 + 48 + 8 + 1,024 = 1,081 cycles, so whole-window loads never stall the array.

The testbench measures throughput over the second of two block rows of 120 blocks (1,920 pixels), from the row's first pixel beat to its last result beat, with a host and a result sink that never stall, and prints the cycles per block as the figure ``block_cycles``.
Because the row includes its first block's window loads, the figure lies a few cycles above the table, and the workload run measures 2,196 at N = 10.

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

Each clock has one tree of SLVT buffers, built with its skew bounded to 30 ps and its wires estimated on M5, the layer of the tree's upper levels.
The 11 SRAM clock pins are taken off the tree while it is built and get a branch of their own, two buffers deep from a tap of the tree, that clocks each macro about 40 ps ahead of its launching registers at FF, so that the macros' flat 50 ps hold time needs no hold buffers (section Area recovery).
Up to release 1.5 the macros' pins were leaves of the register tree, in RVT buffers, with the registers at 282 to 301 ps at SS.

.. list-table:: Clock arrival (ps), from the clock report of the base's signed-off layout (run record recovery-2)
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - ``core_clk``, 5,559 registers
     - 195 to 221, skew 25.5
     - 147 to 168, skew 21.4
     - 121 to 140, skew 19.2
   * - ``core_clk``, 11 macros
     - 120 to 148, mean 142.0
     - 92 to 112, mean 107.2
     - 77 to 93, mean 88.5
   * - ``fab_clk``, 578 registers
     - 137 to 142, skew 5.0
     - 108 to 112, skew 4.0
     - 93 to 97, skew 3.6

The largest clock-pin slew at TT is 37.9 ps.

Each reset pin can change at any time and is sampled by a two-stage synchronizer on its own clock, in both directions.
The reset therefore takes effect two edges after the pin falls and ends two edges after it rises, and the pin must stay low for at least two periods.
The path from each reset pin to its synchronizer is held to 1.0 ns.
The logic uses the synchronized reset synchronously, because the ASAP7 scan flops have no asynchronous reset.
``pix_ready`` and ``res_valid`` are gated by the same synchronized reset at the port.
Both ports therefore stop on the edge on which the logic enters reset, and every output changes only right after a clock edge.
An asynchronous assertion would let these gates fall between edges, where a receiver that is not in reset can sample a half-changed handshake.
The synchronizer flops are on no scan chain.
A core reset returns every core register to idle and leaves the macro contents undefined, and a fabric reset clears both pass-through stages.
In the 128 cycles after a core reset the controller writes zero vectors into every word of the neighbor store, so that a column at which no block has been processed since the reset gives a zero upper seed.
Its writes hold off the store's first read, and they end long before the first block writes its vectors, which follow that block's temporal phase of at least 1,081 cycles and its disparity phase.
A simulation assertion in the controller fails if a block's write ever meets one of them.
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

There are nine scan chains, stitched by location after the first global placement.
The eight on ``core_clk`` hold 694 or 695 flops each, and the one on ``fab_clk`` holds the 576 pass-through flops.
Every chain ends on a flop that the synchronous reset clears and that no clock gate drives, so the scan outputs are known after a reset in the ``func`` mode.
The clock gates are ASAP7 integrated clock gates behind a wrapper, with their test enable on ``scan_en``, so every gate is open during shift.
Port delays are counted from the mean arrival of the clock at the port's registers, so that the port budgets do not depend on the block's own insertion delay.
The budgets themselves are listed in the integration notes.

Floorplan
---------

The core is sized from the specification's starting utilization of 52%, counted as the area of the synthesized netlist with every flop replaced by its scan flop, plus the macros' area, over the core area.
The outline follows from that area by a fixed rule:

#. The core area is the scan-replaced cell area plus the macro area, divided by 0.52.
#. The width is the larger of the square root of 1.5 times the core area and the length of the macro row with its minimum center gap, rounded up to the 0.054 um site.
#. The height is the core area over the width, rounded to whole rows of 0.27 um.
#. The die adds a margin of 1.08 um on every side of the core.

RTL freeze is declared, and the outline is frozen in the flow settings.
It was derived from the synthesized netlist of the frozen RTL, whose figures below were measured in the routed run on the frozen RTL.
The floorplan step reports any later netlist that no longer fills the frozen core to about 52%.

.. list-table:: Synthesized netlist of the frozen RTL
   :header-rows: 1

   * - Item
     - Value
   * - cells, without macros
     - 22,311
   * - flops
     - 6,136
   * - cell area, scan-replaced
     - 4,079.9 um2
   * - mean cell area
     - 0.183 um2

.. list-table:: Macro area, from the kit's LEF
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

The core area is (4,079.9 + 6,701.4) / 0.52 = 20,733 um2.
At 1.5 : 1 its width is the square root of 1.5 x 20,733, or 176.35 um, which is more than the row's minimum of 165.76 + 10 = 175.76 um and rounds up to 176.364 um on the site grid.
The height is 20,733 / 176.364 = 117.56 um, which rounds to 435 rows or 117.450 um.
The core is then 176.364 x 117.450 = 20,714 um2, which the netlist fills to 52.05%, and the die is 178.524 x 119.610 um, or 21,353 um2.
The area sets the width only while the scan-replaced cell area stays above about 4,000 um2, and below that the row sets it and the aspect rises above 1.5 : 1.

.. list-table:: Frozen outline, with utilization measured in the routed run on the frozen RTL
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 176.364 x 117.450 um (1.50 : 1)
   * - die
     - 178.524 x 119.610 um
   * - center gap
     - 10.60 um
   * - north band, macro row, south band
     - 26.85, 42.0 and 48.6 um
   * - utilization at floorplan
     - 52.0%
   * - utilization after placement and design repair
     - 54.4%
   * - utilization of the final layout
     - 58% in the routed run on the frozen RTL, 56.6% in the closure run, 56.9% in the base with its spare pool

At most 32% of the cells may be SLVT.
The trial synthesis at 10 candidates gave 11.8%, and the final netlist of the base with its spare pool has 4.7%.

The eight window macros stand in one row across the core, with the temporal bank in the west half and the disparity bank in the east half.
Within a bank, macros 0 and 1 face each other with their pins across an 8 um channel (``u_tw0`` mirrored with its pins east, ``u_tw1`` unmirrored with its pins west), macros 2 and 3 do the same, and macros 1 and 2 abut back to back.
Without its center gap the row is 8 x 16.72 + 4 x 8 = 165.76 um long.
The gap between the banks takes the rest of the core width and must be at least 10 um, so the row reaches both core edges.
At a core width of 176.364 um the gap is 10.60 um.
It carries the north-south wiring, the current-block rows included, and offers about 294 tracks on M3, 220 on M5 and 165 on M7 before the supply straps.

Each channel holds the column-address, write-data and enable registers of its two macros, about 140 scan flops or 50 um2, and room for about five hold buffers for each macro input, another 55 um2.
That is an estimated 105 um2, or 31% of the channel's 8 x 42 = 336 um2, before the repeaters of the read buses.
About 260 wires pass each channel vertically (a 128-bit write beat and addresses from the north, two 64-bit read buses to the south), and 8 um gives about 222 tracks on M3, 166 on M5 and 125 on M7.

The row sits high in the core.
Its lower edge is placed 25 um plus the row's height below the core's top edge and rounded down to the 2.16 um grid on which rows and M4 tracks meet, which makes the north band 26.85 um tall.
That holds the current-block macros (21.6 um) and the loader.
The south band is 117.45 - 26.85 - 42 = 48.6 um tall, about 8,570 um2, or 8,210 um2 beside the neighbor-line macro.
It takes the array, controller, cost unit and result port, an estimated 3,200 of the 4,080 um2 of cells, which fills about 39% of it before the clock tree and repair.
In the placement at 10 candidates the cells in the south band came to about 3,000 um2 after design repair, or 37%.

The current-block macros stand at the top of the north band, each beside its bank address register on the side toward the middle, with its pins facing the middle.
In die coordinates ``u_cb0`` spans x = 47.92 to 64.64 um, mirrored with its pins east, and ``u_cb1`` spans x = 113.88 to 130.60 um with its pins west.
The 49.24 um between them hold the loader, and the pixel port, core clock and reset enter the north edge there, over no macro.
In the first routed run both macros stood beside the center gap under the pixel pins, so the pixel wires crossed them on M6 and global route overflowed on 14 gcell edges.

.. list-table:: Placement
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - loader in the middle, ``u_cb0`` and ``u_cb1`` just inside the bank address registers with their pins toward the middle, ``u_tbank`` and ``u_dbank`` just north of the middle of their banks, the late-change reserve east of ``u_dbank``, pass-through stage one in the west corner and stage two in the east corner
   * - macro row
     - ``u_tw0`` to ``u_tw3``, ``u_dw0`` to ``u_dw3``, channel registers
   * - south band
     - array centered below the center gap, controller, cost unit, result port above the result pins, ``u_nl`` in the south-east corner

The thin strips above and below the current-block macros are kept free of logic.
The read buses leave the channels southward on the vertical layers and converge on the array.

The pixel port, the core clock and reset, ``scan_en`` and ``scan_in`` are on the north edge, and the result port and ``scan_out`` on the south edge.
The pins of the pixel port and of the core clock and reset lie between the current-block macros, and the integration notes list their positions.
The fabric bus enters on the west edge and leaves on the east edge, with its pins level with the macro row, and ``fab_clk`` and ``fab_rst_n`` are on the west edge just above the row.
Since the row reaches both core edges, M4 beside the fabric pins is blocked by the edge macros, and an M4 pin could leave the edge only through the 1.08 um die margin.
Every fabric bus pin is therefore on M6, which passes over the macros.
The 288 pins of each side sit on every second M6 track, 0.128 um apart and centered on the row, and span 574 x 0.064 = 36.7 um of its 42 um.
Their wires take 288 x 0.064 = 18.4 um of M6 tracks, 44% of the row's height.

Each pass-through stage is fenced in a band 10.8 um tall just above the row.
Its 288 scan flops of 0.36 um2 at half density need 19.4 um of that band, and each fence is 20 um wide, in the west corner of the north band for stage one and the east corner for stage two.
The bus runs from stage one to stage two on M6 across the block, at most about 178 um without repeaters, which takes about 35 ps of the 1.25 ns fabric cycle (an estimate).

.. list-table:: Final layout of the base, from its sign-off (run record recovery-2), with release 1.5's
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.5
   * - cells, without macros, fill and taps
     - 30,253, of them 700 spare cells
     - 32,740
   * - cell area
     - 4,717.7 um2
     - 4,980.2 um2
   * - buffers
     - 4,313, of them 720 hold buffers and 368 in the clock trees
     - 6,102, of them 2,386 and 589
   * - SLVT cells
     - 5.5%
     - 4.7%
   * - worst setup slack, ``func``, SS
     - +37.1 ps
     - +27.6 ps
   * - worst hold slack, SS and FF
     - +28.0 and +10.6 ps
     - +23.0 and +7.3 ps
   * - global route overflow
     - none
     - none
   * - detailed route violations
     - 0
     - 0

Hold buffers sit on port paths, where the ports' minimum delay of 0 leaves each capture a gap of about 21 ps at FF; the macros' inputs need none since their clock branch (section Area recovery).
The scan chains are stitched by location before the clock tree and ordered again by clock leaf once it is built, which keeps hold buffers off the scan links.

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
     - straps 0.216 um wide, a pair every 2.7 um over the whole core, crossing every macro to reach its M4 supply pins
   * - M6, M7
     - only the via stacks between M5 and M8, one cut row tall
   * - M8
     - straps 1.6 um wide, a pair every 5.4 um
   * - M9
     - straps 1.6 um wide, a pair every 10.8 um, with the block's supply pins

M6 and M7 carry the fabric bus and the read buses, so the stacks from M5 to M8 are one cut row tall.
In the first routed run, stacks as tall as the M8 strap (14 rows) blocked about 30% of the M6 tracks, and stacks of two rows still overflowed M6 over the current-block macros, where it is the only horizontal layer.
The via stacks from the rails to M5 close the M3 and M4 tracks under each strap, so the straps are narrow and close together, and no stack fills a whole gcell column.
The stacks carry most of the drop under the array, so the M8 straps are twice as dense as those on M9.

The specification limits the static drop to 3% per rail at the typical corner, which is 21 mV of the 0.70 V supply on each of VDD and VSS.
The check takes 6 mW for each 256x64 macro and 3 mW for each 128x64 macro, and the cells' power from the activity of the workload run.
The macro row is the densest load, 8 x 6 = 48 mW or about 69 mA in its 176 x 42 um (about 7,400 um2).
The three 128x64 macros add 9 mW.

.. list-table:: Static drop at TT of the base, measured in the sign-off of the base with its spare pool
   :header-rows: 1

   * - Activity
     - Worst drop, worst rail
     - Share of 0.70 V
     - Limit
   * - workload run (sign-off)
     - 6.7 mV
     - 0.95%
     - 21 mV (3%)
   * - the flow's default activity, functional ports (an estimate)
     - 3.5 mV
     - 0.50%
     - 21 mV (3%)

The flow's own figure takes a default toggle rate on every internal net, with the scan ports still and the resets released, and serves only to compare grids.
It leaves the control logic nearly still and so reads below the workload's figure.
Until the scan enable was held still, it toggled every scan flop at its chain neighbour's rate and read 20.9 mV (2.98%) on the closure run (``runs/power-1.rst``).

The block is fed over its M9 pins, where the chip grid lands on them, and its drop is checked from those pins.
The chip grid's own drop to the pins adds to the block's, so the chip's IR-drop budget must include both, as the integration notes state.

Spare cells
-----------

The base revision carries a pool of spare cells, so that a late functional fix can be made in the metal and via layers alone once the base layers are committed.
The pool is generic: its mix and grid follow from the fixes that this block is likely to need, not from any one change.

Most late fixes in a design like this one land in control logic: a missed qualifier on a valid or a ready, a wrong count or compare in the controller or the loader, or a status bit that has to travel with a result.
Such a fix needs a few gates of either polarity, a 2:1 mux to select between an old and a new value, one register for each pipeline stage that the new bit crosses, a constant, and now and then a strong buffer for a long net or a small clock-leaf load.
A status bit that rides with the result crosses the cost unit's candidate, best and winner registers, three stages, while the result queue already holds every bit of the beat, unused ones too.
The kit has no mux cell, so the mux is an AO22 or an AOI22 whose select comes in both polarities, which the logic usually has at hand.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied to
   * - SDFHx1 (RVT)
     - 2
     - low (data, clock, scan input and scan enable)
   * - NAND2x1, NOR2x1, INVx2 (LVT)
     - 2 each
     - low (NAND2, INV), high (NOR2)
   * - AO22x1, AOI22x1 (LVT)
     - 1 each
     - low (AO22), high (AOI22)
   * - XOR2x1 (LVT)
     - 1
     - high
   * - BUFx6f (LVT)
     - 1
     - low
   * - TIELOx1, TIEHIx1
     - 1 each
     - the cluster's constants, also free for a fix

A cluster is 14 cells and 1.9 um2, laid out in rows 2.7 um wide.
The gates are LVT because a spare usually stands some distance from the logic it joins and has a wire to pay for.
The registers are the design's own scan flop in RVT, so that a used one can join a scan chain and behaves for hold like the tree's other sinks.

Reach and grid
~~~~~~~~~~~~~~

A spare gate cut into a path costs the wire to the cluster and back, two gate delays and a slower slew into the next stage.
Two-gate trials on the placed base (a NAND2 and an INV of the nearest cluster cut into a control net, with placement-estimated wires at SS) cost 28 ps at 1.4 um from the cluster, 66 ps at 29 um, 127 ps at 40 um and 143 ps at 52 um, or about 28 ps plus 1.4 to 2.6 ps per um.

The base grid has a pitch of 27 um, ten rows, over the whole core.
Where the registers of the controller, the cost unit, the result queue, the loader, the two bank address registers and the disparity window wrappers gather, the grid is twice as dense: every 13.5 um tile that holds at least ten of their registers gets a cluster of its own.
That is where a change most often lands.
The SAD array, the larger part of the cells, is regular datapath whose changes are wide and would outrun any pool, so it gets only the base grid.
A cluster goes to its grid point, or to the nearest clear place within its tile when a macro with the flow's 1.08 um halo, a placement blockage, a fence or a channel mouth covers the point, so the middle of the channels between macros gets clusters as well.
The mouths of the window row's channels, 10 um into each channel and 10 um out of it, take none: the read buses and the macros' hold buffers crowd the routing there, and a cluster at the north mouth of the centre gap left three gcell edges over capacity after global routing.

The registers behind the pixel port's ``pix_valid`` and the result port's ``res_ready`` have the least setup to spare, 40 to 52 ps at SS, because the port budgets take 400 to 450 ps of the cycle.
A spare gate 10 um away would not fit there, so each of the two sets gets one more cluster at its centre.

.. list-table:: Reach, placed base at 10 candidates
   :header-rows: 1

   * - Registers
     - Bound
     - Farthest from a cluster
     - Cost of a two-gate fix there
   * - control units and read paths
     - 18 um
     - 15 um
     - about 50 to 70 ps
   * - all other registers
     - 36 um
     - 29 um
     - about 70 to 105 ps

The floorplan check holds every placed base to these bounds.
A fix on a path with less slack than its cost needs a cluster nearer than the grid's, or a change to the base.

Placement, ties and scan
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spare_cells.tcl`` places the pool after global placement, before the placed design is repaired and legalized, by querying the macros, blockages, fences, the units' registers and the two ports' fanout.
Each gate and tie cell and each tie net is marked don't-touch, so that repair neither resizes nor removes it.
The spare registers are left free, because the tree builder stops on a don't-touch sink.

The spare registers' clock pins are tied low like their other inputs, so they do not load the tree before they are used.
A trial with the spare registers on ``core_clk`` from the start stretched the tree to the clusters in the empty south-west of the core: insertion delay at SS rose from 301 to 343 ps and skew from 20 to 24 ps, for registers that no fix may ever use.
The placement checks accept an unclocked register pin only on a spare register whose clock is on its cluster's tie-low net.

An unused spare register is on no scan chain, since it has no clock to shift with.
A fix connects a used spare register's clock pin to the leaf net that clocks its neighbour in the logic, and links it into that neighbour's chain just ahead of it, with the neighbour's scan enable, so the block stays full scan.
Both are wiring changes, and the fix's sign-off names the register as a changed sink of the tree.
Functionally the pool is invisible: the equivalence and RTL checks compare registers and outputs, the spares drive nothing, and synthesis never sees them.

Late change provisions
----------------------

Vertical-misalignment compensation is left out of the base revision and added later as one functional ECO on the routed database.
It adds a signed row offset from -3 to +3, taken from the reserved ``voffset`` field of CONFIG, to the disparity row address, and clamps the result to rows 0 to 31.
The field's unused code (-4) is applied as -4, which the interface specification states with the rest of the change.
The new logic goes on the input of the disparity bank address register ``u_dbank``, whose input in the base revision is a plain wire from the controller.
Its cells go into a reserve of 12.96 x 5.4 um = 70 um2 just east of ``u_dbank``.
At the mean cell area of 0.184 um2, measured in the placement at 10 candidates, 300 cells need about 55 um2.
The reserve is a fence with no members, which keeps repair buffers out of it, and the change makes its logic cells the fence's members.
The three new flops that hold the offset are loaded together with the other CONFIG registers, so CONFIG's hold rule covers the offset as well.

.. list-table::
   :header-rows: 1

   * - Provision
     - Base revision
   * - setup slack at SS on the path into ``u_dbank``
     - at least 400 ps, against about six levels or 200 to 280 ps of add and clamp
   * - free placement area next to ``u_dbank``
     - a reserve of 70 um2 east of it, against about 55 um2 for 300 cells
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

The change as built
~~~~~~~~~~~~~~~~~~~

The RTL change adds the offset register to the loader's configuration registers and a module ``tme_row_offset`` between the controller's disparity read row and ``u_dbank``.
The ECO script (``flow/eco_voffset.tcl``) makes the same change on the routed base database.
It finds each connection by query: the configuration registers' gated clock leaf, scan enable and reset from the ``lambda_t`` register, the ``pix_data`` bits from their input buffers, and the one input pin of ``u_dbank``'s input logic that each bit of the controller's window row reaches.
The three offset registers are scan flops on the configuration clock leaf, placed beside the ``lambda_t`` register and linked into its scan chain just ahead of it.
The add and clamp is a ripple adder of the sign-extended offset with a clamp on the carry out, 22 cells in the reserve.
A strong inverter beside each offset register drives the offset across the macro row, and from release 1.6 a strong buffer or inverter beside each row bit's driver drives the row to the reserve (section Area recovery, The late changes on the new base).
Every base cell is locked while the new cells are legalized, the wires of the touched nets are removed, and the router takes up only those nets.
Figures are in the ECO run record.


The seed flag as a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second late change sets bit 33 of each result beat, zero in the base, to ``seed``: 1 when the search's winner is one of its three seeds and 0 when a search candidate won.
On equal costs the seed wins, since it is evaluated first.
It is made on the routed base database with the pool's cells and wires alone, so every base layer stays as it is.

In the RTL the cost unit gains three registers on ``core_clk``: ``candidate_seed`` beside the other candidate registers, ``best_seed`` loaded with the running best, and ``win_seed`` loaded with the winner.
The controller puts ``win_seed`` into bit 33 of the beat.
The result queue needs no new register, because the base keeps all four entries' bit 33 flops, which the RTL writes with the constant zero of the beat.

.. list-table:: The change in cells
   :header-rows: 1

   * - Function
     - Spare cells
     - Connections
   * - ``candidate_seed``
     - SDFHx1
     - data from the seed-start net that already selects the candidate registers' seed inputs
   * - ``best_seed``
     - SDFHx1, AOI22
     - a mux on the running best's load enable and its complement
   * - ``win_seed``
     - SDFHx1, AO22, AOI22, INV
     - the replace select of the next-best mux and the winner's load enable, each in both polarities
   * - queue entry 3, bit 33
     - none
     - data moved from its tie cell to ``win_seed``
   * - queue entries 0 to 2, bit 33
     - AO22 each
     - the push select of the entry ORed with the entry's existing shift term

The three registers join the ungated clock leaves of their neighbours (``candidate_restart``, ``best_cost`` and ``win_cost``), so they are the only sinks that the clock tree gains, and the change's sign-off names them.
Each goes into its neighbour's scan chain just ahead of it, and the queue's bit 33 flops are already on their chains.
The logic needs the spares in the clusters next to the cost unit and the result queue, where the dense grid puts about seven clusters within 15 um of both.

The 1.2 GHz grade
-----------------

``triangle_me_1g2`` is a second speed grade of the same block for 1080p60 stereo.
The dependent view then has 8,160 blocks a picture at 60 pictures a second, or 489,600 blocks a second, which leaves 1.2 x 10^9 / 489,600 = 2,451 cycles a block at 1.2 GHz.
At 1.0 GHz the budget would be 2,042 cycles, below the block's 2,196 in the workload run, so the grade runs the unchanged function at a shorter period.
The three 1.0 GHz revisions stay as released.

What stays the same
~~~~~~~~~~~~~~~~~~~

- The RTL, so the function at the ports is the base's cycle for cycle, as the locked testbench checks it at the grade's period.
  That includes the block interval of 2,178 cycles, the seed turnaround of 9 cycles and the 2,196 cycles a block of the workload run.
- The outline, and every pin's layer, shape and place, which the grade's flow copies from the released block's pin table (``flow/pins_released.tsv``, written by ``make pin-table`` from the base's final DEF of release 1.1).
- The 11 macros and their places, the power grid and the fabric bus.
- The nine scan chains, stitched and ordered as in the base, with shift at 100 MHz.
- The spare pool's cluster mix, grid and reach bounds of 18 and 36 um.
- The floorplan's regions and placement density.

The south band holds the array below the center gap with the controller, cost unit and result port around it.
The read buses leave the channels southward and converge on the array, and the result pins sit in the middle of the south edge, so the data flow pulls the logic toward the middle.
The band is filled to only about 39%, so its south-west and south-east corners stay nearly empty.
That is what the floorplan meant and not an artifact of the placer's density.
The grade keeps the same regions and placement density, and its larger netlist (4,325 um2 of scan-replaced cells against the base's 4,080) spreads further toward both corners, as its layout picture in run record grade-2 shows.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period in ``func``
     - 1.000 ns
     - 0.833 ns
   * - pixel port budget (45% of the period)
     - 450 ps
     - 375 ps
   * - result port budget (40% of the period)
     - 400 ps
     - 333 ps
   * - macro power, ``fakeram_256x64`` and ``fakeram7_128x64``
     - 6 and 3 mW
     - 7.2 and 3.6 mW
   * - synthesis constraints
     - ``constraints/func.sdc``
     - ``constraints/1g2/func.sdc``
   * - hold margin of the flow's repairs
     - 5 ps
     - 10 ps
   * - setup margin of the flow's repairs
     - 0 ps
     - 20 ps
   * - repair after detailed routing
     - none
     - to the same margins, with extracted wires
   * - spare clusters
     - 50 on the grid
     - 53, one of them added for reach
   * - pins
     - placed by the flow
     - copied from the released block

``fab_clk`` stays at 1.25 ns with its 600 ps budget, because the return bus belongs to the frame-memory controller, and both modes keep their uncertainty, derates and the 10 ns shift period with 4 ns scan budgets.
Synthesis against the grade's constraints chooses faster structures and thresholds than the base's, so the grade has its own netlist from the same RTL.
Its synthesized netlist has 24,748 cells, and the SLVT share is 20.9% after synthesis and 10.3% in the final netlist, inside the bound of 32%.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path has 833 - 30 = 803 ps, less the capture's setup time and the 5% derates on the clock paths that launch and capture do not share.
A port path counts from the late arrival of the reference register's clock, so its budget is 833 less the port's delay, the 30 ps uncertainty, the gap from the reference register's arrival to the capture's, and the capture's setup time.
A clock gate's clock pin sits high in the tree, about 134 ps ahead of the reference register, and its setup time is about 70 ps, so an enable fed from a port has the least time of all.

.. list-table:: Path classes at SS: budget for the logic, the estimate before the trial and the grade's final layout
   :header-rows: 1

   * - Class
     - Path
     - Budget for the logic
     - Estimate
     - Final layout
   * - clock-gate enable from a port
     - ``pix_valid`` and ``pix_data`` into the loader's slot gates and the channels' data gates, ``res_ready`` into the queue's gates
     - about 224 ps from the pixel port, 266 ps from ``res_ready``
     - two to four gates
     - +22.7 ps
   * - pixel input into a register
     - input buffer and up to about six gates into the loader, or two gates into a channel's write data
     - about 349 ps, with the loader's registers clocked 47 ps before the reference
     - about 250 ps of logic, plus any hold buffers of the direct captures
     - +14.4 ps
   * - lane difference and adder
     - ``cycle3_current`` and ``cycle3_reference`` to ``quarter_sum``: an 8-bit difference, its absolute value and a sum of four
     - about 780 ps
     - placed at +36 ps at 1.0 GHz, so about 130 ps short unless synthesis restructures it
     - +31.4 ps
   * - lane accumulation
     - ``quarter_sum`` and ``accumulator`` to ``accumulator`` and ``sad``, a sum of five 16-bit terms, with ``cycle4_first`` selecting the base in every lane
     - about 780 ps
     - about as long as the difference stage
     - within the lane class
   * - control
     - loader, cost unit and controller registers
     - about 780 ps
     - placed at +63 ps at 1.0 GHz
     - +49.9 ps
   * - array to cost unit
     - lane sums into the candidate cost
     - about 780 ps
     - placed at +96 ps at 1.0 GHz
     - +59.4 ps
   * - outputs
     - loader counters to ``pix_ready``, queue registers through the reset gate to ``res_valid`` and ``res_data``
     - about 400 and 440 ps
     - a compare, or one gate and the output buffer
     - about +96 ps at sign-off
   * - clock-gate enable from a register
     - the block buffer's row gates and the lanes' accumulate and result gates
     - about 600 ps, from a launch register clocked about 130 ps after the gate
     - short decodes
     - +129.4 ps
   * - macro read
     - macro clock to ``cycle2_span`` through bank select and word rotate
     - about 480 ps after the macro's 240 ps derated access, with its clock pin 60 ps after the capture register's
     - about 240 ps of muxes and wire
     - +250.5 ps
   * - macro write
     - channel register to the macro's data, address and enable pins, 50 ps setup
     - about 730 ps
     - short wires in the channel
     - +331.4 ps

The final-layout column is the flow's timing at SS of the signed-off layout, worst path to each endpoint (``make 1g2-classes CLASS_STAGE=final``, run record grade-2), and sign-off reads within a few picoseconds of it.
The budgets were corrected after the review from the arrivals measured in the grade.
The trial of the unchanged RTL at 0.833 ns (run record grade-1) placed every class within 5% of the period.
Only the lane's difference stage missed, by 3.4 ps on 2 endpoints, and synthesis for the shorter period raised the SLVT share from 9.8% to 20.9% of the cells.
After the flow's repairs the trial passed every sign-off check but the pins and the record, with a port-fed slot-gate enable as its worst setup path.
So the grade needs no retiming and no further pipeline stage, and the seed turnaround and the block interval stay as in the base.

Port paths and hold
~~~~~~~~~~~~~~~~~~~

In the released base, ``pix_data[2]`` to ``u_loader.state[2]`` has +27.9 ps at SS against its 450 ps budget.
Its logic is six gates of about 220 ps, which with the input buffer and two inverters of the repair come to about 300 ps, and three hold buffers of 116 ps at SS sit on it, two on the port's shared net and one at the register.
The capture register's clock also arrives 42 ps before the reference register's.
The hold buffers serve the direct captures of the same port bits (the header and slot registers and the channels' write data), whose clocks arrive after the reference register's early arrival at FF, and every picosecond of hold delay at FF costs about three at SS.
The flow's hold repair placed them where one buffer serves several loads, and spent the setup path's slack down to the setup margin of 0.
The trial showed the same cause at 0.833 ns.
At its global route, before repair, 24 direct captures of ``pix_data`` and 40 of ``fab_in_data`` were within the 5 ps hold margin at FF, and the repair then put up to six hold buffers on ``pix_data[106]`` into ``u_dw0.write_data[42]``, which ended with 43 to 48 ps of hold slack at FF and 17.9 ps of setup slack at SS.

The grade fixes this in its repairs.
Their setup margin of 20 ps, about 2.5% of the period, is a bound at repair time: a hold buffer goes only where the path keeps that much setup slack, and setup repair works every path up to it.
In the second run ``pix_data[2]`` to ``u_loader.state[2]`` had 87.8 ps with no hold buffer, and port paths with 46 to 57 ps to spare still carried two to five.
Detailed routing then took pixel paths up to 20 ps below the margin, so the grade repairs the routed design once more with extracted wires and the constraints read again, and routes only the nets of the changed cells.
The 1.0 GHz base takes the same setup margin and the routed repair from release 1.6, with a hold margin of 8 ps (section Area recovery).
A metal-only change cannot move hold buffers, and the base meets its budget, so the released revisions keep theirs.

The hold margin is derived as in the base.
In the trial the worst fast-corner hold slack fell from +8.0 ps after the repair at global route to +2.8 ps at sign-off, on ``scan_in[2]`` into the first register of its chain, so the grade's repairs keep 10 ps and leave about 5 ps for that drift.
With that margin and no routed repair the worst hold became ``fab_in_data[98]`` into the first pass-through stage, an input buffer and one gate, which fell from +10.4 ps after the clock tree to +6.9 ps at sign-off.
The routed repair brings such captures back to the margin.
The faster cells of the grade's netlist shorten hold paths, and the flat chip's timing of a block's hold can be a few picoseconds worse than the block's own, so the margin is not given away for fewer buffers.
Hold into the macros' pins rests on their typical-only 50 ps hold time, which the macros' 10% derate does not touch, so those figures are estimates.

Spare cells in the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's timing pulls some of the channels' write-data registers toward the pixel port.
With the released pins, ``u_dw3.write_data[28]`` went to the top of the north band, 20.8 um from the nearest cluster of the base's grid.
The grade's pool therefore adds a cluster at the nearest dense grid point to any control or read-path register that the grid leaves more than 16 um from every cluster, which keeps the bound of 18 um after legalization.
That added one cluster, and every such register is within 15.0 um of a cluster.
The base's farthest register is at 14.7 um, so it needs no added cluster, and its layout is unchanged.

The compact derivative
----------------------

``triangle_me_compact`` is the 1.0 GHz block laid out for a slot of at most 17,100 um2 in the same 1.5 : 1 shape, about 80% of the released die.
It has the base's RTL, netlist and constraints, with the spare pool, and neither late change, so its function at the ports is the base's cycle for cycle.
The base's outline was sized at a 52% starting utilization, and its south band is filled to about 39%, so the area comes out of white space.
The four released revisions stay as they are.

Outline
~~~~~~~

The derivative's outline follows the base's rule at a starting utilization of at least 65%.

#. The base's synthesized netlist with its flops replaced by scan flops (4,050.5 um2) and the macros (6,701.4 um2) over 65% need a core of at most 16,541 um2.
#. A die of at most 17,100 um2 at 1.5 : 1 is at most 106.77 um tall, so the core has 387 rows of 0.27 um, 104.490 um, and the die is 106.650 um tall.
#. The die's width is 1.5 times its height, 159.975 um, and the core's width less the 1.08 um margins rounds down to 157.788 um on the 0.054 um site grid.

.. list-table:: Outline of the derivative against the base
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - die
     - 178.524 x 119.610 um, 21,353 um2
     - 159.948 x 106.650 um, 17,058 um2 (79.9%)
   * - core
     - 176.364 x 117.450 um, 20,714 um2
     - 157.788 x 104.490 um, 16,487 um2
   * - width to height, die and core
     - 1.49 and 1.50
     - 1.50 and 1.51
   * - starting utilization, from the base's synthesized netlist
     - 51.9%
     - 65.2%

The final layout of the base holds about 5,100 um2 of cells (56.9% of its core with the macros).
In the derivative's core that is about 71.5% with the macros, or about 58% of the area left beside the macros and their 1.08 um halos, so the placement density target rises from 0.62 to 0.70.

Macro arrangement
~~~~~~~~~~~~~~~~~

The base's eight window macros stand in one row 176.4 um long with four 8 um channels and a centre gap.
In a core 157.8 um wide the macros alone take 8 x 16.72 = 133.8 um, so one row with its channels no longer fits.
The derivative stacks each bank into a block of two pairs at its own side edge, and keeps the rest of the data flow in the middle between the banks.

.. list-table:: Macros of the derivative, die coordinates in um
   :header-rows: 1

   * - Macro
     - Place (x, y)
     - Orientation, pins
   * - ``u_tw0``, ``u_tw2``
     - 1.08, 54.96 and 1.08, 10.80
     - mirrored, pins east into the west channel
   * - ``u_tw1``, ``u_tw3``
     - 25.80, 54.96 and 25.80, 10.80
     - unmirrored, pins west into the west channel
   * - ``u_dw0``, ``u_dw2``
     - 117.43, 54.96 and 117.43, 10.80
     - mirrored, pins east into the east channel
   * - ``u_dw1``, ``u_dw3``
     - 142.15, 54.96 and 142.15, 10.80
     - unmirrored, pins west into the east channel
   * - ``u_cb0``
     - 42.52, 82.08
     - mirrored, pins east toward the loader
   * - ``u_cb1``
     - 100.71, 82.08
     - unmirrored, pins west toward the loader
   * - ``u_nl``
     - 100.71, 2.16
     - unmirrored, pins west toward the cost unit

Each bank is 2 x 16.72 + 8 = 41.44 um wide and 86.16 um tall, centred on the core's height, so its channel runs the bank's whole height with the two pairs facing across it.
The pairs stand 2.16 um apart, one step of the macro grid.
Abutting, the supply pins along the facing edges of the upper and lower macro broke the M4 spacing rule in the trial's detailed routing, and the gap adds M2 and M4 tracks across the bank at its middle, where its buses turn toward the array.
The middle between the banks is 74.91 um wide and the core's full height.
Its data flow runs north to south as in the base's south band:

- the pixel port and core clock enter the north edge between the current-block macros, and the loader sits below them,
- the eight read buses leave the two channels east and west, over the inner macro of each pair on M6 or through the channel mouths, and converge on the array in the middle,
- each reference pixel fans out to up to ten lanes inside the array, as in the base,
- the controller, cost unit and result port sit in the south of the middle, with the result pins below them and the neighbor-line macro in the south-east corner of the middle.

The write beat is the pixel port's 128-bit data, which reaches all eight window wrappers.
It leaves the pixel pins west and east to the two channels, about 50 um each way, where the base's beat ran up to 83 um along the north band.

The 288-bit pass-through bus crosses the block from west to east.
Its pins lie over the outer macros, which block M1 to M4 and leave M6 free, on every third M6 track in two halves, from y = 13.31 to 40.77 um and from 66.94 to 94.40 um.
At every second track over 36.7 um, as in the base, the bus would fill half of M6 where the upper pair's 128 read wires also leave east, and that band of M6 would be 99% full.
The trial's global route showed where the rest of the M6 demand lies: the read and write buses of both pairs turn toward the array near the banks' middle, where every overflowed edge stood.
The gap of 26 um between the halves leaves M6 over the banks' middle to those buses, and elsewhere the bus takes a third of the M6 tracks.
Each stage is fenced in a column as tall as the pins and 4.32 um wide, 4 um inside the middle's west and east edges (x = 47.60 to 51.92 um and 108.03 to 112.35 um), which holds its 288 scan flops at about 30% of the area.
Each wire then keeps its own M6 track from its pin over the bank to its stage, and the 4 um beside the bank's halo are left for the read and write buses that land there.
The stages are 56 um apart, and the pins 48 um from the stages.
Unbuffered M6 of that length takes a few picoseconds of the 1.25 ns fabric cycle (an estimate), so both stages and both ports keep most of their budgets.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

Each channel now serves four macros instead of two.
Synthesis shares the write-data multiplexer of ``u_twK`` and ``u_dwK``, and the write-data registers sit between that multiplexer and their macros, so each macro's 64 write wires come from the middle as well as its 64 read wires going there.

.. list-table:: Wires at the tightest places, against the tracks there
   :header-rows: 1

   * - Place
     - Wires
     - Tracks
   * - a channel, 8 um wide, vertical
     - 271 to 297 for each pair (128 read, 128 write, the column and row address, enables and clock), 535 to 538 for the channel
     - about 440: 190 on M3 between the rail stacks, 126 on M5 between six straps, 125 on M7
   * - macro pin front, one macro's 42 um edge on M4
     - 139 signal pins, 0.288 um apart
     - 875 M4 tracks
   * - M6 over a bank's inner macros, 84 um tall
     - 256 read and 256 write wires, the address and enables, and a quarter of the tracks for the pass-through bus
     - about 1,250 free M6 tracks, about 66% used if every wire took M6
   * - north mouth toward the middle
     - the upper pair's wires that leave north
     - M6 over the current-block macro, about 350 tracks, and a strip of 1.89 um above it

Read and write wires can leave a channel over the inner macro on M6 or through either mouth, so the channel's vertical tracks carry only the part that goes north or south.
In the base the channels held 42 to 141 um2 of cells each.

Pins
~~~~

The ports and their order on each edge are the released block's, so that chip integration keeps its bus order.
The derivative's pin script reads the released block's pin table (``flow/pins_released.tsv``) and moves the ports of the north and south edges as one group each, by whole multiples of 0.192 um so that every pin stays on its M5 or M7 track.

- North: the pixel port, core clock and reset and ``scan_en`` move 22.272 um west, centred between the current-block macros at x = 70.53 to 89.57 um.
- South: the result port moves 22.656 um west, to x = 90.24 to 96.58 um, the nearest place that keeps it east of ``scan_out[4]``.
- West and east: the fabric bus spreads to every third M6 track in two halves around the banks' middle, in its released order, and ``fab_clk`` and ``fab_rst_n`` keep their places above it.
- Scan pins go to the middle of their chain's strip, an eighth of the core's width each, as in the base, and ``scan_in[4]``, which lies among the pixel pins, moves with them.

The script stops the run if any edge's order differs from the released block's, and the sign-off configuration holds ports and pin order against the base's final DEF.
No edge order changes.

Power grid
~~~~~~~~~~

The derivative takes the base's grid unchanged (``flow/pdn.tcl``): rails on M1 and M2, M5 straps every 2.7 um, M8 every 5.4 um and M9 every 10.8 um, fed from the M9 pins.
The same current flows in 80% of the area.
The sign-off counts 88.3 mW of the base's 101.9 mW workload power in the macros, and each macro draws the same current in the derivative, so the drop next to a macro stays about as it was, and the cells' share rises by about 1 / 0.8.
The base's worst drop, 0.95% of the supply at TT, was at the current-block macros, which in the derivative stand at the top of the middle against the banks.
Scaled that way the derivative's drop is about 1.0 to 1.2%, inside the limit of 3% (an estimate).

Placement, fences and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement density target is 0.70, and the only fences are the two pass-through stages.
The bank address registers have no fence of their own, and there is no reserve beside the disparity bank register, because the derivative carries neither late change.
The thin strips above the current-block macros are kept free of logic by soft blockages, as in the base.

The spare pool keeps the base's cluster mix, its 27 um base grid, the dense grid where the control units' registers gather, and the reach bounds of 18 and 36 um.
The derivative's spare script finds the channel mouths from the stacked macro columns, at each channel's north and south ends, and adds the grade's reach pass at 16 um.

Scan
~~~~

The nine chains are stitched as in the base: eight ``core_clk`` chains cut into strips of equal count from west to east and matched to their scan pins by position, and one ``fab_clk`` chain through the two pass-through stages.
Shift runs at 100 MHz in ``shift``, and the chains are ordered again by clock leaf after the tree is built.

Hold repair
~~~~~~~~~~~

The derivative uses the 1.2 GHz grade's margins and its repair after detailed routing: a hold margin of 10 ps, a setup margin of 20 ps, and a repair of the routed design with extracted wires to the same margins.
They were derived in the grade from its drift between the repairs and sign-off.
In the derivative the worst fast-corner hold moved from +12.4 ps after the routed repair to +11.9 ps at sign-off, so its own drift would allow a smaller margin, and the grade's 10 ps was kept.
The setup margin keeps hold buffers only off paths with less than 20 ps of setup at the repair, and the pixel port's direct captures keep far more, so it does not bound the hold buffers there.

Unlike the base and the grade, the derivative repairs no hold at global route.
The hold report of the grade found 585 of its hold buffers added there, on pixel paths that kept 39 to 94 ps of hold at sign-off.
At global route the estimate put one clock trunk buffer at 50.1 ps, against 30.2 ps once extracted, so those captures looked later than they are.
In the derivative's trial the same step added 705 hold buffers, after which 5 gcell edges at the channels' pin fronts were over capacity, against 2 before.
The derivative's global-route step therefore keeps hold out of its repair (``flow/compact/global_route.tcl``), and the routed repair with extracted wires brings hold to the margin.
The routed repair sets aside the same cells as the earlier stages (``flow/compact/route_repair.tcl``).
The detailed-routing step sets none aside, so in the first build the repair took the kit's weak hold cells, and one of them drove a macro input 17 um away with 156 ps of slew at SS, over the limit of 150 ps.

The hold report counts each hold buffer by the endpoints that its output reaches through logic: each input port's direct captures, macro inputs, the pass-through stages, scan links, and register to register, in that order for a buffer that reaches several.

.. list-table:: Hold buffers by endpoint class, from the hold report of each final layout
   :header-rows: 1

   * - Class
     - Base
     - 1.2 GHz grade
     - Derivative
   * - macro inputs
     - 1,573
     - 1,573
     - 1,747
   * - ``pix_data`` captures
     - 447
     - 1,022
     - 591
   * - ``fab_in_data`` captures (first pass-through stage)
     - 227
     - 202
     - 125
   * - ``res_ready`` and ``pix_valid`` captures
     - 18
     - 78
     - 51
   * - scan links
     - 71
     - 123
     - 149
   * - register to register
     - 50
     - 27
     - 101
   * - total
     - 2,386
     - 3,025
     - 2,764

In the derivative 1,850 of them come from the repair after the clock tree and 914 from the routed repair.
Deferring hold to the routed repair cleared the global route of the repair's buffers, but did not lower the count: the extracted design still fell short of the margin by up to 16.6 ps, and the routed repair keeps to the flow's buffers, which are faster than the kit's hold cells.

The macro inputs take most of them.
The macros' model has a flat hold time of 50 ps at every corner, while a register's clock-to-output at FF is about 39 ps, and the tree clocks the macros with their launching registers (the derivative's macros 3.3 ps after the registers' mean at FF, 164.0 against 160.7 ps), so every macro input needs 10 to 25 ps of delay beyond its register, about two buffers a pin.
Clocking the macros ahead of their registers would remove the need.
In the derivative the macros' clock pins were hung one level above the nearest ungated leaf of the register tree, and hold buffers after the tree rose from 1,560 to 3,339: the nearest such leaves were up to 58 um away, because the registers around the banks sit behind clock gates, and the extra loads moved the registers' own arrivals.
A branch of the macros' own, balanced ahead of the registers, is the remaining way, and was not built.

The port classes do not come from a late clock at the capture registers.
In the derivative the ``pix_data`` captures' mean arrival at FF is 0.6 ps after the mean of all 5,570 ``core_clk`` registers, and the ``fab_in_data`` captures' 0.6 ps before that of ``fab_clk``'s.
A port's minimum input delay of 0 counts from the reference register's early clock arrival (148.3 ps at FF), while the hold check takes the capture's late arrival (173.6 ps), so the 5% early and late derates on the clock path give each pixel capture a gap of 25.4 ps, 16.2 ps on ``fab_clk``'s shorter tree.
With the 10 ps uncertainty, the capture's hold time and the repair's margin, a capture needs about 40 to 50 ps from its pin, and the pin's buffer and wire give about 18 ps, so a capture with no logic ahead of it takes one or two buffers.
The gap grows with the tree's insertion delay, so it would shrink only with a shorter tree, and the ports' minimum delays stay as constrained.

Trial
~~~~~

The trial ran the planned floorplan with the base's netlist and constraints through global route, and was judged there (run record compact-1).
Setup at SS was positive in every class of path, and the placement filled the middle to 60 to 68%.
Global route overflowed on 2 M6 edges at first and on 5 gcell edges after the repairs, all at the banks' middle: over the inner macros, where the read and write buses turn toward the array, and at the pin fronts of the channels.
Its fixes, each judged at global route, are in the sections above: the fabric bus split around the banks' middle, no hold repair at global route, and, after the first detailed routing, the 2.16 um gap between the pairs.
Flipping either pair upside down, so that the macros' read pins or their address pins met at the banks' middle, and a wider gap in the fabric bus each left more edges over capacity.
The outline closed at its first floorplan, so no larger outline was tried.

The low-power revision
----------------------

``triangle_me_lp`` is the 1.0 GHz block as a drop-in replacement that draws at most 85 mW on the testbench's workload at TT, about one sixth below the base's 101.9 mW.
It has the base's function cycle for cycle, the same outline, ports, pin shapes and places, macro places, power grid and constraints.
It is built from the same RTL with the define ``TME_LOW_POWER`` (``design_lp.json``), which the five released revisions do not set, so their netlists stay byte for byte.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The base's workload power was split by class from the per-instance figures of its sign-off power report (``make power-breakdown``, on the sign-off of release 1.3).
The script recomputes the registers' and macros' power with only their clock pins' activity to split those off, and the classes add up to the sign-off figure.
The workload runs 240 blocks in 523,881 cycles.

.. list-table:: Workload power at TT by class, base and revision, from ``make power-breakdown``
   :header-rows: 1

   * - Class
     - Base, mW
     - Revision, mW
     - Base, nJ a block
     - Revision, nJ a block
   * - macros, the specification's figure
     - 57.000
     - 57.000
     - 124.4
     - 124.4
   * - macros, the kit model's clock pin
     - 29.590
     - 10.984
     - 64.6
     - 24.0
   * - macros, other pins and read-data nets
     - 0.276
     - 0.278
     - 0.6
     - 0.6
   * - macros, leakage
     - 1.418
     - 1.418
     - 3.1
     - 3.1
   * - clock buffers and inverters
     - 2.009
     - 1.996
     - 4.4
     - 4.4
   * - clock gates
     - 0.017
     - 0.030
     - 0.0
     - 0.1
   * - register clock pins
     - 2.646
     - 2.645
     - 5.8
     - 5.8
   * - registers, the rest
     - 1.550
     - 1.562
     - 3.4
     - 3.4
   * - combinational logic
     - 4.366
     - 4.462
     - 9.5
     - 9.7
   * - hold buffers
     - 0.093
     - 0.130
     - 0.2
     - 0.3
   * - port buffers
     - 0.400
     - 0.586
     - 0.9
     - 1.3
   * - other repair buffers
     - 2.569
     - 2.442
     - 5.6
     - 5.3
   * - spare, tap, filler and decap cells
     - 0.001
     - 0.001
     - 0.0
     - 0.0
   * - total
     - 101.934
     - 83.533
     - 222.5
     - 182.3

Of the cells' power outside the macros, the array takes 4.9 mW in its registers and logic, the pass-through bus 0.8 mW and every other unit under 0.1 mW, with the repair and port buffers (3.0 mW) and the clock (4.7 mW) on top.
Leakage is 1.437 mW, of which the macro model's is 1.418 mW.
The revision's column comes from the sign-off of its trial layout (run record lp-1), which the signed-off layout repeats to the byte.

The specification's macro figure is charged to each instance whatever its activity, 6 mW for each 256x64 macro and 3 mW for each 128x64 macro, so no design change moves its 57 mW.
The kit's macro model charges its clock pin 1.345 pJ on every edge, with chip enable or without, which is 2.69 mW a macro at 1.0 GHz and 29.6 mW for the eleven.
Gating the macro clock in this model stands for the enable gating inside a compiled SRAM, which spends little in a cycle without chip enable.

.. list-table:: Chip-enable duty of the macros on the workload (240 blocks, 523,881 cycles), from the base's sign-off activity
   :header-rows: 1

   * - Macros
     - Cycles with chip enable
     - Of them writes
     - Share of the cycles
   * - ``u_tw0`` to ``u_tw3``
     - 1,106 a block
     - 34 a block
     - 50.7%
   * - ``u_dw0`` to ``u_dw3``
     - 1,106 a block
     - 18 a block
     - 50.7%
   * - ``u_cb0``, ``u_cb1``
     - 32 a block
     - 16 a block
     - 1.5%
   * - ``u_nl``
     - 2 a block
     - 1 a block
     - 0.1%

Each window row is read only during its own search (``tw_read`` and ``dw_read`` in ``u_ctrl``), and the two searches take turns, so each window macro is already accessed only when its data is used, and the array reads one of the two rows in nearly every cycle.
The current-block macros are read in the 16 cycles of the first seed group and written once a row, and the neighbor line is written and read once a block.

Of the 44 register clock gates, only the array's accumulator gate is open most of the time (98.9% of the cycles, 160 registers).
The 16 current-block rows, the loader's slots, the controller's block and fetch registers, the result queue and the macros' write data registers are clocked in under 2% of the cycles.
2,297 registers sit on no gate and take 3.82 mW with their clock pins: 1,047 in the array (2.03 mW), the 578 pass-through registers (0.99 mW), 294 in the controller (0.34 mW), 252 in the cost unit (0.31 mW) and 126 elsewhere (0.15 mW).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro gets an ASAP7 integrated clock gate, through the design's ``tme_clock_gate`` wrapper, enabled by the registered chip enable that already drives the macro's ``ce_in``.
The chip-enable register takes ``rd_en | wr_en`` at one edge, and the macro reads or writes at the next one with ``ce_in`` high.
The gate's latch is open while the clock is low, so it holds the same register's output for the next edge, and the macro sees exactly the edges at which it is accessed.
The enable path runs from the chip-enable register, which placement puts 0.6 to 28 um from its gate, through the buffers that it shares with ``ce_in``, and keeps at least 501 ps of setup at SS.
The test enable is ``scan_en``, as on every other gate, so the macros are clocked as in the base during shift, and in a capture cycle the gate follows the scanned-in chip enable, which is what ``ce_in`` sees in the same cycle.
The synchronous reset clears the chip-enable registers, so every macro gate is closed from the third core edge of a reset until the first access after it.
At power-up, before the reset reaches them, the chip-enable registers are unknown and the macros take their first edges with an unknown enable, as in the base.

A macro edge without chip enable neither reads nor writes, and in the project's macro model the read data then goes unknown.
With the gate the edge does not happen, and the read data keeps its last word.
The function at the ports stays the base's because no read data is used unless a read was issued in the cycle before (section Memories and window reuse), and a read or a write in the cycle after an idle one sees an edge with ``ce_in`` high, as in the base.
The identity is shown by simulation over the bench's twelve tests, not proved, since the equivalence check compares the revision's netlist with its own RTL.
Three of the project's checks cover it:

- the clock-activity check counts every macro's clock pulses against its chip-enable cycles over the workload, on the RTL and on the routed netlist, and fails on a pulse without an access or an access without a pulse, with bad copies whose gates have the enable held high, held low or one cycle late or the test enable held high (``make lp-clock-activity``, ``make lp-clock-activity-netlist``);
- the port-trace check runs all twelve bench tests on the base's and the revision's RTL and compares every output in every cycle, with a bad copy that takes a macro's read data one cycle late, where the base shows unknown data and the revision a held word (``make lp-port-trace``);
- the review's tests run the memory wrappers against the macro model through accesses after idle gaps, reset and scan, and the twelve bench tests on the base with a random word in place of unknown read data, which an ``if`` could not hide (``make lp-review-tests``).

Sign-off's mutant draw over the revision's RTL touched no line of the macro gates, so the clock-activity check's bad copies stand as the gates' mutants: the enable held high, held low or one cycle late, and the test enable held high.
Of these the bench catches only the enable held low and the late enable, and the check catches all four.

Each gate is fixed in the row beside its macro's clock pin before placement (``flow/lp/macro_gates.tcl``), less than 2 um from the pin.
The macro's clock pin takes 25 fF, so the tree builder puts a buffer between the gate and the pin, as it put one before the pin in the base.

Expected saving, from the clock pin's energy and the chip-enable duties: 10.6 mW on the eight window macros, which are idle in 49.3% of the cycles, 5.3 mW on the two current-block macros and 2.7 mW on the neighbor line, 18.6 mW in all, for 11 gates (2.9 um2).
The cost is the 11 gates and the tree's buffers behind them, and no path of note: the enable paths keep at least 501 ps of setup at SS and the macros' read paths 479 ps at global route, and hold changes as the next section gives.

Macro clock arrival and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances a branch behind a gate against the rest of the tree, counting the gate's own delay.
In the base the macros' clock pins were leaves at the registers' level.
Behind a gate, the macro's branch runs from a leaf of the register tree through the gate (35 ps at SS) and its buffer into the 25 fF pin (47 ps), and the builder balances it by making the registers' branches one or two small cells deeper.
The tree's insertion delay at SS rises by about 43 ps, and its wire by 1%.

.. list-table:: ``core_clk`` arrival (ps) from the clock reports of the base's and the revision's final layouts
   :header-rows: 1

   * - Clock pins
     - Base, SS
     - Revision, SS
     - Base, FF
     - Revision, FF
   * - 5,559 registers
     - 282.0 to 300.8, mean 289.5
     - 323.3 to 345.0, mean 332.5
     - 146.6 to 164.8, mean 155.4
     - 167.0 to 185.5, mean 175.2
   * - 11 macros
     - 285.2 to 300.3, mean 295.5
     - 323.8 to 338.2, mean 327.9
     - 153.5 to 161.4, mean 157.1
     - 167.8 to 175.9, mean 171.1

Two other ways were built and judged on the routed design (run record lp-1):

- a leaf buffer behind each macro gate before the tree was built, as the base adds one behind small register gates afterwards, kept the tree at the base's depth but left the macros 0.3 to 10.9 ps after their launching registers at FF, and the macro-input hold buffers rose to 1,804, with 37 ps of register skew at SS;
- the macros' clock pins set 25 ps early and built as skew made the tree about 120 ps longer at SS.

With the balanced branch each macro's clock at FF arrives 6.8 ps before to 2.2 ps after the mean of its launching registers (mean 3.3 ps before), against 0.3 to 9.3 ps after them in the base, by the hold reports of the two layouts.
The macro-input hold class falls from 1,573 buffers to 1,422, but the total rises from 2,386 to 2,446: the ``pix_data`` captures take 594 against 447, since the ports' derate gap grows with the tree's insertion delay (section The compact derivative, Hold repair), and the scan links 132 against 71.
The tree itself draws 1.996 mW against the base's 2.009 mW on the workload, because the macro branches now switch only on access while the registers' branches grew.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Further register gating was considered by unit and phase and left out, because the workload leaves it little to save.

- The array reads a window row in nearly every cycle and its accumulator gate is open 98.9% of the time, so its 1,047 ungated pipeline registers are idle in about 1% of the cycles. Gating them by the pipeline's valid bits would save about 0.02 mW, and loads of the current block run beside the searches, not between them.
- The loader's slots and configuration are gated already and are clocked in under 0.1% of the cycles.
- The cost unit's 252 ungated registers and the controller's 294 take 0.65 mW with their clock pins. Gating them by phase would save at most part of that, about 0.3 mW, for new enables in the two units whose function the bench checks most closely.
- The result port's queue is gated already, and its 4 ungated registers take 0.005 mW.
- The pass-through stages take data in every ``fab_clk`` cycle, and the ports must show the base's values in every cycle, so they stay clocked.

None of these reaches 1 mW, against 18.6 mW from the macro gates.

Operand isolation
~~~~~~~~~~~~~~~~~

The lanes' inputs come from the bank select and word rotate, which take the read data of the row being searched.
In the base an idle window macro puts unknown data on its read port, and in silicon it holds its last word or not, depending on the memory.
With the gate an idle macro holds its word, so the unselected row's read data stays still, which is the isolation that a separate enable on the select would give.
The array's own logic works in nearly every cycle, so isolating its operands while idle would save about 1% of its 3.9 mW of logic, and it was left out.

Hold buffers
~~~~~~~~~~~~

The base's 2,386 hold buffers take 0.093 mW on the workload, 0.1% of the power, and 0.070 mW of that is the 227 on the fabric bus's inputs, which change in every ``fab_clk`` cycle.
They cost area (204 um2) and routing rather than power.
The cause of the largest class, the macros' flat 50 ps hold time against a register's clock-to-output of about 39 ps at FF, is addressed by the arrival of the macro clock (section above), and the port classes keep the cause given in the section on the compact derivative.

Leakage
~~~~~~~

Leakage at TT is 1.437 mW, of which 1.418 mW is the kit's macro model (0.129 mW for each macro) and 0.019 mW the cells'.
The macro model's leakage follows no design choice, and the cells' is too small to be worth a threshold swap, so leakage is left as it is.

Layout
~~~~~~

The revision takes the base's floorplan, grid and spare-pool rule, whose dense grid follows where the control registers land and gives 53 clusters here against the base's 50, and copies the released pins from the base's pin table (``flow/pins_released.tsv``), as the 1.2 GHz grade does.
Its sign-off holds the ports, pin shapes, pin order and outline to the base's final layout.
It takes the later revisions' repair: hold and setup margins of 10 and 20 ps, no hold repair at global route, and a repair of the routed design with extracted wires that sets aside the flow's barred cells (``flow/lp/config.mk``).

The 256x32 window derivative
----------------------------

``triangle_me_w32`` is the 1.0 GHz block for a chip whose memory set has no 256x64 instance.
Both windows are held in the kit's fakeram7_256x32 macros (8.36 x 42 um), eight to a window, so the block has 19 macros.
It is a drop-in replacement for the released block: the same function cycle for cycle, ports, pin places and order, outline, constraints and 1.0 GHz targets, and at most the released block's 101.9 mW on the workload.
It carries the low-power revision's macro clock gates, because sixteen ungated window clock pins would cost about 43 mW in the kit's model.
It is built from the same RTL with the defines ``TME_LOW_POWER`` and ``TME_W32`` (``design_w32.json``), which the six released revisions do not set, so their netlists stay byte for byte.

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Holds
   * - fakeram7_256x32
     - 8
     - ``u_tw0`` to ``u_tw7``
     - temporal window, 128 x 64 pixels
   * - fakeram7_256x32
     - 8
     - ``u_dw0`` to ``u_dw7``
     - disparity window, 256 x 32 pixels
   * - fakeram7_128x64
     - 3
     - ``u_cb0``, ``u_cb1``, ``u_nl``
     - current blocks and neighbor line, as in the base

Window maps
~~~~~~~~~~~

A window word now holds 4 pixels of one row, pixel 0 in bits 7 to 0.
Word column j of a row is stored in macro j mod 8 of its window, at macro column j div 8, and the macro address is the row and column as in the base (64 rows of 4 columns in the temporal window, 32 rows of 8 columns in the disparity window, 256 words a macro).
The base's 8-pixel word column w lies in its macro w mod 4, so the new map splits each base macro k into macros 2k (pixels 0 to 3) and 2k + 1 (pixels 4 to 7) at the same column.
Both macros of a pair take the base's column address and write enable, and the 256-bit read data of a window keeps the base's order.
Each macro keeps a wrapper of its own, with its chip-enable, write-enable, column and write-data registers, its write-data gate and its macro gate, so the derivative has 16 more clock gates (71) and 44 more registers than the low-power revision.

A read at pixel column p serves the ten candidates of a group, whose 25 reference pixels start at p.
It reads the eight words from word column 2 x (p div 8), one from each macro, so it starts on an 8-pixel boundary as in the base.
With r = (p div 8) mod 4 and c = p div 32, macro m reads column c + 1 if r > m div 2, else column c.
Word i of the 32-pixel span (i = 0 to 7) comes from macro (2r + i) mod 8, which is the base's word rotate in steps of two macros, and the pixel shift s = p mod 8 then picks pixels s to s + 24.
Those lie in span words 0 to 6 when s is below 4 and in words 1 to 7 otherwise, so every read needs exactly seven macros.
The eighth, macro (2r + 7) mod 8 for s below 4 and macro 2r mod 8 otherwise, is left without chip enable, by a one-hot skip mask that the controller registers with the read columns.

A reload beat of 16 pixels at base word column w writes words 2w to 2w + 3, which lie in the four macros 2 (w mod 4), 2 (w mod 4) + 1, 2 ((w + 1) mod 4) and 2 ((w + 1) mod 4) + 1, at their column of the base.
Macro 2k + h takes pixel bits 32h to 32h + 31 of the beat's low half when it holds word w and of its high half when it holds word w + 1.
The loader is unchanged.

.. list-table:: Macros touched in one cycle
   :header-rows: 1

   * - Access
     - Base, 256x64
     - Derivative, 256x32
   * - read of a window row
     - all 4 macros of the window
     - 7 of the 8 macros of the window
   * - reload beat
     - 2 macros of the window
     - 4 macros of the window
   * - current block, neighbor line
     - as in the base
     - as in the base

A window is written only while the array reads the other window or is idle, so reads and reload writes still never meet on a macro (section Memories and window reuse).
No read data is used unless a read was issued in the cycle before, and the skipped macro's word is one that the pixel shift never selects.

Read path
~~~~~~~~~

The read path keeps the base's depth.
Each macro's 32 read wires feed the same bank select and four-way rotate, now one half of a 64-bit pair each, and the pixel shift stays eight-way.
The macro access is the base's, since the two models have the same timing tables, and the macros stand in the base's row over the same 176 um, so the wire to the array is as long.
The skip mask adds a register and an AND gate in front of each wrapper's chip-enable and column registers, on the enable path only.
In the low-power revision the macro read class kept +479.5 ps of setup at SS at global route (run record lp-1), and the derivative is expected within a few picoseconds of it.

Floorplan
~~~~~~~~~

The outline, the window row's height and place (y = 49.68 to 91.68 um), the current-block and neighbor-line macros, the bank address registers, the pass-through stages and the late-change reserve are the base's.
Only the window row changes.
Sixteen macros take 16 x 8.36 = 133.76 um of the core's 176.364 um, which leaves 42.60 um for channels.
Each macro's 75 signal pins lie along one 42 um edge, so the sixteen pin fronts need eight channels, one for each facing pair.
At 5.292 um, the site multiple that fits, the channels take 42.336 um, and the remaining 0.268 um stands between the two banks.
Pair k is made of macros 2k and 2k + 1, the two halves of the base's macro k, so each channel holds one base macro's wrapper registers and one read and write bus.

.. list-table:: Window macros, die coordinates in um
   :header-rows: 1

   * - Macros
     - x of the lower left corner
     - Orientation, pins
   * - ``u_tw0``, ``u_tw2``, ``u_tw4``, ``u_tw6``
     - 1.080, 23.092, 45.104, 67.116
     - mirrored, pins east
   * - ``u_tw1``, ``u_tw3``, ``u_tw5``, ``u_tw7``
     - 14.732, 36.744, 58.756, 80.768
     - unmirrored, pins west
   * - ``u_dw0``, ``u_dw2``, ``u_dw4``, ``u_dw6``
     - 89.396, 111.408, 133.420, 155.432
     - mirrored, pins east
   * - ``u_dw1``, ``u_dw3``, ``u_dw5``, ``u_dw7``
     - 103.048, 125.060, 147.072, 169.084
     - unmirrored, pins west

All sixteen stand at y = 49.68 um.
Macros 2k + 1 and 2k + 2 abut back to back, as the base's pairs did.

The macros keep the base's 1.08 um placement halo on every side, and the rows are cut back to the site grid, so each channel has 3.078 um (57 sites) of rows, 129.3 um2 each and 1,034 um2 for the eight.
The base's four 8 um channels and 10.6 um centre gap held 1,335 um2 of rows.
Each channel must hold its pair's chip-enable, write-enable, column and write-data registers (about 70 scan flops, 25 um2), the pair's four clock gates and the hold buffers of 84 macro inputs, about 13 um2 at two buffers each, which is about 30% of its rows.

.. list-table:: Wires at the tightest places, against the tracks there
   :header-rows: 1

   * - Place
     - Wires
     - Tracks
   * - a channel, 5.292 um wide, vertical
     - 150 signal pins; 146 nets (temporal pairs) and 148 (disparity pairs) cross a pair's boundary in the synthesized netlist: 64 read wires, 64 write-data wires from a multiplexer that synthesis shares with the other window's pair, as in the base, 5 or 6 row bits, about 10 enables and columns, the clock and ``scan_en``
     - about 283: 123 to 131 of 147 on M3 between the rail stacks, 86 to 89 of 110 on M5 between the straps, 65 to 68 of 82 on M7 between the M5 to M8 stacks
   * - a macro pin front on M4, 42 um
     - 75 signal pins, 0.528 um apart
     - 875 M4 tracks
   * - M6 across the row, 42 um tall
     - the 288-bit pass-through bus on every second track over 36.7 um, and the channels' escapes over the macros
     - 656 tracks, 288 taken by the bus
   * - vertical layers over one macro, 8.36 um
     - the current-block rows and the controller's wires between the bands, which crossed the base's centre gap
     - 174 on M5 less three strap pairs (about 140) and 130 on M7

The pins' wires leave a channel through its mouths on the vertical layers or over the macros on M6.
The read buses leave the eight channels southward and converge on the array below the middle of the row, as the base's four did.
The write beat comes from the pixel pins in the middle of the north edge and runs along the north band to all eight channels, up to 88 um each way, as in the base.
The base's 10.6 um centre gap is gone, so the 128 current-block row wires and the controller's address wires to the north band cross the row on M5 and M7 over the macros, whose obstructions cover M1 to M4 only.
The pass-through bus keeps its released pins and crosses the row on M6 as in the base, about 178 um without repeaters.

The power grid is the base's script unchanged.
Its M5 straps stand every 2.7 um across the whole core, so each 8.36 um macro is crossed by three or four strap pairs, and the macro grid connects them to the macro's 56 VDD and 56 VSS stripes on M4.
The specification gives figures for the 256x64 and 128x64 macros only, so the derivative charges each 256x32 macro 3 mW, the 256x64's 6 mW by bits, which the derivative's limits lock.
The kit's model of the 256x32 has the 256x64's clock-pin energy and leakage, so a pair draws 2 x (3 + 2.69 x 0.445 + 0.129) = 8.65 mW over 16.72 um of row, against 6 + 2.69 x 0.507 + 0.129 = 7.49 mW for a window macro of the low-power revision, 15% more.
Scaling that revision's worst drop (4.43 mV, 0.63%) by the row's current gives about 5.1 mV (0.73%), against the limit of 3%.

Each of the 19 macro clock gates is fixed in the row beside its macro's clock pin, which sits 41.42 um up the macro's pin edge, so the two gates of a pair stand in the top rows of their channel.
The spare pool keeps the base's rule, and a cluster of 2.7 x 1.08 um fits a channel's rows.
Tap cells follow the kit's rule in every row segment, those of the channels included, and the 0.268 um between the banks holds no row.

Expected power
~~~~~~~~~~~~~~

The kit's model charges 2.69 mW for each macro clocked on every cycle (section The low-power revision, Where the power goes).
On the workload a window macro of the low-power revision is clocked 1,106 times a block.
A 256x32 macro is clocked for 7 of every 8 reads of its window and for every beat that writes its base macro, 972 times a block in the temporal window and 970 in the disparity window, 44.5% of the 2,182.8 cycles of a block.

.. list-table:: Expected workload power at TT, from the low-power revision's breakdown
   :header-rows: 1

   * - Class
     - Low-power revision, mW
     - Derivative, expected, mW
   * - macros, the specification's figure
     - 57.000
     - 57.000 (16 x 3 + 3 x 3)
   * - macros, the kit model's clock pin
     - 10.984
     - 19.21 (16 window macros at 44.5%)
   * - macros, leakage
     - 1.418
     - 2.449 (19 x 0.129)
   * - cells, clock tree and repair
     - 14.131
     - about 14.4, with 16 more gates and 44 more registers
   * - total
     - 83.533
     - about 93.1, against the goal of 101.9

Without the skip mask the window clock pins would take 21.8 mW and the total about 95.7 mW.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

A window macro now has 42 clocked inputs (8 address, 32 write data, chip and write enable) against 74, so the sixteen have 672 against the base's 592, and with the current-block and neighbor-line macros the macro inputs rise by about 10%.
Their hold is the kit's flat 50 ps against a register's clock-to-output of about 39 ps at FF, as in the base, and each macro's clock runs through its gate and a buffer that the tree builder balances against the registers' leaves.
The low-power revision's macro-input class was 1,422 buffers, so the derivative's is expected near 1,570, with the same margins and repair.

Checks
~~~~~~

The locked testbench passes on the derivative's RTL with its coverage, and sign-off's mutant draw caught 29 of 30, its survivor (a wrapper's chip enable held at 1 in reset) being killed by the wrapper tests.
The project's own checks compare the derivative with the base and the model:

- the port trace compares every output with the base's RTL in every cycle of the twelve bench tests, with the models' unknown read data and with random words in its place, and rejects a rotate off by one word, a skip of a used word and a write of the wrong half of the beat (``make w32-port-trace``);
- the clock-activity check counts each of the 19 macros' pulses against the accesses that the read map needs, not against its own chip enable, so a skip mask stuck at zero fails, on the RTL and on the routed netlist (``make w32-clock-activity``, ``make w32-clock-activity-netlist``);
- the wrapper tests run two banks against the 256x32 model, and the window writes of the workload are checked at the macro pins, once as the loader makes them and once with every beat at an even base word column, because the loader starts every beat at an odd one and never writes half of each pair's beat multiplexer (``make w32-review-tests``);
- 33 mutants of the derivative's own lines each run through the cheapest check that kills it, and 32 are killed (``make w32-mutants``). The survivor writes macro 3 of the disparity window at pair 0's column, which equals pair 1's column in every beat that writes pair 1, so no test can tell it apart.

The placed netlist is proved equivalent to the derivative's RTL (``make w32-equiv``).

Layout
~~~~~~

The trial on this floorplan met every class of path at placement and global route, and global route ended without overflow (run record w32-1).
The signed-off layout (run record w32-2) has the figures below, against the low-power revision's.

.. list-table:: The derivative's layout, from its sign-off run
   :header-rows: 1

   * - Figure
     - Low-power revision
     - Derivative
   * - workload power at TT, of it the window macros' clock pins
     - 83.533 mW, 10.9 mW
     - 92.661 mW, 19.1 mW
   * - setup at SS, hold at FF
     - +42.6 ps, +11.5 ps
     - +34.3 ps, +10.7 ps
   * - hold buffers, of them at the macro inputs
     - 2,446, 1,422
     - 2,526, 1,326
   * - ``core_clk`` register latency at SS (mean), skew
     - 332.5 ps, 21.7 ps
     - 321.4 ps, 22.5 ps
   * - static drop, worst rail
     - 0.63%
     - 0.60%
   * - placed cells, final utilization
     - 32,847, 57.0%
     - 33,599, 57.2%

The channels were filled to 13 to 56% of their rows after placement, the four nearest the middle the fullest (44 to 56%), where the read buses leave toward the array.
Without a gap between the banks the clock tree's trunk drops through a channel of the disparity bank.


Area recovery
-------------

From release 1.6 the base is laid out again from the same netlist, outline, pins and macro places, with a shorter clock tree, a clock branch of the macros' own, the later revisions' hold repair and a recovery stage that sizes cells down where setup allows.
Floorplan and placement are the released ones, and the new layout starts from the released placed database, which the flow rebuilds to the byte.
The settings are in ``flow/base/config.mk``, and the scripts of the tree, the branch and the recovery in ``flow/base/``.
The other revisions keep their layouts and take these changes at their next rebuild.

The released layout spent its area as follows (run record signoff-5, by the classes of ``scripts/area_classes.py``):

- 2,386 hold buffers (204 um2), of which 1,573 at macro inputs, because the macros are clocked with their launching registers against a flat 50 ps hold time;
- 589 clock buffers (106 um2) in an RVT tree with 282 to 301 ps of insertion at SS, eight levels deep;
- 4,980 um2 of cells in all, of them 2,266 um2 of logic and the repair's buffers and inverters, with a setup slack of +27.6 ps at SS, so many of these cells are larger than the period needs.

The macros' clock branch
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-macro path meets hold at FF when

   0.95 L\ :sub:`r` + 0.95 t\ :sub:`cq` + d  >=  1.05 L\ :sub:`m` + t\ :sub:`h` + u + m

where L\ :sub:`r` and L\ :sub:`m` are the launching register's and the macro's clock arrival, t\ :sub:`cq` = 39 ps is a register's clock-to-output at FF, d the data path's own delay, t\ :sub:`h` = 50 ps the macro's hold time, u = 10 ps the hold uncertainty and m = 8 ps the repair's hold margin.
The 5% derates apply to the clock paths that the two do not share, which is nearly all of them once the branch leaves the tree near its root.
With the macro clocked S ahead of its registers, L\ :sub:`m` = L\ :sub:`r` - S, this becomes

   1.05 S  >=  t\ :sub:`h` + u + m - 0.95 t\ :sub:`cq` + 0.10 L\ :sub:`r` - d  =  31 + 0.10 L\ :sub:`r` - d

With the shorter tree's 135 ps at FF (next section), a register placed at the pin (d = 0) needs S = 42 ps, and the channel registers, whose paths have 10 to 25 ps of wire and buffering, need 20 to 32 ps.
The hold check takes each launching register's own arrival, so the branch aims at S = 42 ps at FF ahead of each macro's earliest launching register, which leaves no macro input in need of a hold buffer even where a register sits at the pin.

Each macro's clock pin is taken off the clock net before the tree is built (``flow/base/cts_prepare.tcl``), so that the tree builder balances the registers alone.
After the tree, each pin gets two buffers of its own in SLVT, fed from the ungated tree net whose arrival puts the pin nearest the aim (``flow/base/macro_branch.tcl``).
A BUFx12f stands at the tap and drives the wire, up to about 120 um, so that the tap net gains one input pin and no wire, and the registers keep the skew that the tree builder balanced, though the eleven input pins on the die-middle and root nets delay every register by 10 to 12 ps (section Register skew of the shorter tree).
A BUFx4f beside the pin drives its 25 fF, since with that load at the far end of the wire even the tree's root left macros up to 43 ps late of their aim.
The script finds the macros, their clock pins and their launching registers by query: the registers are the start points of the fan-in of the macro's other inputs, and the taps are the nets of the tree's buffers that no clock gate drives.
It tries the net of the nearest arrival, the nearer of two alike, measures the pin's arrival at FF with the placed wires, and moves to an earlier or later net by the error, in up to eight steps, taking a net that lands late of the aim only where none lands within 4 ps early.
A second pass aims every macro again once all eleven buffers hang on the tree.
The tree's levels at FF lie 20 to 30 ps apart, so a macro can land up to about 25 ps early of its aim, which costs only setup, and the branch is a tap and two buffers deep, two to four levels above the registers' leaves.

The branch's lead grows with the corner, because its cells are a smaller share of its delay than the registers' path has.
At SS the macros lead their registers by about 1.6 times the lead at FF, 50 to 90 ps.
That comes off register-to-macro setup at SS: the channel registers' address, write data and enables against the macro's 50 ps setup time had 478.7 ps of slack at 1.0 GHz in release 1.5 (``u_tw1.write_data[9]``), so the class keeps about 400 ps.
The macro read paths gain the same lead, since the macro's 218 ps access (240 ps derated) starts earlier, and macro-to-register hold at FF keeps about 0.95 L\ :sub:`m` + 196 - 1.05 L\ :sub:`r` - 20, over 100 ps at the largest lead.

The tree and the branch are built in the ``func`` constraints.
In ``shift`` the macros take no part in the chains, and every chain link runs register to register, so the branch changes no shift path.

A shorter ``core_clk`` tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released tree used RVT buffers, the first threshold of the flow's list, and reached the die's far corners from the north-edge pin in eight levels, 282 to 301 ps at SS and 147 to 165 ps at FF.
The tree is built from SLVT buffers (BUFx4 to BUFx24), with a BUFx24 root, under the same skew bound of 30 ps; since the neighbor store's clear the base's list stops at BUFx12f (section The neighbor store's clear, below).
Built on the released placement with the macros taken off, RVT, LVT and SLVT lists gave these trees at the tree builder's estimate:

.. list-table:: ``core_clk`` trees on the released placement, before repair, from the tree builder's report
   :header-rows: 1

   * - Buffers
     - Insertion at SS
     - Registers at FF, mean
     - Levels
     - Buffers, area
   * - RVT (released)
     - 309 to 323 ps
     - 165 ps
     - 9
     - 582, 108 um2
   * - LVT
     - 235 to 250 ps
     - 137 ps
     - 7
     - 411, 75 um2
   * - SLVT
     - 196 to 216 ps
     - 126 ps
     - 7
     - 346, 65 um2

The SLVT tree's root sits at the ``core_clk`` pin and drives a BUFx16f at the die's middle, which fans out to five buffers, one for each quarter of the die and one for the south-east corner where the neighbor line and the result port are.
The 44 clock gates sit on these nets or one level below, the array's 16 row gates and the accumulate and result gates the highest, and the leaf buffers behind them drive the registers.
The tree's 346 buffers are about 1.2% of the cells, so the SLVT share grows by that much, and they leak about 16 uW at TT, against 0.25 uW for the RVT tree, a negligible share of the 1.44 mW of leakage.
After the branch, the small gates' leaf buffers and repair, the registers are expected at about 205 to 230 ps at SS and 128 to 145 ps at FF.

The ports' minimum input delay counts from the reference register's early arrival, and the hold check takes the capture's late arrival, so the derates give each capture a gap of about 0.1 L at FF.
The hold reports of the routed layouts give 21.3 ps for ``pix_data`` in release 1.5 (143.8 ps early at the reference, 165.1 ps late at the captures) and 17.3 ps for ``fab_in_data``.
The shorter tree takes off only about 0.1 of its own saving, 2 ps at FF, so the gap stays near 20 ps and the port classes of hold buffers stay near the released ones.
The ``fab_clk`` tree is built from the same buffers, four levels from its west-edge pin, and reaches both pass-through stages at about 138 ps at SS and 95 ps at FF, against 216 and 120 ps, so its gap falls from 17.3 to about 15 ps.
The pass-through stages keep one register each on every bit, with the first stage's hold set by the port and the second's by the first, so both stay on the fabric tree's leaves with no offset.

The port captures
~~~~~~~~~~~~~~~~~

The base takes the 1.2 GHz grade's repair rule (section The 1.2 GHz grade, Port paths and hold): hold and setup margins for every repair, with a repair of the routed design on extracted wires to the same margins, and no hold repair at global route (section The compact derivative, Hold repair).
The setup margin is 20 ps, about 2% of the period: a hold buffer goes only where its path keeps that much setup at SS, so ``pix_data[2]`` into ``u_loader.state[2]``, which had +27.9 ps and three hold buffers in the released layout, gets none unless its setup stays above 20 ps with it.
The hold margin is 8 ps: the goal is a final hold at FF no worse than the released +7.3 ps, and the later revisions' drift from the routed repair to sign-off was under 1 ps.

A ``pix_data`` capture with no logic ahead of it needs the 19 ps gap, its hold time of about 10 ps, the 10 ps uncertainty and the 8 ps margin, about 47 ps from the pin, and its input buffer and wire give about 18 ps, so the direct captures keep one or two hold buffers each.
That class is set by the ports' minimum delay of 0 and is expected near the released 450.

A recovery stage
~~~~~~~~~~~~~~~~

After the tree and its repair, a stage of its own sizes cells down (``flow/base/recover.tcl``, database ``4_2_recover.odb``).
It takes the logic and the repair's buffers and inverters, largest saving first, and replaces each by the smallest cell of the same function and threshold that keeps, on every path through it, setup slack of at least 20 ps at SS, a slew of at most 90 ps at its driver and loads, and its hold slack at the margin or its earlier value if that was less.
The 20 ps are the repair's setup margin, with nothing added for the change to global-routed wires: in the trial global route raised the worst setup from the stage's +24.2 to +32.9 ps, and where it lowers a path, the setup repair at global route and the routed repair bring it back to the margin.
``scan_en`` is left free in the stage, as in the tree's repair, so that its buffer tree carries a transition and keeps its sizes.
The tree's stage repairs slew and load once the chains are ordered and before its hold repair, so that the hold repair and the recovery time the slews that routing will see, and what the repair of the limits adds after the recovery is the recovery's own cost.
The slew bound keeps the stage clear of the limit of 150 ps with room for routing, so that the repair of slew and load that follows it adds little back.
The tree, the branch, the clock gates, the registers, the hold buffers, the port buffers, the ties and the spare pool are left out, so the spare pool's cells and reach are unchanged.
The stage uses the router's own sizing and timing commands, and its log gives the cells sized down and the area before and after the repair of the limits.

With the tree's repair to 20 ps, about 4,500 cells have a smaller size, whose largest possible saving is about 137 um2.
In the trial, at a setup margin of 25 ps, a slew bound of 60 ps left about 27 um2 of it, 90 ps about 80 um2, and no bound 127 um2, of which the repair of the limits then took back 68.

Expected figures
~~~~~~~~~~~~~~~~

The expectation below puts the parts above together: the tree and the branch as the tree builder and the branch script gave them on the released placement, the hold classes that the later revisions' repair left at their port captures, and the recovery's saving at the tree stage.
The measured figures are in run record recovery-1 (trial) and recovery-2 (sign-off).

.. list-table:: Cell area by class (um2), released and expected, as ``scripts/area_classes.py`` counts it
   :header-rows: 1

   * - Class
     - Release 1.5
     - Expected
   * - registers (scan flops and synchronizers)
     - 2,238.1
     - 2,238.1
   * - clock gates
     - 11.5
     - 11.5
   * - combinational logic
     - 1,815.2
     - 1,800
   * - repair buffers and inverters
     - 450.7
     - 395
   * - port buffers
     - 60.4
     - 60
   * - hold buffers
     - 204.4
     - 65
   * - clock tree buffers
     - 105.7
     - 67
   * - spare pool
     - 94.0
     - 94.0
   * - total, sign-off's ``cell_area_um2`` (taps, decaps and fill left out)
     - 4,980.2
     - about 4,730

.. list-table:: Hold buffers by endpoint class, released and expected
   :header-rows: 1

   * - Class
     - Release 1.5
     - Expected
   * - macro inputs
     - 1,573
     - under 50
   * - ``pix_data`` captures
     - 447
     - about 450
   * - ``fab_in_data`` captures
     - 227
     - about 225
   * - ``res_ready`` and ``pix_valid`` captures
     - 18
     - about 10
   * - scan links
     - 71
     - about 70
   * - register to register
     - 50
     - about 40
   * - total
     - 2,386
     - about 850

The macro inputs keep a few buffers where a launching register sits at the pin, or where a macro lands late of its aim by the tree's level steps.

.. list-table:: Workload power at TT by class (mW), released (section The low-power revision, Where the power goes) and expected
   :header-rows: 1

   * - Class
     - Release 1.5
     - Expected
   * - macros (specification, clock pin, other pins, leakage)
     - 88.284
     - 88.28
   * - clock buffers and inverters
     - 2.009
     - 1.8
   * - clock gates and register clock pins
     - 2.663
     - 2.66
   * - registers, the rest
     - 1.550
     - 1.55
   * - combinational logic
     - 4.366
     - 4.3
   * - hold buffers
     - 0.093
     - 0.03
   * - port and other repair buffers
     - 2.969
     - 2.8
   * - total
     - 101.934
     - about 101.4

The clock tree's share falls with its 40% fewer buffers and its shorter wires, the logic's and the repair buffers' with their smaller sizes, and the macros' share follows no layout choice.
The static drop follows the cells' current, which falls slightly, and the tree's buffers are spread as before, so it stays near the released figures: 0.95% in sign-off, with its supply points, and 3.49 mV (0.50%) on VDD in the flow's own analysis, which feeds the whole top grid.

Setup at SS is expected a few picoseconds above the repair's margin of 20 ps, and hold at FF at the margin of 8 ps or a little above, against the released +27.6 and +7.3 ps.

Measured
~~~~~~~~

The trial (run record recovery-1) took four attempts, the fourth with the review's fixes (design review, section Area recovery), and its layout was signed off with both late changes (run record recovery-2).

.. list-table:: Expected and measured, the base's sign-off and reports
   :header-rows: 1

   * - Figure
     - Expected
     - Measured
   * - cell area
     - about 4,730 um2
     - 4,717.7 um2 (goal at most 4,750)
   * - hold buffers, at macro inputs
     - about 850, under 50
     - 720, none (goals at most 1,200 and 300)
   * - ``core_clk`` registers at SS and FF, mean
     - about 205 to 230 and 128 to 145 ps
     - 207.1 and 130.8 ps
   * - macros ahead of their launching registers at FF
     - about 40 ps
     - 37.5 to 55.1 ps
   * - setup at SS, hold at FF
     - a few ps above 20 ps, about 8 ps
     - +37.1 ps, +10.6 ps
   * - workload power at TT
     - about 101.4 mW
     - 101.581 mW
   * - static drop, worst rail
     - about 0.95%
     - 0.95%

The recovery sized 3,216 cells down and saved 69.7 um2 at the tree stage, with nothing added back, and the final layout keeps more setup than its margin because global route and the routed repair raised the worst path from the stage's +21.0 ps.

Register skew of the shorter tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report gives the base's ``core_clk`` registers 195.4 to 220.8 ps at SS, a skew of 25.5 ps, where the tree builder reported 19.9 ps (18.8 ps in release 1.5).
The early end is the result store at the south edge, ``u_result.g_entry[0].stored[18]`` at (122.8, 5.9) um on leaf ``clkbuf_leaf_0__06842_``, behind its entry's ICGx1 gate, which the die-middle net ``clknet_1_0__f_core_clk`` reaches through a trunk of about 100 um to ``clkbuf_2_0__f_core_clk`` in the south-east.
The late end is ``u_array.g_block_row[2].pixels[55]`` at (65.9, 101.3) um on leaf ``clkbuf_leaf_3__06861_``, a BUFx4 at the north-west end of ``clknet_0__06861_``, the 265 um trunk that the BUFx24 behind the row 2 gate drives.
At FF the same array register meets ``u_result.g_entry[3].stored[20]`` (120.7 to 139.9 ps, 19.2 ps).
With placed-wire estimates the tree keeps 19.4 ps on every database from the tree builder's output to the final layout, with the same two array registers at its ends, and no register moves to another leaf, so the difference comes from extraction alone.
Extraction prices the south-east trunk and the short upper-layer output nets of the result store's ICGx1 gates lower than the estimate.
The result store therefore arrives 7.9 ps earlier, 2.6 ps of it on the trunk and 3.0 ps in the gate, whose load falls from 4.25 to 3.81 fF.
The row gates' trunks carry 3 to 5% more wire capacitance than estimated, and the late register arrives 1.6 ps later, 3.5 ps of it on its trunk and leaf.

.. list-table:: ``core_clk`` register arrival (ps), lowest to highest and skew
   :header-rows: 1

   * - Database and wires
     - SS
     - FF
   * - tree builder's report
     - 196.4 to 216.3, 19.9
     - not reported
   * - tree as built, placed wires
     - 189.2 to 208.6, 19.4
     - 117.6 to 134.1, 16.5
   * - after the branch, repair and recovery, placed wires
     - 200.7 to 220.1, 19.4
     - 125.5 to 141.7, 16.2
   * - final layout, placed wires
     - 200.7 to 220.1, 19.4
     - 125.5 to 141.7, 16.2
   * - final layout, extracted wires (clock report)
     - 195.4 to 220.8, 25.5
     - 120.7 to 139.9, 19.2

The other stages were measured and move the skew by at most 0.3 ps.
The macro branch's eleven tap buffers load the die-middle net and the root net, which delays every register by 10.0 to 12.2 ps but leaves the skew at 19.4 ps with placed wires and 25.5 ps (25.7 ps without the branch) with extracted ones.
The chain order, the slew and hold repair and detailed placement of the tree stage, the recovery and the routed repair change no extreme, and the routed layout before its repair also gives 25.5 ps.
The derates are symmetric and give 25.5 ps when removed, and the nets that the tree builder made are routed in 16,613 um against the 16,703 um of its reports.
Release 1.5 gained the same 5.6 ps over its tree builder's 13.2 ps, so the base's larger figure comes from the shorter tree as built, not from the new stages.
The tree builder holds its bound of 30 ps on its own estimate, and each of the four revisions built with this tree should be expected about 5 to 6 ps above the skew in its tree log.
A tree reported above about 24 ps would pass the bound at build and exceed it once routed.
Sign-off sets no limit on this skew, and the routed hold repair times extracted wires, so its cost appears in the hold buffers of each revision rather than as a failure.

The late changes on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 both late changes are made again on the new base, by the same scripts, and signed off again, their frozen checks starting from the new base's final DEF.
The new layout keeps the released outline, pins, macros and taps, but against release 1.5 about 17,000 of its cells have moved and 5,600 have another size, and 269 of the 700 spares stand elsewhere after legalization.
A metal-only change for the 1.6 base is therefore made on the 1.6 database, and one for release 1.5 would need release 1.5's database, which the repository no longer builds: the chip takes a base and its metal revision from the same release.

The ECO taps the window row where it enters each bank register's input logic and carries it to the reserve fence.
In the new base the row's driver on that net can be a small inverter, because the recovery sized it down or never sized it up, and in the first ECO on the new layout an INVx1 drove 10.3 fF to the reserve 44 um away at 162.8 ps of slew at SS, over the limit of 150 ps.
The ECO therefore puts a BUFx4 (or an INVx4 where the row arrives inverted) beside each row driver to drive the wire, as it does for the offset, which adds five cells to its 31 and moves none.

The other revisions
~~~~~~~~~~~~~~~~~~~

From release 1.7 the grade and the three derivatives are laid out again by the base's method, each from its released placed database, with its netlist, outline, pins and macro places unchanged.
Each takes the SLVT trees (BUFx4 to BUFx24, a BUFx24 root, skew bound 30 ps), the macros' branch, the repair of slew and load in the tree stage ahead of its hold repair, hold repair after the tree and on the routed design only, and the recovery stage with its setup margin of 20 ps, slew bound of 90 ps and ``scan_en`` left free.
The repairs keep a setup margin of 20 ps and a hold margin of 12 ps, 2 ps above the 10 ps that these revisions had.
The goal of +10 ps at FF is judged by sign-off's timing, and in release 1.6 the 256x32 window derivative, repaired to 10 ps, ended at +9.4 ps in its own hold report and +10.7 ps in sign-off, so a repair to the goal itself leaves nothing for the drift.

With m = 12 ps the condition of section The macros' clock branch becomes

   1.05 S  >=  t\ :sub:`h` + u + m - 0.95 t\ :sub:`cq` + 0.10 L\ :sub:`r` - d  =  35 + 0.10 L\ :sub:`r` - d

The three macro models of the four revisions (fakeram_256x64, fakeram7_128x64 and fakeram7_256x32) have the same flat 50 ps hold and setup times and 218 ps access, every register that launches into a macro or a macro gate is an SDFHx1 RVT scan flop in all four final netlists, and both sets of constraints give the same 10 ps hold uncertainty and 5% derates.
The period does not enter the condition, so the revisions differ in their lead only by their registers' arrival at FF, and the period counts only in the setup that the lead costs.
Each revision's settings give the lead at FF in ``TME_MACRO_EARLY``.
The base's macros led their registers 1.54 times as far at SS as at FF (65.1 and 42.3 ps between the means, from its clock report of release 1.6), so each lead below is given at FF, where it is aimed, and at SS, where it costs setup.
Behind a gate the ratio is smaller, about 1.2, since the gate's delay grows less from FF to SS than the buffers' (section The low-power revision below).

The released figures below are release 1.6's (run record release-7), whose four layouts are byte for byte release 1.5's.
Cell area by class comes from ``scripts/area_classes.py`` on the final DEF, hold buffers and clock arrival from the hold and clock reports of the final database, slacks from the sign-off's timing at SS and FF, and workload power by class from the power breakdown of the sign-off run.
The hold report classes each hold buffer twice.
Its ``hold_class`` lines take the endpoints that the buffer's chain reaches through logic, with the ports first, and these are the classes that ``make hold-report`` bounds and the tables below give.
Its ``hold_buffers`` lines take only the pins that the chain drives directly, so a chain that ends at a repair buffer or a gate ahead of a macro pin counts as other.
In the grade 1,573 of the 3,025 hold buffers reach macro inputs by the first classing, and 897 drive macro pins directly by the second.

The static drop follows the macros' current, which no layout choice moves, so each revision's drop is expected at its released figure on the worst rail: 1.14% in the grade, 0.93% in the compact derivative, 0.63% in the low-power revision and 0.60% in the 256x32 window derivative (run records grade-2, compact-2, lp-2 and w32-2).

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

The grade takes the base's branch unchanged, a BUFx12f at the tap and a BUFx4f beside the pin, since its floorplan and macros are the base's.
Its released RVT tree placed the registers within a few picoseconds of the base's release 1.5 tree (146.7 to 162.1 ps at FF against 146.6 to 164.8 ps, from the two clock reports), so the SLVT tree is expected to place them as in the base, at 121 to 140 ps at FF and about 195 to 220 ps at SS.
With L\ :sub:`r` = 135 ps, a register at the pin needs S = 46 ps, and the channel registers with 10 to 25 ps of wire and buffering need 20 to 35 ps.
The branch aims at 46 ps, and with the tree's levels 20 to 30 ps apart the macros are expected 40 to 60 ps ahead of their launching registers at FF and 60 to 95 ps at SS.

At 0.833 ns the tightest register-to-macro path in release 1.6's sign-off is ``u_dw3.write_data[58]`` into ``u_dw3`` ``wd_in[58]``, with +336.1 ps at SS.
The macros stood 9 ps behind their registers at SS, so the lead takes up to about 105 ps of it and the class keeps at least about 230 ps.
About 290 of the 897 hold buffers that drive macro pins directly end at ``u_dw3``, and each that goes gives back 35 to 40 ps at SS.
The read paths gain the lead, and the worst, ``u_dw3`` ``rd_out[61]`` into ``u_array.cycle2_span[61]`` at +255.0 ps, is expected at +315 to +350 ps.
Macro-to-register hold had +166.1 ps at FF and +148.3 ps at SS with the macros 5 and 9 ps behind their registers' mean, and is expected at about +100 ps at FF and +45 ps at SS.

The pixel and result ports keep their budgets of 45% and 40% of the period, 375 and 333 ps, and the grade's repair rule, which puts a hold buffer only where its path keeps 20 ps of setup.
A port's delay counts from a reference register, and the reference leaves the macros out, so the branch moves no port budget.
The shorter tree lowers the derate gap of about 0.1 L between the reference and a capture.
At SS it falls from about 28 to 21 ps, which the port paths gain in setup, the worst of them being ``pix_data[40]`` into ``u_dw2.write_data[40]`` at +18.5 ps in sign-off.
At FF it falls from 25.8 to about 21 ps (hold report), and with no hold repair at global route, where 585 of the grade's hold buffers were added (section The compact derivative, Hold repair), the ``pix_data`` class falls from 1,022 buffers to about 500.

The grade's paths stand closer to the margin than the base's, with the lanes at +31.4, the control at +49.9 and the array to the cost unit at +59.4 ps in its final layout (section The 1.2 GHz grade, Budgets at 0.833 ns).
Routing also moves the grade the other way from the base.
In run record grade-2 detailed routing took the worst pixel path from +16.6 to -0.2 ps, where the base's routing raised its worst path from +21.0 to +37.1 ps, so the grade's recovery keeps 40 ps of setup, the repair's 20 ps and about that loss, and the routed repair brings the ports back to 20 ps.
The recovery is then expected to find about a quarter of the base's 77 um2.

.. list-table:: The grade's cell area by class (um2), release 1.6 (``scripts/area_classes.py``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - registers
     - 2,238.5
     - 2,238.5
   * - clock gates
     - 11.5
     - 11.5
   * - combinational logic
     - 2,091.6
     - about 2,085
   * - repair buffers and inverters
     - 456.1
     - about 440
   * - port buffers
     - 65.8
     - about 65
   * - hold buffers
     - 240.0
     - about 70
   * - clock tree buffers, with the branch
     - 87.8
     - about 70
   * - spare pool
     - 99.7
     - 99.7
   * - total, sign-off's ``cell_area_um2``
     - 5,291.0
     - about 5,080 (goal at most 5,185)

.. list-table:: The grade's hold buffers by endpoint class, release 1.6 (``make 1g2-hold-report``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macro inputs
     - 1,573
     - under 50
   * - ``pix_data`` captures
     - 1,022
     - about 500
   * - ``fab_in_data`` captures
     - 202
     - about 170
   * - ``res_ready`` and ``pix_valid`` captures
     - 78
     - about 20
   * - scan links
     - 123
     - about 110
   * - register to register
     - 27
     - about 30
   * - total
     - 3,025
     - about 880 (goals at most 1,512, and 300 at macro inputs)

.. list-table:: The grade's workload power at TT by class (mW), release 1.6 (power breakdown of its sign-off) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macros (specification, clock pin, other pins, leakage)
     - 105.638
     - 105.64
   * - clock buffers and inverters
     - 2.192
     - about 2.31
   * - clock gates and register clock pins
     - 3.099
     - 3.10
   * - registers, the rest
     - 1.743
     - 1.74
   * - combinational logic
     - 6.394
     - about 6.36
   * - hold buffers
     - 0.100
     - about 0.08
   * - port and other repair buffers
     - 3.551
     - about 3.42
   * - total
     - 122.717
     - about 122.65 (goal at most 122.7)

The grade's released tree has 387 buffers and draws 2.192 mW, 1.83 mW scaled to 1.0 GHz, where the base's SLVT tree and branch draw 1.929 mW, so at the grade's clock its tree is expected about 0.12 mW above the released one.
The branch drives eleven wires of up to 120 um in every cycle, where the released macro pins hung on leaves.
The total then falls only by the recovery's and the hold buffers' share, about 0.07 mW, and the power goal has the least room of the grade's goals.
The base came out 0.18 mW above its own expectation (101.581 against about 101.4 mW, run record recovery-2), and the same error puts the grade at about 122.85 mW, over its goal.
If the trial confirms that, the branch's first buffer is the first lever: a BUFx8 in place of the BUFx12f where the branch wire is short, then the tree's root and trunk sizes, since the clock's share is the only class that rises.
Setup at SS is expected a few picoseconds above the margin, against the released +18.5 ps, and hold at FF at about +11 ps.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative's banks stand at its side edges (section The compact derivative, Macro arrangement), and each macro's clock pin sits at the top of its pin edge, in its bank's channel.

.. list-table:: Macro clock pins of the derivative and their distance from the trunk, um
   :header-rows: 1

   * - Macros
     - Clock pins (x, y)
     - From the ``core_clk`` pin
     - From the die's middle
   * - ``u_tw0``, ``u_tw1``
     - 17.8 and 25.8, 96.6
     - 63 and 55
     - 106 and 98
   * - ``u_tw2``, ``u_tw3``
     - 17.8 and 25.8, 52.5
     - 107 and 99
     - 63 and 55
   * - ``u_dw0``, ``u_dw1``
     - 134.2 and 142.2, 96.6
     - 74 and 82
     - 98 and 106
   * - ``u_dw2``, ``u_dw3``
     - 134.2 and 142.2, 52.5
     - 118 and 126
     - 55 and 63
   * - ``u_cb0``, ``u_cb1``
     - 59.2 and 100.7, 103.4
     - 15 and 33
     - 71 and 71
   * - ``u_nl``
     - 100.7, 23.5
     - 113
     - 51

The distances are Manhattan, from the ``core_clk`` pin at (70.5, 106.6) um, where the root stands, and from the die's middle at (80.0, 53.3) um, where the base's SLVT tree put its second buffer.
The base's branches hung from these two nets, ten of eleven from the middle buffer's (the branch script's lines in the base's tree log), because the branch's own two buffers and wire take 45 to 55 ps at FF, and only the trunk arrives early enough to land a pin about 44 ps ahead of registers that arrive at about 125 ps.
In the derivative the quarters' and the leaves' nets near the banks arrive 20 to 30 ps later than the middle buffer's, and the leaves in the channels drive the wrapper registers behind their data gates, whose nets are no taps.
So each bank's branch runs from the trunk across the middle into its channel, 55 to 126 um, within the base's reach (its neighbor line's branch runs 164 um), and the current-block macros lie 15 and 33 um from the root.
A tap net gains only the BUFx12f's input, so the registers' arrivals stay as the tree builder balanced them, unlike release 1.5's trial at the nearest ungated leaves, which moved them (section The compact derivative, Hold repair).
The BUFx4f stands in the channel's rows 2 um from the pin.
The lower pairs' branch wires end at y = 52.5 um, at the banks' middle, where the derivative's first global routes overflowed (run record compact-1), so the overflow there is read again with them.

The outline is 0.90 of the base's in each direction, and the farthest register can lie at most 196 um from the clock pin (to the south-east corner), against 212 um in the base.
The tree is expected to build the same 5,559 registers into seven levels, with the smaller outline shortening only the trunk's wires, so its insertion is expected about 5 ps below the base's, registers at about 190 to 215 ps at SS (mean about 200) and 118 to 137 ps at FF (mean about 127).
Release 1.6's RVT tree of the derivative stood 10 ps above the base's (299.4 against 289.5 ps mean at SS, nine levels of 594 buffers), so the outline alone does not set the insertion, and the estimate is uncertain by about that much.
The ``fab_clk`` tree is expected at about 130 ps at SS, against 196.1 ps.

With L\ :sub:`r` = 130 ps the condition gives 1.05 S >= 48 - d, and the branch aims at S = 46 ps, which it is expected to reach at 40 to 60 ps at FF and 60 to 95 ps at SS.
The tightest register-to-macro path in release 1.6's sign-off is the bank row ``u_tbank.row[3]`` into ``u_tw0`` and ``u_tw1`` ``addr_in[5]``, with +503.1 ps at SS, so the class keeps at least about 410 ps.
The read paths gain the lead, the worst (``u_dw1`` ``rd_out[40]`` into ``u_array.cycle2_span[40]``, +377.6 ps) to about +440 to +470 ps.
Macro-to-register hold had +166.7 ps at FF and +144.8 ps at SS, and is expected at about +105 and +50 ps.
The derivative's setup at SS was +45.6 ps in sign-off, so the recovery is expected to take about the base's share of its repair buffers.

.. list-table:: The derivative's cell area by class (um2), release 1.6 (``scripts/area_classes.py``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - registers
     - 2,238.1
     - 2,238.1
   * - clock gates
     - 11.5
     - 11.5
   * - combinational logic
     - 1,826.4
     - about 1,815
   * - repair buffers and inverters
     - 358.1
     - about 310
   * - port buffers
     - 63.5
     - about 62
   * - hold buffers
     - 225.6
     - about 72
   * - clock tree buffers, with the branch
     - 106.5
     - about 66
   * - spare pool
     - 94.0
     - 94.0
   * - total, sign-off's ``cell_area_um2``
     - 4,923.8
     - about 4,670 (goal at most 4,776)

.. list-table:: The derivative's hold buffers by endpoint class, release 1.6 (``make compact-hold-report``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macro inputs
     - 1,747
     - under 50
   * - ``pix_data`` captures
     - 591
     - about 490
   * - ``fab_in_data`` captures
     - 125
     - about 100
   * - ``res_ready`` and ``pix_valid`` captures
     - 51
     - about 25
   * - scan links
     - 149
     - about 130
   * - register to register
     - 101
     - about 100
   * - total
     - 2,764
     - about 900 (goals at most 1,382, and 300 at macro inputs)

.. list-table:: The derivative's workload power at TT by class (mW), release 1.6 (power breakdown of its sign-off) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macros (specification, clock pin, other pins, leakage)
     - 88.334
     - 88.33
   * - clock buffers and inverters
     - 2.191
     - about 1.85
   * - clock gates and register clock pins
     - 2.665
     - 2.67
   * - registers, the rest
     - 1.570
     - 1.57
   * - combinational logic
     - 4.681
     - about 4.63
   * - hold buffers
     - 0.071
     - about 0.06
   * - port and other repair buffers
     - 2.207
     - about 2.07
   * - total
     - 101.719
     - about 101.2 (goal at most 101.7)

The released tree's 617 buffers give way to about 370 with the branch, and its wire shrinks with the outline.
Setup at SS is expected above the margin of 20 ps, against the released +45.6 ps, and hold at FF at about +11 ps.

The low-power revision
~~~~~~~~~~~~~~~~~~~~~~

Each macro is clocked through its own gate, ``u_*.u_macro_gate.u_icg`` (ICGx1), fixed beside the macro's clock pin by ``flow/lp/macro_gates.tcl``.
Before the tree is built the gate's CLK input is taken off the clock net instead of the macro pin, so the tree builder balances the registers alone and puts nothing behind the gates.
The BUFx12f at the tap drives the wire to the gate's CLK input, and the BUFx4f stands between the gate's output and the macro pin, where release 1.6's tree put a buffer of its own.
The aim is measured at the macro pin, so the gate's delay counts in the lead.

With the gates off the tree, the revision's tree is expected as the base's on the same floorplan, registers at about 121 to 140 ps at FF and 195 to 220 ps at SS, against 167.0 to 185.5 and 323.3 to 345.0 ps in release 1.6, whose tree balanced the gated branches (section The low-power revision, Macro clock arrival and hold).
With L\ :sub:`r` = 135 ps the lead is S = 46 ps, as in the grade.

The gate adds about 14 ps at FF and 35 ps at SS to each branch.
From the root's net, whose driver's output arrives at about 20 ps at FF (the base's hold report), a window macro's pin is expected at about 75 to 85 ps at FF.
That is about 20 to 30 ps for the BUFx12f and 25 to 105 um of wire to the gate, 14 ps for the gate and 21 ps for the BUFx4f into the pin's 25 fF.
The aim lies at 79 to 88 ps, the earliest launching registers (125 to 134 ps in the base) less 46 ps.
The middle buffer's net arrives about 21 ps after the root's and would leave the gated pins 15 to 25 ps late, so the branches hang from the root's net.
The nearer macros then reach the aim, and the farthest, ``u_tw0`` at 103 um and ``u_nl`` at 164 um from the root, can land up to about 13 ps late (``u_nl`` 12.9 ps late, a lead of 31.1 ps, in the tree stage run for the design review).
Where they do, their inputs from registers at the pin keep a hold buffer each, so the macro-input class is expected under 100 buffers, not under 50.
The lead is expected at 30 to 55 ps at FF.
At SS it is only about 1.2 times that, 40 to 65 ps, not the base's 1.54, because the gate is a slower cell than the tree's buffers and a larger share of the branch's delay than of the registers' path.

The gate's latch closes at the rising edge of its CLK, so the enable, launched by the wrapper's chip-enable register on the tree, is checked for setup and hold against the gate's clock.
That clock precedes the macro pin by the gate and the BUFx4f, about 35 and 38 ps at SS and 14 and 21 ps at FF.
In release 1.6 the gate sat on a leaf, and the gate and its buffer took 35.2 and 46.5 ps to the pin at SS (run record lp-1), with the pins 4.6 ps ahead of the registers' mean, so its clock led the chip-enable registers by about 86 ps at SS and 45 ps at FF.
With the branch it leads them by the lead and the two cells, about 130 to 160 ps at SS and 70 to 90 ps at FF.

.. list-table:: Macro gate enables, release 1.6's sign-off and expected
   :header-rows: 1

   * - Check
     - Release 1.6
     - Expected
   * - enable setup at SS
     - +501.6 ps (``u_tw3.chip_enable``)
     - about +430 ps
   * - enable hold at FF
     - +77.4 ps (``u_dw3.chip_enable``)
     - about +100 to +120 ps

An earlier gate clock costs the enable's setup as much as it leads, and widens its hold by the same amount, since the latch then closes before the chip-enable register launches its next value.
The gates, their enables and their test enables are unchanged, and only the gate's CLK net and the buffer behind it differ, so the clock-activity check on the routed netlist (``make lp-clock-activity-netlist``) must give release 1.6's counts.
Each window macro is clocked in its 265,344 to 265,472 access cycles, the current-block macros in 7,680 and the neighbor line in 480 of the 523,881, and each register gate in its enable cycles, so the macros' clock pins keep their 10.984 mW.
In shift ``scan_en`` holds every macro gate open, and the macros take no part in the chains, so the branch changes no shift path.

The tightest register-to-macro path in release 1.6's sign-off is ``u_tw0.write_data[14]`` into ``u_tw0`` ``wd_in[14]``, with +479.5 ps at SS, so the class keeps at least about 400 ps.
The read paths gain the smaller lead at SS, and the worst (``u_dw3`` ``rd_out[1]`` into ``u_array.cycle2_span[129]``, +491.4 ps) was +509.7 ps in the review's tree stage run, on placed wires.
That run gave the enables +516.3 ps of setup at SS and +112.0 ps of hold at FF, and register-to-macro setup +473.5 ps at SS.
Macro-to-register hold had +145.7 ps at FF and +125.4 ps at SS, with the macros already about 4 ps ahead of their registers, and is expected at about +95 and +45 ps.

.. list-table:: The revision's cell area by class (um2), release 1.6 (``scripts/area_classes.py``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - registers
     - 2,238.0
     - 2,238.0
   * - clock gates, with the 11 macro gates
     - 14.4
     - 14.4
   * - combinational logic
     - 1,859.8
     - about 1,848
   * - repair buffers and inverters
     - 427.2
     - about 365
   * - port buffers
     - 69.5
     - about 68
   * - hold buffers
     - 195.9
     - about 76
   * - clock tree buffers, with the branch
     - 109.4
     - about 70
   * - spare pool
     - 99.7
     - 99.7
   * - total, sign-off's ``cell_area_um2``
     - 5,014.0
     - about 4,780 (goal at most 4,863)

.. list-table:: The revision's hold buffers by endpoint class, release 1.6 (``make lp-hold-report``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macro inputs
     - 1,422
     - under 100
   * - ``pix_data`` captures
     - 594
     - about 490
   * - ``fab_in_data`` captures
     - 267
     - about 200
   * - ``res_ready`` and ``pix_valid`` captures
     - 14
     - about 10
   * - scan links
     - 132
     - about 120
   * - register to register
     - 17
     - about 20
   * - total
     - 2,446
     - about 940 (goals at most 1,223, and 300 at macro inputs)

.. list-table:: The revision's workload power at TT by class (mW), release 1.6 (``make power-breakdown``, run record lp-2) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macros (specification, clock pin, other pins, leakage)
     - 69.680
     - 69.68
   * - clock buffers and inverters
     - 1.996
     - about 1.90
   * - clock gates and register clock pins
     - 2.675
     - 2.68
   * - registers, the rest
     - 1.562
     - 1.56
   * - combinational logic
     - 4.462
     - about 4.41
   * - hold buffers
     - 0.130
     - about 0.10
   * - port and other repair buffers
     - 3.028
     - about 2.84
   * - total
     - 83.533
     - about 83.2 (goal at most 83.5)

The tree loses about 230 of its 604 buffers, while the eleven BUFx12f toggle in every cycle on 25 to 164 um of wire, and the BUFx4f only when their gate passes an edge.
Setup at SS is expected above the margin of 20 ps, against the released +42.6 ps, and hold at FF at about +11 ps.

The 256x32 window derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's nineteen macros are gated as in the low-power revision, and the branch meets the gates in the same way.
Nineteen BUFx12f at the taps drive the wires to the gates in the top rows of the eight channels, and nineteen BUFx4f stand between the gates and the pins.
The fakeram7_256x32 model has the 256x64's timing tables and clock pin of 25 fF, so the condition is the low-power revision's.

The window macros' clock pins stand 41.4 um up their pin edges, at y = 91.1 um, from x = 9.4 um (``u_tw0``) to 169.1 um (``u_dw7``), 33 to 112 um from the root at the ``core_clk`` pin, and the current-block macros' within 32 um of it.
The row has no gap between the banks, so the trunk is expected to drop through the channel between ``u_dw0`` and ``u_dw1`` as in release 1.6 (run record w32-2), and the registers are expected at about 121 to 142 ps at FF and 195 to 225 ps at SS, against 158.0 to 174.6 and 311.4 to 333.9 ps in release 1.6.
With L\ :sub:`r` = 135 ps the lead is S = 46 ps.
As in the low-power revision only the root's net is early enough once the gate's delay counts, so the branches hang from it, and its net gains nineteen input pins and no wire, with the nineteen BUFx12f (5.0 um2) beside the root in the north band.
The farthest, ``u_tw0``, ``u_tw1`` and ``u_dw7`` at 105 to 112 um and ``u_nl`` at 164 um, can land up to about 13 ps late of the aim, as ``u_nl`` did in the low-power revision's tree stage, and the lead is expected at 30 to 55 ps at FF and, with the gate's share, about 1.2 times that at SS.
The channels' registers sit within 5.3 um of their pins, so a late macro keeps a hold buffer on each input whose register is at the pin, and the macro-input class is expected under 100.

The gate's clock leads the chip-enable registers as in the low-power revision, by about 130 to 160 ps at SS and 70 to 90 ps at FF.

.. list-table:: Macro gate enables, release 1.6's sign-off and expected
   :header-rows: 1

   * - Check
     - Release 1.6
     - Expected
   * - enable setup at SS
     - +483.4 ps (``u_tw6.chip_enable``)
     - about +405 ps
   * - enable hold at FF
     - +72.1 ps (``u_dw2.chip_enable``)
     - about +100 to +120 ps

The gates, the skip mask and the enables are unchanged, so the clock-activity check on the routed netlist (``make w32-clock-activity-netlist``) must give release 1.6's counts for the 19 macros and 52 register gates, those of its RTL run, with each window macro clocked 957 to 990 times a block and the macros' clock pins at 19.226 mW.
In shift the gates are held open by ``scan_en`` and the macros take no part in the chains, as in the low-power revision.

The tightest register-to-macro path in release 1.6's sign-off is ``u_tw2.write_data[0]`` into ``u_tw2`` ``wd_in[0]``, with +413.7 ps at SS, so the class keeps at least about 330 ps.
The read paths gain the smaller lead at SS, the worst (``u_dw7`` ``rd_out[22]`` into ``u_array.cycle2_span[118]``, +469.1 ps) to about +485 ps, as the low-power revision's gained 18 ps in the review's tree stage run.
Macro-to-register hold had +156.2 ps at FF and +135.2 ps at SS, and is expected at about +100 and +50 ps.

.. list-table:: The derivative's cell area by class (um2), release 1.6 (``scripts/area_classes.py``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - registers
     - 2,254.3
     - 2,254.3
   * - clock gates, with the 19 macro gates
     - 18.6
     - 18.6
   * - combinational logic
     - 1,825.4
     - about 1,815
   * - repair buffers and inverters
     - 478.4
     - about 420
   * - port buffers
     - 58.4
     - about 58
   * - hold buffers
     - 203.2
     - about 84
   * - clock tree buffers, with the branch
     - 88.2
     - about 73
   * - spare pool
     - 97.8
     - 97.8
   * - total, sign-off's ``cell_area_um2``
     - 5,024.4
     - about 4,820 (goal at most 4,873)

.. list-table:: The derivative's hold buffers by endpoint class, release 1.6 (``make w32-hold-report``) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macro inputs
     - 1,326
     - under 100
   * - ``pix_data`` captures
     - 646
     - about 520
   * - ``fab_in_data`` captures
     - 353
     - about 250
   * - ``res_ready`` and ``pix_valid`` captures
     - 26
     - about 20
   * - scan links
     - 133
     - about 120
   * - register to register and the pass-through stages
     - 42
     - about 40
   * - total
     - 2,526
     - about 1,050 (goals at most 1,263, and 300 at macro inputs)

.. list-table:: The derivative's workload power at TT by class (mW), release 1.6 (``make power-breakdown``, run record w32-2) and expected
   :header-rows: 1

   * - Class
     - Release 1.6
     - Expected
   * - macros (specification, clock pin, other pins, leakage)
     - 78.903
     - 78.90
   * - clock buffers and inverters
     - 1.912
     - about 1.97
   * - clock gates and register clock pins
     - 2.736
     - 2.74
   * - registers, the rest
     - 1.550
     - 1.55
   * - combinational logic
     - 4.356
     - about 4.31
   * - hold buffers
     - 0.173
     - about 0.13
   * - port and other repair buffers
     - 3.031
     - about 2.84
   * - total
     - 92.661
     - about 92.44 (goal at most 92.7)

The released tree had 430 buffers with the gates on its leaves, and the nineteen BUFx12f now toggle in every cycle on 33 to 164 um of wire each, so the clock's share is expected to rise slightly, and the total falls only by the recovery and the hold buffers at the fabric bus.
The cell area goal has the least room here, about 50 um2, since the recovery is bounded by the released setup of +34.3 ps.
Setup at SS is expected above the margin of 20 ps and hold at FF at about +11 ps.

Measured on the four revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials (run record recovery-3) took one attempt for the compact derivative, the low-power revision and the 256x32 window derivative and three for the grade, whose first two drew more than its power goal, and the four layouts were signed off (run record recovery-4).

.. list-table:: Expected and measured, each revision's sign-off and reports
   :header-rows: 1

   * - Revision
     - Cell area, expected and measured
     - Hold buffers, expected and measured
     - Power, expected and measured
     - Setup at SS and hold at FF
   * - 1.2 GHz grade
     - about 5,080 um2, 5,038.4 um2
     - about 880, 852
     - about 122.65 mW, 122.504 mW
     - +36.4 ps at 0.833 ns, +14.5 ps
   * - compact derivative
     - about 4,670 um2, 4,691.6 um2
     - about 900, 642
     - about 101.2 mW, 101.266 mW
     - +41.4 ps, +14.1 ps
   * - low-power revision
     - about 4,780 um2, 4,827.4 um2
     - about 940, 1,026
     - about 83.2 mW, 83.196 mW
     - +40.9 ps, +12.9 ps
   * - 256x32 window derivative
     - about 4,820 um2, 4,827.7 um2
     - about 1,050, 1,055
     - about 92.44 mW, 92.542 mW
     - +38.3 ps, +13.2 ps

The grade's power came out as the design review had feared, 122.79 mW with the base's tree and branch as they stand.
Its fabric tree, built from the SLVT list, took BUFx24 leaves, and the branch's BUFx12f at the taps drew about 9 uW each at 1.2 GHz, so its layout takes a BUFx6f at each tap and trees that stop at BUFx12f but at their roots (run record recovery-3).
The compact derivative and the low-power revision keep the list up to BUFx24, and their fabric trees draw less at 800 MHz than their power goals leave room for.
The compact derivative's hold buffers came out well under the expectation, because its tree is the shortest of all (193.6 ps at SS) and its ``fab_in_data`` class fell from 125 to 23, and the gated revisions kept 45 and 36 hold buffers at the macro inputs of their farthest macros.

The neighbor store's clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear of the neighbor store after a core reset (section Clocks, resets and modes) changed the synthesized netlist, and all five laid-out revisions were laid out again from their released frames with their released settings (run record clear-1).
The clear's own cells are 8 registers and about 50 gates, about 8 um2, but synthesis mapped the unchanged array differently and the placement repair on the new netlist added buffers, so with their released settings the layouts came out between 4.5 um2 below and 64.2 um2 above release 1.7's cell area.
The grade, the compact derivative and the low-power revision met their goals with their released settings; the low-power revision takes the spare pool's second pass for reach at 16 um, as the grade and the compact derivative do, since its first pass left one read-path register 18.4 um from a cluster.
The base and the 256x32 window derivative take the grade's trees, which stop at BUFx12f but at their roots, and its BUFx6f at each tap of the macros' branch: on the new netlist they gave 20.5 and 19.5 um2 less cell area and 0.13 and 0.28 mW less power than the released lists.
With them the derivative meets its goals of 4,873 um2 and 92.7 mW (4,872.4 um2 and 92.555 mW in the trial).
The base's goal of at most 4,750 um2 of cells stays open at 4,764.7 um2, with the released pin table, which it now copies as the other revisions do: five attempts on its recovery and repair margins and slew bound and on its trees gave at best 4,758.9 um2, since the recovery is bounded by its slew bound and the smallest sizes rather than by setup, and the cells that synthesis and the placement repair add come before it.
