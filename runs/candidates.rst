Trial synthesis over the candidate count
========================================

The array's lane count ``CANDIDATES`` was synthesized at every value from 6 to 10, at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, against ``constraints/func.sdc``.
The run was ``make synth-candidates``, which writes one folder ``build/synth_N`` for each count, all from one state of the RTL, the first in which every unit linked.
Cell counts come from ``scripts/count_cells.py`` and areas from the synthesis report.

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - With macros (um2)
     - SLVT
     - Setup estimate at 1,000 ps
   * - 6
     - 18,668
     - 18,657
     - 5,768
     - 3,095
     - 9,631
     - 8.4%
     - met, 9 ps to spare
   * - 7
     - 19,364
     - 19,353
     - 5,856
     - 3,210
     - 9,746
     - 9.0%
     - met, 4 ps to spare
   * - 8
     - 20,529
     - 20,518
     - 5,944
     - 3,373
     - 9,909
     - 10.1%
     - met, 5 ps to spare
   * - 9
     - 21,329
     - 21,318
     - 6,032
     - 3,489
     - 10,025
     - 10.2%
     - met, 1 ps to spare
   * - 10
     - 22,231
     - 22,220
     - 6,120
     - 3,623
     - 10,159
     - 11.8%
     - met, 1 ps to spare

Cells exclude the 11 macros, whose area is 6,536 um2 at every count.
Each lane adds about 890 cells, 88 flops and 132 um2.
Synthesis leaves buffering to the layout, so the netlists hold no buffers, and the 11 ties are the scan outputs, which the RTL ties low.
The 44 clock gates are the instantiated ones.

Every count lies far below the planned 50,000 cells, between 37% and 45% of it, so the count nearest 50,000 is 10.
Scan replacement swaps cells and adds none, while the clock tree, repair and hold buffers will add some.
The cell area at 8 candidates is about half of the plan's 6,500 um2, so an outline fixed at 52% utilization from this netlist comes out smaller than the plan's 195 x 130 um.

The setup figures are estimates, since they rest on estimated wires and port buffers and on the typical-only macro models.
They include a late derate 5% above the constraints' own, which synthesis keeps as room for placement, and port paths are timed from the registers' clock, as the port budgets count after the clock tree.
At every count the latest paths are of the same three kinds, each with under 60 ps to spare: the cycle 3 sums of four absolute differences in each lane of ``u_array``, the pixel port's ``pix_ready``, eight to ten levels of logic behind counters of ``u_loader`` and ``u_ctrl``, and ``pix_valid`` or ``pix_data`` into the counters and column registers of ``u_loader``.

The netlist at 8 candidates was proved equal to the RTL by ``make equiv``, with ``scan_en`` held low, the scan outputs left out on both sides and the macros compared at their pins.
The RTL holds unknown values (``u_ctrl.seed_x`` and ``seed_y``, and the read of ``sad`` in ``u_cost`` past its last lane), so the proof lets the netlist take any value where the RTL gives x.
No layout was run, so no count here includes the cells that layout adds.
