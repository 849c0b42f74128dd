Pocono-RMS plan
===============

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, turns a raw RGBW mosaic into an RGGB Bayer mosaic with a luminance plane, and runs on the core clock of
1.0625 GHz (941 ps at SS, 0.63 V, 100 C) in ASAP7. The ports, registers and packets are in :doc:`interface`, and the
arithmetic in :doc:`arithmetic`.

Data flow
---------

A frame arrives as lines of 12-bit pixels, four pixels a beat. The input unpacker regroups them into words of three
pixels with one parity bit each and writes them into the line store. The window assembler reads six rows at a time and
broadcasts 6-pixel column slices to the eight tiles. Each tile takes one quad of a batch of eight adjacent quads, so a
batch covers 16 columns and its windows need 20 column slices (two columns of margin on each side).

In a tile the six slices of its window are normalized to INT8 and written into the register file, and the raw slices
are kept for the guide path. The network runs its three layers on 16 MAC lanes with weights that the weight store
broadcasts to all tiles, 16 INT8 weights a cycle. The guide path computes the guided and the colour-only estimates and
the luminance, the fusion adds the residual and blends, and the output collector sends the eight quads of each batch
out in raster order.

RTL freeze
----------

The RTL froze at commit 0cc4095, the RTL that the sign-off runs 011 (tile) and 015 (top) judged. The outline, the pins
and the tile's abstract froze with it. A later change to ``rtl/`` needs a reason from a sign-off report, a review
finding or a failing test, and its commit message names that reason.

Size parameter
--------------

``MAC_LANES`` in ``rms_pkg`` is 16. The slot schedule below maps one lane to each output channel of layers 1 and 2, so
fewer lanes would need two passes and the rate would fall faster than the lane count (72 + 32 + 6 = 110 MAC cycles at 12
lanes, 14.3 cycles a quad against 10.7 for a scaled rate). A lane count from 12 to 15 therefore needs a rotating mapping
that this plan does not specify, and the RTL supports 16 lanes only.

Tile size
---------

The first synthesis of the tile (run 001 in ``runs/``, SS, registers kept) gave 18,128 cells, 5,400 flops and
3,035 um2 before scan. The plan's estimate was about 26,000 cells. Fewer lanes would make the tile smaller still, so
16 lanes come nearest to the estimate, and ``MAC_LANES`` stays 16.

.. list-table:: Tile at its first synthesis
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - 16 MAC lanes
     - 5,487
     - 889.9
   * - guide path
     - 3,434
     - 531.2
   * - requantizer
     - 3,491
     - 509.6
   * - parameter registers
     - 1,194
     - 332.1
   * - register file
     - 1,067
     - 288.9
   * - fusion
     - 1,336
     - 219.1
   * - operand select
     - 713
     - 112.5
   * - control and input registers
     - 1,406
     - 151.7

The register file holds 864 storage flops. Entries 0 to 11 store bytes [47:0] of a slice, entries 0 and 1 also store
the residual in bytes [63:48], and entries 12 to 15 are full width. Bytes [63:48] of entries 2 to 11 would have no
writer and no reader, so they are not built, and they read as zero. Scan flops add about 390 um2, and placement, the
clock tree and hold repair bring the routed tile to about 3,800 um2, which at 54% sets a core of about 84 x 82 um.

Line store
----------

The line store is five ``fakeram7_2048x39`` macros behind the wrapper ``rms_sram_line``, addressed as one space of
10,240 words (macro m, word a at linear address 2048m + a). A word holds three pixels of one row in bits [11:0], [23:12]
and [35:24] and their parity bits in [36], [37] and [38]. The parity bit makes each pixel and its bit even (it is the
XOR of the pixel's bits). Each macro has one port, so each macro serves at most one read or write a cycle.

A row of W pixels takes P = W/3 words rounded up, and the store holds S = min(7, floor(10,240 / P)) row slots at linear
addresses sP to sP+P-1. A quad row needs six rows, and every quad row brings two new rows.

.. list-table:: Row slots
   :header-rows: 1

   * - W
     - P
     - S
   * - 64 to 4,384
     - 22 to 1,462
     - 7
   * - 4,400 to 5,104
     - 1,467 to 1,702
     - 6
   * - 5,120 to 6,144
     - 1,707 to 2,048
     - 5

Each macro has an input register for its address and data. When the window assembler's read and a write from the
input's 8-word staging buffer want the same macro in one cycle, the read goes first and the write waits in the staging
buffer, so the window never waits for the input. The staging buffer holds the input back through ``s_axis_tready``
when it fills.

A new row takes a free slot where there is one. Otherwise it takes the slot of the oldest row and is written behind
that row's last read, so the input is paced to the window. With five slots the window's newest row cannot come from the
store. The window assembler then takes it live from a staging buffer of the input while it is also written behind the
oldest row, and the other new row of the quad row is loaded whole between quad rows.

Sustained rate
--------------

The window moves 16 columns in a 60-cycle slot, so a quad row takes 3.75W cycles of window time, while a source at 0.5
pixel per cycle delivers its two rows in 4W cycles. Row y goes to slot y mod S. Word w of a row that reuses a slot is
written once the window has read word w of every row that the slot's old row still serves.

.. list-table:: Sustained rate
   :header-rows: 1

   * - W
     - slots
     - cycles a quad row
     - cycles a quad, source at 0.5 pixel a cycle
     - cycles a quad, bursting source
   * - up to 4,384
     - 7
     - max(3.75W, input time)
     - 8.0
     - 7.5
   * - 4,400 to 5,104
     - 6
     - max(3.75W, input time)
     - 8.0
     - 7.5
   * - 5,120 to 6,144
     - 5
     - 3.75W + load time of one row
     - 11.5
     - 8.17

With seven or six slots, the two new rows of a quad row are written behind the window's reads of the rows whose slots
they take, so the window never waits for a whole row. With five slots, row 2k+3 reuses the slot of row 2k-2 in the same
quad row, so it is taken live from the staging buffer at the window's pace, and row 2k+4 can only follow once that row
is complete. It loads whole while the window waits, in 2W cycles from a source at 0.5 pixel a cycle or W/3 cycles from
a bursting source, which the unpacker's three pixels a cycle limit.

The requirement asks for one quad in 8 cycles at every width, and widths from 5,120 pixels miss it. Five macros hold
30,720 pixels, while a window over 6,144-pixel rows at full rate needs five whole rows plus the window's look-ahead, so
no addressing scheme of the five macros reaches 8.0 there. This stands open in the pending list.

Between frames the input waits while the old frame finishes its last two quad rows, and then come four drain slots and
the 14-cycle parameter load. ``quad_cycles`` is measured within a frame, so this gap does not enter it.

Weight store
------------

The weight store is one ``fakeram_256x128`` behind ``rms_sram_weight``, in two banks of 128 words (the layout is in
:doc:`interface`). The bank in use is read in slot cycles 0 to 55 of every slot. Ring writes and reads of the weight
store wait for a cycle in which the engine does not read it (slot cycles 56 to 59, or any cycle outside a slot).

Weights reach the lane operand register four cycles after the weight store's address register: the macro's read (1),
the spine register (2), the tile's input register (3) and the operand register (4). The limit is 5.

Tile port budgets
-----------------

Every tile input leaves a spine register in the top and enters a tile input register, and every tile output leaves a
tile output register and enters a register of the output collector. A boundary path therefore holds one register's
clock-to-output, the wire across the top to the tile's edge, the wire inside the tile and one setup. The tile's
constraints give each side 450 ps (48% of 941 ps) from the mean clock arrival, which leaves the top 450 ps for the longest
broadcast wire, about 300 um from a spine copy to the far edge of a north tile, and leaves the tile the rest less the
30 ps of setup uncertainty. The least input delay is 20 ps, the spine register's clock-to-output at FF. In scan shift each
side gets 48% of the 10 ns period. The top is timed against the tile's Liberty views, and flat timing across the
hierarchy (``scripts/flat_timing.tcl``) checks the sum.

Frame sequence
--------------

At an accepted start of frame the sequencer samples ``WIDTH``, ``HEIGHT`` and ``CTRL.bank``, loads parameter words 56 to
69 of that bank into the tiles, and starts slots. Each batch of each quad row takes one slot. After the frame's last
batch the sequencer runs drain slots, with no window, until the output collector has captured the last batch's quads.
Only then does it switch the bank and load the next frame's parameters, so the last eight quads of a frame use that
frame's weights, requantization and blend parameters.

Stall
-----

The output collector raises the stall when its FIFO can no longer hold the quads in flight. The stall, the 128-bit weight
word and the 72-bit slice leave the spine through a register stage and enter each tile through another, with the same
number of stages to every tile and to the top's own broadcast pipeline, so that a stall takes effect in the same slot
cycle everywhere. No broadcast net drives more than two tiles from one driver.

Tile schedule
-------------

.. include:: tile_schedule.rst

.. include:: config_path.rst

Floorplan
---------

The top's floorplan, its arrangement against the alternatives, the channel track count and the power grid are in
:doc:`floorplan`. Four tiles stand across the north edge, and below them lie the line store and weight store at the
south-west, the west stack of two tiles, the spine and the east stack. The stream pins are on the south edge and the
ring, clock, reset and test pins on the west edge.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - ``clk``
     - 941 ps, 10 ns in shift
     - everything but the ring node
   * - ring_clk
     - ``ring_clk``
     - 20 ns, 10 ns in shift
     - ring node and its side of the crossing

Ring register accesses cross by a four-phase request and acknowledge handshake with held data. The ring side keeps a
synchronized copy of the core's reset state, and an access that meets the core in reset, or that a core reset
interrupts, gets status 1. The core side takes a new request only after it has seen the request low once since its
reset, so a request left standing by a core reset is never performed late. The reset lengths in :doc:`interface`
cover the two-flop synchronizers in both domains and the handshake's return to idle.

The modes are ``func`` and ``shift``. Every flop is a scan flop. Core chains 0 to 7 each run through the same chain of
every tile and a share of the top's flops, and chain 8 holds the ring domain. Clock gates are instantiated through
``rms_clock_gate`` with the test enable driven from ``scan_en``.
