# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.
The ECO revision adds the vertical offset of the disparity search as one functional ECO on the base's routed database, and the metal revision adds the `seed` flag of each result beat in the metal and via layers alone, with the base's spare cells.
A second speed grade, `triangle_me_1g2`, runs the same RTL at 1.2 GHz for 1080p60 stereo in the same outline with the same pins, and the compact derivative, `triangle_me_compact`, is the 1.0 GHz block in 80% of the area (17,058 um2) with the same ports in the same order on every edge.
The low-power revision, `triangle_me_lp`, is the 1.0 GHz block in the released outline and pins with each macro clocked only in the cycles that access it, to at most 85 mW on the workload.
The 256x32 window derivative, `triangle_me_w32`, is the same drop-in block for a chip whose memory set has no 256x64 macro: its two windows are held in sixteen 256x32 macros, 19 macros in all, with the low-power revision's macro clock gates.

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

The picture shows the base revision's routed layout, drawn from its final DEF by `make picture`.
The window macros (tw, dw) form the middle row, the current-block macros (cb0, cb1) sit at the north edge around the loader, the neighbor line (nl) is in the south-east corner and the SAD array fills the south band.

## Status

All seven revisions pass sign-off, and nothing is open in `signoff/pending`.
Release 1.5 is commit `c8cec4c` ([runs/release-6.rst](runs/release-6.rst)). It adds the 256x32 window derivative to the six revisions of release 1.4, which it leaves unchanged, and its release run rebuilt all seven from a clean checkout in 150 minutes and passed sign-off for each.
[runs/runs.rst](runs/runs.rst) holds the table of all runs and, in its section Releases, what each release contains and how it was built.

| Revision | Setup at SS (`core_clk` worst) | Hold at FF (worst) | Power on the workload at TT | Die area | Placed cells | Block cycles | Verdict |
|---|---|---|---|---|---|---|---|
| base | +27.6 ps | +7.3 ps | 101.9 mW | 21,353 um2 | 32,740 | 2,196 | SIGNOFF PASS, [runs/signoff-5.rst](runs/signoff-5.rst) |
| ECO | +27.6 ps | +7.3 ps | 101.9 mW | 21,353 um2 | 32,771 | 2,196 | SIGNOFF PASS, [runs/signoff-5.rst](runs/signoff-5.rst) |
| metal | +26.5 ps | +7.3 ps | 101.9 mW | 21,353 um2 | 32,740 | 2,196 | SIGNOFF PASS, [runs/signoff-5.rst](runs/signoff-5.rst) |
| 1.2 GHz grade | +18.5 ps at 833 ps | +12.2 ps | 122.7 mW | 21,353 um2 | 36,004 | 2,196 | SIGNOFF PASS, [runs/grade-2.rst](runs/grade-2.rst) |
| compact derivative | +45.6 ps | +11.9 ps | 101.7 mW | 17,058 um2 | 31,907 | 2,196 | SIGNOFF PASS, [runs/compact-2.rst](runs/compact-2.rst) |
| low-power revision | +42.6 ps | +11.5 ps | 83.5 mW (goal at most 85) | 21,353 um2 | 32,847 | 2,196 | SIGNOFF PASS, [runs/lp-2.rst](runs/lp-2.rst) |
| 256x32 window derivative | +34.3 ps | +10.7 ps | 92.7 mW (goal at most 101.9) | 21,353 um2 | 33,599 | 2,196 | SIGNOFF PASS, [runs/w32-2.rst](runs/w32-2.rst) |

The 1.0 GHz figures come from the sign-off runs of `runs/signoff-5.rst` (flow of commit `347a645`), the grade's from `runs/grade-2.rst` (flow of commit `a425bc5`), the compact derivative's from `runs/compact-2.rst` (flow of commit `65fe59e`), the low-power revision's from `runs/lp-2.rst` (flow of commit `d5105c1`) and the 256x32 window derivative's from `runs/w32-2.rst` (flow of commit `2ee5b35`), all kept in `runs/signoff.csv`.
Block cycles are the testbench's `FIGURE block_cycles` on the workload, against at most 4,085 (the grade: 2,451).
Paths through the SRAMs, the macros' power and the static drop rest on the kit's typical-only SRAM views and the specification's macro power, so they are estimates.
Every target of the specification with each revision's figure and its run is listed in [doc/targets.rst](doc/targets.rst).

Open items:
- The compact derivative's global route ends with 1 M4 edge over capacity at a channel's pin front, which detailed routing clears. It has 2,764 hold buffers against the base's 2,386, most at the macros' inputs, whose model has a flat 50 ps hold time. Clocking the macros early by hanging them on the register tree raised the count, and a clock branch of their own was not built (plan, section The compact derivative).
- About 22,000 cells are synthesized, well below the specification's 50,000 at every lane count. The plan corrects the estimate to about 22,500 (section Size).
- The GDS holds the SRAM macros as empty cells, since the kit has no layout for them.
- The base's worst hold slack at FF is +7.3 ps, inside the SAD array, and `runs/route-3.rst` says what would come next on those paths. The grade keeps +12.2 ps.
- The base's tightest port-facing path, `pix_data[2]` into `u_loader.state[2]`, has +27.9 ps at SS, of which three hold buffers take 116 ps. The grade's repair keeps hold buffers off such paths, and the base takes it at its next layout rebuild (plan, section The 1.2 GHz grade).
- The grade's tightest paths are pixel inputs with +18.5 ps at SS, and its macro-pin hold figures rest on typical-only SRAM views. Chip-level flat timing of either grade was not run.
- The low-power revision saves 18.6 mW of the kit macro model's clock-pin charge, which stands for a compiled SRAM's enable gating, and ends 1.5 mW under its goal. Its identity with the base at the ports is shown over the bench's twelve tests, also with random words in place of unknown read data, not proved (plan, section The low-power revision).
- The low-power revision's tree is 43 ps longer at SS than the base's, because the tree builder balances the gated macro branches against the registers. Its macro-input hold buffers fell from 1,573 to 1,422, while the total rose from 2,386 to 2,446 with the `pix_data` class (run record lp-1 gives the other trees tried).
- The 256x32 window derivative's macro power and drop rest on 3 mW for each 256x32 macro, the specification's 256x64 figure by bits, which its limits set, and on the kit's typical-only model. Its identity with the base at the ports is shown over the bench's twelve tests with and without random read data, not proved, and one of its 33 own mutants is equivalent (plan, section The 256x32 window derivative).
- The derivative's own figures for the base's open items: its tightest `pix_data` path has +127.5 ps at SS in the flow's extracted timing (`pix_data[2]` +130.9 ps, through one hold buffer), its worst hold at FF is +10.7 ps at sign-off, and its macro-input hold class is 1,326 buffers of 2,526 (run record w32-2).
- In four-state simulation from power-up, the memory wrappers' assertion fires on unknown enables before the bench's first reset, in every revision. The project's own simulations therefore start registers at 0, and sign-off's bench runs in two states.

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and it ends with a line `N passed, N failed`.
It runs the testbench with its coverage and mutants, synthesis, and for the base, the 1.2 GHz grade, the compact derivative, the low-power revision and the 256x32 window derivative the layout through placement with the equivalence of the placed netlist, the floorplan check and the early sign-off, and the later two's testbench, mutants, clock-activity, port-trace and review tests; [doc/flow.rst](doc/flow.rst) lists its steps.
The other make targets and the folders are listed in [doc/flow.rst](doc/flow.rst), and the documents start at [doc/index.rst](doc/index.rst).

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, placement and routing, simulation and equivalence run on the tools listed in [tools/README.rst](tools/README.rst), and everything that names them is in `tools/`.
