# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search and a 32 x 16 temporal search on one shared SAD array, returns both vectors with their costs, and takes 2,178 cycles a block against a budget of 4,085 (2,451 for the 1.2 GHz grade).
It is one flat ASAP7 block at 1.0 GHz with 11 SRAM macros, crossed by a 288-bit fabric bus on its own 800 MHz clock.
Its seven revisions are described in [doc/targets.rst](doc/targets.rst).

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

## Results

| Revision | Setup at SS (`core_clk` worst) | Hold at FF (worst) | Power on the workload at TT | Die area | Placed cells | Block cycles | Verdict |
|---|---|---|---|---|---|---|---|
| base | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,253 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| ECO | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,289 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| metal | +37.1 ps | +10.6 ps | 101.6 mW | 21,353 um2 | 30,253 | 2,196 | SIGNOFF PASS, [runs/recovery-2.rst](runs/recovery-2.rst) |
| 1.2 GHz grade | +36.4 ps at 833 ps | +14.5 ps | 122.5 mW | 21,353 um2 | 33,749 | 2,196 | SIGNOFF PASS, [runs/recovery-4.rst](runs/recovery-4.rst) |
| compact derivative | +41.4 ps | +14.1 ps | 101.3 mW | 17,058 um2 | 29,948 | 2,196 | SIGNOFF PASS, [runs/recovery-4.rst](runs/recovery-4.rst) |
| low-power revision | +40.9 ps | +12.9 ps | 83.2 mW (goal at most 85) | 21,353 um2 | 31,886 | 2,196 | SIGNOFF PASS, [runs/recovery-4.rst](runs/recovery-4.rst) |
| 256x32 window derivative | +38.3 ps | +13.2 ps | 92.5 mW (goal at most 101.9) | 21,353 um2 | 31,876 | 2,196 | SIGNOFF PASS, [runs/recovery-4.rst](runs/recovery-4.rst) |

Paths through the SRAMs, macro power and IR drop rest on typical-only SRAM views, so they are estimates.

## Release

Release 1.7 is commit `9728367` ([runs/release-8.rst](runs/release-8.rst)).
Its release run, one `make signoff` in a clean checkout with an empty `build/`, rebuilt all seven revisions, each passed sign-off with `record` and `lock`, every own check and the whole hand-off check passed, and make exited 0.
It lays the grade and the three derivatives out again with the base's method, each with 3.7 to 4.8% less cell area, 642 to 1,055 hold buffers against 2,446 to 3,025, and no more power ([runs/recovery-3.rst](runs/recovery-3.rst), [runs/recovery-4.rst](runs/recovery-4.rst)).
The base, ECO and metal revisions are byte for byte release 1.6's ([runs/recovery-2.rst](runs/recovery-2.rst)), and nothing is open in `signoff/pending`.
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
- The 256x32 window derivative's register skew at SS is 31.9 ps routed, against 20.4 ps at its tree's build.
- The grade's trees stop at BUFx12f to meet its power goal, unlike the other revisions' trees.
- The base's port captures keep 617 hold buffers, set by the ports' minimum delay of 0.
- The low-power saving rests on the kit's macro model.
- The 256x32 macros' power is scaled from the 256x64 figure.
- The low-power and 256x32 revisions are simulated, not proved, equal to the base.
