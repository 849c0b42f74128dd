Run 013: broadcast copies at the channel mouths
===============================================

This run carries two fixes for the cause that run 012 found, and went from RTL to GDS and views. Global
routing left 10 tracks of overflow, detailed routing ended with no marker, and sign-off's timing groups
(``--only timing``) passed.

Fixes
-----

``flow/top/broadcast.tcl`` runs after the pins at the power grid stage. It finds the nets that drive one pin
of each of two tiles across a channel (216 a pair, for tiles 4 and 5 and for tiles 6 and 7), and puts each
net's driver and the copy register behind it into a region of 24 x 9.6 um right below the channel's mouth. It
sizes each driver up to INVx3 for the length of the channel and sets the net dont_touch, so that no repair
splits it. Repair may still resize the driver, and the routed drivers range from INVx1 to INVx13.

``flow/top/pins.tcl`` keeps each stream port register in a region over its own group of 8 pins. One region
over the whole span of the stream pins let the output registers gather at the collector, up to 127 um from
their pins.

Trials at global route
----------------------

Each trial ran the layout stages of this flow from the same netlist, with 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, first route
     - overflow, after repair
     - setup slack (ps)
   * - copies in regions, nets left to repair
     - 1,359
     - 4,590
     - 27.9
   * - copies in regions, nets kept whole
     - 2
     - 2
     - -127.8
   * - as above, port registers over groups of 16 pins
     - 9
     - 5
     - 9.0
   * - as above, groups of 8 pins (this run)
     - 10
     - 10
     - 51.9

The regions alone changed nothing, because repair still split the nets by tile. With the nets kept whole the
mouths cleared, but setup failed on the output stream, where repair strung 15 buffers from
``u_collector/m_axis_tdata[0]`` at x = 245 um to its pin at x = 119 um. The port regions cured that. The
8-thread run gave the same global route as the trial.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - overflow at the first route (tracks)
     - 1,580
     - 10
   * - overflow after repair (tracks)
     - 4,581
     - 10
   * - north tile input pins on a net shared by the pair, after repair
     - 134 of 872
     - 860 of 872 (the rest are tile identifier ties)
   * - copy registers of tiles 4 and 5, x span (um)
     - 82 to 251
     - 81 to 103
   * - setup and hold slack at global route (ps)
     - 27.5 and 10.0
     - 51.9 and 10.0
   * - setup and hold slack after routing, flow report (ps)
     - 
     - 57.4 and 7.2
   * - routing markers
     - 
     - 0
   * - sign-off SS setup and FF hold slack (ps)
     - 44.4 and 8.2 (run 010)
     - 65.1 and 6.1
   * - placed standard cells
     - 
     - 36,340 cells, 5,523.9 um2

::

  Total          6171857        883384           14.31%             3 /  2 / 10
  Total          6171980        924411           14.98%             3 /  2 / 10
  [INFO DRT-0199]   Number of violations = 0.
  figures: period_ns=0.941 setup_slack_ns=0.06512 hold_slack_ns=0.006106 timed_endpoints=33536

.. image:: 013-top-congestion.png

What is left
------------

Nine of the 10 tracks lie at the east end of the west stack's middle channel, where it meets the spine
(x from 239 to 245 um, y from 93 to 106 um), one track over on each of nine gcells that hold cells. The tenth
is at the clock pin of tile 3, where the gcell that straddles the tile's edge has 2 tracks. Run 014 tries soft
blockages at the channel ends. The figures of run 010 for comparison rest on the older RTL.
