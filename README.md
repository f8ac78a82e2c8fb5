# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search and a 32 x 16 temporal search on one shared SAD array, returns both vectors with their costs, and takes 2,178 cycles a block against a budget of 4,085 (2,451 for the 1.2 GHz grade).
It is one flat ASAP7 block at 1.0 GHz with 11 SRAM macros, crossed by a 288-bit fabric bus on its own 800 MHz clock.
Its seven revisions are described in [doc/targets.rst](doc/targets.rst).

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

## Results

| Revision | Setup at SS (`core_clk` worst) | Hold at FF (worst) | Power on the workload at TT | Die area | Placed cells | Block cycles | Verdict |
|---|---|---|---|---|---|---|---|
| base | +44.0 ps | +10.3 ps | 101.7 mW | 21,353 um2 | 31,155 | 2,196 | SIGNOFF OPEN: cell area goal, in `signoff/pending`, [runs/release-9.rst](runs/release-9.rst) |
| ECO | +44.0 ps | +10.3 ps | 101.7 mW | 21,353 um2 | 31,191 | 2,196 | SIGNOFF PASS, [runs/release-9.rst](runs/release-9.rst) |
| metal | +44.0 ps | +10.3 ps | 101.7 mW | 21,353 um2 | 31,155 | 2,196 | SIGNOFF PASS (repeated at `2648232`), [runs/release-9.rst](runs/release-9.rst) |
| 1.2 GHz grade | +34.3 ps at 833 ps | +12.7 ps | 122.5 mW | 21,353 um2 | 33,988 | 2,196 | SIGNOFF PASS, [runs/release-9.rst](runs/release-9.rst) |
| compact derivative | +43.4 ps | +14.1 ps | 101.3 mW | 17,058 um2 | 30,491 | 2,196 | SIGNOFF PASS, [runs/release-9.rst](runs/release-9.rst) |
| low-power revision | +41.2 ps | +11.4 ps | 83.2 mW (goal at most 85) | 21,353 um2 | 31,572 | 2,196 | SIGNOFF PASS, [runs/release-9.rst](runs/release-9.rst) |
| 256x32 window derivative | +39.8 ps | +10.6 ps | 92.6 mW (goal at most 101.9) | 21,353 um2 | 32,403 | 2,196 | SIGNOFF PASS, [runs/release-9.rst](runs/release-9.rst) |

Paths through the SRAMs, macro power and IR drop rest on typical-only SRAM views, so they are estimates.

## Release

Release 1.8 is commit `607d8a7` ([runs/release-9.rst](runs/release-9.rst)).
Its release run, one `make signoff SIGNOFF_OPTIONS=--record` in a clean checkout with an empty `build/`, rebuilt all seven revisions in 2 hours 3 minutes.
Five passed sign-off, the base ended SIGNOFF OPEN on its cell area goal alone (4,764.7 um2 against at most 4,750, listed in `signoff/pending`), and the metal revision failed its frozen check, which still named the spare registers of release 1.7's base, so make exited 2.
With those names corrected (commit `2648232`), the metal revision's sign-off, repeated on the same build, passed. Every own check and the whole hand-off check passed.
It carries the neighbor store's clear after a core reset, so that a block at a column that no block has reached since the reset takes the zero vector as its upper seed ([runs/clear-1.rst](runs/clear-1.rst)), and all seven revisions are laid out again on the new netlist in their released outlines, with their released pins and macro places.
Sign-off now also counts the final netlists of the base, ECO and metal revisions against the SLVT limit of 32%.
[runs/runs.rst](runs/runs.rst) holds the table of all runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and it ends with a line `N passed, N failed`.
[doc/flow.rst](doc/flow.rst) lists its steps and the other make targets.

The project needs the `signoff` command, which is its sign-off (only SIGNOFF PASS counts).
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, layout, simulation and equivalence run on the tools in [tools/README.rst](tools/README.rst), and all that names them stays in `tools/`.

## Open items

Details are in [doc/targets.rst](doc/targets.rst), section Open items.

- The base's cell area is 4,764.7 um2 against its goal of at most 4,750 um2, after six attempts ([runs/clear-1.rst](runs/clear-1.rst)); it is listed in `signoff/pending`.
- About 22,000 cells are synthesized against the specification's 50,000.
- The GDS holds the SRAM macros as empty cells.
- Four-state simulation trips the memory wrappers' assertion before reset.
- Neither grade has had chip-level flat timing.
- The base's port captures keep 607 hold buffers, set by the ports' minimum delay of 0.
- The low-power saving rests on the kit's macro model.
- The 256x32 macros' power is scaled from the 256x64 figure.
- The low-power and 256x32 revisions are simulated, not proved, equal to the base.
