Run 030: sign-off of ECO 1
==========================

``signoff run signoff/rms_top_eco1.toml`` judged ECO 1's layout of run 029 with the top's locked limits, the
frozen table against the released routed top and the ECO's goals. It took three tries.

The first try, on the build before commit 39ef4a6, failed equivalence and gate simulation:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 350 s
           fail registers: 120 of 10790 registers' next states differ from the synthesised netlist:
           u_unpacker.accumulator_count[0], u_unpacker.accumulator_count[1], u_unpacker.accumulator_pixel[0][0], ...
   FAIL  gatesim      18 of 22 items passed, 616 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 20 errors in run workload

Synthesis optimizes across module borders, so registers of the unpacker read the line store's ready, whose
threshold the ECO moves from 47 to 51 words, and the edit had compared only the line store's registers. Comparing
every register (39ef4a6) left two (``equiv`` in a partial run):

.. code-block:: text

   fail registers: 2 of 10790 registers' next states differ from the synthesised netlist:
   u_unpacker.ev_long_line, u_unpacker.u_skid.read_select[2]

Their cones gave the same words on the edit's 8,192 random patterns, since they differ only at a fill of 48 to 51
words. A cone outside the line store that reads one of its registers is now kept only where its logic is the same
(d173a4f), which rebuilt 1,080 registers' cones in the window, the unpacker, the configuration block and the top, and
equivalence passed. The frozen table then lists those units with their reason.

The second try, on that build, with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 171 s
   PASS  frozen       6 of 6 items passed, 200 s
   PASS  gatesim      22 of 22 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1529 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rms_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rms_top_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every check but ``levels`` passed. ``levels`` needs a run of the tile's own on the same GDS, which this machine's
build did not yet have. ``make signoff`` signs off the tile first. The third try followed a sign-off of the tile
(``signoff run signoff/rms_tile.toml``: SIGNOFF PASS, 28 passed) and had every check but one pass:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       23 of 24 items passed, 0 s
           fail power_mw: 96.513, recorded as 50.854 (within 1.02)
   SIGNOFF FAIL rms_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The second try had recorded 50.854 mW of power, and the third measured 96.513 mW on the same build and settings,
in line with release 1.0's 96.2 mW. ``runs/signoff.csv`` now holds the third try's figure, written from its report
by hand, and no whole run has yet been made against it, so ECO 1 has no SIGNOFF PASS yet.

The cause of the difference, read afterwards from the third try's power report: its notes say that each ``rms_tile``
counts with the 5.707 mW of the tile's own run. The second try had no tile run on this build (the reason ``levels``
failed), so its power left the eight tiles out: 96.513 - 50.854 = 45.659 mW, and 8 x 5.707 = 45.656 mW. The top's
power is only whole after the tile's own sign-off on the same build, which is the order that ``make signoff`` keeps.

.. list-table:: Release 1.0's top against ECO 1 in sign-off
   :header-rows: 1

   * - figure
     - release 1.0 (run 023)
     - ECO 1 (run 030)
   * - setup slack, func, SS
     - +70.8 ps
     - +77.0 ps (``u_unpacker/word_data[31]`` to a staging entry)
   * - hold slack, func, FF
     - +9.8 ps
     - +13.0 ps
   * - static drop, VDD / VSS
     - 1.35%
     - 1.23% / 1.02%
   * - cell area
     - 7,627.9 um2
     - 7,811.4 um2
   * - synthesized cells of the top
     - 23,121
     - 23,519
   * - power, workload at TT
     - 96.2 mW
     - 96.5 mW (50.9 mW in the second try, without the tiles' 45.7 mW)
   * - mutants, all / control
     - 90% / 100%
     - 90% / 100%
   * - coverage, lines / branches
     - 99.2% / 98.4%
     - 99.0% / 98.0%
   * - frozen figures
     -
     - 3,688 cells added, 2,330 removed, 1,376 resized, 506 moved, 12,662 nets rerouted

Of the mutants, survivor 3 lies in
ECO 1's new read decode (``read_word[10:6] == 5'(e - 1)``), which only lines of 32 pages reach, and the sign-off bench
holds none because one such run takes 25 to 50 s. Whether the width-class runs catch it was not tried.

The project's own checks on the same build (``make checks-eco1``) all passed: scan shift through 8 tile and 9 top
chains, four-state after reset, flat timing (func SS +20.0 ps, FF +10.3 ps, shift SS +31.4 ps, FF +12.4 ps),
floorplan and south pin order, utilization 53.6% (52% +- 3), SLVT 6.5%, weight latency 4 cycles, the 21 long runs
and the 26 width classes with no wait of the sink.
