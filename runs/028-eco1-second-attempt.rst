Run 028: ECO 1's second attempt at every width class
=====================================================

Run 027 left the sink 1 cycle of wait at 6,096 pixels with the first attempt, the row alignment alone. The rate model
(``model/line_store_rate.py --height 16 --source backpressure --rows``) gave the reason. With the rows aligned, page
30 of row 2k+4 still follows the window 64 slots behind while the window fetches the old last pages, so with a
staging buffer of 48 words 18 words of row 2k+4 are still at the source when the quad row ends. The window then
waits 82 to 87 cycles for row 2k+5 at the next quad row's start and the sequencer up to 10 cycles for a batch, which
leaves the output FIFO a margin of a few cycles at some widths. Release 1.0 has the same margin at 6,144 pixels.

The second attempt (commit 2a83724) keeps the row alignment and deepens the staging buffer to 64 words
(``STAGE_DEPTH`` in ``rms_pkg`` and a 7-bit fill count in ``rms_line_store``). In the rate model 2 words of row 2k+4
are then left at the source at every width of 32 pages, the window waits at most 61 cycles for row 2k+5 and the
sequencer never waits for a batch. The buffer adds 624 flops and 16 clock gates.

This run played the slow-sink long run (source at one beat every 8 cycles, sink ready 7 cycles in 71, 16 rows) at
all 26 width classes with ``make check-width-classes BENCH_SOURCES=build/rms_top_eco1`` on the ECO's sources of
commit 2a83724, the 21 long runs with ``tests/run_bench.sh --long --sources build/rms_top_eco1 long`` and the 11
short runs with ``tests/run_bench.sh --sources build/rms_top_eco1``. Every run passed and was bit-exact.

.. code-block:: text

   runs took 307 s, logs in build/widths/rms_top_eco1/logs, table in build/widths/rms_top_eco1/widths.tsv
   26 passed, 0 failed

At the 14 classes of 31 pages or less the rate lies between 10.139 and 10.146 cycles a quad with no wait, the same
cycles a quad as release 1.0 and the first attempt in run 027. At 32 pages:

.. list-table:: Slow sink at 32 pages, 16 rows, cycles a quad from quad row 1 to quad row 6 and the sink's wait in cycles
   :header-rows: 1

   * - W
     - L
     - release 1.0
     - wait
     - first attempt
     - wait
     - ECO 1
     - wait
   * - 5,968
     - 6
     - 10.231
     - 131
     - 10.141
     - 0
     - 10.141
     - 0
   * - 5,984
     - 11
     - 10.228
     - 125
     - 10.142
     - 0
     - 10.142
     - 0
   * - 6,000
     - 16
     - 10.200
     - 84
     - 10.143
     - 0
     - 10.143
     - 0
   * - 6,016
     - 22
     - 10.197
     - 78
     - 10.145
     - 0
     - 10.145
     - 0
   * - 6,032
     - 27
     - 10.174
     - 44
     - 10.146
     - 0
     - 10.146
     - 0
   * - 6,048
     - 32
     - 10.166
     - 35
     - 10.143
     - 0
     - 10.143
     - 0
   * - 6,064
     - 38
     - 10.144
     - 4
     - 10.140
     - 0
     - 10.140
     - 0
   * - 6,080
     - 43
     - 10.141
     - 1
     - 10.141
     - 0
     - 10.141
     - 0
   * - 6,096
     - 48
     - 10.142
     - 0
     - 10.142
     - 1
     - 10.142
     - 0
   * - 6,112
     - 54
     - 10.143
     - 0
     - 10.143
     - 0
     - 10.143
     - 0
   * - 6,128
     - 59
     - 10.145
     - 0
     - 10.145
     - 0
     - 10.145
     - 0
   * - 6,144
     - 64
     - 10.146
     - 0
     - 10.146
     - 0
     - 10.146
     - 0

.. list-table:: Long runs on ECO 1, cycles a quad, every run bit-exact
   :header-rows: 1

   * - case
     - paced source
     - bursting source
     - slow sink
   * - ``slot5120``
     - 8.000
     - 7.500
     - 10.150
   * - ``slot5632``
     - 8.000
     - 7.500
     - 10.136
   * - ``tail5968``
     - 8.000
     - 7.508
     - 10.141
   * - ``slot6144``
     - 8.000
     - 7.507
     - 10.146
   * - ``tall6144`` (40 rows)
     - 8.000
     -
     -

``slot6144`` with a stalling and bursting source, ``widechange`` (6,144, 5,120 and 256 pixels in turn), ``spare64``,
``wide``, ``slot4384``, ``slot5104``, ``tall1920`` and ``tail6128`` (10.145 under the slow sink) passed as well, and so
did the 11 short runs. The sustained rate at 6,144 pixels from a paced source stays 8.000 cycles a quad.

The layout of this attempt did not close. ECO 1's edit placed the 679 new flops and 16 clock gates at the mean of
their connections, and the legalizer moved them up to 73 um in the crowded line store. The first route left no
marker after a repair on estimated wires (setup -132 ps), but the setup repair rounds on extracted wires then changed
2,236 to 3,204 cells, and the router left 8,553 to 39,037 markers in the line store's area, so extraction refused the
layout (RCX-0577). The third attempt (run 029) keeps the row alignment with a buffer of 52 words.

Not run: widths between the classes below 32 pages, more than one frame content a width, and the bench on netlists.
