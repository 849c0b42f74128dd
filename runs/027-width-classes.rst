Run 027: slow-sink rate at every width class
============================================

The paged line store treats a width by its page layout. A row of W pixels takes P = ceil(W/3) words in
N = ceil(P/64) pages, and its last page holds L = P - 64(N - 1) words. Because ``WIDTH`` ignores bits [3:0], L takes
only the values 6, 11, 16, 22, 27, 32, 38, 43, 48, 54, 59 and 64, and it repeats every 192 pixels. From 5,105 pixels
(taken as 5,104) to 6,144, N runs from 27 to 32. Up to N = 31 each pair of new rows takes two spare pages, and at
N = 32 none.

This run played the slow-sink long run (source at one beat every 8 cycles, sink ready 7 cycles in every 71) at one
width of each class, on the released RTL and on ECO 1's RTL, with ``tests/run_widths.sh``. The classes are every N
with its first width in the range, a width with L = 32 where the range has one, and its last width, and every width
at N = 32. ``python3 model/gen_cases.py --classes --list`` prints them, and ``--classes --out DIR`` writes their
cases (16 rows, scene content, seed 100,000 + W, bank (W/16) mod 2) outside the repository.

.. list-table:: Sources
   :header-rows: 1

   * - column
     - RTL
   * - released
     - ``rtl/`` of release 1.0 (77a3e0e), unchanged at c661fa2, which ran
   * - ECO 1
     - the same with ``eco/line_store.patch`` of e661f90 applied by ``make rms_top_eco1-source``

The patch's first form (3a35c9a) gave the same figures at every class, input hold included, the same 21 long runs and
the same trace at 6,096 pixels.

Width classes
-------------

.. list-table:: Slow sink, 16 rows, cycles a quad from quad row 1 to quad row 6 and the sink's wait
   :header-rows: 1

   * - W
     - P
     - N
     - L
     - spares
     - released
     - wait
     - ECO 1
     - wait
   * - 5,104
     - 1,702
     - 27
     - 38
     - yes
     - 10.144
     - 0
     - 10.144
     - 0
   * - 5,184
     - 1,728
     - 27
     - 64
     - yes
     - 10.141
     - 0
     - 10.141
     - 0
   * - 5,200
     - 1,734
     - 28
     - 6
     - yes
     - 10.142
     - 0
     - 10.142
     - 0
   * - 5,280
     - 1,760
     - 28
     - 32
     - yes
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,376
     - 1,792
     - 28
     - 64
     - yes
     - 10.143
     - 0
     - 10.143
     - 0
   * - 5,392
     - 1,798
     - 29
     - 6
     - yes
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,472
     - 1,824
     - 29
     - 32
     - yes
     - 10.146
     - 0
     - 10.146
     - 0
   * - 5,568
     - 1,856
     - 29
     - 64
     - yes
     - 10.145
     - 0
     - 10.145
     - 0
   * - 5,584
     - 1,862
     - 30
     - 6
     - yes
     - 10.146
     - 0
     - 10.146
     - 0
   * - 5,664
     - 1,888
     - 30
     - 32
     - yes
     - 10.144
     - 0
     - 10.144
     - 0
   * - 5,760
     - 1,920
     - 30
     - 64
     - yes
     - 10.142
     - 0
     - 10.142
     - 0
   * - 5,776
     - 1,926
     - 31
     - 6
     - yes
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,856
     - 1,952
     - 31
     - 32
     - yes
     - 10.141
     - 0
     - 10.141
     - 0
   * - 5,952
     - 1,984
     - 31
     - 64
     - yes
     - 10.140
     - 0
     - 10.140
     - 0
   * - 5,968
     - 1,990
     - 32
     - 6
     - no
     - 10.231
     - 131
     - 10.141
     - 0
   * - 5,984
     - 1,995
     - 32
     - 11
     - no
     - 10.228
     - 125
     - 10.142
     - 0
   * - 6,000
     - 2,000
     - 32
     - 16
     - no
     - 10.200
     - 84
     - 10.143
     - 0
   * - 6,016
     - 2,006
     - 32
     - 22
     - no
     - 10.197
     - 78
     - 10.145
     - 0
   * - 6,032
     - 2,011
     - 32
     - 27
     - no
     - 10.174
     - 44
     - 10.146
     - 0
   * - 6,048
     - 2,016
     - 32
     - 32
     - no
     - 10.166
     - 35
     - 10.143
     - 0
   * - 6,064
     - 2,022
     - 32
     - 38
     - no
     - 10.144
     - 4
     - 10.140
     - 0
   * - 6,080
     - 2,027
     - 32
     - 43
     - no
     - 10.141
     - 1
     - 10.141
     - 0
   * - 6,096
     - 2,032
     - 32
     - 48
     - no
     - 10.142
     - 0
     - 10.142
     - 1
   * - 6,112
     - 2,038
     - 32
     - 54
     - no
     - 10.143
     - 0
     - 10.143
     - 0
   * - 6,128
     - 2,043
     - 32
     - 59
     - no
     - 10.145
     - 0
     - 10.145
     - 0
   * - 6,144
     - 2,048
     - 32
     - 64
     - no
     - 10.146
     - 0
     - 10.146
     - 0

Every run of both columns was bit-exact. Up to N = 31 the ECO leaves the row where it was (no padding), and both
columns agree to the cycle, input hold included. On the released RTL every width from 5,968 to 6,080 lets the sink
wait, from 131 cycles at L = 6 down to 1 at L = 43, so the miss of ``tail5968`` covers 8 of the 12 classes at N = 32.
Each run took 35 to 55 s, and each column took about 5.5 minutes with four runs side by side. The script exits 1 on
the released RTL (18 passed, 8 failed), as it does when the bench cannot be built. ``make check-width-classes`` runs it
on the checkout's sources, or on another tree with ``BENCH_SOURCES``, which ``check-long-runs`` takes as well.

ECO 1 removes every wait but one: at 6,096 pixels (L = 48) the sink waited 1 cycle, so ``make check-width-classes
BENCH_SOURCES=build/rms_top_eco1`` fails. A copy of the testbench with a monitor on the line store (not committed)
placed the wait at cycle 201,149, with quad 15,210 due (quad row 4, x0 6,036). The window had started quad row 5 and
waited for word 8 of row 13, its newest row, taken live at the source's pace:

.. code-block:: text

   cycle   quads out  staged  written row  word  window word  s_axis_tready
   200704  15163      48      12           1948  2012         0
   201024  15198      48      12           1968     0         0
   201088  15205       5      12           2025     0         1
   201149  15210       2      13              7     8         -   sink ready, no quad
   201152  15211       1      13              8     8         1

At N = 32 the last page of row 12 takes the page of row 7 that the window fetches last, with ECO 1's offset as
without it. The tail of row 12 therefore stays in the full staging buffer, with the input held back, until the window
has left quad row 4. When row 13's first word was written, 35 quads of quad row 4 had still to leave, against 39 of
quad rows 3 and 5 when rows 11 and 15 began, and this time the output FIFO ran dry for one cycle. The same monitor on the released RTL at 6,080 pixels found its single cycle
of wait in the same place: cycle 169,768, quad 12,130 due (quad row 3, x0 6,020), the window at the start of quad row
4 waiting for word 7 of row 11 with 1 word staged, after row 10's tail had drained from a staging buffer of 47 words.
At N = 32 the margin is therefore a few cycles a quad row at some widths, not zero, with ECO 1 as with the released
RTL.

Paced and bursting sources on ECO 1
-----------------------------------

.. list-table:: Cycles a quad, sink always ready, every run bit-exact
   :header-rows: 1

   * - case
     - W x H
     - source at one beat every 8 cycles
     - bursting source
   * - ``slot5120``
     - 5,120 x 8
     - 8.000
     - 7.500
   * - ``slot5632``
     - 5,632 x 8
     - 8.000
     - 7.500
   * - ``tail5968``
     - 5,968 x 16
     - 8.000
     - 7.508
   * - ``slot6144``
     - 6,144 x 8
     - 8.000
     - 7.507

The paced source was never held back. On the released RTL ``tail5968`` gives 8.000 and 7.517. These two runs of
``tail5968`` are now in ``tb/long_runs``. All 21 runs of ``tests/run_bench.sh --long long`` passed on ECO 1's tree
in 591 s, among them ``tall6144`` at 8.000 and the slow-sink runs at 10.150 (5,120), 10.136 (5,632), 10.146
(6,144), 10.141 (``tail5968``) and 10.145 (``tail6128``).

Bench time
----------

One slow-sink run of 8 rows at 5,968 pixels takes 24 to 33 s. Its case (``class5968x8``, from
``python3 model/gen_cases.py --classes --out build/widths/cases --height 8 --widths 5968``) would need to be committed
for the sign-off bench, about 0.5 MB. Its figure covers quad row 1 only.
There it gives 10.137 with no wait on ECO 1, and 10.232 with 27 cycles of wait on the released RTL, so the miss
shows in it. The 11 runs of the sign-off bench took 56 to 64 s together on ECO 1's tree (three times) and 60 s on
the released tree (once), one run at a time on one pinned core while the machine's other cores were busy. The
slowest is ``rate`` at 14 to 16 s. These times vary by some 15% with the load, but they are over the 40 s that the
bench should keep to before any run is added, and an 8-row slow-sink run would add some 25 s.

Not run
-------

Widths between the classes were not run below N = 32 (at N = 32 every width was), and each width was run with one
frame content. The rate model (``model/line_store_rate.py``) was not run at these widths. The traces came from an
uncommitted copy of the testbench with a monitor on the line store. No RTL was changed.
