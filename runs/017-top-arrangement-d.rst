Run 017: the outline within the locked area
===========================================

The routed top of run 016 measured 378.378 x 284.040 um, 107,474 um2, against the outline limit of 98,500 um2 and a
width over height of 1.27 to 1.40. Arrangements A, B and C keep a north row of four tiles and the spine that this
row forces, and leave about four times the area that the top's own cells need. ``scripts/arrangements.py`` now
places each arrangement from the LEF sizes by the rules of ``flow/top/floorplan.tcl`` and counts the logic region
as ``scripts/utilization.tcl`` does. Its tables are in ``doc/arrangements.rst``.

Arrangement D puts two stacks of two tiles at the west and east core edges and the memories between them, with a
spine on each side, so that no net crosses a tile stack. With the tile of run 016 (86.562 x 83.700 um) it comes out
at 1.423:1, over the limit, so the tile's core aspect went from 1.035 to 0.97 (83.862 x 86.400 um, 7,246 um2 against
the tile's limit of 7,450 um2). The top is then 357.696 x 267.030 um, 95,516 um2 at 1.340:1.

Trials
------

Each trial ran the top from the netlist of run 016 through global route with 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow, first route and after repair
     - setup slack at global route (ps)
   * - 1
     - D as first placed
     - 6 and 525
     - -15.2
   * - 3
     - copy regions beside the stacked pairs
     - 31 and 2,108
     - -81.5
   * - 4
     - and result capture regions beside each pair
     - 5 and 351
     - 40.9
   * - 5
     - and the west pins in a channel of the west stack
     - 5 and 216
     - 57.6
   * - 8
     - rows cut in the passage over the memories
     - 1 and 30
     - 43.9
   * - 11
     - the tile's result pins first on its edge (this run)
     - 4 and 30
     - 63.8

Trials 2, 6, 7, 9 and 10 (memories lowered with rows in the passage, a region for the output FIFO, rows kept in the
passage, deeper mouth blockages, narrow copy regions) overflowed by 59 to 84,819 tracks and were reverted. The 30
tracks of this run lie one or two a gcell edge at the top of the west stack's copy region, at the east sides of the
channels between facing line macros and at the north mouths. Detailed routing took them with no marker, and M7 carried
no wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 017
   * - die (um)
     - 378.378 x 284.040
     - 357.696 x 267.030
   * - die area (um2)
     - 107,474
     - 95,516
   * - top's logic region (um2), used with 5,677 um2 of cells
     - 21,557, 26.3%
     - 13,186, 43.1%
   * - overflow after repair (tracks)
     - 8
     - 30
   * - router markers
     - 0
     - 0

The top's logic region still misses the specification's 52%. With the tile's pin order changed, the tile's flow slack
went from +22.6 to +19.8 ps setup and from +9.4 to +8.6 ps hold.
