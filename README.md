# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.

![Placed layout at 10 candidates](doc/images/placed.png)

The picture is drawn from the placed DEF by `make picture` (`scripts/layout_picture.tcl`).

## Status

The routed design **passes sign-off**: the whole `signoff run signoff/triangle_me.toml` on the routed run on the frozen RTL ended SIGNOFF PASS, with 28 checks passed (`runs/signoff-2.rst`).
The RTL is frozen and the outline is fixed at a 176.364 x 117.450 um core (die 178.524 x 119.610 um).
The project's own checks pass on the same database, and one item of the flow stays open (below).
The vertical-offset ECO is not done yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +22.2 ps worst, 0 total | sign-off |
| `fab_clk` setup at SS | 800 MHz, 25 ps uncertainty | +343.8 ps | flow timing of `runs/route-2.rst` |
| hold at SS and FF | 10 ps uncertainty | +27.5 ps at SS, +12.9 ps at FF | sign-off |
| shift mode at 100 MHz | setup and hold | +819.8 ps setup, +12.9 ps hold | sign-off |
| port budgets | pixel 450 ps, result 400 ps, fabric 600 ps, scan 4 ns | met; port-register skew 9.3 ps (`core_clk`), 3.6 ps (`fab_clk`) | sign-off |
| throughput | at most 4,085 cycles a block | 2,196 (`FIGURE block_cycles`) | testbench `+test=workload` |
| cells | about 50,000 | 22,311 synthesized, 36,133 placed (72% of the plan) | sign-off, `scripts/count_cells.py` |
| starting utilization | 52% | 52.05% at the frozen outline, 58.0% final | `runs/route-2.rst`, sign-off |
| outline | about 1.5 : 1 | 1.50 : 1 | `runs/route-2.rst` |
| SLVT share | at most 32% | 6.5% of cells | `scripts/count_cells.py` |
| signal layers | M1 to M7, M8 and M9 for power | no net above M7 | sign-off |
| static IR drop | at most 3% per rail | 0.70% VDD, 0.75% VSS on the workload | sign-off |
| clock tree | | skew 24.1 ps, latency 289 ps at SS, slew 27.6 ps at TT | sign-off, `scripts/clock_report.tcl` |
| scan | nine chains, eight on `core_clk` | 8 x 694 to 695, 1 x 576; shift through every chain passes | `make scan-check` |
| reset | no control output unknown after reset | passes | `make reset-check` |
| power | | 102.3 mW on the workload at TT | sign-off |

The figures come from the layout built at commit `d984037`, signed off as recorded at commit `7edc5a7`, and are recorded in `runs/runs.rst`, with a record of each run that decided something and the sign-off figures in `runs/signoff.csv`.
Paths through the SRAMs rest on the kit's typical-only timing views with a 10% derate, so they are estimates.

Open items:
- Global route ends with overflow on 10 single-track edges before detailed routing, which then ends clean (`signoff/pending`, `runs/route-2.rst`).
- The synthesized design has about 22,000 cells, well below the planned 50,000 at every lane count; `CANDIDATES` is 10, the nearest.
- The vertical-offset ECO and its sign-off configuration are not built yet.
- The GDS holds the SRAM macros as empty cells, since the kit has no layout for them, and the hand-off SDCs need the sign-off helper that sets port delays from the mean clock arrival.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and power plan.
- `doc/interface.rst`: ports, packets, results, resets and shared resources, complete enough to verify from.
- `doc/microarchitecture.rst`: modules, memory maps and the read pipeline.
- `doc/design_review.rst`: review findings, their fixes and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The test command is `make ci`, which `.ci/run` calls.
It runs, in order: the testbench, its coverage and mutants (`signoff run signoff/triangle_me.toml --only lock,design,bench,coverage,mutants`), synthesis, the layout flow through global placement with its checks in both modes, the equivalence check of the placed netlist against the RTL, the floorplan and scan checks (with their bad inputs, which must fail), `signoff run --early` on the placed DEF, and the scan-shift and four-state reset checks on the placed netlist.
It ends with a line `N passed, N failed`.

| Target | Does |
|---|---|
| `make bench` | the testbench on the RTL, eleven runs |
| `make function` | testbench, coverage and mutants |
| `make synth` | synthesis to `build/synth/triangle_me.v` |
| `make place` | floorplan, scan, grid and global placement in `build/flow` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make check-floorplan` | the floorplan and scan targets |
| `make early` | the early sign-off on the placed DEF |
| `make final` | clock trees, routing, fill and GDS in `build/flow` |
| `make views` | the hand-off views of the final layout in `build/views`: GDS, LEF, netlist, both modes' SDC, and Liberty and SPEF at SS, TT and FF |
| `make signoff` | the whole sign-off of the final layout, then the project's own checks |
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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
