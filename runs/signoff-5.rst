Whole sign-off of the base with its spare pool and both late changes
====================================================================

The base was rebuilt from the frozen RTL with the spare-cell pool (``runs/spares-1.rst``) and the flow's functional activity for its own power figures (``runs/power-1.rst``), on the flow of commit ``347a645``.
``flow/eco_voffset.tcl`` and ``flow/eco_seed.tcl`` then ran on its routed database.
The three revisions were signed off whole with ``--record`` at twelve cores, one after the other:

.. code-block:: text

   SIGNOFF PASS triangle_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS triangle_me-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 12.4, 14.2 and 11.8 minutes, and each wrote its figures to ``runs/signoff.csv``.
The project's own checks passed on all three netlists (scan shift through nine chains, the four-state reset, each with its bad copy rejected), and the floorplan and scan-target check, the clock report and the hold report on the base.
The hand-off views of all three revisions were written, and every hand-off SDC agreed with its constraints (``make handoff-check``).

.. list-table:: Figures, against the fourth whole sign-off (release 1.0)
   :header-rows: 1

   * - Figure
     - Release 1.0 base
     - Base
     - ECO
     - Metal
   * - worst setup slack, func at SS, TT, FF
     - +32.3, +177.8, +261.8 ps
     - +27.6, +190.7, +270.1 ps
     - +27.6, +189.0, +269.6 ps
     - +26.5, +188.3, +269.9 ps
   * - worst hold slack, func at SS, TT, FF
     - +25.7, +14.9, +5.7 ps
     - +23.0, +14.5, +7.3 ps
     - +23.0, +14.5, +7.3 ps
     - +23.0, +14.5, +7.3 ps
   * - worst setup slack, shift at SS
     - +934.1 ps
     - +935.6 ps
     - +935.6 ps
     - +935.6 ps
   * - clock skew, latency at SS, slew at TT
     - 17.5 ps, 300 ps, 27.4 ps
     - 19.1 ps, 289 ps, 27.2 ps
     - 19.2 ps, 289 ps, 27.2 ps
     - 19.1 ps, 289 ps, 27.2 ps
   * - port-register skew
     - 7.1 ps
     - 9.7 ps
     - 9.7 ps
     - 9.7 ps
   * - power on the workload, TT
     - 102.1 mW
     - 101.9 mW
     - 101.9 mW
     - 101.9 mW
   * - static drop, TT, worst rail
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
   * - cells placed, cell area, utilization
     - 32,512, 4,922.3 um2, 56.6%
     - 32,740, 4,980.2 um2, 56.9%
     - 32,771, 4,984.6 um2, 56.9%
     - 32,740, 4,980.2 um2, 56.9%
   * - wire
     - 322,806 um
     - 320,911 um
     - 321,712 um
     - 321,183 um
   * - synthesized cells (reference netlist)
     - 21,945
     - 21,945
     - 22,455
     - 22,572
   * - cells added, moved, resized; nets rerouted
     -
     -
     - 31, 0, 0; 43
     - 0, 0, 0; 42

The worst setup path at SS is a SAD lane's ``quarter_sum`` in the base and the ECO revision and ``pix_data[2]`` into ``u_loader.state[2]`` (+26.5 ps, +27.9 ps in the base) in the metal revision, whose new wires pass the loader's nets.
The worst hold path at FF is unchanged in all three.
The metal revision's reference netlist has 627 more cells than the base's because synthesis of the patched RTL maps the whole design again; the layout itself gained no cell.

Not run here: a release run from a clean checkout, which ``runs/release-2.rst`` records.
