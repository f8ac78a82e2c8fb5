Power-1: the flow's default-activity power and the chain order
==============================================================

The flow's final report gave 126.5 mW for the base with its chains stitched by position and 161.0 mW once the chains were ordered by clock leaf (route-3), while sign-off's workload power stayed at 102.1 mW.
Both figures are the report's fast-corner rows, and a fresh session that loaded each routed database as the final report does (``load_design``, propagated clocks, the report's own SPEF) gave them again to 0.01 mW.

Cause
-----

The final report leaves ``scan_en`` at the default input activity (0.1 per cycle, duty 0.5).
Every scan flop then takes half of its output activity from its scan input, which is the output of the flop ahead of it in its chain.
Once the chains were ordered by clock leaf, busy datapath flops followed other busy flops instead of quiet pixel-row flops.
The 331 input registers of the SAD array (``u_array.cycle3_*``) went from a mean output activity of 0.47 and 0.74 per cycle to 0.87 and 0.93, and their adder cones carried the rise: full adders, XOR and majority cells added 18.3 mW, buffers and inverters 8.6 mW and other logic 5.4 mW.

Case analysis does not help.
The activity propagation ignores ``set_case_analysis``, in a running session as in one that read ``constraints/func.sdc`` first, and the SDC that the final report reads has lost the case analysis anyway, since ``flow/cts_repair.tcl`` frees ``scan_en`` for hold repair.

.. list-table:: Default-activity power at FF, mW
   :header-rows: 1

   * - Setting
     - Chains by position
     - Chains by clock leaf
   * - final report as run
     - 126.5
     - 161.0
   * - ``set_case_analysis 0 scan_en``
     - 126.5
     - 161.0
   * - ``scan_en`` at activity 0
     - 38.7
     - 38.8
   * - each database with the other's scan-input activities
     - 163.7
     - 125.9
   * - every flop output at 0.1, ``scan_en`` free
     - 55.1
     - 54.7
   * - scan ports at 0 and resets released (adopted)
     - 44.5
     - 44.5

Swapping the scan-input activities swaps the totals, and with every flop output held to one activity the two databases differ by 0.3 mW, so the hold buffers (6,126 and 2,648), the 5% longer wire and the clock tree are not the cause.

Fix
---

``flow/power_activity.tcl`` holds ``scan_en`` and the scan inputs at activity 0 and the resets released, in the final report (``PRE_FINAL_REPORT_TCL``) and in the flow's drop analysis (commit ``d21a67b``).
With it both chain orders give 39.7 mW at SS, 41.5 mW at TT and 44.5 mW at FF.
The figure is a regression figure for the layout, not a workload estimate, since default activity leaves the control logic and clock-gate enables nearly still.
Sign-off's power comes from the testbench's workload run and was never affected.
