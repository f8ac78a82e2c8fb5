Microarchitecture
=================

This document fixes the module structure, the memory maps and the interfaces between the units.
The external behavior is in the interface specification, and the plan gives the reasons for the structure.

Modules
-------

Every module has its own file ``rtl/NAME.sv``.
Core logic runs on ``core_clk`` with the synchronous active-low reset ``rst_n`` from ``u_core_rst``.
The pass-through runs on ``fab_clk`` with its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - (top)
     - ``triangle_me``
     - ports, reset gating of ``pix_ready`` and ``res_valid``, macro wiring; parameter ``CANDIDATES`` (6 to 10, default 10)
   * - ``u_core_rst``
     - ``tme_reset_sync``
     - core reset synchronizer, two stages, assertion and release on ``core_clk`` edges
   * - ``u_loader``
     - ``tme_loader``
     - packet parsing, configuration registers, current-block slot table, write requests for every macro
   * - ``u_ctrl``
     - ``tme_ctrl``
     - block and phase sequencing, seeds, predictor, center clamp, read descriptors and addresses, neighbor store, reload grants, result beats
   * - ``u_array``
     - ``tme_array``
     - window select and rotate, pixel shift, current-block buffer, ``CANDIDATES`` lanes (``tme_lane``) of 16 absolute differences, adder tree and accumulator
   * - ``u_cost``
     - ``tme_cost``
     - rate term, cost, best seed, winner of each search
   * - ``u_result``
     - ``tme_result``
     - four-beat result queue and the result port
   * - ``u_passthru``
     - ``tme_passthru``
     - fabric reset synchronizer and the two 288-bit stages
   * - ``u_tbank``, ``u_dbank``
     - ``tme_bank_row``
     - bank address register: the row address of the four macros of a window bank
   * - ``u_tw0`` to ``u_tw3``, ``u_dw0`` to ``u_dw3``
     - ``tme_window_ram``
     - one window macro (``u_macro``, fakeram_256x64) with its column-address, write-data and enable registers
   * - ``u_cb0``, ``u_cb1``, ``u_nl``
     - ``tme_block_ram``
     - one fakeram7_128x64 (``u_macro``) with its address, write-data and enable registers
   * - (inside units)
     - ``tme_clock_gate``
     - ASAP7 integrated clock gate, test enable on ``scan_en``

Memory maps
-----------

A window word holds 8 horizontally adjacent pixels of one row, pixel ``j`` of the word at bits [8j+7:8j].
Picture column ``X`` lies in window pixel column ``X mod 128`` (temporal) or ``X mod 256`` (disparity), which is word column ``c`` = (that column) div 8.
Word column ``c`` is stored in macro ``c mod 4`` of the bank.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Address
     - Word
   * - temporal window
     - ``u_tw0`` to ``u_tw3``
     - {row[5:0], (c div 4)[1:0]}
     - 8 pixels of window row ``row`` (0 to 63), word column ``c`` (0 to 15)
   * - disparity window
     - ``u_dw0`` to ``u_dw3``
     - {row[4:0], (c div 4)[2:0]}
     - 8 pixels of window row ``row`` (0 to 31), word column ``c`` (0 to 31)
   * - current blocks
     - ``u_cb0`` (pixels 0 to 7), ``u_cb1`` (pixels 8 to 15)
     - {slot[2:0], row[3:0]}
     - half a row of the block in slot ``slot`` = block number mod 8
   * - neighbor store
     - ``u_nl``
     - ``bx[6:0]``
     - [7:0] temporal vx, [15:8] temporal vy, [23:16] disparity vx, [31:24] disparity vy, [63:32] zero

The address of a window macro is split: the row bits come from the bank address register ``u_tbank`` or ``u_dbank``, which drives all four macros of the bank, and the column bits from the macro's own register.
A window row ``r`` of a candidate at vector (``vx``, ``vy``) is row 24 + ``vy`` + ``r`` (temporal) or 8 + ``vy`` + ``r`` (disparity).
The base revision connects the controller's disparity row straight to ``u_dbank``; the late vertical-offset change goes on that wire.

A pixel beat of a window load writes two adjacent word columns, ``c`` and ``c`` + 1: pixels 0 to 7 go to ``c`` and pixels 8 to 15 to ``c`` + 1, in two different macros of the bank.
Because the windows start 56 and 120 pixels left of the block, ``c`` is odd in every load.
A BLOCK row writes ``u_cb0`` and ``u_cb1`` at the same address.

Read pipeline
-------------

Cycle 0 is the cycle at whose end a macro samples its read address.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - -2
     - ``u_ctrl``
     - next read computed, registered at the end of the cycle
   * - -1
     - ``u_ctrl`` outputs
     - read descriptor and addresses valid; ``u_tbank``, ``u_dbank`` and the macro registers capture the addresses
   * - 0
     - macros
     - address on the macro pins, sampled at the end of the cycle
   * - 1
     - ``u_array``
     - read data: bank select and word rotate, current-block row; registered
   * - 2
     - ``u_array``
     - pixel shift; registered
   * - 3
     - ``u_array``
     - absolute differences and first tree levels; registered
   * - 4
     - ``u_array``
     - rest of the tree, row accumulation; SAD complete at the end of the group's last row
   * - 5
     - ``u_cost``
     - seed cost (the rate term is ready beforehand); search costs enter a serializer, one lane a cycle
   * - 6
     - ``u_cost``
     - compare; best seed registered
   * - 7
     - ``u_ctrl``
     - center clamp and the first search read computed and registered
   * - 8
     - ``u_ctrl`` outputs, bank registers capture
     - (cycle -1 of the first search read)
   * - 9
     - macros
     - first read of the seeded search

The seed turnaround is therefore 9 cycles from the last seed read to the first search read.
As a contract between the units: when ``u_ctrl`` presents the descriptor of row 15 of the last seed group in cycle t, ``seed_best_valid`` is high in cycle t + 8, and ``u_ctrl`` presents the first search descriptor in cycle t + 9.

Read descriptor
~~~~~~~~~~~~~~~

``u_ctrl`` presents a read descriptor in the cycle in which its read addresses are valid (cycle -1).
``u_array`` delays it by two cycles to meet the read data.
Fields other than ``rd_valid`` are held constant over the 16 rows of a group.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rd_valid``
     - 1
     - a row read is issued
   * - ``rd_bank``
     - 1
     - 0 temporal, 1 disparity
   * - ``rd_rot``
     - 2
     - ``w0 mod 4``, where ``w0`` is the word column of the group's first reference pixel; word ``k`` (0 to 3) of the 32-pixel span comes from macro (``rd_rot`` + k) mod 4
   * - ``rd_shift``
     - 3
     - offset of the first reference pixel within word ``w0``
   * - ``rd_row``
     - 4
     - current-block row ``r``, 0 to 15
   * - ``rd_cb_load``
     - 1
     - current-block row ``r`` comes from ``u_cb0`` and ``u_cb1`` in this read and is stored into the buffer
   * - ``rd_seed``
     - 1
     - seed group: only lane 0 counts
   * - ``rd_first_group``
     - 1
     - first group of a search (its first seed): the winner restarts
   * - ``rd_last_group``
     - 1
     - last seed group (with ``rd_seed``) or last group of the search
   * - ``rd_x0``, ``rd_y``
     - 8, 8
     - vector of lane 0, two's complement; lane ``l`` evaluates (``rd_x0`` + l, ``rd_y``)
   * - ``rd_lanes``
     - 4
     - number of lanes that count, 1 to ``CANDIDATES``; the rest are masked out of cost and winner

Lane ``l`` compares current-block pixel ``i`` of row ``r`` with pixel ``rd_shift`` + ``l`` + ``i`` of the 32-pixel span.

Cost and winner outputs
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``seed_best_valid``
     - 1
     - one-cycle pulse: the best seed of the current search is known
   * - ``seed_best_vx``, ``seed_best_vy``
     - 8, 8
     - its vector, not yet clamped to the center range
   * - ``win_valid``
     - 1
     - one-cycle pulse: the winner of a search is known
   * - ``win_bank``
     - 1
     - 0 temporal, 1 disparity
   * - ``win_vx``, ``win_vy``, ``win_cost``
     - 8, 8, 17
     - the winner

``u_cost`` takes ``lambda_t`` and ``lambda_d`` from ``u_loader`` and the predictors ``pred_t_vx``, ``pred_t_vy``, ``pred_d_vx`` and ``pred_d_vy`` from ``u_ctrl``.
``u_ctrl`` sets a bank's predictor before the first seed descriptor of that bank's search and holds it until ``win_valid`` of that search.

Block sequence
--------------

``u_ctrl`` runs, for each block, temporal seeds, temporal search, disparity seeds and disparity search, with reads back to back across phases and blocks.
It starts a block when the block's TWIN is written and the result queue has room for two beats, and its disparity seeds when the block's DWIN is written.
It reads the upper neighbor word from ``u_nl`` once, before the block starts, and writes the block's two vectors there once the disparity winner is known; when the block just processed sits at the same column, its vectors are used directly.
A flag cleared by reset records that a block of another block row has started since the reset, and the upper seed is zero until it is set, so the first block row after a reset never uses the store's old contents.
``u_loader`` counts accepted BLOCK, TWIN and DWIN packets, ``u_ctrl`` counts blocks that have finished temporal reads, disparity reads and both results, and the hold rules of the interface specification are comparisons of these counts.
The controller copies a block's header from the slot table when the block starts, so the slot is free once the block's rows have been read.
A header that may have to wait is typed one cycle after it appears, so that ``pix_ready`` never depends on ``pix_data`` within a cycle; when nothing is in flight a header moves at once.

ECO revision
------------

The ECO revision adds ``voffset`` to the loader's configuration registers, written by CONFIG with the lambdas, and the module ``tme_row_offset`` (instance ``u_row_offset``) on the controller's disparity read row ahead of ``u_dbank``.
``tme_row_offset`` adds the sign-extended offset to the 5-bit row and clamps the sum to rows 0 to 31.
Window writes take ``u_dbank``'s other input and are not offset.
