Floorplan
=========

The top ``rms_top`` is a block of 393.93 x 282.42 um, with a core of 391.77 x 280.26 um inside a margin of
1.08 um. Four tiles stand in a row across the north edge. Below them, from west to east, lie the line store and
weight store, the west stack of two tiles, the spine and the east stack of two tiles. The stream pins run along the
south edge, and the ring, clock, reset and test pins sit on the west edge.

The scripts in ``flow/top`` build this floorplan from the netlist. They find the macros and tiles by their master
names and derive every position from the LEF sizes, so the outline follows the tile's abstract.
``floorplan.tcl`` sets the outline, places the blocks and gives the tiles their halos. ``pdn.tcl`` adds the taps and
the power grid. ``pins.tcl`` then places the pins clear of the grid and keeps the stream port registers under them,
so it must run after scan insertion, which replaces the flops. ``power_sources.tcl`` writes the sign-off feed points.

The figures on this page are estimates from a trial run before the top's first full synthesis. The tile abstract
was 90.45 x 83.16 um with its pins on the west edge, as the tile settings size and place them (54% of the tile's
first synthesis, with scan flops). The top's netlist came from a trial synthesis of ``rms_top`` without scan
(16,643 cells, 3,010 um2 placed). You should repeat the figures once the tile's own LEF and the top's scan netlist
go through the scripts.

Blocks
------

Each position is the lower left corner of the block in um, counted from the die's corner. A mirrored block (MY) has
its pins on the east edge.

.. list-table::
   :header-rows: 1

   * - block
     - position
     - orientation
     - pins face
   * - line macro 0
     - 1.080, 11.904
     - MY
     - channel of pair 1
   * - line macro 1
     - 31.428, 11.904
     - R0
     - channel of pair 1
   * - line macro 2
     - 51.786, 11.904
     - MY
     - channel of pair 2
   * - line macro 3
     - 82.134, 11.904
     - R0
     - channel of pair 2
   * - line macro 4
     - 102.492, 11.904
     - MY
     - channel of pair 3
   * - weight store
     - 132.840, 11.904
     - R0
     - channel of pair 3
   * - ``u_tile0``, ``u_tile1``
     - 149.580, 11.904 and 149.580, 105.024
     - MY
     - spine
   * - ``u_tile2``, ``u_tile3``
     - 302.400, 11.904 and 302.400, 105.024
     - R0
     - spine
   * - ``u_tile4``, ``u_tile5``
     - 1.080, 198.144 and 101.520, 198.144
     - MY, R0
     - channel between them
   * - ``u_tile6``, ``u_tile7``
     - 201.960, 198.144 and 302.400, 198.144
     - MY, R0
     - channel between them

The macros stand upright in three facing pairs, and each pair turns its pins to a channel of about 10 um between
its two macros. That channel holds the pair's hold buffers and line store control. The backs of neighbouring pairs
abut, and line macro 0 is flush with the west core edge, so no short row is left beside a macro. All macros sit
10.8 um above the core's south edge, on M4 tracks, which leaves a south strip for the stream port registers. The
weight store is 84 um tall, so the region above it joins the strip above the line store. In the trial run the
placer put the configuration path, the sequencer and the input unpacker on the line store side, and the window
assembler, the broadcast copies and the output collector in the spine.

Tiles are placed on a pitch of 100.44 x 93.12 um, which leaves channels of 9.99 um between columns and 9.96 um
between rows. Each pair of tiles shares one copy of the broadcast register stage, in the order that ``rms_spine``
numbers them: tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7. The four stacked tiles face the spine directly. Tiles 6 and 7
face the channel that opens onto the spine's north end, and tiles 4 and 5 face the channel above the line store.
The copy for tiles 4 and 5 is placed above the line store, near its tiles.

Every channel between two tiles is kept free of cells by the tiles' row halos, so it carries routing only. Other
block edges keep a halo of 1.08 um.

Arrangements
------------

Three arrangements were compared with the same tile and macros. Arrangement A puts the spine between the line store
and the two stacks. Arrangement B, which is used, puts the spine between the two stacks. Arrangement C puts all
eight tiles in two rows of four above the line store. The top's logic region is the core less the tiles, the
macros with their 1.08 um halos and the channels between tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - A
     - B
     - C
   * - outline (um)
     - about 4:3
     - 393.93 x 282.42 (1.39:1)
     - 393.93 x 282.42 (1.39:1)
     - 393.93 x 357.00 (1.10:1)
   * - tiles (um2)
     - 
     - 60,175
     - 60,175
     - 60,175
   * - macros with halos (um2)
     - 
     - 19,699
     - 19,612
     - 19,612
   * - channels between tiles (um2)
     - 
     - 8,056
     - 6,094
     - about 8,900
   * - top's logic region (um2)
     - 
     - 21,868
     - 23,917
     - about 50,300
   * - top's logic region used
     - 52%
     - 13.8%
     - 12.6%
     - 6.0%
   * - widest channel between tiles (um)
     - 10
     - 9.99
     - 9.99
     - 9.99
   * - nets that cross the west stack
     - 
     - 915
     - 506
     - 0
   * - global route overflow (tracks)
     - 0
     - 6,546
     - 1
     - not run

Arrangement B is used because it halves the nets that must pass the west stack, and its global route fits. In
arrangement A the nets of tiles 2, 3, 6 and 7 all cross the west stack, and the placer gathers their registers at the
spine's north end, so the channel under the north row overflows. Arrangement C needs no crossing, but it misses the
outline and doubles the unused area.

No arrangement meets the top's 52% target, and the miss stays in the pending list. With arrangement B the top's
logic fills 12.6% of its region, and 52% would take 12,437 um2 of the top's own cells, four times what it has. The
cause is the outline. Eight tiles and the 166.6 um line store fill a grid of four tile columns by three tile rows, and
what is left around the macros and between the stacks is far more than the top's logic needs.

The tile's width and height set the outline's ratio. With the tile at 90.45 x 83.16 um the outline is 1.39:1. A
tile about 3 um wider than tall, such as 88.2 x 85.3 um at the same area, gives 4:3.

Channels and tracks
-------------------

Over a tile the top has only M7, which runs north to south. Nets that go east to west must pass in a channel or over
the macros, which block M1 to M4 only. The table counts the tracks of each channel against the nets that cross it.
A broadcast copy carries 215 nets (128 weight bits, 72 slice bits, the stall and 14 other control bits), and a tile
returns 97 (96 result bits and their valid). The router keeps 25% of each layer in reserve, and the measured column is
the global route of the trial run.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - layers across
     - tracks
     - nets by count
     - nets measured
   * - between tiles 4 and 5
     - 9.99
     - M3, M5, M7
     - 605 (454 after the reserve)
     - 409
     - 389 at its mouth
   * - between tiles 6 and 7
     - 9.99
     - M3, M5, M7
     - 605 (454 after the reserve)
     - 409
     - 391 at its mouth
   * - across the west stack (south strip, middle and north channels)
     - 10.80, 9.96, 9.96
     - M4, M6
     - 1,094 (821 after the reserve)
     - 506
     - 564
   * - other channels between tiles
     - 9.96 to 9.99
     - 
     - 
     - 0
     - 

The west stack is crossed by the broadcast between the weight store and window assembler on one side and the copies
on the other (215), the results of tiles 4 and 5 (194) and the output beat from the collector to its port registers
(97). The measured counts also include the clock, reset and scan chain nets of the tiles. The M4 and M6 tracks across
the west stack carry these nets at 62% after the reserve, and the channels between tiles also offer M2, since they
hold no cells. The mouths of the two north channels are the tightest places of the top, at 86% of their tracks after
the reserve, and detailed routing must confirm them. The global route of the trial run ended with one track of
overflow.

Pins
----

The south edge carries the input stream bus and then the output stream bus, west to east and LSB first, in the
neighbours' pin order of ``flow/pin_order.txt``. Each bus is followed by its control bits (tuser, tlast, tvalid,
tready). The 168 pins run from 1.98 to 300.40 um, on M5 tracks about 1.79 um apart that keep clear of the grid's
M5 straps. The input bus ends at 121.74 um, under the line store, and the output bus lies under the weight store, the
west stack and the spine. The register of every stream port is kept in the south strip under the pins by a region,
so each one sits next to its pin.

The ring, clock, reset, scan and test pins are on M4 at the west edge, beside the south strip and between the line
store's top and the north row. The pin placer orders them by the cells that they drive.

Power grid
----------

The top's grid is a mesh on M8 and M9 that the bumps feed, with M7 straps that carry the supply down to the tiles'
M6 pins and to the cell grid. The macros' M4 supply bars meet the M5 straps that pass over them. M8 and M9 carry
power only.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     - row
   * - M5
     - cell straps, and the macros' M4 bars below them
     - 0.12
     - 5.4
   * - M6
     - cell straps
     - 0.288
     - 5.4
   * - M7
     - straps to the tiles' M6 pins and the cell grid
     - 0.544
     - 5.4
   * - M8
     - mesh
     - 2.0
     - 10.8
   * - M9
     - mesh and the top's supply pins
     - 2.0
     - 10.8

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those between M8 and M9 one of 0.114 um, which the
deck's via spacing needs. M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 kohm per um, the extraction rules'
values, because the platform gives them none and the drop analysis stops without it.

The static drop was estimated with each tile at 24.1 mW (the tile's clock tree database at TT, with an input
activity of 0.1), each line macro at 3 mW, the weight store at 2 mW and the top's cells at their default activity,
215 mW in all. The limit at the top is 2% of the supply, and the tile keeps 1% of its own.

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 and M9 width (um)
     - VDD drop
     - VSS drop
   * - 21.6
     - 1.6
     - 3.65%
     - 2.75%
   * - 10.8
     - 1.6
     - 2.64%
     - 2.38%
   * - 5.4
     - 1.6
     - 2.21%
     - 2.20%
   * - 5.4
     - 2.0
     - 1.82%
     - 1.78%

The feed points assume the SoC's flip-chip bumps over the block. Each rail has a bump every 50 um in both directions,
VDD from 25 um and VSS from 50 um in each direction, and each bump has a 16 um pad. Sign-off's ``power.sources`` lists
each M9 strap of the rail that passes under a pad, at the pad's centre line, which gives 55 points on each rail for
this outline. ``flow/top/power_sources.tcl`` writes the list from the routed database. The drop above came from
these points.

Routing layers
--------------

The top routes signals up to M7 (the router starts at M2), and M8 and M9 carry power only. Over a tile the top
has only M7, so the tile pins are reached on M4 from the channels and the spine.
