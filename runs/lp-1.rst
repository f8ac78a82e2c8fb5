Lp-1: trial of the low-power revision
=====================================

The revision's RTL (the base's with ``TME_LOW_POWER``) was synthesized with the base's constraints and laid out in the base's floorplan with the released pins, each macro's clock gate fixed beside its clock pin, and the later revisions' repair margins (``flow/lp/config.mk``).
The flow ran at 8 threads from the files of commit ``cabf398`` and was judged at placement and global route before its routed figures were read.
A sign-off run of the trial (``build/signoff/lp_trial``) then gave the power and the activity for the breakdown.

Synthesis
---------

The revision's netlist has 22,449 cells (the base's 21,945 at release, 22,460 when synthesized beside it), with 55 clock gates against 44, and 11.4% SLVT against 9.8%.
Synthesis of the base's RTL after the change gave a netlist byte for byte the release's.

Placement and global route
--------------------------

Setup at SS by class of path (``make lp-classes``), the worst path to each endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
   * - port
     - +46.2 ps
     - +50.7 ps
   * - lane arithmetic
     - +30.7 ps
     - +32.6 ps
   * - array
     - +63.6 ps
     - +131.0 ps
   * - control
     - +89.9 ps
     - +47.2 ps
   * - port gating
     - +193.4 ps
     - +63.5 ps
   * - clock gating
     - +386.6 ps
     - +168.0 ps
   * - macro read
     - +510.6 ps
     - +479.5 ps
   * - macro write
     - +556.6 ps
     - +467.3 ps

No class failed at either stage.
Global route ended without overflow, from 12,425 tracks over capacity at its first routes (the base's 8,815) through 1 edge after its repair passes.
The tree step added 1,502 hold buffers at the 10 ps margin, and the routed repair 944 more.

The clock tree
--------------

The tree's latency at SS was 338 to 351 ps at the tree step, against the base's 296 to 310 ps.
Each macro's gate drives a buffer that the tree builder puts between the gate and the 25 fF clock pin, and the builder balances that branch against the registers' by making the registers' branches deeper.
On a macro's path at SS, the gate takes 35.2 ps behind its leaf and the buffer 46.5 ps into the pin.

Two other builds of the tree were run through to the routed design, each from the trial's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial: gate as built
     - Leaf buffer behind each macro gate before the tree
     - Macro pins 25 ps early, built as skew
   * - tree latency at SS, tree step
     - 338 to 351 ps
     - 293 to 315 ps
     - 414 to 451 ps
   * - register skew at SS, final
     - 21.7 ps
     - 37.2 ps
     - not routed
   * - macros against launching registers at FF
     - -6.8 to +2.2 ps
     - +0.3 to +10.9 ps
     - not routed
   * - hold buffers, macro inputs and total
     - 1,422 and 2,446
     - 1,804 and 2,869
     - not routed
   * - tree's power, flow's estimate at TT
     - 1.82 mW
     - 1.49 mW
     - not routed

The leaf buffer saves about 0.3 mW of tree power and costs 423 hold buffers and 15 ps of skew.
The early pins made the tree 120 ps longer, and the run was stopped after the tree.
The trial's tree was kept.
A later build without the revision's own repair step after the tree, which had kept a leaf buffer from the macro gates, built the same tree to the byte, so the base's step serves as it is.

Sign-off of the trial
---------------------

The trial's sign-off passed every check but ``record``, which needs a row of its own:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=83.533 ... setup_slack_ns=0.042623 hold_slack_ns=0.011493
   SIGNOFF FAIL triangle_me_lp (not signed off): 29 passed; failed: record

The power breakdown of the trial (``make power-breakdown``) put the macro model's clock pins at 10.98 mW, against 29.59 mW in the base, and every other class within 0.2 mW of the base's.
The review of the revision (design review, section The low-power revision) used this run's databases and reports.
