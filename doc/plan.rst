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

The line store and the window assembler changed after the freeze, because the testbench's wide-line runs ``slot5120``
and ``slot6144`` measured 11.45 and 11.46 cycles a quad from a source at 0.5 pixel a cycle against the required 8. The
five row slots gave way to the paged store below, with changes to ``rms_line_store``, ``rms_window``,
``rms_input_unpacker``, ``rms_top`` and ``rms_pkg`` only. The ports of ``rms_top`` and the tile did not change.

Release 1.0 froze with the line store of five row slots replaced by the paged store. Release 1.1 changed
``rms_line_store`` alone as ECO 1 on release 1.0's routed top, by a patch that make applied to a copy of the sources.
It aligns a row of 32 pages to the end of its last page (see Row alignment), so that a sink slower than the source is
fed at every width. Release 1.2 takes ECO 1 into ``rtl/``, so the RTL there is release 1.1's, and make builds the tile
and the top from it. The patch, the ECO's sign-off configuration and the make stages that built it stay at tag
``v1.1``. Release 1.2 also adds spare cells to both levels (see Spare cells) and keeps the top's units apart in
synthesis (see Synthesis of the top), so that a later fix can be made in the metal layers alone. A later ECO starts
from release 1.2's RTL at tag ``v1.2``.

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

Synthesis of the top
--------------------

The top's units (``rms_config``, ``rms_input_unpacker``, ``rms_line_store``, ``rms_window``, ``rms_sequencer``,
``rms_weight_store``, ``rms_spine`` and ``rms_output_collector``) are synthesized in place, each with the ports of its
RTL and no optimization across its border. Their submodules, the reset synchronizers and the clock gates are kept as
before. Up to release 1.1 the top was optimized across the unit borders, so the window, the unpacker, the
configuration block and the top's own gates held parts of the line store's logic, and ECO 1 had to rebuild cones in
all of them and reroute 12,662 nets for a change inside one unit. With the borders kept, the logic of a fix inside
one unit lies in that unit's cones alone, and the synthesized netlist names the unit's ports as the RTL does, so the
fix can be worked out against the RTL. The layout's netlist is flat, and a fix that takes spare cells (see Spare
cells) adds cells that belong to no unit, so such a fix is proven flat against the changed RTL.

Run 034 measured the cost from the same RTL with and without the borders kept. Synthesis gives 23,543 cells in place
against 23,533, placement 1.7% more cells and 0.2 points more utilization. Placement misses by more in place (-111.0
against -86.1 ps from register to register), since no logic moves across a border, but the repair after the clock
tree closes both within 7 ps of each other, and global route leaves the in-place top 14 ps ahead. Keeping the tile's
unit borders was not measured, and the tile is synthesized as before, so a fix inside the tile can spread over its
units.

Line store
----------

The line store is five ``fakeram7_2048x39`` macros behind the wrapper ``rms_sram_line``, addressed as one space of
10,240 words (macro m, word a at linear address 2048m + a). A word holds three pixels of one row in bits [11:0], [23:12]
and [35:24] and their parity bits in [36], [37] and [38]. The parity bit makes each pixel and its bit even (it is the
XOR of the pixel's bits). Each macro has one port, so each macro serves at most one read or write a cycle.

Pages and maps
~~~~~~~~~~~~~~

The space is divided into 160 pages of 64 words. Page n holds linear addresses 64n to 64n+63, so it lies whole in macro
n/32. A row of W pixels takes P = W/3 words rounded up, in N = P/64 pages rounded up, and N is at most 32. Word w of a
row lies at slot s = w + pad of the row, in entry s/64 of the row's page map, at offset s mod 64 in that page. The pad
is 64N - P for a row of 32 pages and 0 otherwise (see Row alignment), so in release 1.0, which has no pad, s = w.

During quad row k the window assembler reads rows 2k-2 to 2k+3, and rows 2k+3 and 2k+4 are written, so seven rows are
in use at a time. The store therefore keeps seven page maps, and row r uses map r mod 7. Each map has 32 entries of
8 bits, which makes 1,792 flops.

Which page a row takes depends only on its position in the frame:

* Rows 0 to 4 take pages in order from page 0, so page j of row r is page rN + j.
* Rows 2k+3 and 2k+4, for k from 1, share the 2N pages of rows 2k-2 and 2k-1, which quad row k reads for the last
  time. They take them in the order in which the window reaches them, alternating between the two rows: page 0 of
  row 2k-2, page 0 of row 2k-1, page 1 of row 2k-2 and so on. Page j of row 2k+3 has index i = j in this order and
  page j of row 2k+4 has index i = N + j. Index i is page i/2 of row 2k-2 when i is even and of row 2k-1 when it is
  odd.
* When N is 31 or less, two pages are left over, and each pair takes two spare pages ahead of this order. Index 0
  takes the last page (map entry N-1) of row 2k-4 and index 1 that of row 2k-3. Index i from 2 takes the page of index
  i - 2 in the freed order, so page N-1 of rows 2k-2 and 2k-1 is not taken and becomes a spare of rows 2k+5 and 2k+6.
  For rows 5 and 6, index 0 and 1 take the fresh pages 5N and 5N+1. At N of 2 or more, index 0 and 1 are pages 0 and
  1 of row 2k+3. At N = 1 index 0 is the only page of row 2k+3 and index 1 that of row 2k+4. At N = 32 (5,968 to
  6,144 pixels) all 160 pages hold the five rows, and no spares are used.

The map entry of a page is written a few cycles after the last word before that page has been written into the store
(for the first page of a frame, after the start of frame), as soon as the map's read port has given the page. It does
not wait for the page's first word to arrive or to be free to write. Index 0 and 1 read entry N-1 of the maps of rows
2k+3 and 2k+4, which still hold rows 2k-4 and 2k-3. Row 2k+3 shares its map with row 2k-4, and row 2k+4 with row 2k-3,
and the window reads both old rows until the end of quad row k-1. An entry can therefore be written while its old row is
still read, and this is safe in each case:

* Entries of row 2k+4, and entries above 0 of row 2k+3, are written only after the first page of row 2k+3 has been
  written. That page lies in a spare that is written after the window has left quad row k-1, or at N = 32 it overwrites
  words of row 2k-2 that the window fetches in quad row k. The exception is k = 1 with spares, where rows 5 and 6 take
  the fresh pages 5N and 5N+1 and can be written during quad row 0. Their maps 5 and 6 then hold no row yet, so
  nothing reads the entries that they write.
* At N of 2 or more, entry 0 of row 2k+3 is written after the whole of row 2k+2. Page N-2 of row 2k+2 overwrites slots
  of row 2k-4 up to slot 64(N-1) - 1 or beyond, which the window fetches in quad row k-1, so the window has left page 0
  of every row and reads none of it again.
* At N = 1, entry 0 of row 2k+3 takes the last page of row 2k-4, which is that row's only page and already stands in
  entry 0, so the write leaves the entry unchanged. Row 7 and row 0 are the first such case, in quad row 1 or, from a
  bursting source, already in quad row 0.

Five rows of pages are enough because the window frees the two oldest rows while the two new rows arrive. Over a quad
row the window reads 16 columns in each 60-cycle slot, which frees 2 x 16 pixels of the two oldest rows, while a source
at 0.5 pixel a cycle brings 30 pixels. The store then needs five rows of pages, and the new words that arrive before
the window has fetched their old words wait in the staging buffer. At 6,144 pixels five rows take all 160 pages. At
5,120 pixels (N = 27) five rows take 135 pages and the spares two more, so 23 pages are never used.

Writes in place
~~~~~~~~~~~~~~~

A word of a row that takes an old row's page overwrites the old row's word at the same slot, which is word
x = 64 x (m/2) + (s mod 64) - pad of the old row, where m is the index of the page actually taken in the freed order.
With spares m = i - 2 for the allocation index i from 2, and at N = 32 m = i. At W = 5,936 (N = 31, no pad), for
example, page 29 of row 2k+4 has i = 60 and m = 58, so it overwrites page 29 of row 2k-2 at x = 1,856 + (w mod 64).
The word is written once the window has fetched word x of the old row in quad row k, or at once when the slot holds no
old word (x below 0, taken modulo 2,048 in the 11-bit compare, or x of P or more). With ECO 1 that happens only at
N = 32, on the first pad slots of the old row's first page. In release 1.0 it happens on the rest of the old row's
last page instead. A word in a spare is written once the window has left quad row k-1, which freed the spare, and a
word in a fresh spare at once. The window keeps the words that it has fetched in its own buffer, so the old word is
no longer needed after its read.

A word counts as fetched once the window's fetch position has moved past it, which happens in the cycle after the read
of its last row (row 5) is issued, or once the window has moved past quad row k. The check is registered, so a write
is decided one cycle after the position moves, and it loads the macro's input register in the cycle after that. A
read loads the macro's input register four cycles after its issue (window address register, map select register, map
lookup register, macro input register). The reads of rows 2k-2 and 2k-1 are rows 0 and 1 of a step and are issued at
least four cycles before the read of row 5, so the read of an old word reaches the macro at least three cycles before
the write of the new word.

Row alignment
~~~~~~~~~~~~~

At N = 32 no spare pages exist, and the two new rows of a quad row take the old rows' pages in the order in which the
window frees them. Page j of row 2k+4 takes page 16 + j/2 of row 2k-2 (j even) or of row 2k-1 (j odd), so its words
wait for the window 1,024 - 32j slots (j even) or 992 - 32j slots (j odd) ahead of their own. Pages 28 and 29 of row
2k+4 take the old rows' pages 30 and wait up to 128 slots behind the window, and pages 30 and 31 take the old rows'
last pages. While the window fetches the old pages 30, the staging buffer holds the words that wait behind page 28,
so under a slow sink it is full and holds the source back. Only when the window reaches the old last pages can the
source catch up, and it brings one word in 6 cycles.

In release 1.0 each row starts at offset 0 of its first page, so the last page holds only the L = P - 64(N - 1)
words that remain, and the window leaves the quad row L words after it reached the old last pages. At 5,968 pixels
(L = 6) that is about 90 cycles, in which the source brings some 15 words. The quad row ends with about 70 words of
row 2k+4 still at the source, and the next quad row starts with the window waiting for them and for the first words
of row 2k+5. With ECO 1 the row starts at slot pad = 64N - P, so its first page holds L words at offsets pad to 63 and
every other page is full. The window then always fetches 64 slots of the old last pages, as at 6,144 pixels, while
the head follows it 64 slots behind. The staging buffer holds the words behind the head, and with ECO 1's 52 words
(see Staging buffer) the source ends the quad row 14 words short of the end of row 2k+4. At the next quad row's start
the window then waits for these 14 words and the first words of row 2k+5, at most 62 cycles, and the sequencer does
not wait for a batch. The 8 words that the window has fetched ahead (about 120 cycles of output at the sink's 7 quads
in 71 cycles) and the output collector's FIFO of 16 quads cover that (see Sustained rate).

The pad is ``row_pad``, 6 bits, set from the row's word count in every cycle: 0 when P is 1,984 or less or a multiple
of 64, else (-P) mod 64. It changes only when the input unpacker has taken a new frame's geometry, which it does only
once the window is idle and has started every frame before, so the previous frame's reads have left the map port at
least 14 cycles before. A word whose offset w mod 64 lies above the split offset L - 1 falls into the map entry after
its word page, and the others into that page's entry. The head counts its map entry at page ends, which fall at
offset L - 1 in a padded row, and adds the pad to the offset for the macro. The old word that a head word overwrites
is its own offset in the old page, or in the page before it for a word above the split offset, so the free check
needs no adder. The window's read takes the next entry above the split offset and adds the pad to the offset. The
window's comparisons with the written row and word, the live take and the parity check use words and do not change.
ECO 1 adds 22 flops (the pad, the split offset, the head's map entry and the page before the old page) and two 6-bit
adders, and changes nothing at N of 31 or less, where the pad is 0 and the split offset 63.

Reading the newest row
~~~~~~~~~~~~~~~~~~~~~~

The window reads a word from the store only once it has been written. The line store reports the row and word of the
next word that it will write (the head of the staging buffer), and the window compares every row and word that it
fetches with them, registered for the rows and direct for the word. A word of the newest row that is not yet written
is taken live from the staging buffer when it is the head, and otherwise the window waits. While the window waits it
issues no read, so the write at the head goes ahead.

Without spares (N = 32), the first page of row 2k+3 is always taken live, because its x equals w and the old word is
fetched in the same step as the new one. Each of these words is written into the store right after the window has
taken it. With spares, the first page of row 2k+3 lies in a spare, so its words are written as soon as quad row k
starts, or as they arrive after that, and the window usually finds them in the store. Later words of the newest row
are usually written before the window reaches them, since their x is below their w, but a read of the same macro can
delay their write and the source can stall, and the window then takes them live or waits in the same way.

The window cannot wait for a word that waits for the window. When the window needs word w of row 2k+3, every older word
in the staging buffer belongs to an earlier row, whose old words were fetched in an earlier quad row, or to row 2k+3
below w, whose x is below w. Each of these can be written, so the word the window needs becomes the head.

Parity is checked on every read of a word, from a macro or live from the staging buffer, at the same pipeline stage,
so ``PARITY_COUNT`` counts one error for each read of a bad word. The counts are given in :doc:`interface`.

Staging buffer
~~~~~~~~~~~~~~

Words from the input unpacker wait in a staging buffer of 52 words (48 in release 1.0) in arrival order. An entry
holds the word and its parity bits only. The address is formed at the head from the written row and word and the page
map.

Release 1.0's depth of 48 words follows from the first page of row 2k+3 at N = 32, where no spares exist. At 6,144 pixels and a source at 0.5 pixel a cycle a word arrives
every 6 cycles, while the window fetches a word of each row every 11.25 cycles, at most 8 words ahead of the slice
that it broadcasts. The first page's words leave only as fast as the window fetches, and the words of the second page
wait behind them although their old words in row 2k-1 are already free. Without a limit the rate model gives a peak of
49 words. With 48 words the buffer fills for a few cycles in each quad row, while the input's four-beat buffer and the
unpacker's output register absorb the beats that arrive, so the source is not held back (see Sustained rate). Two buffers, one for each old row, would peak at 25 and 1 words (``model/line_store_rate.py --split``)
and save some 900 flops, but they need a second write head with its own page lookup and free check, and the window
would then see the words of a row written out of order. The single buffer is used. With spares the first page waits
for no fetch, and the peak falls to 2 to 8 words from 64 to 5,952 pixels (see Sustained rate).

ECO 1 deepens the buffer to 52 words for a sink slower than the source. With the rows aligned, page 30 of row 2k+4
follows the window 64 slots behind while the window fetches the old last pages, and the words behind the head wait in
the buffer, so its depth sets how much of row 2k+4 has left the source when the quad row ends. With 48 words 18 words
are still at the source then, the window waits 82 to 87 cycles for row 2k+5 at the next quad row's start and the
sequencer up to 10 cycles for a batch, and at 6,096 pixels the sink waited 1 cycle (run 027). From 50 words on the
rate model gives the sequencer no wait at any width of 32 pages. With 52 words 14 words are left at the source, the
window waits at most 62 cycles and the sequencer never, and no width class lets the sink wait (run 029). A buffer of
64 words left 2 words and gave the sink no wait either (run 028), but its 624 flops and 16 clock gates did not fit
the released placement of the line store, and the ECO's route did not close. The 4 more words take 164 flops (156 in the
entries, 8 in the one-hot pointers) and 4 clock gates, and the fill count stays 6 bits. The line store drives the unpacker's ready from that count, low once
the fill and the word in the unpacker's output register reach 51, so no other unit holds the depth. At N of 31 or
less the deeper buffer holds up to 51 words of row 2k+5 at a quad row's end under a slow sink, against 47, and the
input is held back that much later. The rates do not change.

With both steps ECO 1 adds 186 flops (22 for the alignment, 156 for the buffer's entries and 8 for its one-hot pointers)
and 4 clock gates to the top.

A full buffer holds the input back through ``s_axis_tready``. The words of the first page always reach the head, so a
full buffer never stops the window.

Bank arbitration
~~~~~~~~~~~~~~~~

Each macro has an input register for its address and data. In a cycle in which the window's read and the write at the
head of the staging buffer want the same macro, the read goes first and the write waits, so the window never waits for
the input. The worst case is the six current pages of the window in one macro. Up to 1,152 pixels (5N of 32 or less)
every page of the frame lies in macro 0, and at any width the allocation can bring six rows into one macro. Because the
window keeps the words that it has fetched, a batch adds 5 or 6 words a row, so a slot reads at most 36 words of one
macro and 32 on average, and a source at 0.5 pixel a cycle brings 10 words a slot. After a wait the fetch catches up
across two batches, and the rate model then counts up to 48 reads of one macro in 60 cycles (256 pixels in the rate
table below), which still leaves 12 cycles for the 10 writes. Over frames of 8,188 rows the allocation brings at most
four window rows into one macro from 4,384 pixels up (``--banks``).

The page map is looked up in the read path behind a register of one-hot selects, so a read reaches the window buffer
six cycles after its issue. The map has one read port, which the window's reads use first. The head of the staging
buffer uses it for its page lookup in a cycle without a read.

Size
~~~~

The window buffer keeps 8 words of each of the six rows (20 columns of a batch and the fetch ahead of them), which is
1,728 flops and does not change. The paged store adds the seven page maps (1,792 flops) and grows the staging buffer
from 8 words of 53 bits (424 flops) to 48 words of 39 bits (1,872 flops, 2,028 with ECO 1's 52 words), and its map
read port and buffer read
multiplexers add gates.

.. list-table:: Top at synthesis (``make rms_top-synth``, SS), with the tiles and macros counted by their views
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - line store cells
     - line store area (um2)
   * - five row slots (frozen RTL)
     - 17,229
     - 7,188
     - 51,811.2
     - 1,413
     - 17,032.3
   * - paged store
     - 23,111
     - 10,604
     - 53,148.0
     - 7,286
     - 18,359.7

The top's own cells rise above the estimate of about 16,000, and its cell area grows by 1,337 um2. At 52% that takes
some 2,600 um2 of a logic region that is now used to 26.3%, so the fixed outline holds it.

Frames and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

A new frame's pixels enter the store only after the previous frame's last window has been read. Every page is then
free, and the new frame takes pages from page 0 again with its own N, so a width change between frames needs nothing
further.

Quad row 0 reads rows 2, 3, 0, 1, 2, 3, which lie in fresh pages, and row 4 is fresh too. Row 5 is the first row that
takes freed pages, those of rows 0 and 1 in quad row 1. The last quad row reads rows H-4 to H-1 and repeats rows H-4 and
H-3 below them. No row follows, so no write goes to the pages that it frees.

A row whose words do not fill its pages leaves slots unused: the first pad slots of its first page at N = 32, and
the end of its last page at N of 31 or less (and at N = 32 in release 1.0). At N = 32 new words that land on unused
slots are written at once. At N of 31 or less the last page is a spare of the next pair, whose words wait as every
spare's do. WIDTH ignores bits [3:0], so a width of 5,105 is taken as 5,104, widths are multiples of 16, and L takes only
the values 6, 11, 16, 22, 27, 32, 38, 43, 48, 54, 59 and 64.

A core reset in mid-frame empties the staging buffer (its pointers and fill count are reset) and returns the written
position, the head's map entry and the page lookup to their start, and the input is not accepted while it lasts (see
:doc:`interface`). The page maps, the pad and the staged words themselves are not reset. The next frame sets the pad
from its own geometry before its first write, and writes every map entry before the window reads it.

A source that stalls holds the window only where it waits for the newest row, or at N = 32 at the start of a quad row
for the tail words of row 2k+4 that are still at the source, which is then window row 4 (see Row alignment). When the source then bursts, the staging
buffer fills and holds it back, and the window continues at its own pace. A stall from the output collector freezes the
slot count, so the window stops 8 words ahead of its last slice. Words that wait for their old words stay in the
staging buffer, the buffer fills and the input is held back. Nothing is lost, and everything continues when the stall
ends.

Sustained rate
--------------

The window moves 16 columns in a 60-cycle slot, so a quad row takes 3.75W cycles of window time, while a source at 0.5
pixel a cycle delivers its two rows in 4W cycles. The window waits for the newest row's words as they arrive, so the rate
is the source's 8 cycles a quad at every width, provided the staging buffer never holds the source back.

The source at 0.5 pixel a cycle offers each beat 8 cycles after the one before was taken, as the testbench's source
does, so a beat that is held back delays all later beats and lengthens the frame. In the rate model the source is never held back at any of the widths below.

The table gives the rate model's figures, from ``python3 model/line_store_rate.py --height 64`` (with ``--width W`` for
the widths that it does not run by default). The rate is measured from the first quad of quad row 1 to the first quad
of quad row H/2 - 2, as the testbench measures it, which is quad row 30 here and quad row 1 alone in an 8-row frame.
With a source at 0.5 pixel a cycle, 8-row frames (``--height 8``) give the same rates from 256 pixels up. An 8-row
frame has one quad row with a tail of row 2k+4 (k = 1), so the slow-sink runs use frames of 16 rows. The model follows the input path, the staging buffer, the page lookups, the write
arbitration, the window's fetch and release, the sequencer's slots and the output FIFO cycle by cycle. The bursting
source offers a beat every cycle, and the output stalls (``--source stalls``) hold the sequencer for 250 cycles in every
997, with a bursting source. The model is ECO 1's store, with rows of 32 pages from the pad slot and 52 words of
staging, and ``--release`` gives release 1.0.

.. list-table:: Sustained rate, cycles a quad
   :header-rows: 1

   * - W
     - source at 0.5 pixel a cycle
     - bursting source
     - with output stalls
     - staging peak (words)
     - reads of one macro in 60 cycles, at most
   * - 64
     - 7.973
     - 7.500
     - 9.925
     - 8
     - 48
   * - 256
     - 8.000
     - 7.500
     - 9.992
     - 7
     - 48
   * - 1,920
     - 8.000
     - 7.500
     - 10.014
     - 7
     - 46
   * - 4,384
     - 8.000
     - 7.500
     - 10.009
     - 2
     - 26
   * - 5,104
     - 8.000
     - 7.500
     - 10.010
     - 2
     - 25
   * - 5,120
     - 8.000
     - 7.500
     - 10.012
     - 2
     - 27
   * - 5,632
     - 8.000
     - 7.500
     - 10.010
     - 2
     - 24
   * - 5,952
     - 8.000
     - 7.500
     - 10.011
     - 2
     - 30
   * - 5,968
     - 8.000
     - 7.504
     - 10.014
     - 2
     - 31
   * - 6,128
     - 8.000
     - 7.503
     - 10.015
     - 44
     - 28
   * - 6,144
     - 8.000
     - 7.503
     - 10.011
     - 49
     - 29

A bursting source gives the window's own 7.5 cycles a quad. Output stalls give the window's rate slowed by the stalls,
and the source is then held back, as it must be. From 5,968 pixels up (N = 32) there are no spares, the first page of
row 2k+3 waits for the window, and with the pad it holds L words, so the peak grows with L, from 2 words at 5,968
pixels to 49 at 6,144, while the source is never held back. Only the rows of 32 pages differ from release 1.0, whose
model (``--release``: no pad, 48 words) gives 7.512, 10.023, 47 and 28 at 5,968 pixels, a peak of 47 at 6,128 and 47
and 30 at 6,144, where the buffer of 48 words is full for a few cycles (the unpacker holds back at one word below the
depth to leave room for its output register). At 64 pixels the model gives 7.973 from a source at 0.5 pixel a cycle, slightly below the source's 8.000, and
7.500 over 8-row frames (``--height 8 --width 64 --source paced``). The cause was not examined.

On the RTL the testbench's runs (``tests/run_bench.sh --long``) measure the rates below, every run bit-exact.

.. list-table:: Measured rate, cycles a quad
   :header-rows: 1

   * - run
     - frame
     - source at 0.5 pixel a cycle
     - bursting source
   * - ``workload``
     - 256 x 32
     - 8.000
     -
   * - ``wide``
     - 4,096 x 8
     -
     - 7.500
   * - ``slot4384``
     - 4,384 x 8
     - 8.000
     - 7.500
   * - ``slot5104``
     - 5,104 x 8
     - 8.000
     - 7.500
   * - ``slot5120``
     - 5,120 x 8
     - 8.000
     - 7.500
   * - ``slot6144``
     - 6,144 x 8
     - 8.000
     - 7.507
   * - ``spare64``
     - 64 x 32
     -
     - 7.500

A sink slower than the source needs the spares. While the output stalls the window, new words can only fill the
staging buffer, so the source is held back and loses its surplus, and the tail of row 2k+4 can be written only as the
window frees its old words. Without spares the tail waits for the last words of the quad row. At 5,632 pixels, where
42 words of it are free at once but lie behind words that wait, the window then waited at the next quad row's start
for that tail and the first words of row 2k+5, and the output FIFO ran dry. With the sink ready for 7 cycles in every
71 (10.14 cycles a quad) and a source at 0.5 pixel a cycle, the testbench's long run with ``+pattern=backpressure``
measured 10.211 cycles a quad there, the sink waiting 19 cycles. With spares the tail's last page is freed a page
earlier, and the same run gives 10.136 with no wait. At 5,120 and 6,144 pixels the runs give 10.150 and 10.146 with
no wait, and at 6,128 pixels (``tail6128``, 16 rows) 10.145 with no wait.

In release 1.0 the rate under a slow sink is missed at 5,968 pixels, the narrowest line of 32 pages. The same run on
``tail5968`` (16 rows) measures 10.231 cycles a quad, and the sink waits 131 cycles for quads. Every quad is
bit-exact. The last page of this line holds 6 words (P = 1,990). A trace of the run with monitors on the staging fill
and the output stream showed the cause given in Row alignment in every quad row from 2 to 6. With the window at word
1,900 of the old rows, the store had written word 1,707 of row 2k+4 with the staging buffer full, and at the start of
the next quad row word 1,910 with 8 words staged, so 72 words of row 2k+4 had still to come from the source, at 6
cycles a word, before the first word of row 2k+5. The output stream ran dry between about 190 and 480 cycles after the
window started each quad row, and never elsewhere. At 6,128 pixels the store had written word 1,978 at the quad row's
start with 48 words staged, and the sink did not wait. Two other changes were considered and not made: a staging
buffer of 96 words or more (dev runs of 80, 96 and 120 words left 60, 2 and 1 cycles of wait at 5,968 pixels, for some
1,900 to 2,800 more flops), and giving only the old last page's free offsets to row 2k+4, which leaves the 128-slot lag
of page 28 and did not change the figure. ECO 1's row alignment removes most of the lag's effect with 22 flops, and the
buffer of 52 words the rest.

The widths from 5,105 to 6,144 pixels fall into classes by the page count N, from 27 to 32, and by the last page's
size L. Spares are used at N of 31 or less, and there the pad is 0 and only the deeper buffer acts. At N = 32 the twelve values of L each
give a class. The rate model (``--height 16 --source backpressure``, with ``--rows`` for the counts and ``--release``
for release 1.0) gives the figures below for the sink of 7 quads in 71 cycles. At N of 31 or less the rate lies between 10.139 and 10.146 cycles a quad
with no wait of the sink at the first width of each N (L = 6), at L = 32 and at L = 64, before and after ECO 1, and
row 2k+4 is written whole when the window leaves each quad row, with 47 words of row 2k+5 staged in release 1.0 and
51 with ECO 1. At N = 32 the count is taken when the window leaves quad row 2: the words of row 2k+4 written, the
words staged, and the words of row 2k+4 still at the source. The three add up to P, or to P - 1 where one word is in
the unpacker's output register.

.. list-table:: Slow sink at 32 pages, rate model, 16-row frames
   :header-rows: 1

   * - W
     - P
     - L
     - pad
     - release 1.0, cycles a quad
     - release 1.0, sink wait (cycles)
     - release 1.0, written / staged / to come
     - ECO 1, cycles a quad
     - ECO 1, sink wait (cycles)
     - ECO 1, written / staged / to come
   * - 5,968
     - 1,990
     - 6
     - 58
     - 10.231
     - 131
     - 1,918 / 1 / 70
     - 10.141
     - 0
     - 1,925 / 51 / 14
   * - 5,984
     - 1,995
     - 11
     - 53
     - 10.228
     - 125
     - 1,930 / 1 / 63
     - 10.142
     - 0
     - 1,930 / 51 / 14
   * - 6,000
     - 2,000
     - 16
     - 48
     - 10.200
     - 84
     - 1,935 / 7 / 57
     - 10.143
     - 0
     - 1,935 / 51 / 14
   * - 6,016
     - 2,006
     - 22
     - 42
     - 10.197
     - 77
     - 1,941 / 24 / 41
     - 10.145
     - 0
     - 1,941 / 51 / 14
   * - 6,032
     - 2,011
     - 27
     - 37
     - 10.170
     - 37
     - 1,946 / 31 / 34
     - 10.146
     - 0
     - 1,946 / 51 / 14
   * - 6,048
     - 2,016
     - 32
     - 32
     - 10.167
     - 38
     - 1,951 / 37 / 28
     - 10.143
     - 0
     - 1,951 / 51 / 14
   * - 6,064
     - 2,022
     - 38
     - 26
     - 10.144
     - 2
     - 1,957 / 44 / 21
     - 10.144
     - 0
     - 1,957 / 51 / 14
   * - 6,080
     - 2,027
     - 43
     - 21
     - 10.141
     - 0
     - 1,962 / 47 / 18
     - 10.141
     - 0
     - 1,962 / 51 / 14
   * - 6,096
     - 2,032
     - 48
     - 16
     - 10.142
     - 0
     - 1,967 / 47 / 18
     - 10.142
     - 0
     - 1,967 / 51 / 14
   * - 6,112
     - 2,038
     - 54
     - 10
     - 10.143
     - 0
     - 1,973 / 47 / 18
     - 10.143
     - 0
     - 1,973 / 51 / 14
   * - 6,128
     - 2,043
     - 59
     - 5
     - 10.145
     - 0
     - 1,978 / 47 / 18
     - 10.145
     - 0
     - 1,978 / 51 / 14
   * - 6,144
     - 2,048
     - 64
     - 0
     - 10.146
     - 0
     - 1,983 / 47 / 18
     - 10.146
     - 0
     - 1,983 / 51 / 14

Release 1.0 misses from 5,968 to 6,064 pixels (L from 6 to 38), less as L grows. With ECO 1 every width of 32 pages
behaves as 6,144 pixels: P - 65 words of row 2k+4 are written, 51 staged and 14 to come when the window leaves
the quad row, the window then waits at most 62 cycles for row 2k+5, and the sequencer never waits for a batch. With the
rows aligned but a buffer of 48 words, 18 words were left to come, the window waited 82 to 87 cycles and the sequencer
up to 10, which is the margin of 6,144 pixels in release 1.0. The testbench's slow-sink runs at every class are in
runs 027 (release 1.0 and the first attempt, 48 words), 028 (64 words) and 029 (ECO 1, 52 words).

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

Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a fix found after the views are with chip integration can be made
in the metal layers alone. They serve no function of the block until a fix connects them. Each island holds the
gates that a late fix needs and two scan flops of the design's reset style, which is a plain scan flop with the
synchronous reset in its logic:

.. list-table:: One island
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``INVx2``
     - 2
     - inversion, and the select of the multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an added or removed term, a synchronous reset
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - an AND-OR or OR-AND condition
   * - ``XOR2x1``
     - 1
     - a 1-bit compare or a parity bit
   * - ``AO22x1``
     - 1
     - a 2-input multiplexer with one inverter, since the kit has no mux cell
   * - ``SDFHx1``
     - 2
     - an added state bit
   * - ``TIELOx1``
     - 2
     - ties for every input of the island
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a fix

Every input is tied low inside the island, one tie cell for the inverters, NAND and NOR gates (10 inputs) and one for
the other gates and the flops' D pins (14 inputs). Outputs are left open. The cells are named ``spare_C_R_KIND_N``
for the island in grid column C and row R. The layout's repair steps neither remove nor resize them: the gates and
ties are held from the spares stage on and the flops from the chain stage on, right after they are stitched, and the
flops are freed only while the clock tree is built, since the tree builder does not take a held flop. Every spare
cell is also firm from the chain stage's legalization on, so that the legalizations of the clock tree and the repairs
move other cells around the islands; the final database gives the spares the status of any placed cell.

The mix is sized for small fixes, and the scan flop's only output is ``QN``. A state bit with an enable and a
synchronous reset is stored inverted, so that ``QN`` gives the bit: D is a NAND of the reset and a multiplexer of the
new value and ``QN`` under the enable (``AO22x1`` with an inverter), three gates and a flop. In a tile the enable
also waits for the stall, which takes a NOR and a second inverter, so five gates. One island therefore holds one
added state bit with its logic and a few gates more, or two in the top, or three or four changed conditions. A fix
that needs more draws on the next island, 21.5 um away. A change the size of ECO 1, with 186 flops, four clock gates
and adders, is beyond the spares and needs new base layers.

The number follows from those fixes and the grid. With one island on every 21.5 um square of rows, the tile gets 16
islands (240 cells), and the top's logic region 62 islands (930 cells) and two spare flops for the ring clock (below).
That is 1.1% of the tile's placed cells and 1.9% of the top's own (run 038), within the usual 1% to 3%. The top's share is
higher because its logic region is long and narrow, between the memories and under the tiles, and needs more squares
for the same reach. Eight of its islands stand in the strip under the two stacks, which holds few registers; they
keep the grid rule simple and cost 120 cells.

The grid pitch comes from the wire that a fix may add. A fix taps a signal near a register, takes it to the nearest
island and brings the result back, so it adds about twice the register-to-island distance of wire. At SS an x1 spare
gate drives about 5.1 ps/fF and the wire has about 0.17 fF/um, so each um of distance costs about 1.8 ps. To keep
the added wire under 45 ps, about 5% of the 941 ps period, no register may lie more than 25 um from an island. An
island on the centre of a square of pitch p is at most p from any point of the square (in x plus y), so the pitch is
21.5 um, which leaves room for islands that have to move off the centre to the nearest row. The grid starts at the
core's lower left corner. The flow places each island on the row point nearest its square's centre, on a row piece
of at least 4 um, and squares without such a piece, over the memories and tiles, get none. An island takes about
4.7 um of two rows, and its place keeps the whole island clear of every fence (placement region), since the
legalizer keeps other cells out of a fence and islands that joined the stream port fences left the repair after
global routing no rows, so that it was taken back (run 037). The stream port fences end two rows below the top of
the strip under the memories, so that the three squares there whose rows all lie in that strip still get an island
in those two rows. The distance is measured from each register's centre to the
centre of the nearest island's cells, and the project's floorplan check fails above 25 um on every placed and routed
layout.

The spare flops hang on the clock and the scan chains from the start. The spares stage connects each flop's clock
pin to the net of port ``clk`` and its scan enable to ``scan_en`` before the clock tree is built, so the tree builder
takes the flops as sinks of ungated leaves, and the chain stage stitches them by location like every other scan flop,
but never as a chain's last flop, so that a fix never loads a scan output. A fix that uses a spare flop moves only
its D pin from the tie to the new logic and takes the bit from ``QN``, which already drives the next flop's scan
input. The chains keep their order and length. The ring clock's domain (156 flops in the configuration block) gets
two spare flops of its own with their tie, on the row point nearest the centre of its registers, which hang on the
ring clock's tree and on chain 8. A fix there takes its gates from the nearest island.

Equivalence and LVS see the spares as they are. The synthesized netlist has none. The placed and routed netlists
carry them, and the equivalence proof of the placed tile in CI holds with them, since nothing that the ports observe
reads them while ``scan_en`` is 0. LVS compares the layout with the netlist that holds them, open outputs and tied
inputs alike. Hold is not affected, since a tie has no timing arc and a spare flop's scan input is an ordinary chain
hop, which hold repair covers. The spares need no timing exception: an open output ends no path, and a tied input
starts none.

The spares add about 0.4 points to the tile's utilization and about 0.8 points to the top's logic region, which
stay within the project's band of 3 points around 54% and 52% (56.1% and 52.2% in run 038). The outline, the pins
and the macros did not change. Run 038 gives the measured shares, utilizations and distances (21.0 um in the tile,
22.0 um in the top), with every spare cell inside its square but for 0.13 um. In run 035, before the spares were
held in place, one spare flop of the top stood 4.18 um outside its square, moved by the legalization after the
clock tree while the flops were free, and the floorplan check failed on it.

Frame done fix (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS[6]`` (frame done, see the interface's Frame done section) to release 1.2's routed top in
the metal layers alone, with its spare cells. From release 1.4 on, the same logic is in ``rtl/`` and is synthesized
with the rest, and this section describes release 1.3's layout (tag ``v1.3``). No cell is added, moved, removed or resized, and ``make rms_top_eco2``
makes the fix as a script on the routed database. The RTL of the fix was ``eco/frame_done.patch``.

The output FIFO carries TLAST for each quad row, not for the frame, so the fix notes the frame's end in a pending
flop. The collector's ``frame_captured`` is a register, 0 after reset, that is high for one cycle, the cycle after
the one in which the frame's last quad is written into the FIFO. The FIFO has no path from its input to its output
within a cycle, so that quad can be read from it in that cycle at the earliest and reaches ``m_axis`` one cycle
later, when the pending flop is already set. From then on the quad is the only one with TLAST in the FIFO (16 quads)
and the output register (one quad), because a quad row holds at least 32 quads. The next TLAST transfer is therefore the frame's last, and it sets frame done and
clears the pending flop. The register block clears frame done on a write of 1 to bit 6 of ``STATUS``, and the set
wins. Both flops hold their bit true, so that ``QN`` gives its inverse, and take the core reset in their logic
(the reset net is high out of reset), as every flop of the design does.

.. list-table:: Logic of the fix
   :header-rows: 1

   * - signal
     - function
     - cells
   * - frame end
     - pending and ``m_axis_tlast`` and ``m_axis_tvalid`` and ``m_axis_tready``, TREADY last
     - ``INVx2``, ``NOR2x1``, ``NAND2x1``, ``NOR2x1``
   * - pending, next
     - reset and (``frame_captured`` or (pending and not frame end))
     - ``INVx2``, ``NOR2x1``, ``AO22x1``, ``SDFHx1``
   * - clear
     - write access and data bit 6 and the ``STATUS`` select, the select last
     - ``AO22x1``, ``AO21x1`` (their OR inputs kept on the tie)
   * - frame done, next
     - reset and (frame end or (frame done and not clear))
     - ``NOR2x1``, ``AO22x1``, ``SDFHx1``
   * - read data bit 6
     - the first half of the bit's read value, inverted, ANDed with (not select or not frame done)
     - ``OA21x2``

``m_axis_tready`` enters the frame end 425 ps into the cycle, so both flops stand beside the output collector
(islands ``spare_12_0`` and ``spare_12_1``), and the two signals that cross the die between the register block and
the collector run from flop to flop with a whole cycle: the clear, to the collector, and the frame done bit, back to
the read data. Each runs 300 um along the register block's column and the strip under the tiles, through spare
inverters in pairs. The clear follows the address decode, about 380 ps after the clock at SS, so it takes ten
inverters, aimed 27 um apart, on ``spare_4_5``, ``spare_4_3`` to ``spare_4_0`` and ``spare_6_0`` to ``spare_9_0``
and ``spare_11_0``, each on the island nearest its aimed point, so the longest hop is the 43 um from ``spare_4_0``
to ``spare_6_0``. The bit takes six, aimed
43 um apart, on ``spare_10_0``, ``spare_8_0``, ``spare_6_0``, ``spare_4_0``, ``spare_4_2`` and ``spare_4_4``. The
clear's gates beside the register block are ``spare_4_6``'s. The new paths into the two flops are short where they
start at the collector's registers and ports, and hold at FF is met on them without repair.

.. list-table:: Spare cells used
   :header-rows: 1

   * - islands
     - cells
   * - ``spare_12_0``, ``spare_12_1``
     - both flops (``spare_12_0_SDFHx1_0`` pending, ``spare_12_0_SDFHx1_1`` frame done), 2 ``INVx2``, 4 ``NOR2x1``,
       1 ``NAND2x1``, 2 ``AO22x1``
   * - ``spare_4_6``
     - ``AO22x1``, ``AO21x1``, ``OA21x2``
   * - ``spare_4_0`` to ``spare_4_5``, ``spare_6_0`` to ``spare_11_0``
     - 16 ``INVx2``, the repeaters

The edit finds its nets by query from named registers and ports, and fails when the structure is not the one it
expects. The read data's bit 6 register is driven through an inverter by an OR-AND gate whose first two terms each
hold the load condition beside half of the read value, so the fix ANDs the first half with (not select or not frame
done). The ``STATUS`` select is the signal that meets each sticky bit in one term of the read data's logic, and the
write strobe the one that meets each bit of the write data in the sticky bits' logic; the strobe's AND gives the
write access and the select. Each other signal is taken from the copy of the wanted polarity nearest the island,
through buffers and inverters: ``m_axis_tvalid``, ``m_axis_tlast`` and ``frame_captured`` from their flops,
``m_axis_tready`` after its port buffer, the core reset from its synchronizer's output and write data bit 6 from its
holding register.

The fix's sign-off configuration is ``signoff/rms_top_eco2.toml``, with release 1.2's routed top as the start of
its ``[frozen]`` table. It changes the netlist, the SPEF, the GDS and the timing views of the hand-off, not the LEF.

The nets rerouted are those whose pins change: the 28 outputs of the gates used, the two spare flops' outputs,
which gain loads beside their scan chain hops, 10 functional nets that gain or lose a pin (TVALID, TLAST, TREADY,
``frame_captured``, the reset at the collector, the write access, the select and its inverse, write data bit 6 and
the read value's first half), and the 17 island ties that lose pins, 57 in all. The route stage holds every other
net as special wiring and routes these 57 alone on M1 to M5, with vias V1 to V4, and fails if one of them had wiring
higher up. The special wiring lives only in the routing session: the final layout takes release 1.2's wiring for
every other net as it was and keeps every net regular. The layers from V5 up, M6 and M7
and the supply layers M8 and M9 among them, stay as they were, and the cells, clock tree, pins and outline too. The
spare flops keep their clock, scan enable and chain hops, so the chains keep their order and length.


Power and area recovery (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps release 1.3's function, outlines, pins and tile arrangement, and recovers the power and area that
the implementation spent without need. The breakdown of release 1.3 (run 044) is the reason for each change.

.. list-table:: Release 1.3 on the workload at TT (run 044)
   :header-rows: 1

   * - part
     - mW
   * - eight tiles (5.99 mW each)
     - 47.9
   * - SRAMs, their views' own power (of it the clock pins of the idle line store macros 1 to 4)
     - 18.1 (11.4)
   * - SRAMs, the fixed figures of the specification
     - 17.0
   * - the top's own cells (of it clock tree 3.9, repair against crosstalk 2.4, hold buffers 0.3)
     - 15.0
   * - total
     - 98.1

The target is 88.3 mW, 10% less, with the same workload and the same SRAM figures.

SRAM clocks. Each line store macro is clocked through a clock gate of its own inside ``rms_sram_line``, enabled by
the macro's chip enable, which is a register. A macro then sees a clock edge exactly in the cycles in which it is
accessed, and the memory behaves as before. The workload's 256-pixel lines use macro 0 alone, so macros 1 to 4 stand
idle, and macro 0 is accessed in 64% of the cycles. The weight store's macro is accessed in 94% of the cycles, so a
gate there would save 0.2 mW and is not used. The gate's enable is a flop output, so it has almost a whole cycle.
The gate stands beside its macro's clock pin, so the gated net is short.

Memory clock arrival. A memory input has 50 ps of hold in its view, and the flops that drive it have about 36 ps
from clock to output at FF, so with the memory clocked together with them each input needs some 30 ps of hold
buffers, and release 1.3 had about 50 buffers an input. The tree therefore feeds each memory, or its gate, four
levels above the leaves (``clock_macro_lead``), which with the gate and its buffer puts the memory's clock pin
ahead of the flops around it,
which also gives the read paths that time. The input paths start at registers and have over 500 ps to spare. A
read path holds as long as the memory's clock to output (196 ps at FF from the typical view with the 10% early
derate, an estimate) exceeds the lead, the uncertainty and the margin, about 80 ps. A gate is sized up to
``ICGx4`` to drive the memory's clock pin.

Scan chains and hold. The scan input of a flop has a hold time of about -4 ps, so a shift path between two flops on
one leaf of the tree needs no buffer, but between two leaves it sees their skew and the 5% on-chip variation of the
branches that they do not share. Release 1.3 stitched each chain by place before the tree was built, and 7,600 of
its 10,970 hold buffers at the top sat on shift paths. The clock tree stage now takes the flops of each chain in
groups by leaf, each group where its first flop stood, and keeps each chain's flops, its first flop and its last
flop as they were, so no spare flop or synchronizer stage becomes last. Only the steps between groups still need
buffers.

Hold margin. The repairs aim at 3 ps of hold slack at FF on top of the 8 ps of hold uncertainty in the constraints.
The margin covers the difference between the flow's extraction and sign-off's, which was under 1 ps on hold in
release 1.2 (run 038), and leaves 2 ps for the tile's hold within the top, which flat timing checks. Crosstalk on
hold is not in the margin: the crosstalk screen below bounds it and finds the ends that need more. The router's
repair also pads ends that already meet the margin, by an allowance of its own for coupling and variation, which
the flow turns off, because the margin and the screen hold those.

Crosstalk. The router's repair after global routing buffered 6,810 nets of the top against crosstalk (7,654
buffers, 2.4 mW of which 0.7 mW their own, 711 um2), most of them nets into or over the tiles, and no limit asks
for that. The flow turns those cures off. ``scripts/crosstalk_screen.tcl`` then bounds crosstalk on the routed top:
it times the layout with every coupling capacitor grounded as extracted, doubled (each neighbour switching the other
way, setup at SS) and removed (each neighbour switching the same way, hold at FF), clock nets included and with no
timing windows, so the bound is pessimistic. On the first layout without the cures the broadcast buses kept at
least 259 ps of setup slack under the bound (the output quads 134 ps), so they need no protection. The ends that
failed only under the bound were the window's and line store's read registers, the collector's FIFO, the
unpacker's state and a clock net, 93 setup ends at SS, worst -100 ps. Their data nets, three gates back from the
register, and every clock net get a routing rule of double spacing (``crosstalk_endpoints`` in the top's
settings). A hold end that fails the bound needs delay, not spacing, since the bound already takes its coupling
away. The last repair on extracted wires therefore times each level under the bound as well, and buffers or sizes
the few ends that miss there (``crosstalk_bound``). With both, the screen finds no end of the top failing under the
bound.

Utilization. The tile's core stays at its released outline (83.86 x 86.40 um), and fewer hold buffers take the tile
below 54%. The top's logic region loses the repair and hold buffers and falls below its band of 52% +-3 points.
Its outline is fixed by the SoC, so it is listed with its figure, and no cell is added to fill it.

Derivative outline (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is release 1.4's function and tiles in an outline sized to the block's own cells, for a floorplan that
takes the block at that outline. The SoC that holds release 1.x's outline keeps release 1.4 (tag ``v1.4``). The
tile is unchanged (83.862 x 86.400 um, 53.3%), and its database is release 1.4's. The only RTL change is the
revision in ``ID``, 0x20, on the revision tie cells (``ID`` reads 0x524D5320, see :doc:`interface`).

The outline follows from the pins and the tiles. The 168 stream pins keep release 1.4's positions from the die's
south-west corner, 86.940 to 270.732 um along the south edge, 2 um clear of each stack, so the two stacks stand
187.812 um apart and the die is 2 x 1.08 + 2 x 83.862 + 187.812 = 357.696 um wide. The north row of four tiles with
its two channels of 9.99 um is exactly as wide. The height is three tile rows, the stacks' channel of 5.424 um that
takes the 42 west pins, the 0.096 um between the stacks and the north row, and the margins. Release 1.x raised the
stacks, the north row and the memories by a south strip of 6.48 um, which run 020 added to bring release 1.0's cells
to 52%. Release 2.0 drops it, which gives 357.696 x 267.030 um (95,515.6 um2, 1.340:1) against at most 96,000 um2
and 1.27 to 1.40.

.. list-table:: Outline and logic region
   :header-rows: 1

   * - figure
     - release 1.4 (run 046)
     - release 2.0 (run 051)
   * - die (um)
     - 357.696 x 273.510
     - 357.696 x 267.030
   * - die area (um2) and aspect
     - 97,833, 1.308:1
     - 95,516, 1.340:1
   * - logic region by ``make check-utilization-top`` (um2)
     - 14,572.6
     - 13,186.1
   * - release 1.4's cells in it (6,231.6 um2)
     - 42.8%
     - 47.3%

The logic region is what the memories and their halos leave of the box between the stacks, 187.812 x 178.224 um
(33,472 um2). The strip gave 1,386.5 um2 of region, mostly under the memories, because under the stacks it lay in
the tiles' halos. At 52%, release 1.4's cells need 11,984 um2, another 1,202 um2 less, and the box has only three
dimensions that can shrink it. Each was tried at global route (runs 048 to 050):

.. list-table:: Attempts at the logic region
   :header-rows: 1

   * - run
     - change
     - die (um2)
     - region (um2)
     - release 1.4's cells
     - global route
   * - 048
     - strip dropped
     - 95,516
     - 13,186
     - 47.3%
     - 3 tracks over, setup +36 ps
   * - 049
     - strip dropped, the stacks' channels cut to the 42 west pins (4.368 um) and the passage to 4.144 um
     - 95,130
     - 12,990
     - 48.0%
     - 9 tracks over, setup +100.7 ps
   * - 050
     - strip dropped, north channels cut to 7.0 um
     - 93,901
     - 12,114
     - 51.4%
     - 2,132 tracks over

The figures at global route are the router's own overflow after its repair. The congestion picture of each run
(``groute_congestion.png``) counts the guides in each gcell against the tracks of every layer, pin access included,
so it marks the spines, where the cells are densest, above 100% while the router finds 3 tracks short.

The north channels cannot narrow. At their mouths the global route of run 048 takes 276 nets across 9.99 um, and
at 7.0 um the mouths overflowed. They also move the east stack 5.98 um west, over the last six stream pins, whose
positions are a target. The stacks' channel carries the west pins and, in the east stack, the weight store's face,
and it can lose only 1.056 um, since the pins span 3.96 um. Cut alone, it also lowered the memories and took four
rows from under them, and that layout overflowed by 132 tracks beside the stream pins. Run 049 keeps those rows by
taking the same 1.056 um from the passage over the memories, and routes globally with 9 tracks over. It still leaves
release 1.4's cells a point below the band's floor, for 385 um2 of die, so release 2.0 keeps the stacks' channel
that every release has routed. The
utilization target is therefore missed with release 2.0's outline, at the figure of the run in the table of
``runs/051``, and listed in ``signoff/pending``. Note that the check counts the passage over the memories, whose
rows are cut, as logic region (427 um2 between the memories' keep-out and the north tiles' halo). Over placeable
rows, release 1.4's cells would use 48.8%, still below the band. The check keeps the specification's definition
(the core less the tiles, the macros with halos and the channels). Only a different arrangement of the tiles, or tiles of another
shape, could meet it, and both change what the SoC sees beyond the outline. No cell is added to fill the region.

The strip held the stream port registers with their port buffers, part of the line store's staging logic and page
maps, eight spare islands under the stacks and clock buffers. In release 2.0 the rows under the memories are
6.504 um deep (24 rows, of which the memories' halo takes 4) in place of 12.984 um. The data flow decides where each part goes:

- Stream port registers. Each stays in its fence over its own group of 8 pins, now 18 rows (4.86 um) deep, with
  two free rows above it under the memories' halo. An input register stands within a few um of its pin, and its
  path to the line store or the unpacker leaves it on M5 to M7 over the memories. The port paths keep their budgets
  of 941 - 380 ps (input stream) and 941 - 425 ps (output stream) less the uncertainty, judged by sign-off's port
  budget items. A group whose ports have no register (the unread input bits 48 to 63) gets no region. The two free
  rows are crowded (85% in run 048), but regions of 8 rows drew the line store's cells into the rows they freed and
  overflowed by 64 tracks, and memories raised by 2.16 um into the passage overflowed by 79 (run 051), so both
  stay as they are.
- Line store. No fence holds it, and the placer puts its staging buffer and page maps in the pair channels beside
  the macros' pins, where the data enters and leaves the macros, in the rows under the memories, and in the lower
  west spine beside the unpacker (377 um2 at y 6 to 50 um in run 048, at about 62% density).
- Spare islands. The eight islands under the stacks go with the strip. They served few registers. The grid keeps
  release 1.4's squares against the blocks (``spare_grid_origin``, 6.48 um below the core's corner), so every
  other island keeps its place against the logic, and the mix and pitch are unchanged. Laid from the new corner,
  four squares' centres fell on broadcast fences, two in each spine. One island moved 6.8 um off its centre, and
  a register stood 25.5 um from the nearest island. With the origin, those centres lie 0.23 and 0.37 um below the
  fences, so the islands' places depend on it by that much.
- Clock buffers and port buffers follow their loads.

The west pins keep release 1.4's order, south to north, on M4 two tracks apart, centred in the channel of the west
stack (``flow/pin_order_west.txt``). ``scan_in[8]`` stood at the die's south-west corner in release 1.x and now
stands with the others. :doc:`integration` gives their positions.

Clock tree size. Release 1.4's top took 0.9 mW more clock power than release 1.3's, with 1,917 tree cells against
1,245. All of the growth comes from the tree builder, since the clock cells are the same after the tree stage and
in the final database of either release. Left to its defaults, the builder cut release 1.4's placement into 1,282
leaves of about 8 registers, where release 1.3's had 780 of about 13, and the leaves' smaller loads also took more
upper levels (272 buffers against 107) and 8.4 mm more clock wire. The builder's leaf sizing follows the placement
unsteadily: rebuilt on release 1.4's inputs with the router's crosstalk cures turned back on, as in release 1.3,
the same tree had 972 buffers in place of 1,546, so turning the cures off moved the placement into this state.
Explicit leaf bounds of 32 registers within 50 um gave release 1.4's placement 917 buffers and about 1.1 mW less,
but on release 2.0's placement they gave 1,365 buffers, where the defaults give 958. Release 2.0 keeps the
defaults, and its tree has 1,329 cells (848 leaves, 118 upper buffers, 357 clock gates and 6 memory taps). The
figures of a release's tree stand in its run record, since a later placement can fall back into small leaves.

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
reset, so a request left standing by a core reset is never performed late. The core's response has no reset, so an
acknowledge that the ring side sees within its lag behind a core reset still carries the status and value that the
core computed. The reset lengths in :doc:`interface`
cover the two-flop synchronizers in both domains and the handshake's return to idle.

The modes are ``func`` and ``shift``. Every flop is a scan flop. Core chains 0 to 7 each run through the same chain of
every tile and a share of the top's flops, and chain 8 holds the ring domain. Clock gates are instantiated through
``rms_clock_gate`` with the test enable driven from ``scan_en``.
