Hold repair and global-route overflow
=====================================

This series rebuilt the base from the frozen RTL to find why hold repair added about 6,100 buffers and why global route overflowed.
It changed the scan chain order after the clock tree, the flow's hold margin and the via stacks of the power grid.
The RTL and the outline are unchanged.

Where the hold buffers were
---------------------------

``scripts/hold_report.tcl`` sorts every hold buffer by the pins at the end of its chain: a macro input, only scan inputs, a pass-through stage, or anything else.
On the earlier base it found 3,568 buffers on scan links, 830 at macro inputs, 300 at pass-through stages and 1,428 elsewhere, mostly on paths from the pixel and fabric ports.
Only one in eight served a macro input, and every macro's clock pin arrived within 0 to 5 ps of the registers that drive its inputs at FF.
The macro-input buffers come from the macros' 50 ps hold time against a register's clock-to-output of 30 to 40 ps, not from a late macro clock.

The scan links were the main cause.
The chains are stitched by position after global placement, before the tree exists, and 3,703 of the 5,835 links joined flops on different clock leaves.
The hold check of such a link pays for the skew between the leaves and for the 5% derates on the clock path that the two flops do not share.
A scan link has 13 to 25 ps of slack before that (clock-to-QN 30 to 40 ps, against 5 to 8 ps of hold time and 10 ps of uncertainty), so most links between leaves took one to three buffers.
The flow added 15 ps of margin on top, so links inside one leaf took buffers as well.

A typical buffered link of the earlier base, at FF::

    u_array.g_block_row[7].pixels[69]/CLK   145.9   (behind the row's clock gate)
    u_array.g_block_row[7].pixels[69]/QN    185.4
    hold12595/Y (BUFx2)                     201.6
    u_array.cycle0_bank/CLK                 169.3   (another branch of the tree)
    required 180.9, slack 20.8 with the buffer, 4.6 without it

Fixes
-----

``flow/scan_reorder.tcl`` runs after the tree is built, before repair.
It traces every chain from its scan input through any buffers that repair put into a link, orders each chain's flops by clock leaf and then by each level of the tree above it, and keeps the first and last flop of each chain where they were.
Links between leaves fell from 3,703 to 652, and scan-link hold buffers from 3,568 to 86.
The chain list that the scan-shift check and the ECO read is written again with the new order.
The placed design's chain list is kept apart as ``3_place_chains.tsv`` for the floorplan check.

The flow's hold margin was 15 ps on top of the 10 ps uncertainty.
The worst fast-corner hold slack of the earlier base moved from 15.0 ps after the tree to 13.8 ps at global route, 11.9 ps after routing and 10.1 ps at sign-off, so the margin is now 5 ps.
With 15 ps and the same order, the tree's repair alone added about 1,500 more buffers.

Two further ideas were measured and not adopted:

- The kit's hold cells (HB1xp67 to HB4xp67, barred by the platform's xp pattern) cut the buffers from 3,074 to 2,334 at global route, but global route then ended with 8 overflowed edges instead of 3, and setup after the tree fell from 20.4 to 4.9 ps on the pixel port's clock-gate enables, so the dont-use list stays as the platform has it.
- A planned clock offset at the macros.
  Moving each macro's clock pin one level up the tree made the macros up to 45 ps later, because the net above the leaf is long and the leaf buffer had driven the macro alone.
  Feeding each macro's leaf buffer from two levels up put the macros 2 to 13 ps ahead of their launching registers and cut the macro-input buffers from 914 to 340.
  The extra loads on the upper tree nets moved the registers' mean clock arrival, and the pixel port's clock-gate enable paths lost 20 ps of setup (3.3 ps left at global route), so it was dropped.
  A macro branch of its own, balanced 20 to 30 ps ahead of the registers, would be the next thing to try.

Global-route overflow
---------------------

The first global route of the earlier base overflowed on M2 (7 edges) and M3 (8 edges), and after the repairs' incremental routes 14 edges were over.
All of them sat on the columns of the M5 straps, at x = 71.6 um in the array and x = 104.0 um over the loader among others.
Under each 0.504 um M5 strap, the via stacks from the M2 rails (every 0.27 um) closed every M3 and M4 track across the strap's width, so a whole gcell column had no vertical M3 capacity.
The stacks from M5 to M8, two cut rows tall, closed M6 tracks over the current-block macros, where M6 is the only horizontal layer.

.. list-table:: Power-grid variants, flow figures at the slow corner
   :header-rows: 1

   * - Variant
     - Edges over capacity after repair
     - Flow's drop estimate (default activity)
     - Setup (ps)
   * - earlier grid: M5 0.504 um every 5.4 um, full rail stacks, M5 to M8 two rows
     - 14
     - 1.6%
     - +18.1
   * - rail stacks two cuts wide
     - 4 (M2 and M3 clear, M6 5 at the first route)
     - 3.7%
     - +27.2 at global route
   * - and M5 to M8 one row
     - 1 (0 at the first route)
     - 3.9%
     - +26.1
   * - rail stacks four cuts wide, M5 to M8 one row
     - 2
     - 4.0%
     - +19.1
   * - M5 0.216 um every 2.7 um, full rail stacks, M5 to M8 one row
     - 0
     - 3.0%
     - +25.8

The last variant is adopted in ``flow/pdn.tcl``.
Each stack is now less than half a gcell wide, so no gcell column loses its M3 capacity, and global route ends without overflow, before and after the repairs' incremental routes.
The flow's own drop estimate uses default activity and is not the specification's figure.
Sign-off's drop on the workload rose from 0.75% to 0.95%.

Figures
-------

The earlier base is the layout of the previous flow rebuilt from the same netlist, and its sign-off figures are those of runs/signoff-3.rst, whose flow and RTL it shares.
The new base's sign-off figures come from ``signoff run signoff/triangle_me.toml --record``.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Earlier base
     - New base
   * - hold buffers at macro inputs
     - 830
     - 692
   * - hold buffers on scan links
     - 3,568
     - 86
   * - hold buffers at pass-through stages
     - 300
     - 176
   * - other hold buffers (port paths, logic)
     - 1,428
     - 1,694
   * - hold buffers, total (after the tree, at global route)
     - 6,126 (5,117, 1,009)
     - 2,648 (1,788, 860)
   * - placed cells (sign-off)
     - 35,490
     - 32,512
   * - cell area (sign-off)
     - 5,177.2 um2
     - 4,922.3 um2
   * - power on the workload (sign-off, TT)
     - 102.2 mW
     - 102.1 mW
   * - worst hold, func SS / FF (sign-off)
     - +25.3 / +10.1 ps
     - +25.7 / +5.7 ps
   * - worst setup, func SS (sign-off)
     - +26.4 ps
     - +32.3 ps
   * - channel mouths (10 regions, 1,704 um2): cells, their area, hold buffers
     - 4,400, 36.3%, 978
     - 3,983, 34.1%, 464
   * - global route, edges over capacity after repair
     - 14
     - 0
   * - wire length (sign-off)
     - 307,404 um
     - 322,806 um
   * - static drop on the workload (sign-off)
     - 0.75%
     - 0.95%
   * - clock skew, core_clk at SS (sign-off)
     - 16.5 ps
     - 17.5 ps

Wire length grew by 5%, mostly the scan links, which now jump between the flops of a leaf instead of running a serpentine.
The flow's own power report, which uses default activity, rose from 126.5 to 161.0 mW, while the workload power that sign-off measures from the testbench's activity did not move.
The default activity is propagated through the scan flops' multiplexers, so the chain order moves it; that explanation was not checked further.

The tightest hold paths at sign-off are a pass-through input and a scan link between two leaves, both at FF:

::

    fab_in_data[46] -> u_passthru.first_stage[46]/D     hold +5.7 ps
      launch: reference register's clock 116.0, input 121.4, input230 (BUFx2) 135.5, AND2x4 150.0, D 152.7
      capture: clkbuf_leaf_6_fab_clk 131.1, CLK 133.9, uncertainty 10.0, hold 3.1, required 147.0

    u_array.g_lane[4].u_lane.quarter_sum[0][3]/QN -> quarter_sum[0][4]/SI    hold +6.9 ps
      launch: clkbuf_leaf_25_core_clk 152.6, CLK 154.7, QN 184.1
      capture: clkbuf_leaf_24_core_clk 180.6, CLK 181.8, uncertainty 10.0, pessimism -21.8, hold 7.2, required 177.2

The first is a port path whose capture leaf is 18 ps later than the mean arrival that the port budget counts from; the next step would be to balance the pass-through leaves against the rest of the fabric tree.
The second is a link between leaves with 27 ps of skew, which the 5 ps margin left unbuffered; ordering the leaves of a chain by arrival, latest first, would turn such links round.

The worst setup path at SS is inside the SAD array, 32.3 ps::

    u_array.cycle3_reference[49]/CLK   324.6 (leaf 25)
    QN 405.4, INVx4 431.6, eleven FAx1 carry stages and two MAJx2 to 1,102.4, AO32 1,146.6, XOR2 1,226.7
    u_array.g_lane[0].u_lane.quarter_sum[1][9]/D   required 1,259.0 (leaf 33, 1,276.7), slack +32.3

Its delay is the quarter sum's carry chain of full adders; the next step would be a faster adder for the quarter sum, or useful skew on its registers if the paths leaving them have slack to give.

What failed or was not run
--------------------------

The first version of the scan order traced each chain only up to the first buffer that repair had put into a link, so it ordered 3,181 of the 5,835 flops and wrote a chain list with the rest missing.
The trace now follows buffers and inverter pairs.
The run after that fix stopped at the tree on the check of the traced length, because the first version had written its partial list over the placed one, so the placed chain list is now kept apart and put back before each run of the tree stage.
The hold-cell and macro-offset variants were judged at global route only.
