Interface specification
=======================

triangle-me takes a configuration, current blocks and search-window pixels on a 128-bit pixel port, and returns one temporal and one disparity vector with its cost for every 16x16 block on a 64-bit result port.
A 288-bit fabric bus passes through the block in its own clock domain.
This document gives everything that is visible at the ports, fully enough to build a checking model from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, or 1.2 GHz in the 1.2 GHz grade (``triangle_me_1g2``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``pix_valid``
     - in
     - 1
     - core
     - Pixel port beat valid
   * - ``pix_ready``
     - out
     - 1
     - core
     - Pixel port ready
   * - ``pix_data``
     - in
     - 128
     - core
     - Pixel port beat
   * - ``pix_last``
     - in
     - 1
     - core
     - Last beat of a packet
   * - ``res_valid``
     - out
     - 1
     - core
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - core
     - Result port ready
   * - ``res_data``
     - out
     - 64
     - core
     - Result beat
   * - ``res_last``
     - out
     - 1
     - core
     - Last result beat of a picture
   * - ``fab_in_data``
     - in
     - 288
     - fabric
     - Frame-memory return bus from the west
   * - ``fab_out_data``
     - out
     - 288
     - fabric
     - The same bus to the east, two fabric cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs, bits 0 to 7 on ``core_clk``, bit 8 on ``fab_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs, same assignment as ``scan_in``

Both handshake ports follow the usual valid/ready rule: a beat moves on a rising edge of ``core_clk`` at which valid and ready are both high.
The sender keeps valid high and the beat unchanged until the beat moves.
A core reset ends the host's offer, and a beat that has not moved by A2 is dropped.
``pix_ready`` can fall without a transfer, for example when a reset starts.
Every output changes only right after a rising edge of its own clock, also when a reset starts.
In the RTL the scan outputs are tied low and ``scan_in`` is unused; the chains are stitched in the layout.

Geometry
--------

A picture is ``width`` by ``height`` blocks of 16x16 pixels, with at most 128 block columns and 255 block rows.
A block may lie outside the configured picture. It is searched like any other block and never gives ``res_last``.
A block at block column ``bx`` and block row ``by`` covers picture pixels ``x`` in [16bx, 16bx+15] and ``y`` in [16by, 16by+15].
A vector (``vx``, ``vy``) points from the current block to the reference block whose top left pixel is at (16bx+vx, 16by+vy).
Positive ``vx`` points right and positive ``vy`` points down.

.. list-table::
   :header-rows: 1

   * - Search
     - Reference
     - Window (pixels)
     - Window origin in the picture
     - Vector range
     - Center range
     - Search area around the center
   * - temporal
     - previous picture of the dependent view
     - 128 x 64
     - (16bx-56, 16by-24)
     - vx in [-56, 56], vy in [-24, 24]
     - cx in [-40, 41], cy in [-16, 17]
     - x in [cx-16, cx+15], y in [cy-8, cy+7] (32 x 16)
   * - disparity
     - base view, same picture
     - 256 x 32
     - (16bx-120, 16by-8)
     - vx in [-120, 120], vy in [-8, 8]
     - cx in [-56, 57], cy in [-6, 6]
     - x in [cx-64, cx+63], y in [cy-2, cy+2] (128 x 5)

The window rows cover the picture rows from the origin downwards.
In x the window is a ring: the window keeps the last 128 (temporal) or 256 (disparity) picture columns that were loaded, and each block loads 16 new columns on its right side.
Pixels outside the picture are whatever the host sends for them; the block treats them like any other pixel.

Pixel port packets
------------------

Every packet starts with a header beat.
Bits [3:0] of the header give the type, and the header fields below are little-endian bit ranges of ``pix_data``.
Pixel ``i`` (0 to 15) of a pixel beat is ``pix_data[8i+7:8i]``, an unsigned 8-bit value, and pixel 0 is the leftmost.
The length of a known packet is fixed by its type, and ``pix_last`` is high on its last beat and low elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 66

   * - Type
     - Code
     - Beats
     - Content
   * - CONFIG
     - 1
     - 1
     - Header only
   * - BLOCK
     - 2
     - 17
     - Header, then rows 0 to 15 of the current block, one row a beat
   * - TWIN
     - 3
     - 65 or 513
     - Header, then 64 beats (new columns) or 512 beats (whole window) of the temporal window
   * - DWIN
     - 4
     - 33 or 513
     - Header, then 32 beats (new columns) or 512 beats (whole window) of the disparity window

A header with any other type code starts a packet that is discarded up to and including the beat with ``pix_last`` high, which may be the header itself.

.. list-table:: CONFIG header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:4]
     - ``lambda_t``
     - Lambda of the temporal search, unsigned
   * - [19:12]
     - ``lambda_d``
     - Lambda of the disparity search, unsigned
   * - [27:20]
     - ``width``
     - Picture width in blocks, 1 to 128
   * - [35:28]
     - ``height``
     - Picture height in blocks, 1 to 255
   * - [38:36]
     - ``voffset``
     - Vertical offset of the disparity search, two's complement; ignored by the base revision (see Vertical offset)
   * - others
     -
     - Ignored

.. list-table:: BLOCK header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:4]
     - ``bx``
     - Block column, 0 to 127; bit 11 is ignored and returned as 0
   * - [19:12]
     - ``by``
     - Block row, 0 to 254
   * - [27:20]
     - ``col_t_vx``
     - Co-located temporal vector, x, two's complement
   * - [35:28]
     - ``col_t_vy``
     - Co-located temporal vector, y
   * - [43:36]
     - ``col_d_vx``
     - Co-located disparity vector, x
   * - [51:44]
     - ``col_d_vy``
     - Co-located disparity vector, y
   * - others
     -
     - Ignored

.. list-table:: TWIN and DWIN header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [4]
     - ``full``
     - 1: the whole window follows; 0: the 16 new columns follow
   * - others
     -
     - Ignored

TWIN and DWIN belong to the block of the BLOCK packet just before them, at (``bx``, ``by``).
Beat ``k`` (from 0) of their payload holds 16 pixels of window row ``r`` starting at picture column ``x0``:

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - Row ``r``
     - First picture column ``x0``
     - Picture row
   * - TWIN, full = 0
     - 64
     - k
     - 16bx + 56
     - 16by - 24 + r
   * - TWIN, full = 1
     - 512
     - k div 8
     - 16bx - 56 + 16 (k mod 8)
     - 16by - 24 + r
   * - DWIN, full = 0
     - 32
     - k
     - 16bx + 120
     - 16by - 8 + r
   * - DWIN, full = 1
     - 512
     - k div 16
     - 16bx - 120 + 16 (k mod 16)
     - 16by - 8 + r

A full load replaces the whole window.
A load of new columns adds the 16 columns just right of the previous block's window and drops the 16 leftmost.
The host sends a full load for the first block of every block row, for the first block after a reset, and whenever the previous block was not the left neighbor in the same block row.
A full load is also allowed for any other block.

Packet order
~~~~~~~~~~~~

The host sends, for each block, BLOCK, TWIN and DWIN in this order.
CONFIG may come first, or between a DWIN and the next BLOCK.
A packet of unknown type may stand wherever a CONFIG may.
Any other order leaves the outcome undefined and can stop the pixel port.
For example, a CONFIG between a BLOCK and its DWIN stops the port until a core reset, because the CONFIG waits for that block to finish and the block waits for its window packets behind the CONFIG.
The first BLOCK after a reset needs a CONFIG before it.
Blocks after a reset restart at the first block of a block row (``bx`` = 0), in any block row of the picture.

Flow control
~~~~~~~~~~~~

``pix_ready`` is low while the packet at the head of the port cannot be written.
The conditions are:

.. list-table::
   :header-rows: 1

   * - Beat
     - Waits until
   * - CONFIG header
     - every block accepted before it has written its disparity result into the result queue
   * - BLOCK header
     - fewer than 8 blocks hold a current-block slot; a slot is held from the BLOCK header until the block's first seed evaluation has read its rows
   * - BLOCK rows
     - the engine is not reading the current-block store (at most 16 cycles at the start of each block)
   * - TWIN payload
     - the temporal search of the previous block has made its last window read
   * - DWIN payload
     - the disparity search of the previous block has made its last window read
   * - discarded packet
     - nothing

Apart from these waits and the reset rules below, the timing of ``pix_ready`` is free.
With a host that never stalls, a block takes the number of core cycles given in the plan (2,418 at eight candidates and 2,178 at ten), not counting the wait of a CONFIG, and the pixel port is never the limit.

Engine
------

Each block runs a temporal search and then a disparity search.
Both work alike, with their own window, ranges and lambda.

Seeds
~~~~~

Each search has three seeds, taken in this order:

1. left: the vector of the same search found for the block processed just before this one, if ``bx`` > 0; a zero vector if ``bx`` = 0 or no block was processed since reset.
2. upper: the vector of the same search found for the last block processed at column ``bx`` since the reset, if ``by`` > 0 and a block of a row other than ``by`` has been processed since the reset; a zero vector otherwise.
   The reset leaves the neighbor store undefined, so no upper seed comes from a block processed before it.
3. co-located: the vector from the BLOCK header.

Each seed is clamped, component by component, to the search's vector range.
The predictor (``px``, ``py``) is the median, component by component, of the three clamped seeds.

Cost
~~~~

The SAD of a vector is the sum over rows ``r`` and columns ``i`` (0 to 15) of \|cur(i, r) - ref(16bx + vx + i, 16by + vy + r)\|, where ``cur`` is the current block and ``ref`` the reference picture as loaded into the search's window.
The cost of a vector is

    cost = SAD + lambda x (L(vx - px) + L(vy - py))

where L(v) is the length of the signed Exp-Golomb code of ``v``: with c = 2v - 1 for v > 0 and c = -2v otherwise, L(v) = 2 floor(log2(c + 1)) + 1.
L(0) = 1, L(1) = L(-1) = 3, L(2) = L(-2) = L(3) = L(-3) = 5.
The cost fits in 17 bits.

Search
~~~~~~

The three seeds are evaluated first.
The best seed is the one of lowest cost, and on equal costs the earlier one in the seed order.
Its vector, clamped component by component to the center range, is the center (``cx``, ``cy``).
The candidates of the search area are then evaluated in raster order: ``y`` ascending, and ``x`` ascending within a row.
The winner is the vector of lowest cost among the three seeds and all search candidates, and on equal costs the one evaluated first (seeds before candidates).
The best seed always lies inside its own search area, so the search candidate at its vector has the same cost and the seed keeps the win.
Vectors outside the search area are never evaluated, whatever the number of parallel candidates in the array.

Vertical offset
~~~~~~~~~~~~~~~

The base revision ignores ``voffset``.
The ECO revision, which adds the late change for vertical misalignment, moves every row that the disparity search reads from its window, seed evaluations included, by ``voffset`` rows and clamps it to the stored rows.
A read of disparity window row ``w`` (0 to 31) returns row clamp(``w`` + ``voffset``, 0, 31), so the SAD of a disparity vector (``vx``, ``vy``) is the sum over rows ``r`` and columns ``i`` of

    \|cur(i, r) - ref(16bx + vx + i, 16by - 8 + clamp(8 + vy + r + voffset, 0, 31))\|

Vectors, ranges, seeds, the predictor, the center and the costs are otherwise unchanged, and a reported vector does not include the offset.
The host sends values from -3 to 3.
The value -4 (binary 100) is outside the specified range of three rows and is applied as -4.
The temporal search and the window loads are not affected.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Written by
     - Used for
   * - ``lambda_t``, ``lambda_d``
     - 0
     - CONFIG
     - costs of blocks accepted after the CONFIG
   * - ``width``, ``height``
     - 0
     - CONFIG
     - ``res_last``
   * - ``voffset`` (ECO revision)
     - 0
     - CONFIG
     - disparity window rows of blocks accepted after the CONFIG

Because CONFIG waits for every earlier block to finish, each block is searched with the lambdas, and in the ECO revision the offset, of the last CONFIG accepted before its BLOCK header.

Result port
-----------

Each block gives two beats, in block order: first the temporal result, then the disparity result.
The temporal beat can leave before the block's DWIN has been accepted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``vx``
     - Winning vector, x, two's complement
   * - [15:8]
     - ``vy``
     - Winning vector, y, two's complement
   * - [32:16]
     - ``cost``
     - Cost of the winner
   * - [39:33]
     -
     - Zero
   * - [47:40]
     - ``bx``
     - Block column
   * - [55:48]
     - ``by``
     - Block row
   * - [56]
     - ``search``
     - 0 for the temporal beat, 1 for the disparity beat
   * - [63:57]
     -
     - Zero

``res_last`` is high with the disparity beat of the block at ``bx`` = ``width`` - 1 and ``by`` = ``height`` - 1, using the configuration under which that block was searched, and low otherwise.
``res_last`` is low whenever ``res_valid`` is low, also right after a reset.
While the result port is stalled, the block keeps every result: the result queue holds the beats of two blocks, and no block starts its search unless the queue has room for its two beats.
A stalled result port therefore stops the pixel port after a few blocks, and nothing is lost.

Fabric bus
----------

``fab_in_data`` sampled at a rising edge of ``fab_clk`` appears on ``fab_out_data`` right after the next rising edge, so a register behind the port samples it two edges after this block did.
The bus is not interpreted, and nothing crosses between the fabric and core clock domains.

Resets
------

Each reset acts on its own domain only.
A reset pin is sampled by a two-stage synchronizer on its domain's clock, so the reset takes effect, and every output changes, only right after a rising edge of that clock.
The pin must stay low for at least two periods of its clock and can rise at any time after that.
Edges are rising edges of the domain's clock, counted from the change of the reset pin: A1, A2 and A3 are the first three edges after the pin falls, and R1, R2, R3 and R4 are the first four edges after it rises.
A pin change closer to an edge than the synchronizer's setup time can count at the next edge instead.

.. list-table:: Core reset (``core_rst_n``)
   :header-rows: 1

   * - When
     - What is seen
   * - A1, A2
     - both ports work as before the fall; a beat can still move at A1 and at A2
   * - right after A2
     - ``pix_ready`` and ``res_valid`` are low, and ``res_last`` is low; no beat moves on either port until R3
   * - A3, and every edge up to R2
     - every core register takes its reset value: the result queue is emptied, held blocks and partial packets are dropped, the configuration returns to its reset values, and the window, current-block and neighbor stores become undefined
   * - R2
     - the reset ends inside the block; ``pix_ready`` is high right after R2
   * - R3
     - the first beat can move on the pixel port; the host starts with CONFIG
   * - after R3
     - ``res_valid`` stays low until a block has been searched

.. list-table:: Fabric reset (``fab_rst_n``)
   :header-rows: 1

   * - When
     - What is seen
   * - A1, A2
     - the bus passes data as before the fall
   * - A3, and every edge up to R2
     - both bus stages are cleared; ``fab_out_data`` is zero from A3 until R4
   * - R3
     - the first stage samples ``fab_in_data`` again
   * - R4
     - ``fab_out_data`` shows the value sampled at R3

A fabric reset leaves the core domain running, and a core reset leaves the bus running.
Either domain works while the other's clock is stopped or not yet started.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - temporal window store
     - window reads of a search, TWIN writes
     - TWIN writes wait until the previous block's temporal search has made its last read, and the current block's search starts only after its TWIN is written. Reads always see the loaded window of their own block.
   * - disparity window store
     - window reads, DWIN writes
     - as above, with DWIN and the disparity search
   * - current-block store
     - the first seed evaluation's row reads, BLOCK row writes
     - writes wait; a block's rows are read after all of them are written
   * - neighbor store
     - the upper-seed read of a block, the result write of the block above it
     - the upper seed is always the result of the last block processed at column ``bx``, also for a one-block-wide picture, where that block is the one just processed; in the first block row after a reset the store is not read, and a column at which no block has been processed since the reset holds the zero vectors written into every word of the store in the first 128 cycles after the reset
   * - result queue
     - results of consecutive blocks
     - block order, temporal beat first
   * - configuration
     - CONFIG, searches of earlier blocks
     - CONFIG waits for every earlier block to finish
