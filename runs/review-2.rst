Second review: reset timing, restart row and CONFIG order
=========================================================

A second reading of the plan gave three cases, recorded in the design review.
Each was first turned into a testbench run or check and run on the design as it stood (commit 3072d8b), then the design was changed where a run failed.

Runs on the earlier design
--------------------------

The new checks are an always-on monitor that fails any change of ``pix_ready``, ``res_valid``, ``res_data``, ``res_last`` or ``fab_out_data`` away from a rising edge of its own clock, the reset tables checked edge by edge, and three directed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier design
     - Cause
   * - ``core_reset``
     - FAIL ``res_valid changed 0.250 ns after the last rising edge of core_clk``
     - the synchronizer asserted at once, so the port gates fell between edges
   * - ``fabric_reset``
     - FAIL ``fab_out_data after fabric edge 459 ... is 0, expected 116bd8...``
     - the bus was cleared at A1, two edges before the new table's A3
   * - ``reset_mid_cycle`` (new)
     - FAIL ``pix_ready changed 0.600 ns after the last rising edge of core_clk``
     - as ``core_reset``, with the pin falling 0.4 ns before an edge
   * - ``restart_row`` (new, in ``core_reset``)
     - FAIL ``result beat 43 differs from the model``, block (0, 2), temporal cost 491 against 515
     - the restarted row took its upper seeds from the neighbor store's old contents
   * - ``config_order`` (new, in ``packets``)
     - pass: the model flags the order and the pixel port stops until a core reset
     - the specification already forbade the order, and now states the outcome

The first version of the fix still failed ``reset_mid_cycle`` with ``right after A2 of a core reset pix_ready 0, res_valid 0, res_last 1, expected all low``, because ``res_last`` came straight from the result queue.
It is now gated by the synchronized reset like ``res_valid``.

The new runs brought the bench to 14, and sign-off takes at most 12, so ``restart_row`` runs inside ``core_reset`` and ``config_order`` inside ``packets``.

Changes
-------

- ``tme_reset_sync`` samples the pin on both edges with two plain flops. The ports stop right after A2, every register takes its reset value at A3, and the minimum pulse is two periods.
- The reset pins get a zero input delay on their own clock next to the 1.0 ns maximum delay, because the first stage's D pin was otherwise an unconstrained endpoint in the placement checks.
- The scan flop swap finds the synchronizer flops from the reset pins and leaves them off the chains.
- ``tme_ctrl`` holds a flag, cleared by reset and set when a block of another block row starts, that keeps the upper seeds at zero until it is set.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (sign-off at 7edc5a7)
     - After (sign-off at a36e60c)
   * - bench runs
     - 11, all pass
     - 12, all pass; the earlier design fails four
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - worst setup slack, func at SS
     - +22.2 ps
     - +26.4 ps
   * - worst hold slack, at FF
     - +12.9 ps
     - +10.1 ps
   * - excepted endpoints
     - 16 (recovery checks of the asynchronous synchronizer flops)
     - 8 (the first stages' D pins)
   * - global route overflow
     - 10 single-track edges
     - 17 tracks on 16 edges

The global-route overflow moved with the new netlist and is still listed as open.
