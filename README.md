# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.

![Placed layout at 10 candidates](doc/images/placed.png)

The picture is drawn from the placed DEF by `make picture` (`scripts/layout_picture.tcl`).

## Status

The design is placed, not routed, and **not signed off**.
RTL, reference model, testbench, constraints by mode, synthesis, scan, floorplan, pins, power grid and global placement are in place, and the RTL is not frozen yet.
Clock trees, routing, GDS and a whole sign-off run are the next work.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup at SS, func | 1.0 GHz, 30 ps uncertainty, 5% OCV | +36.8 ps worst, 0 total, placed with ideal clocks | placement at 10 candidates |
| `fab_clk` setup at SS, func | 800 MHz, 25 ps uncertainty | +361.2 ps | placement at 10 candidates |
| shift mode setup at SS | 100 MHz on both clocks | +5,768 ps (`core_clk`), +5,736 ps (`fab_clk`) | placement at 10 candidates |
| hold at SS and FF | 10 ps uncertainty | not run (no clock tree) | |
| throughput | at most 4,085 cycles a block | 2,196 (`FIGURE block_cycles`) | testbench `+test=workload` |
| cells | about 50,000 | 21,952 synthesized, 28,876 placed (taps aside) | candidate sweep, placement at 10 candidates |
| starting utilization | 52% | 52.0% at the floorplan, 54.4% placed | placement at 10 candidates |
| outline | about 1.5 : 1 | core 176.148 x 117.450 um (1.50 : 1) | placement at 10 candidates |
| SLVT share | at most 32% | 7.3% of placed cells | placement at 10 candidates |
| scan | nine chains, eight on `core_clk` | 8 x 694 to 695 flops, 1 x 576 on `fab_clk` | placement at 10 candidates |
| signal layers | M1 to M7, M8 and M9 for power | flow setting, pins on M4 to M7; not routed | |
| static IR drop | at most 3% per rail | not run | |
| equivalence | placed netlist equal to the RTL | proved, `scan_en` held low | `make equiv-placed` |

The figures come from commit `28ee5f4` and are recorded in `runs/runs.rst`, with a record of each run that decided something.
Every placed slack rests on ideal clocks, estimated parasitics and the kit's typical-only SRAM timing, so it is an estimate.

Open items:
- A trial global route leaves 742 tracks of overflow, mostly on M6, which the grid's M5 to M8 via stacks cause in large part (`runs/place-2.rst`).
- The synthesized design has 22,000 cells, well below the planned 50,000 at every lane count; `CANDIDATES` is 10, the nearest.
- Hold, clock trees, routing, drop, DRC, LVS and the sign-off timing are not run.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and power plan.
- `doc/interface.rst`: ports, packets, results, resets and shared resources, complete enough to verify from.
- `doc/microarchitecture.rst`: modules, memory maps and the read pipeline.
- `doc/design_review.rst`: review findings, their fixes and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The test command is `make ci`, which `.ci/run` calls.
It runs, in order: the testbench, its coverage and mutants (`signoff run signoff/triangle_me.toml --only lock,design,bench,coverage,mutants`), synthesis, the layout flow through global placement with its checks in both modes, the equivalence check of the placed netlist against the RTL, the floorplan and scan checks (with their bad inputs, which must fail), and `signoff run --early` on the placed DEF.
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
