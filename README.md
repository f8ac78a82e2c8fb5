# triangle-me

triangle-me is the joint disparity and motion estimation engine of a stereo broadcast encoder, serving the dependent view.
For every 16x16 block it runs a 128 x 5 disparity search against the base view and a 32 x 16 temporal search against the previous picture on one shared SAD array of ten lanes, each search centered on the best of three seeds, and returns both vectors with their rate-weighted costs.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAM macros, a 128-bit pixel port on the north edge, a 64-bit result port on the south edge and a 288-bit fabric bus that passes through from west to east on its own 800 MHz clock.
A second speed grade, `triangle_me_1g2`, runs the same RTL at 1.2 GHz for 1080p60 stereo in the same outline with the same pins.

![Routed layout of the base revision, macros named, supply mesh left out](doc/images/layout.png)

The picture is the base revision's routed layout, drawn from its final DEF by `make picture` (`scripts/layout_picture.tcl`) with the supply mesh left out.
The window macros (tw, dw) form the row across the middle, the current-block macros (cb0, cb1) sit at the north edge around the loader, and the neighbor line (nl) in the south-east corner; the SAD array fills the south band.

## Status

**Release 1.2** is commit `fea02a1`, recorded in `runs/release-3.rst`.
It adds the 1.2 GHz grade (`triangle_me_1g2`, `doc/plan.rst`, The 1.2 GHz grade) to the three revisions of release 1.1, which it leaves unchanged.
Its release run, `make signoff` from a clean checkout with an empty `build/`, rebuilt all four revisions from the RTL to GDS and ended SIGNOFF PASS for each (29, 30, 30 and 30 checks, `record` included), with every own check and the hand-off check passing, in 84.5 minutes.
The 1.0 GHz revisions' final netlists and DEFs are byte for byte release 1.1's, and the grade's those of its recorded sign-off (`runs/grade-2.rst`).
The grade is the unchanged RTL synthesized and laid out for 833 ps, with the released block's pins, a spare pool of 53 clusters, hold and setup margins derived from its trial (`runs/grade-1.rst`) and a repair after detailed routing.
Later commits add only the grade's layout picture with its make rule, a sentence of the plan on the south band and the release record.

**Release 1.1** is commit `4554d41`, recorded in `runs/release-2.rst`.
Its release run, `make signoff` from a clean checkout with an empty `build/`, rebuilt the base with its spare pool and both late changes from the RTL to GDS and ended SIGNOFF PASS for all three revisions (29, 30 and 30 checks, `record` included), with every own check and the hand-off check passing, in 65.7 minutes.
Its final netlists and DEFs are byte for byte the ones signed off in `runs/signoff-5.rst`, whose figures the table below gives.
After that release, the testbench gained two tests for controller mutants that further mutant draws left alive, and three unobservable survivors are explained (`runs/mutants-1.rst`); the RTL, the layout and every 1.0 GHz figure below are unchanged, and the testbench is now locked.

All four revisions **pass sign-off**, and nothing is open in `signoff/pending`.
The base revision carries a pool of 700 spare cells for metal-only fixes (`runs/spares-1.rst`, `doc/plan.rst`, Spare cells) and ended SIGNOFF PASS with 28 checks passed.
The ECO revision, which adds the vertical offset of the disparity search as one functional ECO with new cells on the base's routed database, ended SIGNOFF PASS with 29 checks passed, its [frozen] items and goals included.
The metal revision, which adds the `seed` flag to bit 33 of each result beat with ten of the base's spare cells and changes only metal and via layers (`runs/metal-1.rst`), ended SIGNOFF PASS with 29 checks passed: its [frozen] table keeps the base layers, placement, clock tree (but for its three named registers), ports, pins and outline, and its goal allows no added cell.
Both changed netlists are proved equal to the resynthesized changed RTL.
The project's scan-shift and four-state reset checks pass on all four netlists, and the floorplan and scan-target check, the clock report and the hold report on the base and the grade.
The outline is fixed at a 176.364 x 117.450 um core (die 178.524 x 119.610 um), and the locked limits hold its area for both grades.

**Release 1.0** is commit `63960ca`, recorded in `runs/release-1.rst`; the repository holds no tag for it, and it is named by its commit.
It has no spare cells and no metal revision, and it stays buildable from that commit.

| Target | Specification | Base revision | ECO revision | Metal revision | 1.2 GHz grade | Run |
|---|---|---|---|---|---|---|
| `core_clk` setup at SS | 1.0 GHz (grade: 1.2 GHz), 30 ps uncertainty, 5% OCV | +27.6 ps worst, 0 total | +27.6 ps | +26.5 ps | +18.5 ps at 833 ps, 0 total | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| `fab_clk` setup at SS | 800 MHz, 25 ps uncertainty | +358.7 ps | +358.7 ps | +358.7 ps | +367.8 ps | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| hold at SS and FF | 10 ps uncertainty | +23.0 ps at SS, +7.3 ps at FF | the same | the same | +32.7 ps at SS, +12.2 ps at FF | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| shift mode at 100 MHz | setup and hold | +935.6 ps setup, +7.3 ps hold | the same | the same | +933.1 ps setup, +12.2 ps hold | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| port budgets | pixel 450 ps, result 400 ps (grade: 375 and 333 ps), fabric 600 ps, scan 4 ns | met; port-register skew 9.7 ps | met; 9.7 ps | met; 9.7 ps | pixel 375 ps, result 333 ps: met; 12.2 ps | sign-off, `runs/signoff-5.rst`; grade: `runs/grade-2.rst` |
| throughput | at most 4,085 cycles a block (grade: 2,451) | 2,196 (`FIGURE block_cycles`) | 2,196 | 2,196 | 2,196, goal at most 2,451 at 1.2 GHz | testbench `+test=workload`, sign-off; grade: `runs/grade-2.rst` |
| cells | about 50,000, corrected to about 22,500 synthesized at 10 candidates | 21,945 synthesized, 32,740 placed (700 spares) | 22,455 synthesized, 32,771 placed | 22,572 synthesized (reference), 32,740 placed | 24,748 synthesized, 36,004 placed (742 spares) | sign-off, `scripts/count_cells.py`, `doc/plan.rst` (Size); grade: `runs/grade-2.rst` |
| starting utilization | 52% | 52.05% at the frozen outline, 56.9% final | 56.9% final | 56.9% final | 53.2% in the released outline, 58.4% final | `runs/route-2.rst`, sign-off; grade: `runs/grade-2.rst` |
| outline | about 1.5 : 1 | 1.50 : 1, die 21,353 um2 | unchanged | unchanged | the released outline, die 21,353 um2, pins unchanged | sign-off goal `die_area_um2`; grade: `runs/grade-2.rst` |
| SLVT share | at most 32% | 4.7% of the final netlist's cells | 4.7% | 4.7% | 20.9% synthesized, 10.3% final | `scripts/count_cells.py`; grade: `runs/grade-2.rst` |
| signal layers | M1 to M7, M8 and M9 for power | no net above M7 | no net above M7 | no net above M7 | no net above M7 | sign-off; grade: `runs/grade-2.rst` |
| global route | no overflow before detailed routing | none | incremental, none new | incremental, none new | none | flow, `runs/spares-1.rst`; grade: `runs/grade-2.rst` |
| static IR drop | at most 3% per rail | 0.95% worst rail on the workload | 0.95% | 0.95% | 1.14% | sign-off; grade: `runs/grade-2.rst` |
| clock tree | | skew 19.1 ps, latency 289 ps at SS, slew 27.2 ps at TT | frozen | frozen but three new sinks | skew 20.1 ps, latency 283 ps at SS, slew 35.3 ps at TT | sign-off, `make clock-report`; grade: `runs/grade-2.rst` |
| hold repair | | 2,386 hold buffers, 58 on scan links | frozen, none added | frozen, none added | 3,025 hold buffers, 119 on scan links | `make hold-report`; grade: `runs/grade-2.rst` |
| scan | nine chains, eight on `core_clk` | 8 x 694 to 695, 1 x 576; shift through every chain passes | chain 5 holds 697; shift passes | chain 6 holds 698; shift passes | 8 x 694 to 695, 1 x 576; shift passes | `make scan-check`; grade: `runs/grade-2.rst` |
| reset | no control output unknown after reset | passes | passes | passes | passes | `make reset-check`; grade: `runs/grade-2.rst` |
| power | | 101.9 mW on the workload at TT | 101.9 mW | 101.9 mW | 122.7 mW on the workload at TT (macros 105.6 mW) | sign-off; grade: `runs/grade-2.rst` |
| spare pool | | 50 clusters; control registers within 14.7 um of one, all within 29.9 um | | 10 spares used, 0 cells added | 53 clusters; control registers within 15.0 um, all within 28.9 um | `make check-floorplan`, `runs/metal-1.rst`; grade: `runs/grade-2.rst` |
| ECO size | at most 150 cells added, 300 moved | | 31 added, 0 moved | 0 added, 0 moved | | sign-off goals |
| ECO freeze | macros and clock tree frozen, new flops on existing leaves and chains | | placement, clock tree, pins and outline unchanged; 3 flops on the configuration clock leaf and in chain 5 | base layers unchanged; 3 spare flops on the cost unit's leaves and in chain 6 | | sign-off `frozen`, `make scan-check` |

The figures of the three 1.0 GHz revisions come from the sign-off runs of `runs/signoff-5.rst`, on the layout built with the flow of commit `347a645`, and those of the 1.2 GHz grade from its sign-off in `runs/grade-2.rst`, on the layout of the flow of commit `a425bc5`; all are kept in `runs/signoff.csv`, and `runs/runs.rst` holds the table of all runs.
Paths through the SRAMs, the macros' power and the static drop rest on the kit's typical-only SRAM views and the specification's macro power, so they are estimates.

Open items:
- The synthesized design has about 22,000 cells, well below the specification's estimate of 50,000 at every lane count; the plan corrects the estimate to about 22,500 (`doc/plan.rst`, Size).
- The GDS holds the SRAM macros as empty cells, since the kit has no layout for them.
- The base's worst hold slack at FF is +7.3 ps, inside the SAD array; `runs/route-3.rst` says what would come next on the tight hold paths. The grade keeps +12.2 ps.
- The tightest port-facing path of the base, `pix_data[2]` into `u_loader.state[2]`, has +27.9 ps at SS, of which three hold buffers take 116 ps, about what a two-gate fix from an adjacent spare cluster costs. The grade's repair margins and routed repair keep hold buffers off such paths; the base takes them at its next change that rebuilds its layout (`doc/plan.rst`, The 1.2 GHz grade).
- The 1.2 GHz grade's tightest paths are pixel inputs with +18.5 ps at SS, and its macro-pin hold figures rest on the SRAMs' typical-only views. Chip-level flat timing of either grade was not run.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and power plan.
- `doc/interface.rst`: ports, packets, results, resets and shared resources, complete enough to verify from.
- `doc/microarchitecture.rst`: modules, memory maps and the read pipeline.
- `doc/design_review.rst`: review findings, their fixes and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The test command is `make ci`, which `.ci/run` calls.
It runs, in order: the testbench, its coverage and mutants (`signoff run signoff/triangle_me.toml --only lock,design,bench,coverage,mutants`), synthesis, the layout flow through global placement with its checks in both modes, the equivalence check of the placed netlist against the RTL, the floorplan and scan checks (with their bad inputs, which must fail), `signoff run --early` on the placed DEF, the scan-shift and four-state reset checks on the placed netlist, the testbenches of the ECO and metal revisions on their patched RTL, and the 1.2 GHz grade's synthesis and placement with the equivalence of its placed netlist, its floorplan check and its early sign-off.
It ends with a line `N passed, N failed`.

| Target | Does |
|---|---|---|
| `make bench` | the testbench on the RTL, twelve runs |
| `make function` | testbench, coverage and mutants |
| `make synth` | synthesis to `build/synth/triangle_me.v` |
| `make place` | floorplan, scan, grid and global placement in `build/flow` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make check-floorplan` | the floorplan and scan targets |
| `make early` | the early sign-off on the placed DEF |
| `make final` | clock trees, routing, fill and GDS in `build/flow` |
| `make views` | the hand-off views of the final layout in `build/views`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner |
| `make handoff-check` | each hand-off SDC against its mode's constraints in fresh timing sessions, within 1 ps |
| `make signoff` | the whole sign-off of the three revisions and the 1.2 GHz grade, each followed by the project's own checks, then the views of all four and the hand-off check |
| `make eco-src` | `eco/voffset.patch` applied to a copy of the sources in `build/eco/src` |
| `make eco-synth` | synthesis of that copy, the reference for the ECO's equivalence |
| `make eco` | the ECO script on the base's final database, in `build/eco/flow` |
| `make eco-bench` | the testbench of the patched copy on its RTL |
| `make eco-views` | the hand-off views of the ECO database in `build/eco/views` |
| `make metal-src`, `make metal-synth` | `eco/seed.patch` applied to a copy of the sources in `build/metal/src`, and its synthesis |
| `make metal` | the metal-only ECO script on the base's final database, in `build/metal/flow` |
| `make metal-bench` | the testbench of that patched copy on its RTL |
| `make metal-edits` | the metal revision's routed wire and vias against the base's, by layer |
| `make metal-views` | the hand-off views of the metal database in `build/metal/views` |
| `make own-checks` | scan shift through every chain and the four-state reset check |
| `make picture` | the layout picture above |
| `make congestion-picture` | the global-route congestion map in `runs/images` |
| `make clock-report`, `make hold-report` | clock arrival and skew per corner; hold buffers by the pins they serve |
| `make unit-cells` | synthesized cells per unit |
| `make 1g2-synth` | synthesis of the 1.2 GHz grade against `constraints/1g2/func.sdc`, in `build/1g2/synth` |
| `make 1g2-place`, `make 1g2-final` | the grade's layout through placement or to GDS, in `build/1g2/flow` |
| `make 1g2-equiv`, `make 1g2-check-floorplan`, `make 1g2-early` | the grade's placed netlist against the RTL, its floorplan and scan targets, its early sign-off |
| `make 1g2-signoff` | the grade's whole sign-off, then its own checks, floorplan check, clock and hold reports |
| `make 1g2-own-checks`, `make 1g2-clock-report`, `make 1g2-hold-report` | those checks and reports alone, with the final netlist's cell count and SLVT share |
| `make 1g2-views` | the grade's hand-off views in `build/1g2/views` |
| `make 1g2-classes CLASS_STAGE=place` | the grade's setup by class of path at a stage |
| `make 1g2-picture` | the grade's layout picture in `runs/images` |
| `make pin-table` | the released block's pin table `flow/pins_released.tsv`, which the grade copies, from the base's final DEF |

A stage reruns when the content of its inputs changes.
`build/` holds every result and is not committed.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD and Python 3.
Synthesis, placement and routing, simulation and equivalence run on the tools listed in `tools/README.rst`, and everything that names them is in `tools/`.

## Layout of the repository

| Folder | Holds |
|---|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | `func.sdc` and `shift.sdc`, and the 1.2 GHz grade's in `1g2/` |
| `flow/` | layout settings and scripts |
| `tools/` | synthesis script and the tool-specific make rules |
| `scripts/` | project checks, CI driver and picture script |
| `eco/` | the two late changes' patches: `voffset.patch` (vertical offset) and `seed.patch` (seed flag) |
| `signoff/` | sign-off configurations of the three revisions and of the 1.2 GHz grade, and the locked limits |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
