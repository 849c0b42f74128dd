Run 012: broadcast nets split at the north channels
===================================================

This run took the newer RTL (ring node and reset synchronizer) through ``make rms_top-groute`` to find the
cause of the overflow of run 010. Global routing left 1,580 tracks of overflow at the first route and 4,581
after repair, nearly all on the vertical layers in the lowest 20 um of the two north channels and just below
their mouths. Detailed routing was not run.

.. list-table::
   :header-rows: 1

   * - place
     - first route
     - after repair
   * - channel between tiles 4 and 5
     - 700
     - 2,137
   * - channel between tiles 6 and 7
     - 877
     - 2,369
   * - spine, west side
     - 2
     - 3
   * - elsewhere
     - 1
     - 72

Cause
-----

Synthesis gives each bit of a broadcast copy one inverter behind the copy register, and that inverter drives
the pins of both tiles of the pair. The two pins sit at the same height on both sides of the channel, so one
net a bit needs one vertical track in the channel. Placement spread the copy registers of tiles 4 and 5 over
170 um (x from 82 to 251 um), along the strip above the line store and into the spine, and left the copy of
tiles 6 and 7 south-west of its mouth. The nets from there to the tiles were long, and buffering gave each
tile a buffer and a net of its own. Both nets then climbed the channel side by side.

.. list-table:: Input pins of the north tiles on a net that reaches both tiles of the pair
   :header-rows: 1

   * - stage
     - tiles 4 and 5, shared
     - alone
     - tiles 6 and 7, shared
     - alone
   * - power grid (netlist as synthesized)
     - 436
     - 0
     - 435
     - 1
   * - scan chains (after the first repair)
     - 242
     - 194
     - 240
     - 196
   * - clock tree
     - 262
     - 174
     - 248
     - 188
   * - global route (after repair)
     - 96
     - 340
     - 38
     - 398

A channel of 9.99 um gives about 455 vertical tracks on M3, M5 and M7 after the router's 25% reserve (26 on
each 0.57 um gcell). With one net a bit its mouth carries the 215 broadcast nets, the 194 result nets of the
two tiles, 32 scan nets, 6 tile identifier ties and the clock and reset pins, about 450. With the nets split
as above it carries about 620.

::

  [INFO GRT-9038] Overflow of the first routes: 99051 tracks on 33633 gcell edges, 29228 edges short of tracks.
  Total          6171729        826984           13.40%             3 /  6 / 1580
  Total          6171702        923170           14.96%            10 / 10 / 4581

Setup slack at global route was 27.5 ps and hold slack 10.0 ps. Run 013 has the fix.
