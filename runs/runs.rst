Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS func ``core_clk`` (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - candidate sweep
     - 6 to 10 candidates
     - synthesis
     - +1 to +9 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 3,095 to 3,623
     - candidates
   * - first placement
     - 8 candidates
     - global placement and repair
     - +24.2
     - 0
     - not run
     - not run
     - not run
     - 4,243
     - place-1
   * - placement at 10 candidates
     - 10 candidates
     - global placement and repair
     - +36.8
     - 0
     - not run
     - 742 tracks in a trial global route
     - not run
     - 4,545
     - place-2

Slack is at SS with OCV and uncertainty, ideal clocks and estimated parasitics.
