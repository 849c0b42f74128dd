Run 014: soft blockages at the channel ends
===========================================

Nine of the 10 tracks that run 013 left lay at the east end of the west stack's middle channel, where the
channel's nets turn into the spine. The gcells there held cells of the collector and the configuration
registers, which left 11 to 23 of their 26 tracks to the route. ``flow/top/floorplan.tcl`` now puts a soft
placement blockage in front of each open end of every channel between two tiles, 4 um deep and as wide as
the channel. Most of them fall inside the tiles' halos, and the ones that count stand at both ends of the two
stacks' middle channels. ``flow/top/broadcast.tcl`` keeps its regions clear of them.

Trials
------

The same flow ran from the netlist of run 013 to global routing, with 4 threads.

.. list-table::
   :header-rows: 1

   * - blockage
     - overflow, first route
     - overflow, after repair
     - setup slack (ps)
   * - none (run 013)
     - 10
     - 10
     - 51.9
   * - 8 um deep, 3 um past the channel on both sides
     - 3
     - 60
     - 69.3
   * - 4 um deep, as wide as the channel (this run)
     - 9
     - 8
     - 91.0

The larger blockage cleared the first route, but the placer packed the cells it pushed out into a band along
its south edge, and the repair buffers there overflowed 55 tracks at x from 235 to 250 um and y from 90 to
100 um. The smaller one left the placement nearly as it was.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - overflow at the first route and after repair (tracks)
     - 10 and 10
     - 9 and 8
   * - setup and hold slack at global route (ps)
     - 51.9 and 10.0
     - 91.0 and 10.1
   * - setup and hold slack after routing, flow report (ps)
     - 57.4 and 7.2
     - 99.1 and 6.3
   * - routing markers
     - 0
     - 0
   * - sign-off SS setup and FF hold slack (ps)
     - 65.1 and 6.1
     - 107.0 and 7.1
   * - placed standard cells
     - 36,340 cells, 5,523.9 um2
     - 37,835 cells, 5,677.0 um2

::

  Total          6172010        923588           14.96%             3 /  3 /  9
  Total          6172022        960938           15.57%             2 /  1 /  8
  [INFO DRT-0199]   Number of violations = 0.

.. image:: 014-top-congestion.png

What is left
------------

Six tracks lie at the south bank of the west stack's middle channel, from x = 236.5 to 244.5 um and y = 94.6
to 99.2 um, one track over on each gcell. One is at the clock pin of tile 3, where the gcell that straddles the
tile's west edge has 2 tracks, and one is under tile 6 beside the mouth of the channel between tiles 6 and 7.
Each is one track over on one gcell edge, and detailed routing took them without a marker. The two north
mouths, which overflowed by 2,137 and 2,369 tracks in run 012, carry their nets within the tracks.

Only sign-off's timing groups ran on this layout (``--only timing``, all eight passed). DRC, LVS, antennas, the
grid and the static drop were not checked here. The project's floorplan check passed every item but the
utilization of the top's logic region (26.3% against 52%), which stays pending with the outline as its cause.
