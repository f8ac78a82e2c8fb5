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
   * - ``make final``
     - clock trees, routing, fill and GDS in ``build/flow``
   * - ``make views``
     - the hand-off views of the final layout in ``build/views``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and stand-alone SDCs of both modes at each corner
   * - ``make handoff-check``
     - each hand-off SDC against its mode's constraints in fresh timing sessions, within 1 ps
   * - ``make signoff``
     - the whole sign-off of the three revisions and the 1.2 GHz grade, each followed by the project's own checks, then the views of all four and the hand-off check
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
   * - ``make clock-report``, ``make hold-report``
     - clock arrival and skew per corner, and hold buffers by the pins they serve
   * - ``make unit-cells``
     - synthesized cells per unit
   * - ``make 1g2-synth``
     - synthesis of the 1.2 GHz grade against ``constraints/1g2/func.sdc``, in ``build/1g2/synth``
   * - ``make 1g2-place``, ``make 1g2-final``
     - the grade's layout through placement or to GDS, in ``build/1g2/flow``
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
     - the released block's pin table ``flow/pins_released.tsv``, which the grade copies, from the base's final DEF
   * - ``make compact-place``, ``make compact-final``
     - the compact derivative's layout through placement or to GDS, in ``build/compact/flow``, from the base's netlist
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
     - the low-power revision's synthesis with the defines of ``design_lp.json``, and its layout through placement or to GDS in ``build/lp/flow``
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
     - the 256x32 window derivative's synthesis with the defines of ``design_w32.json``, and its layout through placement or to GDS in ``build/w32/flow``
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
     - the derivative's whole sign-off against the released block's frame (``make w32-frame``), then its own checks, floorplan check, clock and hold reports, the checks above and its power breakdown
   * - ``make w32-views``, ``make w32-classes CLASS_STAGE=grt``, ``make w32-picture``
     - the derivative's hand-off views in ``build/w32/views``, its setup by class of path at a stage (with ``TME_CLASS_PATHS=FILE``, the worst path of each class in full), and its layout picture
   * - ``make power-breakdown BREAKDOWN_NAME=triangle_me_lp``
     - a signed-off revision's workload power by class and energy per block, with the duties of its macros and clock gates, from its sign-off run; a copy of the power table cut off mid-line must fail

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which ends with a line ``N passed, N failed``.
Its steps, in order:

#. the testbench, its coverage and mutants (``signoff run signoff/triangle_me.toml --only lock,design,bench,coverage,mutants``),
#. synthesis,
#. the base's layout flow through global placement, with its checks in both modes,
#. the equivalence check of the placed netlist against the RTL,
#. the floorplan and scan checks, with their bad inputs, which must fail,
#. ``signoff run --early`` on the placed DEF,
#. the scan-shift and four-state reset checks on the placed netlist,
#. the testbenches of the ECO and metal revisions on their patched RTL,
#. the 1.2 GHz grade's synthesis and placement, the equivalence of its placed netlist, its floorplan check and its early sign-off,
#. the compact derivative's placement, the equivalence of its placed netlist, its floorplan check with its bad input, and its early sign-off,
#. the low-power revision's testbench, coverage and mutants, its clock-activity check on the RTL, its port-trace check and the review's tests, each with their bad copies,
#. the low-power revision's synthesis and placement, the equivalence of its placed netlist, its floorplan check with its bad input, and its early sign-off.

The clock-activity check on the routed netlist and the power breakdown need the final layout and its sign-off, so they run in ``make lp-signoff`` and not in CI.
On the 15-core machine with nothing else running, CI took 20.8 minutes at commit d907ab6 (run record release-5), about the 20 minutes that it aims at, so the low-power revision's flow through placement stays in it.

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
