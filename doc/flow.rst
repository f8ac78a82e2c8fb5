Build flow
==========

The Makefile builds every revision of the block from the RTL, from synthesis through the layout to the hand-off views, and runs the sign-off and the project's own checks on the results.
A stage reruns when the content of its inputs changes.
``build/`` holds every result and is not committed.

Build targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make bench``
     - the testbench on the RTL, twelve runs
   * - ``make function``
     - testbench, coverage and mutants
   * - ``make synth``
     - synthesis to ``build/synth/triangle_me.v``
   * - ``make place``
     - floorplan, scan, grid and global placement in ``build/flow``
   * - ``make equiv-placed``
     - the placed netlist against the RTL
   * - ``make check-floorplan``
     - the floorplan and scan targets
   * - ``make early``
     - the early sign-off on the placed DEF
   * - ``make cts``, ``make recover``
     - the base's clock trees with the macros' branch and the repair after them, then the recovery stage, each with its own database in ``build/flow`` (settings in ``flow/base/config.mk``)
   * - ``make final``
     - clock trees, recovery, routing with the routed repair, fill and GDS in ``build/flow``
   * - ``make base-frame``
     - the released base's frame for the base's frozen check: its floorplan with the released pin table, fixed cells only, in ``build/frame/frame.def``
   * - ``make 1g2-frame``, ``compact-frame``, ``lp-frame``, ``w32-frame``
     - each later revision's frame for its frozen check: the floorplan of its released settings, fixed cells only, in ``build/<revision>/frame.def``
   * - ``make area-classes``
     - cell area of a layout by class (``AREA_DEF``, the base's final DEF by default), which fails on a cell that it cannot classify
   * - ``make views``
     - the hand-off views of the final layout in ``build/views``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner
   * - ``make handoff-check``
     - each hand-off SDC against its mode's constraints in fresh timing sessions, within 1 ps
   * - ``make signoff``
     - the whole sign-off of all seven revisions, each followed by the project's own checks (the base's with its floorplan check, clock and hold reports, power breakdown, cell area by class and its final netlist's cell count and SLVT share, the ECO and metal revisions' with theirs), then the views of all seven and the hand-off check's 43 comparisons, six at a time (``VIEW_JOBS``), ending with make's own exit status
   * - ``make eco-src``
     - ``eco/voffset.patch`` applied to a copy of the sources in ``build/eco/src``
   * - ``make eco-synth``
     - synthesis of that copy, the reference for the ECO's equivalence
   * - ``make eco``
     - the ECO script on the base's final database, in ``build/eco/flow``
   * - ``make eco-bench``
     - the testbench of the patched copy on its RTL
   * - ``make eco-views``
     - the hand-off views of the ECO database in ``build/eco/views``
   * - ``make metal-src``, ``make metal-synth``
     - ``eco/seed.patch`` applied to a copy of the sources in ``build/metal/src``, and its synthesis
   * - ``make metal``
     - the metal-only ECO script on the base's final database, in ``build/metal/flow``
   * - ``make metal-bench``
     - the testbench of that patched copy on its RTL
   * - ``make metal-edits``
     - the metal revision's routed wire and vias against the base's, by layer
   * - ``make metal-views``
     - the hand-off views of the metal database in ``build/metal/views``
   * - ``make own-checks``
     - scan shift through every chain and the four-state reset check
   * - ``make picture``
     - the base revision's layout picture ``doc/images/layout.png``, drawn by ``scripts/layout_picture.tcl`` from the final DEF with the supply mesh left out
   * - ``make congestion-picture``
     - the global-route congestion map in ``runs/images``
   * - ``make final-cells``
     - the base's final netlist against the specification's cell ceiling and SLVT share of at most 32%
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - the same, with options for every revision's whole sign-off, such as ``--record``, which writes the run's figures to ``runs/signoff.csv``
   * - ``make clock-report``, ``make hold-report``
     - clock arrival and skew per corner, and hold buffers by the pins they serve, held to at most 1,200 and at most 300 at macro inputs
   * - ``make unit-cells``
     - synthesized cells per unit
   * - ``make 1g2-synth``
     - synthesis of the 1.2 GHz grade against ``constraints/1g2/func.sdc``, in ``build/1g2/synth``
   * - ``make 1g2-place``, ``make 1g2-final``
     - the grade's layout through placement or to GDS, in ``build/1g2/flow``, with the settings of ``flow/1g2/layout.mk`` (``G2_WORK`` and ``G2_CONFIG`` name another folder and settings for a trial)
   * - ``make 1g2-equiv``, ``make 1g2-check-floorplan``, ``make 1g2-early``
     - the grade's placed netlist against the RTL, its floorplan and scan targets, and its early sign-off
   * - ``make 1g2-signoff``
     - the grade's whole sign-off, then its own checks, floorplan check, clock and hold reports
   * - ``make 1g2-own-checks``, ``make 1g2-clock-report``, ``make 1g2-hold-report``
     - those checks and reports alone, with the final netlist's cell count and SLVT share
   * - ``make 1g2-views``
     - the grade's hand-off views in ``build/1g2/views``
   * - ``make 1g2-classes CLASS_STAGE=place``
     - the grade's setup by class of path at a stage
   * - ``make 1g2-picture``
     - the grade's layout picture in ``runs/images``
   * - ``make pin-table``
     - the released block's pin table ``flow/pins_released.tsv``, which every revision copies, from the base's final DEF (it rewrites the table that the base copied)
   * - ``make compact-place``, ``make compact-final``
     - the compact derivative's layout through placement or to GDS, in ``build/compact/flow``, from the base's netlist, with ``flow/compact/layout.mk`` (``CP_WORK``, ``CP_CONFIG``)
   * - ``make compact-equiv``, ``make compact-check-floorplan``, ``make compact-early``
     - the derivative's placed netlist against the RTL, its floorplan and scan targets with its bad input, and its early sign-off
   * - ``make compact-signoff``
     - the derivative's whole sign-off, then its own checks, floorplan check, clock and hold reports
   * - ``make compact-own-checks``, ``make compact-clock-report``, ``make compact-hold-report``
     - those checks and reports alone, with the final netlist's cell count and SLVT share
   * - ``make compact-views``
     - the derivative's hand-off views in ``build/compact/views``
   * - ``make compact-classes CLASS_STAGE=grt``
     - the derivative's setup by class of path at a stage
   * - ``make compact-picture``, ``make compact-congestion-picture``
     - the derivative's layout picture and congestion map in ``runs/images``
   * - ``make lp-synth``, ``make lp-place``, ``make lp-final``
     - the low-power revision's synthesis with the defines of ``design_lp.json``, and its layout through placement or to GDS in ``build/lp/flow``, with ``flow/lp/layout.mk`` (``LP_WORK``, ``LP_CONFIG``)
   * - ``make lp-function``
     - the revision's testbench, coverage and mutants on its RTL, as sign-off runs them
   * - ``make lp-equiv``, ``make lp-check-floorplan``, ``make lp-early``
     - the revision's placed netlist against its RTL, its floorplan and scan targets with the macro gates' places and a bad input, and its early sign-off
   * - ``make lp-clock-activity``, ``make lp-clock-activity-netlist``
     - each macro's clock pulses against its accesses and each gate's against its enables over the workload, on the RTL and on the routed netlist, with bad copies that must fail
   * - ``make lp-port-trace``, ``make lp-review-tests``
     - every output of the revision's RTL against the base's in every cycle of the twelve bench tests, and the review's memory tests with random words in place of unknown read data
   * - ``make lp-signoff``
     - the revision's whole sign-off, then its own checks, floorplan check, clock and hold reports, the checks above and its power breakdown
   * - ``make lp-views``, ``make lp-classes CLASS_STAGE=grt``, ``make lp-picture``
     - the revision's hand-off views in ``build/lp/views``, its setup by class of path at a stage, and its layout picture
   * - ``make w32-synth``, ``make w32-place``, ``make w32-final``
     - the 256x32 window derivative's synthesis with the defines of ``design_w32.json``, and its layout through placement or to GDS in ``build/w32/flow``, with ``flow/w32/layout.mk`` (``W32_WORK``, ``W32_CONFIG``)
   * - ``make w32-function``
     - the derivative's testbench, coverage and mutants on its RTL, as sign-off runs them
   * - ``make w32-equiv``, ``make w32-check-floorplan``, ``make w32-early``
     - the derivative's placed netlist against its RTL, its floorplan and scan targets with the 19 macros' places and gates and two bad inputs, and its early sign-off
   * - ``make w32-port-trace``
     - every output of the derivative's RTL against the base's in every cycle of the twelve bench tests, with the models' unknown read data and with random words in its place, and three bad copies that must fail
   * - ``make w32-clock-activity``, ``make w32-clock-activity-netlist``
     - the 19 macros' clock pulses against the accesses that the read map needs and each gate's against its enables, on the RTL and on the routed netlist, with bad copies that must fail
   * - ``make w32-review-tests``, ``make w32-mutants``
     - the wrapper tests against the 256x32 model, the window writes at the macro pins, the review's directed tests, and mutants of the derivative's own lines, each run through the cheapest check that kills it
   * - ``make w32-signoff``
     - the derivative's whole sign-off against the frame of its released floorplan (``make w32-frame``), then its own checks, floorplan check, clock and hold reports, the checks above and its power breakdown
   * - ``make w32-views``, ``make w32-classes CLASS_STAGE=grt``, ``make w32-picture``
     - the derivative's hand-off views in ``build/w32/views``, its setup by class of path at a stage (with ``TME_CLASS_PATHS=FILE``, the worst path of each class in full), and its layout picture
   * - ``make power-breakdown BREAKDOWN_NAME=triangle_me_lp``
     - a signed-off revision's workload power by class and energy per block, with the duties of its macros and clock gates, from its sign-off run; a copy of the power table cut off mid-line must fail

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which runs the steps below side by side and ends with a line ``N passed, N failed``.
The steps are the make targets of the same names, described above, except that ``equiv`` runs ``make equiv-placed``.
A step starts once the steps that it waits for have passed and its threads fit into the 15 of the machine.
Ready steps are taken in the order of the table in ``scripts/ci.sh``, which puts the three testbench runs first because they take longest.
The make call of a step gets the step's thread count in ``SYNTH_THREADS``, ``FLOW_THREADS``, ``EQUIV_THREADS`` and ``SIGNOFF_THREADS``, so the thread counts given to the running steps never add up to more than 15.
The testbench runs (``-j 4``) and the simulator in the own checks and the RTL checks are fixed at 4 threads.
The base's synthesis and placement wrote the same netlists and DEF at 2, 4 and 8 threads, so for the base CI checks the placement that a full build makes.
The other revisions were not compared at different thread counts.

Each step writes its output to ``build/ci/NAME.log``.
CI prints a line when a step starts and a PASS or FAIL line when it ends, with the last 40 lines of the log of a step that fails, and closes with a table of every step with its threads and time.
A step that cannot run (a missing target or tool, or a crash) fails, and so does every step that waits for it, without being run.

A check of a placed design runs with its placement marked as built (``make early -o place``).
Otherwise its make would examine the synthesis and placement content stamps again, and two makes that rewrite one stamp at the same moment can fail or rebuild the netlist under each other.
The compact derivative's placement reaches the base's synthesis stamp in a sub-make, where ``-o`` does not apply, so it waits for the base's placement.
Each clock-activity check waits for its revision's placement for the same reason.

.. list-table::
   :header-rows: 1

   * - Group
     - Steps, with their threads
     - Waits
     - Seconds
   * - testbenches
     - ``function``, ``lp-function`` and ``w32-function``, 4 each
     - none
     - 327, 330, 344
   * - base
     - ``synth`` (2), ``place`` (2), ``equiv`` (2), ``check-floorplan`` (1), ``early`` (4), ``own-checks`` (4)
     - ``place`` for ``synth``, the others for ``place``
     - 7, 76, 27, 6, 88, 4
   * - compact derivative
     - ``compact-place`` (2), ``compact-equiv`` (2), ``compact-check-floorplan`` (1), ``compact-early`` (4)
     - ``compact-place`` for ``place``, the others for ``compact-place``
     - 70, 20, 3, 95
   * - 1.2 GHz grade
     - ``1g2-place`` (2), ``1g2-equiv`` (2), ``1g2-check-floorplan`` (1), ``1g2-early`` (4)
     - the others for ``1g2-place``
     - 81, 16, 3, 99
   * - low-power revision
     - ``lp-place`` (2), ``lp-equiv`` (2), ``lp-check-floorplan`` (1), ``lp-early`` (4), ``lp-clock-activity`` (4), ``lp-port-trace`` (4), ``lp-review-tests`` (4)
     - the next four for ``lp-place``
     - 55, 16, 3, 115, 46, 39, 42
   * - 256x32 window derivative
     - ``w32-place`` (2), ``w32-equiv`` (2), ``w32-check-floorplan`` (1), ``w32-early`` (4), ``w32-clock-activity`` (4), ``w32-port-trace`` (4), ``w32-review-tests`` (4), ``w32-mutants`` (4)
     - the next four for ``w32-place``
     - 73, 21, 6, 114, 78, 86, 25, 39
   * - late changes
     - ``eco-bench`` (2), ``metal-bench`` (2)
     - none
     - 83, 82

The seconds are those of ``.ci/run`` on a fresh clone of commit b576079 with an empty ``HOME``, which ended ``34 passed, 0 failed`` after 10.6 minutes.
A release build ran beside it, with sign-off runs of up to 12 threads, so the steps took longer than on an idle machine.
A second run, on a fresh clone of commit c09745c with about 3 runnable threads of the release build beside it, ended ``34 passed, 0 failed`` after 8.2 minutes.
A third run, on a fresh clone of commit 97c58f3 with nothing else running, ended ``34 passed, 0 failed`` after 10.7 minutes (639 s).
A fourth run, on a fresh clone of commit 71022e2 (the base's release 1.6 layout made the default) at a lower priority beside a release build, ended ``34 passed, 0 failed`` after 12.7 minutes (760 s).
A fifth run, on a fresh clone of commit 5c2e798 (the four later revisions' release 1.7 layouts made their defaults) at the lowest priority beside the release 1.7 build, ended ``34 passed, 0 failed`` after 13.5 minutes (812 s).
A sixth run, on a fresh clone of commit a353ce9 at the lowest priority beside a release build, ended ``33 passed, 1 failed`` after 12.7 minutes (760 s): the low-power revision's floorplan check found a read-path register 18.4 um from its nearest spare cluster, against 18 um.
A seventh, on a fresh clone of commit 607d8a7, which takes the spare pool's second pass for reach in that revision, ended ``34 passed, 0 failed`` after 9.4 minutes (564 s) beside the release 1.8 build.
At commit 238b541 the 25 steps of that time took 20.7 minutes one after another.
No step is left out for time.

The clock-activity checks on the routed netlists and the power breakdowns need the final layout and its sign-off, so they run in ``make lp-signoff`` and ``make w32-signoff`` and not in CI.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Holds
   * - ``rtl/``
     - the RTL, one module per file
   * - ``sim/``
     - simulation models of the two SRAM macros and the clock-gate cell
   * - ``model/``, ``tb/``
     - reference model and testbench
   * - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``, and the 1.2 GHz grade's in ``1g2/``
   * - ``flow/``
     - layout settings and scripts
   * - ``tools/``
     - synthesis script and the tool-specific make rules
   * - ``scripts/``
     - project checks, CI driver and picture script
   * - ``eco/``
     - the two late changes' patches, ``voffset.patch`` (vertical offset) and ``seed.patch`` (seed flag)
   * - ``signoff/``
     - sign-off configurations of the six revisions, and the locked limits
   * - ``runs/``
     - run table and records
   * - ``tests/cases/``
     - bad inputs that the project's own checks must reject
   * - ``tests/clock_activity/``, ``tests/port_trace/``, ``tests/lp_review/``
     - the low-power revision's own checks: monitors beside the testbench, their judges and bad copies
   * - ``doc/``
     - the plan (the specification, with its floorplan, clocking and power plan), the interface specification (ports, packets, results, resets and shared resources, complete enough to verify from), the microarchitecture (modules, memory maps and the read pipeline), the design review (findings, their fixes and the test or run that covers each), the integration notes and this build flow
