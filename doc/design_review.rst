Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets and reported only faults that they could demonstrate, each with its failing case.
The plan was corrected for every finding below, and a later change to the architecture is reviewed in the same way.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The kit's fakeram model ORs a write into the stored word, and fakeram7_128x64 ships only a stub. A temporal reload that writes 0x01 over 0x80 leaves 0x81, which spoils every later SAD over reloaded columns, and a word that starts unknown never becomes known.
     - serious
     - The project's own model of both macros, in which a write replaces the word, a read returns the old word and the read data is unknown after a cycle without chip enable.
     - ``+test=workload``, which slides both windows past their full width so that every word is rewritten, checked against the reference model
   * - CONFIG was not held. Sent right after a block's DWIN, it took effect during that block's temporal seeds, so about 2,380 of the block's cycles used the next picture's lambdas.
     - serious
     - The loader holds CONFIG until every block accepted before it has finished.
     - ``+test=config_hold``, which sends new lambdas directly behind a DWIN and checks that block's costs against the old lambdas
   * - For any N but 8, the last group of a candidate row runs past the search width. At N = 10 with the temporal center clamped to x = 41, lanes reach x = 64, read wrapped columns that hold the oldest data, and can win with a vector outside [-56, 56].
     - serious
     - Lanes past the search width are masked out of the cost and the winner.
     - ``+test=edge_clamp``, with both centers clamped at the right edge of their windows and an exact match planted where the masked lanes would read, at the chosen N, and winners planted at the last candidate of each search
   * - With a plain synchronous reset, ``pix_ready`` and ``res_valid`` stay high for one to three edges after ``core_rst_n`` falls, so the host counts a beat as taken that the cleared logic drops.
     - serious
     - ``pix_ready`` and ``res_valid`` are gated at the port by the synchronized reset that also clears the logic, so the ports stop on the edge on which the logic enters reset. The synchronizer first asserted at once; the second review below changed it to sample both edges.
     - ``+test=core_reset`` and ``+test=fabric_reset``, which assert each reset in mid-packet with ``pix_valid`` and ``res_ready`` high, check that no beat moves during reset, and make an access in the first cycle after it ends
   * - The late change adds a 5-bit add and clamp, about six levels or 200 to 280 ps at SS with OCV, to a path that had 150 ps of slack, and the frozen clock tree admits no new stage.
     - serious
     - A bank address register beside each bank holds the row address. The change goes on its input, a plain wire in the base revision with at least 400 ps of setup slack. The seed turnaround grows to 9 cycles.
     - Routed timing of the disparity bank address path at SS in the base run record, and the late change's own sign-off
   * - With the macro row across the middle of the core, the south band holds about 5,250 of the 6,500 um2 of cells, 59% of its area before growth and 64 to 74% after the clock tree and repair.
     - serious
     - The row moves north, and the north band is only as tall as the current-block macros and the loader need, about 25 um.
     - The first placement's density map and its run record
   * - The floorplan placed read-data registers in the channels, which the pipeline table did not count, so the turnaround and the block time were one cycle short.
     - minor
     - No read-data registers in the channels. Read data is registered at the array after bank select and rotate, about 480 ps into the period.
     - Placed timing of the macro read path at SS
   * - The fabric reset's release was given as two cycles, but a two-flop synchronizer followed by a synchronous clear gives data at the fourth edge.
     - minor
     - The interface specification gives the assertion and release of each reset in edges of its domain's clock, counted from the reset pin.
     - ``+test=fabric_reset`` and ``+test=core_reset``, which check those edges exactly
   * - The outline figures gave 49% utilization instead of 52%, and with 12 um channels the macro row left only 13 um for the center gap and both pass-through stages.
     - minor
     - A core of about 195 x 130 um, 9 um channels, and the pass-through stages just north of the row's ends.
     - The floorplan check script in CI, and the outline fixed at RTL freeze
   * - The co-located vectors had no carrier from the host.
     - omission
     - The BLOCK header carries both co-located vectors.
     - ``+test=workload``, which uses nonzero co-located vectors

The workload run also measures the throughput figure.
The testbench's other runs, ``+test=backpressure`` and ``+test=packets``, cover flow control and packet handling in general and answer no single finding.

Hazards in the interface
------------------------

Writing the interface specification brought out three more cases in which requests meet.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Hazard
     - Resolution
     - Covered by
   * - In a picture one block wide, the upper seed is the block just processed. Its vectors reach the neighbor store only after the next block has read the store for its seeds.
     - When the block just processed sits at the same column, the controller uses its vectors directly.
     - ``+test=picture_edges``
   * - A CONFIG sent between a BLOCK and its TWIN waits for that block to finish, but the block cannot start without its TWIN, so the pixel port stops.
     - The packet-order rule allows CONFIG only first or between a DWIN and the next BLOCK. Any other order leaves the outcome undefined.
     - The reference model's packet-order check, and ``+test=config_order`` (second review below)
   * - A restart after a core reset in a later block row would take its upper seeds from a neighbor store that the reset left undefined.
     - At first, blocks had to restart at the first block row of a picture. The second review below replaced this rule.
     - ``+test=core_reset``, with its restarted rows

Changes after the first review
------------------------------

The changes made after the first review were reviewed in the same way.
They are the lane count of 10, the read-free cycle at the start of each seed phase, the single neighbor-store read per block, and the outline at the area measured after synthesis.
Five faults were found and fixed, and the last three rows record changes that were worked through and hold.
The sixth row records a fault that the first routed run showed.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At the area measured in the first placement at 8 candidates, the plan's macro row of 8 x 16.72 + 4 x 9 + 20 = 190 um cannot fit a 52% core at 1.5 : 1, which is 174.6 um wide.
     - serious
     - ``CANDIDATES`` is 10, the channels are 8 um, and the center gap takes the rest of the width, at least 10 um. The core frozen with the RTL is 176.364 x 117.450 um at 52.05%.
     - The floorplan check script in CI, and the placement at 10 candidates
   * - The plan still stated the outline of 195 x 130 um with 9 um channels and a 20 um gap, which would have been fixed at RTL freeze with the wrong figures.
     - serious
     - The plan's floorplan is rewritten from the measured area and the revised outline rule.
     - The outline items of the floorplan check script
   * - With the row reaching both core edges, nothing is left at its ends for the fabric pins. M4 pins beside the edge macros could leave the edge only through the 1.08 um die margin.
     - serious
     - Every fabric bus pin is on M6, and the two pass-through stages sit in the west and east corners of the north band.
     - The pin sides in the floorplan check, and the trial global route
   * - The late-change area was sized at a mean cell area of 0.13 um2, 40 um2 for 300 cells. At the measured mean of 0.184 um2, 300 cells need 55 um2.
     - serious
     - A reserve of 12.96 x 5.4 um (70 um2) east of ``u_dbank``.
     - The reserve item of the floorplan check, which requires at least 60 um2 with no cells in it
   * - The top module's ``CANDIDATES`` default of 8 disagreed with the plan's 10, so a build without the parameter had 8 lanes and 2,418 cycles a block.
     - minor
     - The default is 10.
     - ``+test=workload``, whose ``block_cycles`` is 2,196
   * - The pixel pins over both current-block macros forced the pixel wires across them on M6, and global route overflowed on 14 gcell edges.
     - serious
     - The macros stand apart, beside the bank address registers and facing the middle, and the pixel pins, core clock and reset sit on the north edge between them.
     - The global-route overflow figure in the run records, still 10 single-track edges and open
   * - At 10 lanes the last group of a temporal candidate row has 2 lanes within the width and masks 8, and that of a disparity row has 8 and masks 2. A group spans 16 + 9 = 25 pixels from any of 8 offsets in its word, at most 32 pixels or the four words that a bank reads in one cycle, and a block takes 2,178 cycles.
     - none
     - None, the change holds.
     - ``+test=edge_clamp`` and ``+test=workload``
   * - Each search spends one cycle without reads at the start of its seed phase, where the predictor and the first seed address are formed, and 8 while it waits for its best seed. The turnaround is 9 cycles, and a block takes 96 + 18 + 1,024 + 1,040 = 2,178 cycles.
     - none
     - None, the change holds.
     - ``+test=workload``
   * - The neighbor store is read once per block, before the block starts. In a picture one block wide, the upper neighbor is the block just processed, whose vectors reach the store only after that read. The controller uses them directly when the block just processed sits at the same column.
     - none
     - None, the change holds.
     - ``+test=picture_edges``

Second review of the plan
-------------------------

A second reading of the plan against the requirements, with no simulation, gave three more cases.
Each was then tested on the design as it stood, with the result in the last column.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset falls at block 5 of block row 2, and the host restarts that row from its first block, as the plan allows. No packet reloads the neighbor store, so the restarted row takes its upper seeds from words written before the reset, or from unknown words after power-up. Seeds, predictor and center then depend on when the reset fell. The same holds for a later row at a column that no block has reached since the reset, as when the restarted row ends part way along. The specification had instead required a restart at the first block row, which narrowed the plan.
     - serious
     - No upper seed comes from a block processed before the reset. A flag cleared by reset makes every upper seed zero until a block of a row other than the block's own has started, and the controller writes zero vectors into every word of the neighbor store in the 128 cycles after the reset, so a column at which no block has been processed since the reset gives a zero upper seed. The host may restart at the first block of any block row, and the interface specification and the reference model give the upper seeds after a reset.
     - ``+test=core_reset``: its restarted row 2, and a second reset after which row 2 is resent for three blocks and row 3 follows; each failed on the design before its fix and passes now
   * - The reset synchronizer asserted at once, and its output gated ``pix_ready`` and ``res_valid`` directly. A reset pin falling 500 ps before an edge dropped ``res_valid`` about 350 ps before that edge, while the receiver, which is not in reset, still had logic behind the port. Timing sign-off stopped at the synchronizer, and the simulation without delays showed nothing unless a check looked between edges.
     - serious
     - The synchronizer samples the pin in both directions, and the logic and both port gates take the same clocked reset. The ports stop right after the second edge after the pin falls, every output changes only after a clock edge, and a reset pulse lasts at least two periods.
     - ``+test=reset_mid_cycle`` and a testbench check, in every run, that no output changes between edges of its clock; both failed on the earlier design and pass now
   * - A CONFIG between a block's BLOCK and DWIN packets waits for the block, and the block waits for its window packets behind the CONFIG, so the pixel port stops until a core reset.
     - minor
     - None in the design. The interface specification already allowed CONFIG only before a BLOCK, after the previous block's DWIN, and now states this outcome. The reference model flags the order.
     - ``+test=config_order``, which sends that order, expects the model's complaint and the stopped port, and recovers with a core reset; and a check at time zero that the model flags the order

Routed design
-------------

The routed base was read against the requirements once it had passed sign-off, looking at what a chip team would ask before taking the block.
Each case below was measured on the layout, and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Hold repair put 6,126 buffers into the base, about a sixth of its cells, and 978 of them into the ten channel mouths of the window row. 3,568 sat on scan links: the chains were stitched by position before the clock tree existed, so 3,703 of the 5,835 links joined flops on different leaves, and such a link pays hold for the skew and the 5% derates of the clock path that its flops do not share. A margin of 15 ps on top of the uncertainty buffered many links inside one leaf too.
     - moderate
     - The chains are ordered by clock leaf and tree branch once the tree is built, and the flow's hold margin is 5 ps, from the measured drift of the worst hold slack between the tree and sign-off. The base now has 2,648 hold buffers, 86 of them on scan links and 464 in the channel mouths.
     - ``runs/route-3.rst``, the hold report and the scan-shift check in ``make signoff``
   * - Global route ended with 14 edges over capacity, all on the columns of the M5 straps. The via stacks from the rails closed every M3 and M4 track under a 0.504 um strap, a whole gcell column, and stacks of two cut rows from M5 to M8 closed M6, the only horizontal layer over the current-block macros.
     - minor
     - M5 straps of 0.216 um every 2.7 um and stacks of one cut row from M5 to M8. Global route ends without overflow, and the static drop on the workload rose from 0.75% to 0.95%.
     - ``runs/route-3.rst`` and the flow's overflow count after global route
   * - The hand-off SDCs sourced the sign-off command's helper for the port delays, so integration could not read them. The layout tool also resolves a delay against a reference pin differently from the sign-off timer: an output's maximum delay takes the register's early clock arrival instead of the late one, 51 ps less at SS on ``core_clk``, so constraints resolved there would not time the block as sign-off does.
     - serious
     - Stand-alone SDCs for each mode and corner, with every port delay as a number, are written by the sign-off timer in ``make views``. A fresh session with each one gives the same worst setup and hold as the mode's constraints, port paths included, within 1 ps.
     - ``make handoff-check``, which also fails a copy with one port 100 ps late, in ``make signoff``
   * - The README's picture showed the placed design, with the supply mesh over the cells.
     - minor
     - The picture is drawn from the final routed database by ``scripts/layout_picture.tcl``, with the macros named and the mesh left out.
     - ``make picture``

Spare cells and the metal-only change
-------------------------------------

The spare-cell pool and the seed flag change were worked through by a reviewer with no part in them, before either was built into a signed-off database, with trials on a placed base.
The reviewer worked six cases to a failure, and each is fixed in the pool or the change.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The first pool script kept clusters 2.16 um clear of macros, twice the flow's halo, in a box 4.32 um wide, so no cluster fit any 8 um channel, and a dense tile whose centre fell on a macro got none. ``u_loader.column[1]`` and the write data of ``u_dw0`` and ``u_dw1`` were 40 um from a spare. A two-gate qualifier on ``column[1]`` from the nearest cluster cost 127 ps against 121 ps of slack at SS.
     - moderate
     - The keep-out is the flow's 1.08 um halo, the box is 2.7 um wide, and a blocked cluster goes to the nearest clear place in its tile. Every control and read-path register is now within 14.4 um of a cluster.
     - the floorplan check, which bounds the reach at 18 um and fails on the placed base without its pool
   * - The script also kept clusters out of the inclusive regions of the bank registers and fabric stages, which are no fences. The north band kept three clusters and the macro row none, so ``u_tbank`` was 54 um from a spare. A two-gate fix there cost 143 ps against 74 ps of slack.
     - moderate
     - Only fences keep clusters out, the bank registers count among the dense units, and base grid points move within their tile. Every register is now within 29.6 um of a cluster.
     - the floorplan check, with a bound of 36 um
   * - The plan charged a spare one leg of wire and no gate, about 25 ps at 27 um. Two-gate trials cost 28 ps at 1.4 um, 66 ps at 29 um and 127 ps at 40 um, because a fix pays the wire out and back, two gates and a slower slew. A qualifier on ``pix_valid`` at the loader's state register from a cluster 29 um away took it from +51.8 to about -14 ps.
     - moderate
     - The plan gives the measured cost, and the registers behind ``pix_valid`` and ``res_ready``, which have 40 to 52 ps to spare, each get a cluster at their centre.
     - the plan's reach table, from the trials
   * - The used spare registers of the change were plain flops on no chain, so the seed logic could not be tested by scan, and the scan-shift check passed because it checks only the listed chains.
     - moderate
     - The spare registers are scan flops. The change links each used one into the chain of its clock neighbour, with the neighbour's scan enable, and the scan-shift check fails on any clocked scan flop that is on no chain.
     - the scan-shift check on the metal netlist, which fails with the base's chain list (3 clocked scan flops on no chain)
   * - The change's patch held the RTL and the specification only, so the metal revision's bench compared bit 33 against a model that expects zero, and bench, gate simulation and power failed.
     - serious
     - The patch carries the model and testbench changes too.
     - ``make metal-bench`` in CI and the metal revision's sign-off
   * - The specification said that a seed outside the search area can win. The best seed always lies inside its own area, so the sentence could not happen, and with the new bit it suggested a seed win with a vector outside the area.
     - minor
     - The specification states that the best seed lies in its area and keeps the win on the tie with the candidate at its vector, and the metal revision's model flags a seed win without that tie.
     - every bench run of the metal revision

The reviewer also worked, without a failure, a core reset in mid-search and with beats queued, the first beat after a reset, a long stall of the result port with a full queue, ties at the seed's vector and at another vector, clamped centres, and equivalence with the spares in.
The metal revision's bench covers both flag values in each search and ties at the seed's vector and at another vector (``+test=ties`` and ``+test=workload`` fail when a case is missing), and ``+test=core_reset`` and ``+test=backpressure`` pass on it.

The 1.2 GHz grade
-----------------

The plan's section on the 1.2 GHz grade was reviewed in the same way, by a reviewer with no part in it.
The review had the plan, the trial of the unchanged RTL at 0.833 ns with its whole sign-off (run record grade-1), and the pin copy with both margins as an experiment whose layout the grade's second run then repeated exactly.
It took each of the plan's claims with a case that would break it, and measured each at sign-off's corners, one corner to a session.
The grade that was signed off was built after these fixes (run record grade-2).

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The pin copy moved four pins back to the released places, which changed global placement, and ``u_dw3.write_data[28]`` went to the top of the north band, 24 um above its channel and 20.8 um from the nearest spare cluster, against the bound of 18 um. A two-gate fix there would cost 57 to 82 ps.
     - serious
     - The grade's pool adds a cluster at the nearest dense grid point to any register of the control and read-path units that the grid leaves more than 16 um from every cluster (``TME_SPARE_REACH``). The base, whose farthest register is at 14.7 um, needs no such cluster and its layout is unchanged.
     - ``make 1g2-check-floorplan``, in CI and in the grade's sign-off, which failed on the second run without the reach pass
   * - The budget table gave port-fed clock-gate enables about 780 ps, or the pixel port's 400 ps. The gate's clock pin sits high in the tree, 134 ps before the reference register's, and its setup time is about 70 ps, so ``pix_data`` into a slot gate's enable has about 224 ps for its logic, and ``res_ready`` into a queue gate about 266 ps. The trial's worst path, at +15.3 ps, was one of these, not a register capture.
     - moderate
     - The table gives each port class its budget after the clock gap and setup time, and the class report splits port-fed gate enables from the others.
     - ``make 1g2-classes CLASS_STAGE=final`` and the grade's sign-off slack check
   * - The table also gave a pixel input into a register about 400 ps and a macro read about 300 ps to spare. The loader's registers are clocked 47 ps before the reference, which leaves 349 ps, and the macro's clock pin arrives 60 ps after the capture register's, so a read keeps about 210 ps.
     - minor
     - The table is corrected from the measured arrivals.
     - the grade's sign-off slack check
   * - The grade's pins came from the base's floorplan DEF in the build folder, and the grade's rules rebuilt the base's floorplan first, so any change to the base's floorplan inputs would have moved the grade's pins away from the released block's.
     - minor
     - The grade copies its pins from a committed table of the released block's pins (``flow/pins_released.tsv``, written by ``make pin-table`` from the base's final DEF), and its rules no longer depend on the base's build.
     - the grade's sign-off ``frozen`` check of ports, pins, pin order and outline against the base's final DEF
   * - The plan named a scan input as the grade's worst hold. With the 10 ps margin the worst is ``fab_in_data[98]`` into the first pass-through stage, an input buffer and one gate, which fell from +10.4 ps after the clock tree to +6.9 ps at sign-off. The hold at the macros' pins rests on their typical-only 50 ps hold time, which the macros' 10% derate does not touch.
     - minor
     - The plan names the fabric capture and both drifts, and gives the macro-pin hold as an estimate.
     - the grade's sign-off slack check at FF
   * - The plan said that the setup margin sends hold buffers to the branches of the direct captures. It keeps them only off paths that have less than 20 ps at the repair. Port paths with 46 to 57 ps still carry two to five, and the margin costs 269 more hold buffers.
     - minor
     - The plan describes the margin as a bound at repair time.
     - ``make 1g2-hold-report`` and the grade's sign-off
   * - The SLVT share was checked on the synthesized netlist only, while the repairs' threshold swaps can raise it afterwards.
     - minor
     - The grade's own checks count the final netlist too.
     - ``make 1g2-own-checks``

The reviewer also worked these cases without a failure.
The RTL, its registers and the testbench are the base's, every bench run passes at 0.833 ns with 2,196 cycles a block, so the seed turnaround stays at 9 cycles and the block interval at 2,178.
The base's ``pix_data[2]`` path was recomputed to the picosecond, and in the grade the same path has 87.8 ps with no hold buffer.
Scan shift at 100 MHz has more than 900 ps of setup to spare, and hold in ``shift`` equals hold in ``func``.
The flow's two-corner timing and sign-off agree on the worst fast-corner hold within 0.2 ps.
The flow's fast corner drops the non-unate arcs of the RVT XOR and XNOR cells, which the slow library lacks, and so reads such a cell about 5 ps fast on a hold path.
No XOR or XNOR lies on the 60 worst hold paths, and this remains a weakness of the flow's hold repair, not of sign-off.
Chip-level flat timing of the block's hold was not run.

The compact derivative
----------------------

The plan's section on the compact derivative was worked through before any layout of the derivative beyond its floorplan.
Every figure below was computed from existing files: the synthesized netlist of the base, the derivative's floorplan DEF and scripts, the kit's LEFs, track grid and wire values, the grid script, and the base's final DEF, flow reports and sign-off report.
Nets were counted by tracing the netlist, with each cell other than a flop, clock gate or macro counted with the unit whose register or macro it reaches first.
Tracks were counted on the kit's pitches (M3 0.036 um, M4 and M5 0.048 um, M6 and M7 0.064 um) less the straps and via stacks in the floorplan DEF.
No placement, clock tree, routing or timing run of the derivative was made, so every figure for the derivative is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The fabric pins take every second M6 track from y = 34.45 to 71.18 um, and the north pair's read pins (``u_tw0`` and ``u_tw1``, the same for ``u_dw0`` and ``u_dw1``) sit at y = 52.85 to 71.0 um. Between y = 52.8 and 71.2 um the inner macro offers 287 M6 tracks, of which the bus takes 144 and the seven via-stack rows from M5 to M8 (every 2.7 um, about two tracks each) take about 14. That leaves 129 for the pair's 128 read wires, so M6 is 99% full exactly where the read buses leave east. The south pair's write pins (y = 29.9 to 48.0 um) share 13.6 um with the bus and fill their band to about 79%. The plan's 54% is an average over the bank's 84 um, and the whole cut comes to about 820 of 1,250 free tracks (66%) once the write buses are counted (finding 2).
     - serious
     - The fabric pins were spread over every fourth M6 track for the trial. The trial's global route then overflowed where the banks' buses turn toward the array at the banks' middle, so the pins now stand on every third track in two halves 26 um apart, in the released order, and leave M6 over the banks' middle to those buses.
     - The trial at global route: M6 overflow and the congestion map over both banks between y = 34 and 72 um
   * - 2
     - The plan counts 208 wires at each mouth, with the beat's 128 bits coming from the pixel pins. In the netlist each temporal pair's macros carry 271 signal nets (128 read, 128 write, two column bits, a write and a chip enable for each macro, the six shared row bits and the clock), and 297 once the wrappers' own inputs are counted. A channel carries 535 macro nets (538 in the disparity bank, whose column has three bits). The write data do not come from the beat inside the channel. Synthesis shares each write-data mux between ``u_twK`` and ``u_dwK`` (one AO21 on ``pix_data[32]`` drives both ``u_tw0.write_data[32]`` and ``u_dw0.write_data[32]``), and in the base's final layout these registers sat near the loader (medians x = 92 to 146 um, y = 79 to 100 um), not in the channels. So 256 registered write wires reach each channel from the middle. The channel's vertical tracks after the grid are about 440, not 480, because six M5 straps fall inside the 8 um (x = 17.87 to 25.68 um in the west channel) and leave about 126 of 166 M5 tracks, and the rail stacks under the four straps that cross cell rows close about 32 of 222 M3 tracks. Wires that leave the north mouth toward the middle must cross the column of ``u_cb0`` or ``u_cb1``, where only M6 (about 350 free tracks) and a 1.89 um strip above the macro are open. The base's channels held 42 to 141 um2 of cells each, against the plan's estimate of 105 um2.
     - moderate
     - The plan's table gives 271 to 297 wires for each pair and 535 to 538 for each channel, counts the write buses from the middle, and gives the base's measured channel contents.
     - The trial at global route: overflow by layer in the channels, at the four mouths and over the current-block macros
   * - 3
     - The 288 fabric wires arrive over a pin span of 36.74 um, but each stage is fenced in a band 10.8 um tall, where M6 has 168 tracks. At least 120 wires must therefore turn on M5 or M7 at the middle's west edge (x = 42.5 to 43.6 um), which is where the north pair's 128 read wires land, since the fence (y = 47.4 to 58.2 um) overlaps their band. Between the stages the 288 wires cannot run straight on M6 either, because the band's 168 M6 and 225 M4 tracks must also serve the array below and above it. Timing is not at risk, because 44 um of M6 is 0.52 kOhm and 7.8 fF at the flow's wire values, about 2 ps, and even a 100 um detour stays under 10 ps of the 1.25 ns cycle.
     - moderate
     - Each stage is fenced in a column as tall as the pins and 4.32 um wide, 4 um inside the middle's edge.
     - The trial at global route: M5 and M6 overflow around ``fabric_in`` and ``fabric_out``, and setup and hold of the fabric paths at SS and FF in the sign-off's timing check
   * - 4
     - The plan takes the window macros as 48 mW of the 101.9 mW workload power and places the worst drop under the array. The base's sign-off counts 88.3 mW of macro power, which matches the specification's 57 mW plus about 31 mW from the kit's own macro power (31.1 mW in the flow's analysis). Its worst drop was at the current-block macros (6.39 mV on VDD at ``u_cb1``, 6.67 mV on VSS at ``u_cb0``), and the flow's own analysis put it at the window macros (3.49 mV at ``u_tw0``). In the derivative the current-block macros again stand at the top of the middle, and each now abuts a bank (``u_cb0`` at x = 42.52 um against ``u_tw1``, ``u_cb1`` against ``u_dw0``). With the same grid and the same current in each macro, the local drop at a macro stays about the same, and the cells' share rises by 1 / 0.8. This gives an estimated 6.7 to 8.4 mV (1.0 to 1.2%), inside the 21 mV limit, so the plan's conclusion holds but its figures do not.
     - minor
     - The plan gives the sign-off's macro power and names the current-block macros as the expected worst place.
     - The sign-off's IR-drop check, with the place of the worst drop on each rail
   * - 5
     - The plan says that the 20 ps setup margin keeps hold buffers off the port paths. A pixel input that is captured directly keeps about 500 ps of the cycle after its 450 ps input delay and the uncertainty, far more than its few gates need, so the margin never bounds it. In the base, 389 hold buffers sat in chains from the ``pix_data`` pins (three on 104 of the 128 bits, at most five) at a margin of 5 ps, and none on ``fab_in_data``. A chain from the pin delays every branch of its bit, so the count is set by the nearest capture of each bit, not by the registers 50 to 100 um away. At about 5 ps per hold buffer at FF (an estimate), a 10 ps margin adds about one per bit, or about 128, between the current-block macros where the loader sits. The plan's reason for the margin, legalization drift from denser placement, is carried over from the grade and not derived for this floorplan.
     - minor
     - The plan states the margins as the grade's and gives the hold buffers by class of the three layouts with their causes.
     - The hold report by class, and the sign-off's timing check at FF
   * - 6
     - The outline's figures are those of the frozen RTL (4,079.9 um2 of scan-replaced cells, 65.4%). The derivative's floorplan run measures 4,050.5 um2 on the current netlist, 65.2% of the core. That is 0.2 points above the 65% floor, which the outline script only warns about.
     - minor
     - The plan gives the measured 4,050.5 um2 and 65.2%, and the outline step stops the run below 65%.
     - The outline step of the derivative's floorplan run

These cases were worked without a failure.
The read path keeps its length.
Each of the 256 capture registers after bank select and rotate (``u_array.cycle2_span``) is fed by all eight window macros.
In the base's final layout they stood at x = 47.2 to 98.4 um and y = 38.3 to 46.2 um, and the farthest read front was 130 um away (Manhattan, ``u_dw3``).
In the derivative the read fronts lie at x = 17.8, 25.8, 134.15 and 142.15 um, with the pairs' read pins centred at y = 19.9 and 61.9 um, so a band of the same width in the middle is at most about 110 um from any front.
The kit's model gives 218 ps from clock to read data at every load, with an output slew of about 9 ps plus 0.44 ps per fF.
At the flow's values 110 um of M6 is 1.3 kOhm and 19 fF, about 13 ps, so the read path is no longer than the base's.
These figures rest on the kit's typical-only SRAM model.
The pass-through bus keeps an estimated 500 ps or more of its budget at each end.
The macro pin fronts carry 139 signal pins on 41.6 um of M4 (0.288 um apart, six tracks a pin).
Their M4 stubs cross the straps at the channel edges inside the halo, where no rail stacks stand.
The placed pins match the plan: the pixel port lies at x = 77.10 to 89.58 um with ``core_clk`` at 70.54 um between the current-block macros, the result port at x = 90.25 to 96.59 um, and the fabric bus at y = 34.45 to 71.18 um on both edges.
``fab_rst_n`` on M4 at y = 101.68 um lies above the west bank's top (94.80 um) and clear of the macros' M4.
The pin script reported no order error.

Not checked: the placement of the channel registers and the array in the derivative, global route, the clock trees, and any timing or drop analysis of the derivative itself.
The hold-buffer delay at FF and the drop's scaling are estimates.
The split of the sign-off's macro power was inferred from its totals.

The low-power revision
----------------------

The plan's section on the low-power revision, the RTL change, the layout settings and the revision's own checks were worked through with failing cases.
The review came after the revision's first trial layout and sign-off run (run record lp-1), whose databases, reports and activity it used, and before the layout that was signed off.
Its fixes touched the documents, the make targets and the checks, not the RTL or a layout setting, and the signed-off layout is byte for byte the trial's.

The review ran directed and random simulations of ``tme_window_ram`` and ``tme_block_ram`` against the project's macro model on the base's and the revision's RTL with bad copies, the twelve bench tests on the base's RTL with a macro model that gives a random word in place of unknown read data after an edge without chip enable, timing of the trial's and the base's sign-off databases with their extracted parasitics at SS and FF, the project's scan and four-state reset checks on the trial's netlist, and scripts over the trial's power, activity and drop reports.
It made no formal proof that the base and the revision are equal, no timing run in the ``shift`` mode and no gate-level simulation of a capture cycle.
The memory tests and the random-word runs are ``make lp-review-tests`` (``tests/lp_review``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read in the cycle after one to eight gated edges, a write straight after a read of the same and of another address, read-write-read of one address, and back-to-back reads after gaps of 1, 2 and 4 cycles. Every read returns the model's word, a write shows the old word in both revisions, and the gated macro takes one pulse for each access and none otherwise. After an idle edge the base shows unknown data and the revision the held word.
     - none
     - none needed
     - ``make lp-review-tests``: 12,294 checks over 6,147 edges (6,000 random) on both RTLs, and the copy whose gate enable is one cycle late is rejected
   * - 2
     - Reset. At power-up each macro takes the first 4 edges with an unknown chip enable in both revisions, because the chip-enable register and the gate's latch are unknown until the synchronized reset clears them. From the third core edge of a reset the gate is closed and stays closed. A reset in the request cycle cancels the access, and a reset one cycle later lets it complete, as in the base. The plan said that every gate is closed after a reset, without saying from which edge, and the revision's own simulations start their registers at 0, so power-up is not in them.
     - minor
     - The plan says from which edge the gate is closed and that the power-up edges carry an unknown enable as in the base.
     - ``make lp-review-tests`` (power-up and three reset cases), the four-state reset check on the final netlist
   * - 3
     - Shift and capture. With ``scan_en`` high every macro gate is open, so the macros take an edge each shift cycle with shifted chip enable, write enable, address and data, as in the base. At the capture edge the latch holds the scanned-in chip enable, so a capture writes a macro exactly when the base does.
     - none
     - none needed
     - ``make lp-review-tests`` (40 shift cycles and a capture), with a copy whose test enable is tied low rejected; the scan-shift check on the final netlist
   * - 4
     - Setup at SS from each chip-enable register to its gate's enable pin: worst +501.6 ps at ``u_tw3``, the others +562.9 to +694.8 ps. The gate's clock arrives about 120 ps before the register's, which these figures include.
     - none
     - none needed
     - Sign-off's timing check; the review's timing run on the trial database
   * - 5
     - Hold at the macro inputs. The worst at FF is +16.4 ps at ``u_cb1`` against the base's +11.7 ps at ``u_nl``, and the gates' enable hold at least +77.4 ps. The macros' clock against their launching registers is -6.4 to +2.8 ps, against +0.8 to +10.4 ps in the base, so ``u_tw0``, ``u_tw1`` and ``u_dw3`` are still after their registers. The plan gave a mean alone, and left out that the total of hold buffers rose from 2,386 to 2,446.
     - minor
     - The plan gives each macro's range from the hold report and the totals by class.
     - The hold report of the final layout, sign-off's timing check at FF
   * - 6
     - Activity of the power check. All 118,521 pins are annotated. The gated clock nets carry simulated activity that matches the clock-activity counts, 50.6 to 50.7% of the cycles at the window macros, 1.5% at the current-block macros and 0.1% at the neighbor line. Macro power fell by 18.60 mW. The plan said that the longer tree costs clock power, but the tree's power fell from 2.009 to 1.996 mW, because the macro branches now switch only on access.
     - minor
     - The plan gives the tree's power from the breakdown.
     - Sign-off's power check, ``scripts/power_breakdown.py`` on both sign-off runs
   * - 7
     - Static drop. 0.63% on each rail against the base's 0.95%, with the worst spot moved from the current-block macros to the window macros. The macros still carry at least the specification's 6 and 3 mW. The figure is the workload's average, and a phase that accesses every window macro draws about the base's current, which the base's 0.95% bounds.
     - none
     - none needed; the drop is quoted as an average
     - Sign-off's drop check
   * - 8
     - Cycle-for-cycle identity. It rests on each macro seeing the base's edges with ``ce_in`` high and on no read data being used outside the cycle after a read, which simulation of the twelve bench tests shows and no proof does. In the port-trace check the base's unknown read data could be hidden by an ``if`` or a comparison that takes unknown as false.
     - minor
     - The bench is run with random words in place of unknown read data and compared with the base, and the plan words the identity as shown over the bench's tests.
     - ``make lp-port-trace``, ``make lp-review-tests`` (12 of 12 traces alike with random words, and a copy that takes read data a cycle late is rejected)
   * - 9
     - Sign-off of the revision. ``make signoff`` neither built nor signed off the revision, and its sign-off target ran neither the clock-activity nor the port-trace check.
     - moderate
     - ``make signoff`` builds and signs off the revision with its own checks, views and hand-off check, and ``make lp-signoff`` runs the clock-activity, port-trace and review tests.
     - The release run
   * - 10
     - The clock-activity check's list of gates is written by hand, so a new gate would go uncounted.
     - minor
     - The check compares the gates and macros that it counts with the clock gates in the revision's netlist, and was seen to fail on the base's netlist (55 counted, 44 in the netlist).
     - ``make lp-clock-activity``
   * - 11
     - The plan said that synthesis keeps each chip-enable register beside its macro. Placement puts them 0.6 to 27.8 um from their gate, and the path runs through a buffer, a hold buffer and an inverter that it shares with ``ce_in``. The slack of case 4 holds regardless.
     - minor
     - The plan gives the distances and the slack.
     - Sign-off's timing check
   * - 12
     - Each macro gate is fixed 1.74 to 1.83 um from its clock pin, with one buffer of the tree between gate and pin, and the test enable is ``scan_en``, as for every other gate.
     - none
     - none needed
     - The floorplan check (within 3 um of the pin, with a bad copy moved 132 um away); ``make lp-review-tests``
   * - 13
     - The base's netlist under the new RTL is byte for byte the release's.
     - none
     - none needed
     - A comparison of the two netlists; the release run

The 256x32 window derivative
----------------------------

The plan's section on the 256x32 window derivative and its RTL under ``TME_W32`` were worked through before any layout of the derivative was built.
The review simulated the derivative's RTL with the twelve bench tests of ``design_w32.json`` and a monitor of every window read, with a macro model whose read data turns unknown 1.5 ns after each read, so that a skipped word reaches the array unknown.
It also simulated one bank of eight wrappers alone for reset, shift, capture and a read meeting a reload beat.
It synthesized the RTL with the derivative's defines and the 256x32 Liberty, and traced that netlist and the low-power revision's synthesized netlist.
Tracks were counted from the kit's track grid, the grid script and the base's M5 straps in its final DEF, at the macro places that the derivative's floorplan script computes.
Power and drop were scaled from the kit's Liberty and the base's and the low-power revision's sign-off reports.
No placement, clock tree, routing, timing or drop run of the derivative was made, so every layout figure below is an estimate, and the power figures rest on the kit's typical-only SRAM model.
The simulations are ``tests/w32_review/run.sh`` (18 checks, including a copy that skips the word holding the first pixel, which is rejected with 6,229 failures and a failing bench).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 1
     - The derivative cannot be synthesized by the project's synthesis script, which reads the 256x64 and 128x64 Liberty files but not ``fakeram7_256x32``, so elaboration stops at the first ``u_macro`` of ``tme_window_ram32``. The make rules that the derivative's layout targets depend on (``w32-synth`` and its netlist, folder and defines) are not yet defined, and the equivalence rule's macro libraries also lack the 256x32 model. With the Liberty added the RTL synthesizes to 22,260 cells, 6,181 registers and 10,174.1 um2, against 22,460, 6,137 and 10,187.1 um2 for the low-power revision.
     - moderate
     - Synthesis and the equivalence check read the 256x32 Liberty for every revision, and ``make w32-synth`` synthesizes the derivative with both defines. The base's and the low-power revision's netlists stay byte for byte.
     - The derivative's flow through placement in CI, and its equivalence check
   * - 2
     - The plan says that a 256x32 macro draws half a 256x64 macro's power over half the width, so the grid sees the base's current density. That holds for the specification's 3 mW, which is itself an assumption, since the specification gives figures only for the 256x64 and 128x64 macros. The kit's model of the 256x32 has the 256x64's clock-pin energy (1.345 per edge) and leakage (128.9 uW), so its share does not halve. At the plan's duties a 256x32 pair draws 2 x (3 + 2.69 x 0.445 + 0.129) = 8.65 mW over 16.72 um, against 6 + 2.69 x 0.506 + 0.129 = 7.49 mW for a window macro of the low-power revision, 15% more. Scaling that revision's worst drop (4.43 mV on VSS at ``u_tw2``, 0.63%) by the window row's current gives about 5.1 mV (0.73%) against the 21 mV limit, so the conclusion holds but not its reason.
     - minor
     - The plan derives the row's current per pair with the kit's share, gives the 3 mW per 256x32 macro as the figure of the derivative's limits with its reason, and quotes the estimated drop.
     - The sign-off's IR-drop check, with the place of the worst drop on each rail
   * - 3
     - The plan says that each pair shares its column address and write enable, that the skip mask sits on the enable path only, and that the derivative adds 8 clock gates and about 60 registers. In the RTL every ``tme_window_ram32`` has its own chip-enable, write-enable and column registers, its own write-data gate and its own macro gate, and the masked read enable also selects and enables the column register. The synthesized netlist has 71 clock gates against 55 (16 more, so four in each channel) and 44 more registers. The timing of the column path is not at risk at one gate level more, but the channel contents and the gate power are misstated.
     - minor
     - The plan gives each macro its own wrapper, with 16 more gates and 44 more registers, and the channel contents and power table count them. Sharing registers within a pair was left out: it saves about 16 registers and gates a pair and ties the two macros' placement together.
     - The synthesis report's cell and register counts, and the power breakdown of the derivative's sign-off run
   * - 4
     - Vertical tracks in a channel. Between the pin fronts (5.292 um) every channel is crossed by four or five M5 straps (two or three of them over cell rows), which leaves 123 to 131 of 147 M3 tracks, 86 to 89 of 110 M5 tracks and 65 to 68 of 82 M7 tracks, about 283 in all. The plan counts 82 on M7, but the M5 to M8 stacks stand under the M8 straps at every M5 strap and close about 16 M7 tracks in each channel. In the netlist 146 nets (temporal pairs) and 148 nets (disparity pairs) cross the boundary of each pair and its wrappers: 64 read wires, 64 write-data wires from a multiplexer that synthesis shares with the other window's pair 88 um away, as in the base, 5 or 6 row bits, about 10 enables and columns, the clock and ``scan_en``. That is about 52% of the vertical tracks, at the low end of the plan's 140 to 210.
     - minor
     - The plan gives the tracks per layer after the straps and both kinds of stacks, and the measured 146 and 148 nets.
     - The trial at global route: overflow by layer in the eight channels and at their mouths
   * - 5
     - A read and a reload beat that meet on one bank. Under the interface's packet order they cannot meet, because a TWIN or DWIN payload waits until the previous block's search of that window has made its last read, and no bench test shows a meeting over 849,124 reads. A host that sends a second TWIN without a BLOCK before it makes them meet in both designs. In the base every written macro writes the beat at the read's row and column, and its assertion fires. In the derivative the same happens in the three macros that are read and written, but the skipped macro writes at the read's row and its own column, and its assertion stays silent because it sees the masked read enable. The outcome is undefined by the interface in both, and the meeting is still flagged.
     - minor
     - The wrapper's assertion takes the bank's read before the skip mask (``bank_read``), so every written macro flags the meeting.
     - The review tests (a read at p = 25 meeting a beat at word column 2 is asserted in macros 4 to 7, the skipped macro 5 included)

Each of the five was fixed in the plan, the RTL or the synthesis script before the trial layout.

These cases were worked without a failure.
A read at each of the eight shifts within an 8-pixel word, and so at each of the four offsets within a 4-pixel word, was seen at the window's left end and at the ring wrap of the columns in both windows (16 bins, each with at least 1,968 reads over the twelve tests).
In each of the 849,124 reads the enabled macros, their columns and the skipped macro matched the plan's map, and the skipped macro's word reached the span register unknown while the shifted reference pixels never held an unknown bit, and every bench test passed with 2,196 cycles a block on the workload, as in the released block.
Every macro clock pulsed exactly in the cycles when its chip enable was set (15.2 million checks).
After reset every gate stays closed from the second reset edge on, a read or beat issued just before the reset completes, the first access after reset is correct, and in 40 shift cycles every macro takes one edge a cycle while the capture edge follows the chip enable.
The skip mask is loaded together with ``rd_valid``, so it needs no reset, and the bench's ``core_reset`` and ``reset_mid_cycle`` tests pass with the monitor.
The read path keeps its depth, three cells (AO32 and AO22) from macro to each of the 256 span registers in both netlists, and the two macro models have the same timing tables, so the read class should stay near the low-power revision's.
The macro input class of hold buffers should scale with the clocked inputs, 891 against 811 with the block memories, which at the low-power revision's 1.75 buffers an input gives about 1,560, as the plan estimates, because each input needs the same 50 ps of the kit's flat hold against a register's clock-to-output.
Those buffers take about 12 um2 a channel, and with about 25 um2 of registers, four gates and a spare cluster a channel is filled to about 31% of its 131.5 um2 of rows.
The macro clock pin is 41.42 um up the pin edge, and the gate placement script takes the nearest free site in the channel rows beside it.

Not checked: placement, clock tree, routing, timing at any corner, the hold report and the drop of the derivative, and any gate-level simulation of it.
The row count and tracks over the macros were computed from the scripts and the base's DEF, not from a floorplan of the derivative.
The figures of findings 2 and 4 and of the hold class are estimates.

Area recovery
-------------

The plan's section on area recovery was worked through on the layout that its scripts build (``flow/base/``, recovery log: 3,190 cells sized down, 68.2 um2 saved) and on release 1.5's layout.
Routed figures were timed on extracted wires at SS and FF, and the tree and recovery stages on placed wires, as the flow times them.
The tree database was timed again with the 11 branch buffers cut off, and the recovery loop was run again on the tree database and stopped before its repair of the limits.
``flow/eco_voffset.tcl`` and ``flow/eco_seed.tcl`` were run unchanged on a copy of the new final database.
Spare reach was taken from the floorplan check on both final DEFs, cell area from ``scripts/area_classes.py`` and the SLVT share from ``scripts/count_cells.py``.
No sign-off run, workload power or gate-level simulation was made, and the timing scripts of the review are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 1
     - The branch loads the tree that the tree builder balanced without it. Each branch buffer stands beside its macro pin, so the wire from the tap is a load of the tap net. The four tap nets gain 666 um of placed distance, 370 um of it on ``clknet_1_0__f_core_clk``, the die-middle buffer's net, for ``u_cb0``, ``u_cb1``, ``u_dw1``, ``u_dw2`` and ``u_nl`` (up to 117 um). On the tree database the registers' mean arrival is 200.1 ps at SS and 126.1 ps at FF with the branch cut off and 217.0 and 136.6 ps with it, and the register skew at SS grows from 19.4 to 26.5 ps. The routed layout has 195.6 to 226.4 ps at SS, a skew of 30.8 ps against the plan's bound of 30 ps (18.8 ps in release 1.5). Each macro's aim is set before the later taps are hung, so the launching registers of the first macros moved after their aim was set (``u_cb0`` from 121.8 to 132.0 ps at FF), and the routed lead at FF is 26.4 ps (``u_dw3``) to 55.8 ps (``u_dw2``), with five of the 11 macros more than 10 ps from the aim of 40 ps.
     - moderate
     - A BUFx12f at the tap drives the wire and a BUFx4f beside the pin drives the pin, so that a tap net gains one input pin. A BUFx12f at the tap alone, driving the pin over the wire, left macros up to 43 ps late even from the tree's root. The aims are taken again in a second pass once every buffer hangs on the tree.
     - The clock report's register skew at SS and the hold report's macro minus launch for each macro, on the routed layout
   * - 2
     - The aim falls short of the plan's own bound. The derivation needs S = 42 ps for a register at the pin, the branch aims at 40 ps, and it aims against the mean of the launching registers, while the hold check takes each register's own arrival. The earliest launching registers of ``u_dw0`` and ``u_dw3`` arrive at 128.6 ps at FF, 6.2 ps ahead of ``u_dw0``'s mean, so these macros lead their earliest register by only 26.5 and 23.2 ps. The six hold buffers that drive macro pins serve exactly these two macros (four pins of ``u_dw0`` and two of ``u_dw3``). The plan's statement that no macro input needs a hold buffer also contradicts its expected class of under 50 (32 measured).
     - minor
     - The branch aims 42 ps ahead of each macro's earliest launching register, and takes a tap that lands late of the aim only where none lands within 4 ps early.
     - The hold report's worst hold and class count at the macro inputs
   * - 3
     - The derivation of the port captures' gap quotes the compact derivative's figures as the released tree's. Release 1.5's hold report gives 21.3 ps for ``pix_data`` (143.8 ps early at the reference, 165.1 ps late at the captures) and 17.3 ps for ``fab_in_data``, not 25.4 and 16.2 ps. The new layout has 20.8 ps (121.5 to 142.3 ps) and 15.3 ps, not 19 and 15.5 ps. The shorter tree saves 0.5 ps on the pixel captures, and the classes stay as they were, 450 buffers on ``pix_data`` (447 released) and 224 on ``fab_in_data`` (227) against the expected 210.
     - minor
     - As proposed.
     - The hold report's port lines (reference, capture and gap for each input port)
   * - 4
     - The plan does not say on which base the two late changes are made from release 1.6. The ECO and metal rules of ``flow/flow.mk`` take the base's final database, and both sign-off configurations start their frozen checks from ``build/flow/6_final.def``, so the 1.6 layout silently becomes the base of both revisions. Against release 1.5's final layout it has 16,903 of the 28,888 common cells moved and 5,606 resized, 3,863 removed and 1,737 added (269 of the 700 spares moved by legalization). A metal-only change made on it no longer fits release 1.5's base layers, and the ECO database is a new one that must pass sign-off again.
     - major
     - The plan states that both late changes are made again on the 1.6 base and signed off again with their frozen checks started from its DEF, and that a metal-only change for release 1.5 would need release 1.5's database, which the repository no longer builds, so the chip takes a base and its metal revision from the same release.
     - The ECO's and the metal revision's sign-off runs on the 1.6 base, and the metal edit comparison against the base
   * - 5
     - The ECO fails the slew limit on the new base. Made with ``flow/eco_voffset.tcl`` on the new final database, the row path keeps 555.6 ps before and 167.8 ps after the change and the offset path 239.1 ps, but four pins are over 150 ps at SS on the window-row bit 3 net, which the INVx1 ``_39088_`` now drives to the reserve about 44 um away (10.3 fF): ``eco_voffset_carry_4/A`` and ``eco_voffset_half_3/A`` at 162.8 ps, ``_39656_/B1`` and ``_39088_/Y`` at 161.9 and 161.8 ps. An ECO made on an earlier build of the same scripts had 134.1 ps there (8.5 fF), so the margin rests on the router's path. The ECO has no repair of its own.
     - moderate
     - The ECO puts a BUFx4, or an INVx4 where the row arrives inverted, beside each row bit's driver, which adds five cells. Sign-off's electrical check judges the slew of its nets.
     - The ECO sign-off's electrical check (slew in ``func`` at SS)
   * - 6
     - The recovery's margin rests on a drift that this layout does not show. Setup at SS was +24.2 ps after the stage, +32.9 ps at global route and +41.6 ps after routing and its repair, against the 5 ps allowed for placed to global-routed wires and the expected final 25 to 35 ps, so the final layout keeps about 17 ps more setup than the stage left for it, unrecovered. The repair of the limits after the stage (110 buffers, 8.7 um2) mends 318 slew violations of up to 352.1 ps (``u_result.occupied[0]``, a scan link from ``u_array.g_block_row[12].pixels[34]``) that the tree database already holds, as release 1.5's does. The loop itself left no violation, so the plan's take-back figures mix the two.
     - minor
     - The stage keeps the repair's margin of 20 ps, since the measured drift to global route was positive and the later repairs restore the margin where it is not. The tree stage repairs slew after the chains are ordered, so that the hold repair and the recovery time real slews, and the recovery log counts its own take-back apart.
     - The recovery log and the stage timing after the tree, the recovery, global route and routing, in run record recovery-1
   * - 7
     - Further figures differ from the layouts. Register-to-macro setup at SS had 478.7 ps in release 1.5 (``u_tw1.write_data[9]``), not over 500 ps. The clock group of the flow's power report leaks 15.7 uW at TT against 0.25 uW in release 1.5, not under 0.01 mW. The static drop is compared with sign-off's 0.95%, while the flow's own analysis gives 3.49 mV (0.50%) on VDD in both layouts.
     - minor
     - As proposed.
     - Run record recovery-2

Each of the seven was fixed in the plan or the scripts, and the fourth attempt of the trial (run record recovery-1) was built with the fixes, ahead of the sign-off (run record recovery-2).

These cases were worked without a failure.
The worst register-to-macro setup at SS is 470.7 ps, from ``u_tw0.write_data[60]`` into ``wd_in[60]``, whose register is clocked behind the channel's data gate at 233.4 ps against the macro's 144.7 ps, so it loses 88.7 ps to the lead, and the class lost only 8 ps against the release because the release's hold buffers at the macro inputs are gone.
Macro-to-register hold is +111.5 ps at FF and +60.7 ps at SS (``u_cb0`` into the array, 162.7 and 141.0 ps released), register-to-macro hold is +17.7 ps at FF and +88.7 ps at SS (``u_dw3``), and the read paths keep 510.8 to 729.7 ps of setup at SS.
At SS the macros lead their registers by 44.8 to 89.7 ps, 1.53 to 1.70 times the lead at FF, as the plan derives, and no path runs from a port to a macro, from a macro to a port or from macro to macro.
In ``shift`` the worst hold is +10.2 ps at FF as in ``func``, every scan link keeps at least 8 ps of hold, the scan links take 68 hold buffers (71 released), 498 links run between clock leaves (665 released), and no link is captured 8 ps or more after its launch.
The recovery sized down 377 of the 528 cells of the ``scan_en`` tree, whose worst slew at a scan enable, timed with ``scan_en`` free, grew from 78.0 to 91.4 ps.
``fab_clk`` reaches its registers at 136.4 to 140.5 ps at SS and 91.5 to 97.6 ps at FF, the block's worst hold is +10.2 ps at ``u_passthru.first_stage[263]``, and the fabric paths keep 276.5 ps of setup.
The ECO's offset registers sit on the ``lambda_t`` leaf at 212.4 ps at SS and 136.1 ps at FF, as its other registers do, with +23.0 ps of hold at FF.
The metal change took ten spares at 1.5 to 9.2 um from their pins, the seed registers keep +297.0 ps of setup and +42.3 ps of hold, and the queue's bit 33 keeps +130.2 and +45.9 ps (59.6 and 43.1 ps in release 1.5).
Spare reach is 14.7 um for control and read-path registers and 30.3 um for the others in both final layouts, and 234 register endpoints have less than 105 ps of setup at SS against 316 in release 1.5, so a two-gate fix finds at least as much slack as before.
The recovery kept hold, with 98 endpoints under 8 ps at FF before it and 95 after and the worst at +4.8 and +4.7 ps on placed wires.
The final layout has no slew, capacitance or fanout violation, 820 hold buffers (32 in the macro-input class) against the expected 830, and 4,726.7 um2 of cells against the expected 4,730.
Port registers lie within 15.5 ps of the mean arrival at SS against sign-off's 50 ps, the largest clock slew at TT is 34.5 ps at registers and 38.4 ps at macros, the SLVT share is 6.1% (4.7% released), and the drop is 3.49 mV on VDD and 3.43 mV on VSS, as in release 1.5.

Not checked: sign-off of the new base, the ECO or the metal revision, workload power and its goal of 101.9 mW, and sign-off's own drop.
Hold through the A inputs of the RVT XOR2 and XNOR2 cells at FF was not timed in either layout, because the timer finds no arc from A to Y for them in the fast RVT library.
The recovery was not run at other margins or slew bounds, and the other revisions were not laid out.

Area recovery of the other revisions
------------------------------------

The plan's subsections on the grade and the three derivatives were worked through against their released layouts (hold and clock reports, sign-off figures of release 1.6, run records grade-2 and recovery-2), the macro and SRAM models and both sets of constraints.
The placed databases of the four revisions were read for each macro's clock net, its gate and their places.
The low-power revision's tree stage was run once with ``flow/lp/layout.mk`` on a copy of its released placed database, at 4 threads, and timed on placed wires at SS and FF.
The other three revisions' tree stages, the recovery stage, global route, routing, sign-off, workload power and the static drop were not run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 1
     - The grade's recovery leaves no room for its routing loss. The stage sizes every candidate down to 20 ps of setup at SS on placed wires, and the plan expects a final setup a few picoseconds above that, as in the base, where global route and the routed repair raised the worst path from +21.0 to +37.1 ps. The grade moves the other way. In run record grade-2 detailed routing took the worst pixel path from +16.6 to -0.2 ps, a 30 ps margin still ended at +7.5 ps, and the routed repair stopped at +18.6 ps (``route repair: after, worst setup 18.6 ps``), not at its margin of 20 ps. The goal is +18.5 ps. With the recovery, many more port and lane paths enter routing at 20 ps, so a loss of about 20 ps on them leaves the routed repair more endpoints than it closed in release 1.6.
     - major
     - In the grade the recovery leaves out the cells on paths from ``pix_*`` and ``res_ready`` and on paths into ``res_*``, or it keeps a margin of 40 ps (20 ps and the grade's measured routing loss). The plan derives the grade's final setup from grade-2's figures, not from the base's.
     - The trial's run record: setup at SS by class after the recovery, at global route and before and after the routed repair (``FLW-0870`` lines); sign-off's ``goals`` check
   * - 2
     - The hold margin equals the hold goal. The four revisions repair hold to 10 ps, and the goal is at least +10 ps at FF. In release 1.6 the 256x32 window derivative was repaired to the same 10 ps and its hold report gives ``worst min fast 9.4 ps`` (``fab_in_data`` into the first pass-through stage, +9.4 ps) against sign-off's +10.7 ps. Any drift below the margin misses the goal, and the plan gives no figure for it. The base kept 0.7 ps between its margin of 8 ps and its goal of 7.3 ps.
     - moderate
     - A hold margin of 12 ps in the four ``layout.mk`` files, and the plan states which measure the goal takes (sign-off's or the hold report's) and the drift between them in release 1.6.
     - The hold report's ``worst min fast`` line and sign-off's ``goals`` check
   * - 3
     - The grade's power expectation is within its own error of the goal. The plan expects 122.65 mW against a goal of 122.7 mW. The base was expected at about 101.4 mW and measured 101.581 mW (run record recovery-2), 0.18 mW higher. The same error in the grade gives about 122.87 mW, over the goal, and the 0.12 mW that the plan adds for the SLVT tree and the branch at 1.2 GHz is itself an estimate scaled from the base.
     - moderate
     - The plan gives the grade's power with the base's error and names the measure to take if it misses, for example BUFx8 in place of BUFx12f at the taps whose branch wire is short, and the recovery over the clock gates' enable logic.
     - Sign-off's ``power`` and ``goals`` checks on the grade; the power breakdown by class in its run record
   * - 4
     - Every trial re-places. ``flow/flow.mk`` stamps the floorplan with ``FLOW_CONFIG``, which for these revisions is ``layout.mk``, so a change to any tree or routing setting in it reruns floorplan and placement. The four trial folders were stamped with earlier ``layout.mk`` files (for example ``08569624...`` in ``build/next/lp/flow/floorplan.inputs`` against ``62e14fd4...`` committed), and ``make lp-cts LP_WORK=... LP_CONFIG=flow/lp/layout.mk`` replaces the placement before the tree. Each attempt then starts from a new placement, at the pinned trial thread count rather than the release's 8 threads, and the placed DEF must be shown again to be byte for byte the released one.
     - moderate
     - The floorplan and placement stamps of a revision laid out again take its released configuration (the second argument of ``layout_inputs``), and ``layout.mk`` and ``flow/recovery.mk`` join the tree stage's inputs. The trial compares ``3_place.def`` with the released one and fails on a difference.
     - The trial's run record (the ``cmp`` of each placed DEF against the released one, and the stage log showing that placement did not run)
   * - 5
     - The far gated macros land later of their aim than the plan allows, and the lead at SS is smaller than derived. In the low-power revision's tree stage every branch hangs from ``clkbuf_0_core_clk/Y``, and ``u_nl`` arrives at 105.6 ps at FF against its aim of 92.7 ps (+12.9 ps, the plan says up to about 10 ps), 31.1 ps ahead of its earliest launching register, and its input from ``u_nl.write_data[8]`` keeps +16.4 ps only after the tree's hold repair. Five macros land 9 to 17 ps early (``u_cb1`` 74.9 ps, 16.5 ps early). The gate is RVT and its delay grows more with the corner than the SLVT tree's: ``u_dw3`` is at 87.7 ps at FF and 159.0 ps at SS, against its earliest launching register's 134.2 ps at FF and the registers' 206.3 to 220.5 ps at SS (tree builder), so the lead at SS is about 1.2 times the lead at FF, not the base's 1.54. The read path ``u_dw3`` into ``u_array.cycle2_span[59]`` has +509.7 ps at SS, against the plan's +545 to +575 ps.
     - minor
     - The plan takes the gated revisions' lead at SS and their read-path gain from the gate's own scaling, and puts ``u_nl`` (and in the 256x32 window derivative ``u_tw0``, ``u_tw1``, ``u_dw7``) at up to 15 ps late, with their hold buffers in the expected macro-input class.
     - The hold report's macro lines (macro minus launch, worst hold) and the macro-input class; the clock report's macro arrival at SS
   * - 6
     - The script silently removes a gate from a macro whose clock net it does not expect. ``macro_gate`` in ``flow/base/cts_prepare.tcl`` takes a gate only where the net has exactly two terms. A gate that drives two macros, or a macro and a register, or a macro clock net that a buffer drives, falls through to the ungated case, where the macro pin is taken off the gated net and fed from an ungated tap, so the macro is clocked in every cycle. The four placed databases do not show the case (each of the 11 and 19 gates drives one macro, and the grade's and the compact derivative's macros sit on ``core_clk``), but nothing stops a later netlist.
     - minor
     - The script stops with an error where a macro's clock net is neither the clock port's net nor the output of a gate with one load.
     - The ``FLW-0880`` line (11 and 19 pins, all behind a gate); the clock-activity check on the routed netlist

These cases were worked without a failure.
In the low-power revision's tree stage the tree builder gave ``core_clk`` 206.3 to 220.5 ps at SS (14.3 ps of skew) and ``fab_clk`` 137.4 to 142.4 ps, within the plan's ranges, and the worst setup and hold on placed wires were +39.3 and +10.0 ps.
All 11 gate inputs left the tree (``11 macro clock pins set aside, 11 of them behind a gate``), each gate now drives only its BUFx4f and each BUFx4f only its macro pin, and the leaf-buffer rule of ``flow/cts_repair.tcl`` added no buffer behind a macro gate, because the BUFx4f counts as its buffer.
The pin buffers, put 2 um west of the pin and so inside the five mirrored macros or on the fixed gate, were legalized within about 4 um of their pins, beside the gate in the channel or in the rows just above the macro (``macro_clock_pin_buffer_2`` at (109.3, 92.9) um for the pin of ``u_dw0`` at (111.3, 91.4) um), and none stands inside a macro.
The gate's clock reaches ``u_tw2.u_macro_gate.u_icg/CLK`` at 60.5 ps at SS against 236.2 ps at its chip-enable register, so the enables keep +516.3 ps of setup at SS (``u_tw2.chip_enable``, the plan expects about +430 ps) and +112.0 ps of hold at FF (``u_nl.chip_enable``, expected +100 to +120 ps).
Register-to-macro setup at SS is +473.5 ps (``u_tw1.write_data[34]``, clocked at 238.3 ps behind its data gate against the macro's 136.7 ps), and macro-to-register hold is +106.5 ps at FF and +65.2 ps at SS (``u_cb0`` into the array), near the plan's +95 and +45 ps.
Register-to-macro hold at FF keeps at least +16.4 ps at ``u_nl`` and above +40 ps at ``u_tw0`` and ``u_cb1``.
The three macro models have the same flat 50 ps setup and hold times, 218 ps access and 25 fF clock pin, and both sets of constraints derate every macro by 10% each way, so the condition with m = 10 ps (33 + 0.10 L\ :sub:`r` - d, S = 44 ps at 135 ps) holds for all four.
The plan's classes agree with the released hold reports (the grade's 1,573 macro-input buffers by ``hold_class`` and 897 by ``hold_buffers``, the compact derivative's 1,747, the low-power revision's 1,422 and the window derivative's 1,326).
The recovery's candidates leave out the new cells, since the gates are ICG cells, the branch buffers are named ``macro_clock_*`` and marked to be left alone, and the spares keep their ``spare_`` names in both spare scripts.
``flow/recovery.mk`` is included after the released settings, and the hold margin that each ``layout.mk`` sets after it still reaches the routed repair, because make expands the reference when the stage runs.
In shift ``scan_en`` holds every macro gate open and no chain link ends at a macro, so the branch changes no shift path, and the chain order left 496 links between leaves in the low-power revision (the base: 498).

Not checked: the tree stage of the grade, the compact derivative and the 256x32 window derivative, and with them the compact derivative's branches into its side banks and the placement of its lower pin buffers in the gap between the banks, where its first global routes overflowed, and the 256x32 window derivative's 19 taps on the root net and its pin buffers in its 5.3 um channels.
The recovery stage, global route, routing, the pass-through stages' routed hold, the port paths at 0.833 ns, workload power, the clock-activity check and the static drop were not run for any of the four, and the lead at SS was read only from the tree stage's placed wires.

Findings 1, 2, 3, 5 and 6 were fixed in the plan or the scripts before the trials (run record recovery-3), and finding 4 was not taken.

- Finding 1: the grade's recovery kept 40 ps in its first attempt, and its routed layout ended at +32.0 ps against the stage's +27.1 ps, so routing raised the worst path here as in the base, and the second and third attempts kept 30 ps.
- Finding 2: every ``layout.mk`` repairs hold to 12 ps, and the goal is judged by sign-off's timing. The routed trials ended at +13.9 to +14.8 ps at FF in the flow's timing.
- Finding 3: the first attempt drew 122.79 mW in sign-off's power check. The second attempt put a BUFx6f at each branch tap (122.75 mW), and the third built the trees from BUFx4 to BUFx12f with a BUFx24 only at the roots, since the fabric tree had taken BUFx24 leaves (122.50 mW).
- Finding 4: a change of a revision's settings reruns its floorplan and placement, which take about a minute at the same 8 threads, and each trial compared its placed DEF with the released one (all four byte for byte). The stamp keeps the whole settings file, because a ``layout.mk`` can also hold settings of the stages before the tree.
- Finding 5: the plan's figures for the gated revisions were corrected. In the trials ``u_nl`` landed 14.9 ps late of its aim in the low-power revision and 18.5 ps in the 256x32 window derivative, and 45 and 36 hold buffers stayed at macro inputs.
- Finding 6: ``flow/base/cts_prepare.tcl`` stops with ``FLW-0884`` when a macro's clock net is neither a clock port's net nor a gate's own output. With a buffer put between ``u_dw2``'s gate and its pin on the low-power revision's placed database, the tree stage stopped with that error.
