Mutants-1: survivors of two further mutant draws
================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic, and the bench catches all of them in its default draw.
Two further draws on the same RTL (``--only design,mutants`` with ``--seed 2`` and ``--seed 3``) passed their bars but left survivors in the search controller, four in the first study on the metal revision's patched copy and five on the base RTL.
Each survivor was worked through: an observable one got a test, and an unobservable one got its reason.

.. list-table::
   :header-rows: 1

   * - Mutant in ``rtl/tme_ctrl.sv``
     - Observable at the ports
     - Outcome
   * - ``unfinished <= 5'd1`` written as ``5'd0`` in ``fetch_go``
     - yes: the next block is fetched only once the current one has finished, so a block takes 2,199 cycles instead of 2,178 at ten candidates, which the interface specification fixes
     - ``+test=workload`` now checks that every block after the first takes exactly 2,178 cycles between its disparity beat and the previous one's (``block 1 took 2199 cycles after the block before it, expected 2178``)
   * - ``group_load`` stuck at 1 in IDLE and STALL
     - yes: the controller keeps reading the disparity window while it waits, and the read takes the shared row and column registers first, so a DWIN written behind a full result queue lands at the wrong address
     - ``+test=backpressure`` now also holds the result port on a 2x2 picture until block (0, 1)'s whole TWIN and DWIN are in (result beat 29 then differs from the model)
   * - ``rd_x0[1]`` or ``rd_x0[3]`` inverted at the register
     - no: the inverted output also feeds the register's hold path, so the bit toggles every cycle while no group loads, and both readers (the array's copy into ``sad_x0`` and the next-group sum) sample it exactly 15 cycles after a load, an odd count, when it is true again
     - left; the 15-cycle claim was proved on ``tme_ctrl`` alone with a model checker (k-induction to depth 20 and PDR), and 14 cycles gives a counterexample
   * - ``unfinished <= 5'd1`` comparison stuck at 1
     - no, for any host that keeps the packet order: block N+1's BLOCK header comes after block N's DWIN, whose 32 or more beats follow block N-1's last disparity read, so the header arrives at least 34 cycles after block N-1's search ends, while its winner, which makes the term true, comes 17 cycles after it
     - left; a probe over all twelve runs found no cycle in which this term alone held a fetch back (34 cycles at the least, against 17); an order that breaks the packet rules has no specified outcome

With the two tests, the default draw catches 30 of 30 and 20 of 20, the draw with seed 2 29 of 30 and 20 of 20, and the draw with seed 3 29 of 30 and 19 of 20, the survivors being the unobservable mutants above.
Coverage stayed at 99.5% of lines and 99.0% of branches.
The two tests add about 10,000 core cycles to ``+test=backpressure`` and nothing to ``+test=workload``, whose check reads what the run already records.
The block-time check holds the 2,178 cycles of the top module's default of ten candidates and must change with that default.

Both late changes' patches were regenerated against the new testbench, and each patched bench passes.
