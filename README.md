# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.

![Placed layout at 10 candidates](doc/images/placed.png)

The picture is drawn from the placed DEF by `make picture` (`scripts/layout_picture.tcl`).

## Status

Both revisions **pass sign-off**.
The base revision, rebuilt after a second review of the plan changed the reset synchronizers and the upper seeds after a reset, ended SIGNOFF PASS with 28 checks passed (`runs/signoff-3.rst`).
The ECO revision, which adds the vertical offset of the disparity search as one functional ECO on the base's routed database, ended SIGNOFF PASS with 29 checks passed, its [frozen] items and goals included, and its netlist is proved equal to the resynthesized changed RTL (`runs/eco-1.rst`).
The project's scan-shift and four-state reset checks pass on both databases, and the floorplan and scan-target check on the base, whose empty reserve the ECO then fills.
`make signoff` at commit `0a53c86` repeated both whole runs against the recorded figures (SIGNOFF PASS, 29 and 30 checks with `record`) and the own checks, in 35.7 minutes.
One item of the flow stays open (below).
The outline is fixed at a 176.364 x 117.450 um core (die 178.524 x 119.610 um).

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| `core_clk` setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +26.4 ps worst, 0 total | +25.4 ps worst, 0 total | sign-off |
| `fab_clk` setup at SS | 800 MHz, 25 ps uncertainty | +341.1 ps | +341.1 ps | flow timing |
| hold at SS and FF | 10 ps uncertainty | +25.3 ps at SS, +10.1 ps at FF | +25.3 ps at SS, +10.1 ps at FF | sign-off |
| shift mode at 100 MHz | setup and hold | +935.1 ps setup, +10.1 ps hold | +935.1 ps setup, +10.1 ps hold | sign-off |
| port budgets | pixel 450 ps, result 400 ps, fabric 600 ps, scan 4 ns | met; port-register skew 9.5 ps | met | sign-off |
| throughput | at most 4,085 cycles a block | 2,196 (`FIGURE block_cycles`) | 2,196 | testbench `+test=workload` |
| cells | about 50,000 | 22,433 synthesized, 35,490 placed (71% of the plan) | 35,520 placed | `scripts/count_cells.py` |
| starting utilization | 52% | 52.05% at the frozen outline, 57.8% final | 57.8% final | `runs/route-2.rst`, sign-off |
| outline | about 1.5 : 1 | 1.50 : 1 | unchanged | `runs/route-2.rst` |
| SLVT share | at most 32% | 6.4% of cells | 6.4% | `scripts/count_cells.py` |
| signal layers | M1 to M7, M8 and M9 for power | no net above M7 | no net above M7 | sign-off |
| static IR drop | at most 3% per rail | 0.75% worst rail on the workload | 0.75% worst rail | sign-off |
| clock tree | | skew 16.5 ps, latency 296 ps at SS, slew 26.6 ps at TT | frozen | sign-off, `scripts/clock_report.tcl` |
| scan | nine chains, eight on `core_clk` | 8 x 694 to 695, 1 x 576; shift through every chain passes | one chain 697; shift passes | `make scan-check` |
| reset | no control output unknown after reset | passes | passes | `make reset-check` |
| power | | 102.2 mW on the workload at TT | 102.2 mW | sign-off |
| ECO size | at most 150 cells added, 300 moved | | 31 added, 0 moved | sign-off goals |
| ECO freeze | macros and clock tree frozen, new flops on existing leaves and chains | | placement, clock tree, pins and outline unchanged; the 3 flops on the configuration clock leaf and in chain 5 | sign-off `frozen`, `make scan-check` |

The base figures come from the layout built from the RTL of commit `8396010` and signed off at commit `a36e60c`; the ECO figures from the ECO database built on it at commit `74eed96` and signed off at the same commit, 17.1 minutes at twelve cores.
They are recorded in `runs/runs.rst`, with a record of each run that decided something and the sign-off figures of both revisions in `runs/signoff.csv`.
Paths through the SRAMs rest on the kit's typical-only timing views with a 10% derate, so they are estimates.

Open items:
- Global route ends with overflow (17 tracks on 16 edges in this build, 10 at best) before detailed routing, which then ends clean (`signoff/pending`, `runs/route-2.rst`).
- The synthesized design has about 22,000 cells, well below the planned 50,000 at every lane count; `CANDIDATES` is 10, the nearest.
- The GDS holds the SRAM macros as empty cells, since the kit has no layout for them, and the hand-off SDCs need the sign-off helper that sets port delays from the mean clock arrival.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and power plan.
- `doc/interface.rst`: ports, packets, results, resets and shared resources, complete enough to verify from.
- `doc/microarchitecture.rst`: modules, memory maps and the read pipeline.
- `doc/design_review.rst`: review findings, their fixes and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The test command is `make ci`, which `.ci/run` calls.
It runs, in order: the testbench, its coverage and mutants (`signoff run signoff/triangle_me.toml --only lock,design,bench,coverage,mutants`), synthesis, the layout flow through global placement with its checks in both modes, the equivalence check of the placed netlist against the RTL, the floorplan and scan checks (with their bad inputs, which must fail), `signoff run --early` on the placed DEF, the scan-shift and four-state reset checks on the placed netlist, and the ECO revision's testbench on its patched RTL.
It ends with a line `N passed, N failed`.

| Target | Does |
|---|---|
| `make bench` | the testbench on the RTL, twelve runs |
| `make function` | testbench, coverage and mutants |
| `make synth` | synthesis to `build/synth/triangle_me.v` |
| `make place` | floorplan, scan, grid and global placement in `build/flow` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make check-floorplan` | the floorplan and scan targets |
| `make early` | the early sign-off on the placed DEF |
| `make final` | clock trees, routing, fill and GDS in `build/flow` |
| `make views` | the hand-off views of the final layout in `build/views`: GDS, LEF, netlist, both modes' SDC, and Liberty and SPEF at SS, TT and FF |
| `make signoff` | the whole sign-off of both revisions, each followed by the project's own checks |
| `make eco-src` | `eco/voffset.patch` applied to a copy of the sources in `build/eco/src` |
| `make eco-synth` | synthesis of that copy, the reference for the ECO's equivalence |
| `make eco` | the ECO script on the base's final database, in `build/eco/flow` |
| `make eco-bench` | the testbench of the patched copy on its RTL |
| `make eco-views` | the hand-off views of the ECO database in `build/eco/views` |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make picture` | the layout picture above |

A stage reruns when the content of its inputs changes.
`build/` holds every result and is not committed.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, placement and routing, simulation and equivalence run on the tools listed in `tools/README.rst`, and everything that names them is in `tools/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout settings and scripts |
| `tools/` | synthesis script and the tool-specific make rules |
| `scripts/` | project checks, CI driver and picture script |
| `eco/` | the late change's RTL and testbench patch |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
