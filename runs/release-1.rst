Release 1.0
===========

Release 1.0 is commit 63960ca.
Its release run was ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8`` in a clean checkout of that commit with an empty ``build/``, on the 15-core machine with nothing else running.
It rebuilt both revisions from the RTL to GDS, applied the late change, ran the whole sign-off of both at twelve cores, the project's own checks on both netlists, the views of both revisions and the hand-off check.
It took 47.7 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS triangle_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS triangle_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs include the ``record`` check, which compared every figure with ``runs/signoff.csv`` and found none outside its tolerance.
The final netlists of both revisions are byte for byte the ones that the fourth whole sign-off passed, so the README's figures stand as they are.

.. list-table:: Figures of the release run beside the README's
   :header-rows: 1

   * - Figure
     - README (``runs/signoff-4.rst``)
     - Release run, base
     - Release run, ECO
   * - worst setup, func at SS
     - +32.3 ps
     - +32.3 ps
     - +32.3 ps
   * - worst hold, func at SS and FF
     - +25.7 and +5.7 ps
     - +25.7 and +5.7 ps
     - +25.7 and +5.7 ps
   * - worst setup, shift at SS
     - +934.1 ps
     - +934.1 ps
     - +934.1 ps
   * - clock skew, latency at SS, slew at TT
     - 17.5 ps, 300 ps, 27.4 ps
     - 17.5 ps, 300 ps, 27.4 ps
     - 17.6 ps, 300 ps, 27.4 ps
   * - power on the workload, static drop
     - 102.1 mW, 0.95%
     - 102.1 mW, 0.95%
     - 102.1 mW, 0.95%
   * - cells placed, cell area
     - 32,512 and 32,543, 4,922.3 and 4,926.8 um2
     - 32,512, 4,922.3 um2
     - 32,543, 4,926.8 um2
   * - throughput
     - 2,196 cycles a block
     - 2,196
     - 2,196

The own checks passed on both netlists: the scan shift through all nine chains and its cut copy rejected, the four-state reset check and its unreset copy rejected, and on the base the floorplan and scan targets (62 and 66 items), the clock report and the hold report (2,648 hold buffers, as in ``runs/route-3.rst``).

Hand-off SDCs
-------------

``make handoff-check`` compared each stand-alone SDC with its mode's constraints in fresh timing sessions on the views' netlist and SPEF, both revisions, both modes and three corners.
In all 12 cases the six worst slacks agreed to the 0.001 ps that the check prints, against its limit of 1 ps, and the copy of ``triangle_me_func_SS.sdc`` with ``res_ready`` 100 ps late failed as it must (``setup_inputs`` moved by -100.0 ps and the check exited non-zero).

.. list-table:: Worst slack (ps) with the hand-off SDC, base revision; the constraints gave the same to 0.001 ps
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Setup from inputs
     - Hold from inputs
     - Setup to outputs
     - Hold to outputs
   * - ``func`` SS
     - +27.4
     - +26.0
     - +27.4
     - +31.9
     - +83.5
     - +117.0
   * - ``func`` TT
     - +174.2
     - +15.1
     - +174.2
     - +15.9
     - +209.2
     - +75.9
   * - ``func`` FF
     - +259.2
     - +6.0
     - +259.2
     - +6.0
     - +277.2
     - +50.9
   * - ``shift`` SS
     - +933.5
     - +26.0
     - +933.5
     - +31.9
     - +5,715.8
     - +118.5
   * - ``shift`` TT
     - +957.5
     - +15.1
     - +957.5
     - +15.9
     - +5,804.3
     - +74.8
   * - ``shift`` FF
     - +970.6
     - +6.0
     - +970.6
     - +6.0
     - +5,852.2
     - +50.1

The ECO revision's figures differ from the base's by at most 0.6 ps, and its hand-off SDCs agree with the constraints in the same way.

The first release run
---------------------

The first release run, at commit 92d0a48, ended with the same two verdict lines in 47.7 minutes.
Its hand-off check wrote the ECO revision's SDCs but compared only the base's, because the Makefile chose the revisions to check when make read it, and in a clean checkout the ECO views did not exist yet.
The check said nothing about the revision that it left out.
Commit 63960ca makes the check cover both revisions always and build the ECO views first, and the release run was repeated on it.

What stays open
---------------

Nothing is open in ``signoff/pending``.
The GDS holds the SRAM macros as empty cells, since the kit has no layout for them, and the figures that rest on the typical-only SRAM views are estimates.
The worst hold slack at FF is +5.7 ps, and ``runs/route-3.rst`` names what would come next on its two paths.
The synthesized design has 21,945 cells against the specification's estimate of about 50,000, which the plan corrects to about 22,500.
