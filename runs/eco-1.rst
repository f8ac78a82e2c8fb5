Late change: vertical offset of the disparity search
====================================================

The ECO revision adds CONFIG's ``voffset`` field as a signed row offset to every disparity window read, clamped to rows 0 to 31, as the interface specification defines it.
It was made on the final database of the base revision (``runs/signoff-3.rst``) by ``flow/eco_voffset.tcl``, with the RTL and testbench change in ``eco/voffset.patch``.

The change
----------

The script finds every connection by query.
The offset registers join the configuration registers: the gated clock leaf, scan enable and reset come from ``u_loader.lambda_t[0]``, and each ``pix_data`` bit from the input buffer tree nearest that register.
Each bit of the controller's window row reaches the input logic of ``u_dbank``'s row register at exactly one pin (``B1`` of an AO32 for each bit), and that pin is moved onto the offset row.

.. list-table::
   :header-rows: 1

   * - Cells
     - Where
     - Count
   * - offset registers (``u_loader.voffset[2:0]``, scan flops), their reset gates and the inverters that drive the offset across the macro row
     - beside ``u_loader.lambda_t[0]``
     - 9
   * - add and clamp: 9 XOR, 4 majority, 2 AND, 1 OR, 5 AO21, 1 inverter
     - the reserve fence east of ``u_dbank``
     - 22

The three registers sit in chain 5 just ahead of the lambda register, which makes that chain 697 flops long.
Every base cell was locked while the new cells were legalized, so none moved, and only the nets with new or moved pins lost their wires and were routed again.
Detailed routing ended with 0 violations.

First build
-----------

The first build drove the offset straight from the registers' QN pins, about 85 um across the macro row, and whole sign-off failed only ``electrical``:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 18 pins over; worst eco_voffset_high/A 0.2375 ns (at most 0.15)

An INVx4 beside each register now drives the long wire, and the reserve makes the sign's complement again from it.
``--only parasitics,electrical,slack`` then passed, and the whole run below was made on that build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - setup slack at SS from the window row into ``u_dbank``, flow extraction
     - +563.4 ps
     - +160.6 ps
   * - setup slack at SS from the offset registers into ``u_dbank``, flow extraction
     -
     - +236.6 ps
   * - worst setup slack, func at SS (sign-off)
     - +26.4 ps
     - +25.4 ps
   * - worst hold slack, at FF (sign-off)
     - +10.1 ps
     - +10.1 ps
   * - cells added, moved, resized (sign-off ``frozen``)
     -
     - 31, 0, 0; 45 nets routed again
   * - cells placed (``scripts/count_cells.py``)
     - 35,490
     - 35,520
   * - wire (sign-off)
     - 307,404 um
     - 308,204 um

The base kept 563 ps of the 400 ps that the plan reserved on the row path, and the add and clamp took about 400 ps of it, because the carry ripples through four majority gates and the reserve sits 10 to 20 um from ``u_dbank``.

Verification
------------

The patched testbench passes all 12 runs on the patched RTL, and its offset cases (offsets -4 to 3, clamping at both window edges, a CONFIG between blocks, and a core reset) fail on the base RTL with ``result beat 17 differs from the model`` (the match found three rows off), on a copy with the sign inverted, and on a copy without the clamp (``result beat 31 differs from the model``, the first top-edge case).
Sign-off's ``equiv`` proves the ECO netlist equal to the resynthesized patched RTL, and ``rtl`` matches it to the patched RTL.
The scan shift through all nine chains and the four-state reset check pass on the ECO netlist.

The whole ``signoff run signoff/triangle_me_eco.toml --record`` at commit 74eed96 took 17.1 minutes at twelve cores and wrote its figures to ``runs/signoff.csv``.
Its ``frozen`` check compared the final layout with the base's DEF (placement, clock tree apart from the three new sinks, ports, pins and outline), and its goals held the 31 added cells to 150 and the 0 moved cells to 300.

.. code-block:: text

   PASS  lock, placement, grid, design, size, structure, macros, parasitics, electrical, slack,
         bench, corners, coverage, frozen, crossings, lvs, routing, equiv, exceptions, clocks,
         constrained, sdc, power, gatesim, drc, mutants, ir, rtl, goals
   SIGNOFF PASS triangle_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
