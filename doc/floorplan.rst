Floorplan
=========

The top ``rms_top`` is a block of 378.378 x 284.040 um (1.33:1), with a core of 376.218 x 281.880 um inside a margin
of 1.08 um. Four tiles stand in a row across the north edge. Below them, from west to east, lie the line store and
weight store, the west stack of two tiles, the spine and the east stack of two tiles. The stream pins run along the
south edge, and the ring, clock, reset and test pins sit on the west edge.

The scripts in ``flow/top`` build this floorplan from the netlist. They find the macros and tiles by their master
names and derive every position from the LEF sizes, so the outline follows the tile's abstract.
``floorplan.tcl`` sets the outline, places the blocks, gives the tiles their halos and puts soft blockages at the
channel ends. ``pdn.tcl`` adds the taps and the power grid. ``pins.tcl`` then places the pins clear of the grid and
keeps the stream port registers under them, so it must run after scan insertion, which replaces the flops.
``broadcast.tcl`` keeps the north tiles' broadcast copies under their channel mouths. ``power_sources.tcl`` writes
the sign-off feed points.

Unless a figure names another run, it was read from the routed top of run 014 (``build/rms_top/final.def``) with
the tile abstract of 86.562 x 83.700 um that the tile's own layout wrote. The comparison of arrangements and the
power grid trials also include figures from an earlier trial on a stand-in tile abstract of 90.45 x 83.16 um, and
they are marked as such.

Blocks
------

Each position is the lower left corner of the block in um, counted from the die's corner. A mirrored block (MY) has
its pins on the east edge.

.. list-table:: Blocks in run 014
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
     - 51.840, 11.904
     - MY
     - channel of pair 2
   * - line macro 3
     - 82.188, 11.904
     - R0
     - channel of pair 2
   * - line macro 4
     - 102.600, 11.904
     - MY
     - channel of pair 3
   * - weight store
     - 132.948, 11.904
     - R0
     - channel of pair 3
   * - ``u_tile0``, ``u_tile1``
     - 149.742, 11.904 and 149.742, 105.552
     - MY
     - spine
   * - ``u_tile2``, ``u_tile3``
     - 290.736, 11.904 and 290.736, 105.552
     - R0
     - spine
   * - ``u_tile4``, ``u_tile5``
     - 1.080, 199.200 and 97.632, 199.200
     - MY, R0
     - channel between them
   * - ``u_tile6``, ``u_tile7``
     - 194.184, 199.200 and 290.736, 199.200
     - MY, R0
     - channel between them

The macros stand upright in three facing pairs, and each pair turns its pins to a channel of 10.02 um between its
two macros. That channel holds the pair's hold buffers and line store control. Line macro 0 is flush with the west
core edge, so no short row is left beside a macro. All macros sit 10.8 um above the core's south edge, on M4
tracks, which leaves a south strip for the stream port registers. The weight store is 84 um tall, so the region
above it joins the strip above the line store.

Blocks that stand back to back are kept at least 0.072 um apart, rounded up to the site, since both abstracts
cover the whole block with M4 obstructions that count as wide metal. This came from the spacing markers of run 007.
The backs of neighbouring macro pairs are 0.082 um apart, and the west stack stands 0.074 um east of the weight
store. The line store and weight store take 148.662 um from the west core edge, and the spine between the stacks
is 54.432 um wide.

Tiles are placed on a pitch of 96.552 x 93.648 um, which leaves channels of 9.990 um between columns and 9.948 um
between rows. Each pair of tiles shares one copy of the broadcast register stage, in the order that ``rms_spine``
numbers them: tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7. The four stacked tiles face the spine directly. Tiles 6 and 7
face the channel that opens onto the spine's north end, and tiles 4 and 5 face the channel above the line store.

Every channel between two tiles is kept free of cells by the tiles' row halos, so it carries routing only. Other
tile edges keep a halo of 1.08 um, and the rows are cut 1.08 um clear of the macros.

The SRAMs are clocked through buffers of their own. The clock tree stage takes their clock pins off the clock while
it builds the tree, and its search passes only buffers, inverters and clock gates, since a search through every
driver took 404 data pins of the SRAMs for clock pins (run 006). Each SRAM then gets a clock buffer beside its pin,
fed from the net that drives the nearest leaf buffer that reaches the clock port through buffers alone, so that no
clock gate of the line store can stop it. Hung straight on leaf nets up to 66 um away, the SRAMs slowed their
leaves to a clock slew of 111 ps, and with their own buffers the worst slew at a register was 33 ps at TT (run 009).

Broadcast copies and port registers
-----------------------------------

The copies for the north tiles are held under their channel mouths (run 013). ``broadcast.tcl`` finds the 216 nets
of each north pair that drive one pin of each tile, places each net's driver and the copy register behind it in a
region of 24 x 9.6 um right below the mouth, and keeps the net whole, so that each bit climbs the channel as one
net. Before this, repair gave each tile a net of its own, and the channel had to carry both (run 012).

.. list-table:: Regions in run 014
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - copy of tiles 4 and 5
     - 80.64 to 104.64
     - 179.65 to 189.25
     - 216 drivers and their copy registers
   * - copy of tiles 6 and 7
     - 265.66 to 289.66
     - 179.65 to 189.25
     - 216 drivers and their copy registers
   * - stream port registers
     - 21 regions, each over its own 8 pins
     - 0 to 10.82
     - 150 registers

Each stream port register is held in the south strip over its own group of 8 pins (run 013). One region over the
whole span of the stream pins let the output registers gather at the collector, up to 127 um from their pins.

``floorplan.tcl`` puts a soft placement blockage in front of each open end of a channel between two tiles, 4 um
deep and as wide as the channel (run 014). The routed top holds 14 of them. Most fall inside the tiles' halos,
and the ones that count stand at both ends of the two stacks' middle channels. Repair buffers may still go into
them, and the placer keeps its other cells out, which frees the tracks where the channel's nets turn.

Arrangements
------------

Three arrangements were compared. Arrangement A puts the spine between the line store and the two stacks.
Arrangement B, which is used, puts the spine between the two stacks. Arrangement C puts all eight tiles in two rows
of four above the line store. The top's logic region is the core less the tiles, the macros with their 1.08 um
halos and the channels between tiles, each item less what the items before it cover. The outline and area rows
below are computed for the built tile by ``build/doc_fp/arrangements.py`` with the placement rules of
``floorplan.tcl``, and for B they equal the routed top. The utilization takes the 5,677.0 um2 of cells of run 014.

.. list-table:: Outline and area with the built tile
   :header-rows: 1

   * - figure
     - target
     - A
     - B
     - C
   * - outline (um)
     - about 4:3
     - 378.378 x 284.040 (1.33:1)
     - 378.378 x 284.040 (1.33:1)
     - 378.378 x 358.290 (1.06:1)
   * - tiles (um2)
     - 
     - 57,962
     - 57,962
     - 57,962
   * - macros with halos (um2)
     - 
     - 19,720
     - 19,636
     - 19,720
   * - channels between tiles (um2)
     - 
     - 7,625
     - 5,852
     - 8,461
   * - top's logic region (um2)
     - 
     - 20,741
     - 22,598
     - 47,839
   * - top's logic region used
     - 52%
     - 27.4%
     - 25.1%
     - 11.9%
   * - widest channel between tiles (um)
     - 10
     - 9.99
     - 9.99
     - 9.99

The routed figures come from the trial with the stand-in tile only, since A and C were never built with the real
tile. In that trial the west stack was crossed by 915 nets in A, 506 in B and none in C, and the global route
overflowed by 6,546 tracks in A and by 1 in B. C was not routed.

Arrangement B is used because it halves the nets that must pass the west stack. In arrangement A the nets of tiles
2, 3, 6 and 7 all cross the west stack, and the placer gathered their registers at the spine's north end, so the
channel under the north row overflowed. Arrangement C needs no crossing, but it misses the outline and doubles the
unused area.

No arrangement meets the top's 52% target, and the miss stays in the pending list. The project's check
(``scripts/utilization.tcl``), which also takes the tiles' outer halos out of the region, gives 26.3% of 21,557 um2
for run 014, and 52% would take about 11,200 um2 of the top's own cells, twice what it has. The cause is the
outline. Eight tiles and the 166.6 um line store fill a grid of four tile columns by three tile rows, and what is
left around the macros and between the stacks is far more than the top's logic needs.

The tile's width and height set the outline's ratio. With the stand-in tile of 90.45 x 83.16 um the outline was
1.39:1. The built tile of 86.562 x 83.700 um gives 378.378 x 284.040 um, which is 1.33:1 and meets the 4:3 target.

Channels and tracks
-------------------

Over a tile the top has only M7, which runs north to south. Nets that go east to west must pass in a channel or over
the macros, which block M1 to M4 only. The table counts the tracks of each passage in the routed DEF against the
nets that cross it. The tracks clear of straps leave out those that the grid's straps cover, and the router keeps
25% of each layer in reserve. A net crosses the west stack when it has pins on both sides of the stack's columns.

.. list-table:: Tracks and nets in run 014
   :header-rows: 1

   * - passage
     - width (um)
     - layers
     - tracks (clear of straps, after the reserve)
     - nets
   * - between tiles 4 and 5
     - 9.990
     - M3, M5, M7
     - 641 (602, 451)
     - 444 (224 shared by both tiles)
   * - between tiles 6 and 7
     - 9.990
     - M3, M5, M7
     - 641 (607, 455)
     - 444 (224 shared by both tiles)
   * - across the west stack (south strip, middle and north channels)
     - 10.824, 9.948, 9.948
     - M4, M6
     - 1,080 (1,055, 791)
     - 698
   * - other channels between tiles
     - 9.948 to 9.990
     - 
     - 
     - 0

A broadcast copy carries 216 nets, and each tile returns 97 (96 result bits and their valid). The nets of the north
pairs also include the tiles' scan, clock, reset and identifier nets. With one net a bit each north channel carries
its 444 nets within the 451 or 455 tracks after the reserve, and M2 is open there as well, since the channels hold
no cells. In run 012, when repair split the broadcast into one net per tile, each mouth needed about 620 tracks.
The west stack is crossed by the broadcast between the weight store and window assembler and the copies, the
results of tiles 4 and 5 and the output beat from the collector to its port registers, which fill 88% of its
tracks after the reserve, and M2 in the channels adds more.

.. list-table:: Global route overflow
   :header-rows: 1

   * - run
     - first route (tracks)
     - after repair (tracks)
     - change
   * - 012
     - 1,580
     - 4,581
     - 
   * - 013
     - 10
     - 10
     - broadcast copies under the mouths, port registers over their pins
   * - 014
     - 9
     - 8
     - soft blockages at the channel ends

The two north mouths carry their nets within the tracks in run 014. Six of the 8 tracks lie at the south bank of
the west stack's middle channel (x from 236.5 to 244.5 um), one is at the clock pin of tile 3 and one beside the
mouth between tiles 6 and 7. Each is one track on one gcell edge, and detailed routing took them with no marker.

Pins
----

The south edge carries the input stream bus and then the output stream bus, west to east and LSB first, in the
neighbours' pin order of ``flow/pin_order.txt``. Each bus is followed by its control bits (tuser, tlast, tvalid,
tready). The 168 pins run from 1.980 to 288.732 um, on M5 tracks 1.68 to 1.73 um apart that keep clear of the grid's
M5 straps, and end 2 um short of the east stack. The input bus ends at 117.036 um, under the line store, and the
output bus from 118.764 um lies under the line store, the weight store, the west stack and the spine.

The 42 ring, clock, reset, scan and test pins are on M4 at the west edge, from 0.73 to 198.11 um, beside the south
strip and between the line store's top and the north row. The pin placer orders them by the cells that they drive.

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

The drop below is from the trial with the stand-in tile, on the outline of 393.93 x 282.42 um, and is an estimate.
It was estimated with each tile at 24.1 mW (the tile's clock tree database at TT, with an input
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
each M9 strap of the rail that passes under a pad, at the pad's centre line. For the outline of run 014 this gives
60 points on VDD and 55 on VSS. ``flow/top/power_sources.tcl`` writes the list from the routed database. The
drop above came from these points on the trial's outline. Run 014 did not check the grid or the static drop.

Routing layers
--------------

The top routes signals up to M7 (the router starts at M2), and M8 and M9 carry power only. Over a tile the top
has only M7, so the tile pins are reached on M4 from the channels and the spine.
