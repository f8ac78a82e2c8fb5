# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search and a 32 x 16 temporal search on one shared SAD array, and returns both vectors with their costs within 4,085 cycles (2,451 for the 1.2 GHz grade).
It is one flat ASAP7 block at 1.0 GHz with 11 SRAM macros, crossed by a 288-bit fabric bus on its own 800 MHz clock.
Its seven revisions are described in [doc/targets.rst](doc/targets.rst).

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

## Results

| Revision | Setup at SS (`core_clk` worst) | Hold at FF (worst) | Power on the workload at TT | Die area | Placed cells | Block cycles | Verdict |
|---|---|---|---|---|---|---|---|
| base | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,253 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| ECO | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,289 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| metal | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,253 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| 1.2 GHz grade | +18.5 ps at 833 ps | +12.2 ps | 122.7 mW | 21,353 um2 | 36,004 | 2,196 | SIGNOFF PASS, [runs/grade-2.rst](runs/grade-2.rst) |
| compact derivative | +45.6 ps | +11.9 ps | 101.7 mW | 17,058 um2 | 31,907 | 2,196 | SIGNOFF PASS, [runs/compact-2.rst](runs/compact-2.rst) |
| low-power revision | +42.6 ps | +11.5 ps | 83.5 mW (goal at most 85) | 21,353 um2 | 32,847 | 2,196 | SIGNOFF PASS, [runs/lp-2.rst](runs/lp-2.rst) |
| 256x32 window derivative | +34.3 ps | +10.7 ps | 92.7 mW (goal at most 101.9) | 21,353 um2 | 33,599 | 2,196 | SIGNOFF PASS, [runs/w32-2.rst](runs/w32-2.rst) |

Paths through the SRAMs, macro power and IR drop rest on typical-only SRAM views, so they are estimates.

## Release

Release 1.6 is commit `f17adce` ([runs/release-7.rst](runs/release-7.rst)).
Its release run rebuilt all seven revisions from a clean checkout, each passed sign-off, and nothing is open in `signoff/pending`.
It lays the base out again with 5.3% less cell area (4,717.7 against release 1.5's 4,980.2 um2) and 720 hold buffers against 2,386, makes both late changes again on it ([runs/recovery-2.rst](runs/recovery-2.rst)), and keeps the other four revisions byte for byte.
[runs/runs.rst](runs/runs.rst) holds the table of all runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and it ends with a line `N passed, N failed`.
[doc/flow.rst](doc/flow.rst) lists its steps and the other make targets.

The project needs the `signoff` command, which is its sign-off (only SIGNOFF PASS counts).
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, layout, simulation and equivalence run on the tools in [tools/README.rst](tools/README.rst), and all that names them stays in `tools/`.

## Open items

Details are in [doc/targets.rst](doc/targets.rst), section Open items.

- About 22,000 cells are synthesized against the specification's 50,000.
- The GDS holds the SRAM macros as empty cells.
- Four-state simulation trips the memory wrappers' assertion before reset.
- Neither grade has had chip-level flat timing.
- The other revisions keep release 1.5's tree and hold repair until their next rebuild (the compact derivative has 2,764 hold buffers, the base now 720).
- The base's port captures keep 617 hold buffers, set by the ports' minimum delay of 0.
- The low-power saving rests on the kit's macro model, and its clock tree is 43 ps longer.
- The 256x32 macros' power is scaled from the 256x64 figure.
- The low-power and 256x32 revisions are simulated, not proved, equal to the base.
