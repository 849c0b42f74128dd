Run 036: survivor 3 at map entry 0
==================================

Sign-off's mutant 3 inverts bit 2 of the wrapped compare constant ``e - 1`` in the line store's read decode
(``select_entry``). In release 1.1 the probe caught that change at 31 of the 32 map entries at 5,968 pixels and 16
lines, and the change at entry 0 passed every width of 32 pages (run 031). This run works entry 0 through the page
order. An input does tell it from the design: any width of 32 pages with a pad (5,968 to 6,128 pixels) in a frame
of 24 lines or more. The long run ``recycle5968`` catches it. The new sign-off bench run ``recycle`` is that frame's
first quad row and catches the change at entry 10, which is where the draw of ECO 1's sign-off placed mutant 3, but
not entry 0, whose change first shows in quad row 9.

Where entry 0's select changes
------------------------------

A read wraps when its offset w mod 64 lies above the split offset L - 1, where L is the number of words in the
row's last page. That happens only in a row of 32 pages whose word count P is not a multiple of 64 (1,990 to 2,043
words). The read then takes map entry w/64 + 1 (Row alignment in the plan). In every other row the split offset is
63 and no read wraps.

.. list-table:: Reads that can raise entry 0's select
   :header-rows: 1

   * - read
     - design
     - with the change
   * - unwrapped, words 0 to L - 1 (word page 0)
     - entry 0
     - entry 0
   * - wrapped, word page 31
     - entry 0, but no such word exists, since w of 1,984 + L or more is P or beyond
     - no entry
   * - wrapped, words 1,728 + L to 1,791 (word page 27)
     - entry 28
     - entries 0 and 28 together
   * - any read of a row of 31 pages or fewer, or of 2,048 words
     - never wrapped
     - unchanged

In the design entry 0's wrapped compare never matches. With the change, each wrapped read of word page 27 (58 words
a row at 5,968 pixels) raises both selects. The map's read port is an AND-OR, so it returns the OR of the pages of
entries 0 and 28, and that word goes into the window like any other read. Nothing masks it. The output therefore
changes exactly when entry 0's page has a bit that entry 28's page lacks.

The page order
--------------

Pages and maps in the plan gives the order. Rows 0 to 4 take pages 32r + j, so entries 0 and 28 are 32r and
32r + 28, and their OR is entry 28's page. Row 2k+3 takes page j from page j/2 of row 2k-2 (j even) and row 2k+4
takes page 16 + j/2 of the same row. Entries 0 and 28 are both even, so they come from entries 0 and 14, or 16 and
30, of one older row. Those are even again and come from entries 0 and 7, 8 and 15, 16 and 23, or 24 and 31 of one
row. One step further one entry is odd, so the two pages come from different rows, and they can lie in different
macros.

Row 21 is the first row where that happens. Its entries 0 and 28 are entries 0 and 14 of row 16, which are entries
16 and 23 of row 10. Entry 16 of row 10 is entry 24 of row 4 (page 152, macro 4), and entry 23 is entry 27 of row 5,
which is entry 13 of row 1 (page 45, macro 1). Their OR is 189, which falls in macro 5. There is no macro 5, so
those reads return zeros.

.. list-table:: Pages of map entries 0 and 28, at every width of 32 pages
   :header-rows: 1

   * - row
     - entry 0
     - entry 28
     - OR of the two
   * - 0 to 20
     - a subset of entry 28's bits
     -
     - entry 28's page
   * - 19
     - 88
     - 123
     - 123
   * - 20
     - 92
     - 127
     - 127
   * - 21
     - 152
     - 45
     - 189 (no macro)
   * - 22
     - 156
     - 47
     - 191 (no macro)
   * - 23
     - 28
     - 109
     - 125 (macro 3, another row's page)

Rows 0 to 20 come out unchanged, every row from 21 to 59 changes, and 5,311 of the 8,188 rows of the tallest frame
change. These figures come from a short script, not committed, that follows the plan's order through 8,188 rows. The
line store rate model's page allocation gave the same page for every row and entry.

What the input can change
-------------------------

The page order depends only on the row's position in its frame, since the fresh page count and the written row
restart at every frame. The wrap depends only on the frame's word count. Back-to-back frames, a width change
between frames, the source's pace and the sink's backpressure change neither. Timing only decides whether a word of
the newest row is read from the store or taken live from the staging buffer. Row 21 is read from the store at least
in quad row 10, where it is not the newest row, so any pacing shows the change once the frame has 22 rows. Heights
are multiples of 4, so a frame needs 24 lines. Every 32-page run so far had 16 lines (``tail5968``, ``tail6128``
and the width classes), and ``tall6144`` has 40 lines but no pad, which is why entry 0 passed them all.

The bench runs
--------------

Case ``recycle5968`` is one 5,968 x 24 frame on bank 0, sent from a bursting source with the sink always ready. With
a bursting source row 21 is already in the store when quad row 9 reads it as its newest row, so the first wrong quad
lies in quad row 9, and no run that ends sooner can catch entry 0: the tiles need 10 quad rows of 2,984 quads at 7.5
cycles a quad to get there, 31.8 s in the simulator. That is more than the sign-off bench's whole budget (sign-off
notes that runs over 40 s in all make gatesim and mutants slow, and the eleven runs already took 43 s), so the
frame runs in full among the project's long runs (``tb/long_runs``, ``make check-long-runs``, part of ``make
signoff``), and the sign-off bench run ``recycle`` (``tb/runs`` and the design's bench list) ends after quad row 0.
Every wrapped read of that row must select exactly one entry, so the short run catches the change at every entry
whose own wrapped reads then select none, entry 10 among them. The changed sources below are copies of ``rtl/`` and
``tb/`` edited with the probe's own substitution.

.. code-block:: text

   tests/run_bench.sh recycle                                              (design, quad row 0)
   [ 1/1] test=recycle               PASS   5.36 s
   tests/run_bench.sh --sources mut_e10 --work mut_e10/bench recycle       (entry 10 changed)
   ERROR 21922.948 ns [recycle]: case recycle5968 quad 876 (frame 0, x0 1752, y0 0): expected 06dc6eb6f06f7000286033501 got 00000000000000001fc0001fc, ...
   0 passed, 1 failed
   rms_tb +test=long +case=recycle5968 +pattern=burst                      (design)
   rate at W=5968, bursting source: 201627 cycles for the 26856 quads from quad row 1 to quad row 10, 7.508 a quad
   long: 35808 quads checked, 357 ring accesses, 285819 cycles
   BENCH PASS
   rms_tb +test=long +case=recycle5968 +pattern=burst                      (entry 0 changed)
   ERROR 223823.908 ns [long]: case recycle5968 quad 29456 (frame 0, x0 5200, y0 18): expected 0b6cb76b02b7f1924f13a962c got 0b6cb76b02b7f1924bd38764f, ...
   BENCH FAIL 20 errors in run long

Quad 29456 is x0 5,200 in quad row 9, whose window reaches word 1,734 = 1,728 + L (L = 6), as the page order
predicts. A first version of ``recycle`` ran to quad row 9 in the sign-off bench and caught entry 0 there too, in
31.8 s (below), which took the bench's runs to 74 s together.

Entry 10 was read from ``mutated.v`` in the mutants folder of the working tree's last sign-off of ``rms_top_eco1``.
Mutant 3 there compares ``read_word[10:6]`` under the wrap with the 4-bit constant 9 with bit 2 inverted, beside the
unwrapped compare with 10. The sign-off bench had no line of 32 pages, so any entry's change survived it. Whether
the draw of ``rms_top`` with the line store in ``rtl/`` places mutant 3 at the same entry is known only from the
release sign-off, whose mutants check reports it.

Probe and bench
---------------

``tests/probe_select_entry.sh`` now copies ``rtl/`` and ``tb/`` of the checkout, writes the class cases once before
the copies run, gives each copy its own allowed CPU, and takes ``--height``. It was run on CPUs 12 to 14:

.. code-block:: text

   tests/probe_select_entry.sh -j 3 --entries "0 1 99"                  (2 min 46 s)
   e0 survived 1 passed, 0 failed
   e1 caught 0 passed, 1 failed
   e99 survived 1 passed, 0 failed
   widths: 5968, 16 lines
   probe: a change survived, or a run failed
   tests/probe_select_entry.sh -j 2 --entries "0 99" --height 24 5968   (2 min 32 s)
   e0 caught 0 passed, 1 failed
   e99 survived 1 passed, 0 failed
   widths: 5968, 24 lines
   probe: every change caught, control passed

At 24 lines the slow-sink run's first wrong quad is also quad 29456 (x0 5,200, y0 18).

``signoff run signoff/rms_top.toml --only lock,design,bench --out build/h5_bench`` (CPUs 12 to 14, 93 s) passed
lock, design and bench with the first version, which ran to quad row 9, with 12 runs out of at most 12:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - recycle to quad row 9
     - recycle to quad row 0 (kept)
   * - bench runs
     - 11
     - 12
     - 12
   * - the run's own time
     -
     - 31.8 s (240,707 cycles)
     - 3 to 5 s
   * - entry 0's change
     - survives every run
     - caught in the bench
     - caught by the long run ``recycle5968``
   * - entry 10's change (mutant 3 of ECO 1's draw)
     - survives the sign-off bench
     - caught in quad row 0
     - caught in quad row 0

Not run
-------

Coverage, mutants and gatesim were not run here with the new run; the release sign-off runs them. The probe was not run over all 32 entries at 24 lines, only at entries 0
and 99, and the ``recycle`` run only on the design and on entries 0 and 10. The long runs other than
``recycle5968`` and the width classes were not run again.
