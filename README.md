# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.
A second speed grade, `triangle_me_1g2`, runs the same RTL at 1.2 GHz for 1080p60 stereo in the same outline with the same pins, and the compact derivative, `triangle_me_compact`, is the 1.0 GHz block in 80% of the area (17,058 um2) with the same ports in the same order on every edge.

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

The picture shows the base revision's routed layout, drawn from its final DEF by `make picture`.
The window macros (tw, dw) form the middle row, the current-block macros (cb0, cb1) sit at the north edge around the loader, the neighbor line (nl) is in the south-east corner and the SAD array fills the south band.

## Status

All five revisions pass sign-off, and nothing is open in `signoff/pending`.
[runs/runs.rst](runs/runs.rst) holds the table of all runs and, in its section Releases, what each release contains and how it was built.

- Release 1.3 is commit `840f6f7` ([runs/release-4.rst](runs/release-4.rst)). It adds the compact derivative ([runs/compact-1.rst](runs/compact-1.rst) for its trial and floorplan, [runs/compact-2.rst](runs/compact-2.rst) for its sign-off) and leaves the four revisions of release 1.2 unchanged, and its release run passed sign-off for all five.
- Release 1.2 is commit `fea02a1` ([runs/release-3.rst](runs/release-3.rst)). It adds the 1.2 GHz grade to release 1.1, which it leaves unchanged, and its release run passed sign-off for all four revisions.
- Release 1.1 is commit `4554d41` ([runs/release-2.rst](runs/release-2.rst)). It holds the base with 700 spare cells, the ECO revision with the vertical offset and the metal revision with the `seed` flag, and its release run passed sign-off for all three.
- Release 1.0 is commit `63960ca` ([runs/release-1.rst](runs/release-1.rst)), which has no tag. It holds the base and ECO revisions without spare cells.

| Target | Specification | Base revision | ECO revision | Metal revision | 1.2 GHz grade | Compact derivative | Run |
|---|---|---|---|---|---|---|---|
| `core_clk` setup at SS | 1.0 GHz (grade: 1.2 GHz), 30 ps uncertainty, 5% OCV | +27.6 ps worst, 0 total | +27.6 ps | +26.5 ps | +18.5 ps at 833 ps, 0 total | +45.6 ps, 0 total | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| `fab_clk` setup at SS | 800 MHz, 25 ps uncertainty | +358.7 ps | +358.7 ps | +358.7 ps | +367.8 ps | +340.8 ps | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| hold at SS and FF | 10 ps uncertainty | +23.0 ps at SS, +7.3 ps at FF | the same | the same | +32.7 ps at SS, +12.2 ps at FF | +30.8 ps at SS, +11.9 ps at FF | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| shift mode at 100 MHz | setup and hold | +935.6 ps setup, +7.3 ps hold | the same | the same | +933.1 ps setup, +12.2 ps hold | +946.0 ps setup, +11.9 ps hold | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| port budgets | pixel 450 ps, result 400 ps (grade: 375 and 333 ps), fabric 600 ps, scan 4 ns | met; port-register skew 9.7 ps | met; 9.7 ps | met; 9.7 ps | pixel 375 ps, result 333 ps: met; 12.2 ps | met; 7.9 ps | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| throughput | at most 4,085 cycles a block (grade: 2,451) | 2,196 (`FIGURE block_cycles`) | 2,196 | 2,196 | 2,196, goal at most 2,451 at 1.2 GHz | 2,196 | testbench `+test=workload`, sign-off; grade: `runs/grade-2.rst` |
| cells | about 50,000, corrected to about 22,500 synthesized at 10 candidates | 21,945 synthesized, 32,740 placed (700 spares) | 22,455 synthesized, 32,771 placed | 22,572 synthesized (reference), 32,740 placed | 24,748 synthesized, 36,004 placed (742 spares) | 21,945 synthesized (the base's netlist), 31,907 placed (700 spares) | sign-off, `scripts/count_cells.py`, `doc/plan.rst` (Size); grade: `runs/grade-2.rst` |
| starting utilization | 52% (compact: at least 65%) | 52.05% at the frozen outline, 56.9% final | 56.9% final | 56.9% final | 53.2% in the released outline, 58.4% final | 65.2% in its own outline, 71.0% final | `runs/route-2.rst`, sign-off; grade: `runs/grade-2.rst` |
| outline | about 1.5 : 1 (compact: at most 17,100 um2) | 1.50 : 1, die 21,353 um2 | unchanged | unchanged | the released outline, die 21,353 um2, pins unchanged | 1.50 : 1, die 17,058 um2 (goal at most 17,100), pin order unchanged | sign-off goal `die_area_um2`; grade: `runs/grade-2.rst` |
| SLVT share | at most 32% | 4.7% of the final netlist's cells | 4.7% | 4.7% | 20.9% synthesized, 10.3% final | 8.5% | `scripts/count_cells.py`; grade: `runs/grade-2.rst` |
| signal layers | M1 to M7, M8 and M9 for power | no net above M7 | no net above M7 | no net above M7 | no net above M7 | no net above M7 | sign-off; grade: `runs/grade-2.rst` |
| global route | no overflow before detailed routing | none | incremental, none new | incremental, none new | none | 1 edge at the first pass, cleared in detailed routing | flow, `runs/spares-1.rst`; grade: `runs/grade-2.rst` |
| static IR drop | at most 3% per rail | 0.95% worst rail on the workload | 0.95% | 0.95% | 1.14% | 0.93% | sign-off; grade: `runs/grade-2.rst` |
| clock tree | | skew 19.1 ps, latency 289 ps at SS, slew 27.2 ps at TT | frozen | frozen but three new sinks | skew 20.1 ps, latency 283 ps at SS, slew 35.3 ps at TT | skew 12.7 ps, latency 299 ps at SS, slew 28.4 ps at TT | sign-off, `make clock-report`; grade: `runs/grade-2.rst` |
| hold repair | | 2,386 hold buffers, 58 on scan links | frozen, none added | frozen, none added | 3,025 hold buffers, 119 on scan links | 2,764 hold buffers, 149 on scan links | `make hold-report`; grade: `runs/grade-2.rst` |
| scan | nine chains, eight on `core_clk` | 8 x 694 to 695, 1 x 576; shift through every chain passes | chain 5 holds 697; shift passes | chain 6 holds 698; shift passes | 8 x 694 to 695, 1 x 576; shift passes | 8 x 694 to 695, 1 x 576; shift passes | `make scan-check`; grade: `runs/grade-2.rst` |
| reset | no control output unknown after reset | passes | passes | passes | passes | passes | `make reset-check`; grade: `runs/grade-2.rst` |
| power | | 101.9 mW on the workload at TT | 101.9 mW | 101.9 mW | 122.7 mW on the workload at TT (macros 105.6 mW) | 101.7 mW on the workload at TT | sign-off; grade: `runs/grade-2.rst` |
| spare pool | | 50 clusters; control registers within 14.7 um of one, all within 29.9 um | | 10 spares used, 0 cells added | 53 clusters; control registers within 15.0 um, all within 28.9 um | 50 clusters; control registers within 13.6 um, all within 24.9 um | `make check-floorplan`, `runs/metal-1.rst`; grade: `runs/grade-2.rst` |
| ECO size | at most 150 cells added, 300 moved | | 31 added, 0 moved | 0 added, 0 moved | | | sign-off goals |
| ECO freeze | macros and clock tree frozen, new flops on existing leaves and chains | | placement, clock tree, pins and outline unchanged; 3 flops on the configuration clock leaf and in chain 5 | base layers unchanged; 3 spare flops on the cost unit's leaves and in chain 6 | | | sign-off `frozen`, `make scan-check` |

The 1.0 GHz figures come from the sign-off runs of `runs/signoff-5.rst` (flow of commit `347a645`), the grade's from `runs/grade-2.rst` (flow of commit `a425bc5`) and the compact derivative's from `runs/compact-2.rst` (flow of commit `65fe59e`), all kept in `runs/signoff.csv`.
Paths through the SRAMs, the macros' power and the static drop rest on the kit's typical-only SRAM views and the specification's macro power, so they are estimates.

Open items:
- The compact derivative's global route ends with 1 M4 edge over capacity at a channel's pin front, which detailed routing clears; it has 2,764 hold buffers against the base's 2,386, most of them at the macros' inputs, whose model has a flat 50 ps hold time. Clocking the macros ahead of their registers was tried by hanging them on the register tree and raised the count, and a branch of their own was not built (plan, section The compact derivative).
- About 22,000 cells are synthesized, well below the specification's 50,000 at every lane count. The plan corrects the estimate to about 22,500 (section Size).
- The GDS holds the SRAM macros as empty cells, since the kit has no layout for them.
- The base's worst hold slack at FF is +7.3 ps, inside the SAD array, and `runs/route-3.rst` says what would come next on those paths. The grade keeps +12.2 ps.
- The base's tightest port-facing path, `pix_data[2]` into `u_loader.state[2]`, has +27.9 ps at SS, of which three hold buffers take 116 ps, about the cost of a two-gate fix from an adjacent spare cluster. The grade's repair margins and routed repair keep hold buffers off such paths, and the base takes them at its next layout rebuild (plan, section The 1.2 GHz grade).
- The grade's tightest paths are pixel inputs with +18.5 ps at SS, and its macro-pin hold figures rest on typical-only SRAM views. Chip-level flat timing of either grade was not run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and it ends with a line `N passed, N failed`.
It runs the testbench with its coverage and mutants, synthesis, and for the base, the 1.2 GHz grade and the compact derivative the layout through placement with the equivalence of the placed netlist, the floorplan check and the early sign-off; [doc/flow.rst](doc/flow.rst) lists its steps.
The other make targets and the folders are listed in [doc/flow.rst](doc/flow.rst), and the documents start at [doc/index.rst](doc/index.rst).

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, placement and routing, simulation and equivalence run on the tools listed in [tools/README.rst](tools/README.rst), and everything that names them is in `tools/`.
