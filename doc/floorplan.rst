Floorplan
=========

The top ``rms_top`` is a block of 357.696 x 267.030 um (1.340:1, 95,516 um2) from release 2.0 on, with a core
inside a margin of 1.08 um. Release 1.x is 357.696 x 273.510 um (1.308:1, 97,833 um2), because its stacks, north row
and memories stand 6.48 um higher on a south strip.

Two stacks of two tiles stand at the west and east core edges, and four tiles stand across the north edge
on top of them. Between the stacks lie the line store and the weight store, with a spine on each side of them. The
stream pins run along the south edge between the stacks, and the ring, clock, reset and test pins sit on the west
edge in a channel within the west stack.

The scripts in ``flow/top`` build this floorplan from the netlist. They find the memories and tiles by their
master names and derive every position from the LEF sizes, so the outline follows the tile's abstract.
``floorplan.tcl`` sets the outline, places the blocks, gives the tiles their halos, cuts the rows over the memories
and puts soft blockages at the channel ends. ``pdn.tcl`` adds the taps and the power grid. ``pins.tcl`` then places
the south pins at the positions of ``flow/pin_order.txt`` and the west pins in the order of
``flow/pin_order_west.txt``, and keeps the stream port registers over their pins, so it must run after scan insertion,
which replaces the flops. ``broadcast.tcl`` keeps each pair's broadcast copy and result capture beside the pair.
``power_sources.tcl`` writes the sign-off feed points.

Unless a figure names another run, it was read from run 017, which took this floorplan through global route
(``make rms_top-groute``) with the tile abstract of 83.862 x 86.400 um. Run 020 then raised the stacks, the north
row and the memories by a south strip of 6.48 um for release 1.x. Release 2.0 drops the strip again (see the plan,
Derivative outline), and the block positions below are those of release 2.0 (run 051). In release 1.x every y
position is 6.48 um higher.

Blocks
------

Each position is the lower left corner of the block in um, counted from the die's corner. A mirrored block (MY) has
its pins on the east edge.

.. list-table:: Blocks in release 2.0 (run 051)
   :header-rows: 1

   * - block
     - position
     - orientation
     - pins face
   * - ``u_tile0``, ``u_tile1``
     - 1.080, 1.104 and 1.080, 92.928
     - MY
     - west spine and line macro 0
   * - ``u_tile2``, ``u_tile3``
     - 272.754, 1.104 and 272.754, 92.928
     - R0
     - east spine and the weight store
   * - ``u_tile4``, ``u_tile5``
     - 1.080, 179.424 and 94.932, 179.424
     - MY, R0
     - channel between them, open to the west spine
   * - ``u_tile6``, ``u_tile7``
     - 178.902, 179.424 and 272.754, 179.424
     - MY, R0
     - channel between them, open to the east spine
   * - line macro 0
     - 109.512, 7.584
     - R0
     - west spine and the west stack
   * - line macros 1 and 2
     - 129.924, 7.584 and 160.272, 7.584
     - MY, R0
     - channel between them
   * - line macros 3 and 4
     - 180.684, 7.584 and 211.032, 7.584
     - MY, R0
     - channel between them
   * - weight store
     - 231.444, 50.928
     - MY
     - east spine and the east stack

The two facing pairs of the north row stand back to back, 0.108 um apart, and their channels of 9.990 um lie right
over the west and east spines. The stacks stand under the outer tiles of the north row, 0.096 um below it. The
tiles of each stack are 5.424 um apart, and the west pins use that channel. The tile lists its pins from south to
north as results, window, weights, control, reset and scan inputs, clock and scan outputs, so that the north end of a
stacked tile, which borders the mouth of a north pair's channel, carries few nets.

The line macros and the weight store stand side by side between the stacks, centred, so that the two spines are
24.570 and 24.590 um wide. Line macro 0 turns its pins to the west stack and the weight store to the east stack, and
line macros 1 and 2 and line macros 3 and 4 each turn their pins to a channel of 10.018 um between them. The backs of
neighbouring memories are 0.082 um apart. No tile stands between a spine and the memories, so the nets from one
spine to the other pass over the memories, which block M1 to M4 only. The weight store stands across the channel
of the east stack, so that it faces both tiles there.

The line macros stand 6.504 um above the core's south edge, which leaves 24 rows for the stream port registers
(12.984 um in release 1.x), and 5.240 um below the north row. The rows in that passage are cut over the memories, so it carries routing only and
gives the nets between the spines M2 and M4 as well as M6. In a trial of run 017 that kept the rows there, the
passage drew buffers and registers, and the global route overflowed by 1,152 tracks.

Blocks that stand back to back are kept at least 0.072 um apart, rounded up to the site, since both abstracts cover
the whole block with M4 obstructions that count as wide metal. This came from the spacing markers of run 007.

Every channel between two tiles is kept free of cells by the tiles' row halos, so it carries routing only. Other tile
edges keep a halo of 1.08 um, and the rows are cut 1.08 um clear of the memories. The database keeps a tile's halo in
the tile's own frame and sorts each axis, so a halo set wider on one side than the other lands on the wrong side of a
mirrored tile. ``floorplan.tcl`` therefore gives both sides of an axis the wider halo. The other side then falls on
a tile or outside the core.

The SRAMs are clocked through buffers of their own. The clock tree stage takes their clock pins off the clock while
it builds the tree, and its search passes only buffers, inverters and clock gates, since a search through every
driver took 404 data pins of the SRAMs for clock pins (run 006). Each SRAM then gets a clock buffer beside its pin,
fed from the net that drives the nearest leaf buffer that reaches the clock port through buffers alone, so that no
clock gate of the line store can stop it. Hung straight on leaf nets up to 66 um away, the SRAMs slowed their
leaves to a clock slew of 111 ps, and with their own buffers the worst slew at a register was 33 ps at TT (run 009).

Broadcast copies, result capture and port registers
---------------------------------------------------

Each pair of tiles shares one copy of the broadcast register stage, in the order that ``rms_spine`` numbers them:
tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7. ``broadcast.tcl`` finds each copy by its nets, which drive one pin of
each tile of a pair. A north pair's copy stays under the mouth of its channel, and its drivers and copy registers
keep each bit's net whole, so that each bit climbs the channel as one net (run 013). A stacked pair's copy stays in
its spine, level with the middle of the pins that it drives. In a trial of run 017 without this region, the
placer put the weight copy of tiles 0 and 1 next to the weight store, across the memories from its tiles.

The output collector captures each pair's results in a register of its own. ``broadcast.tcl`` finds these by
following the tiles' ``quad_*`` outputs through up to two gates, and keeps them next to the pair, beside the pins of
a stack or right under the copy of a north pair. In a trial of run 017 without these regions, the placer put all
four capture registers at the north ends of the memories.

.. list-table:: Regions in run 017
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - copy of tiles 0 and 1
     - 86.02 to 108.43
     - 91.58 to 107.58
     - 216 copy registers
   * - copy of tiles 2 and 3
     - 249.24 to 271.67
     - 91.58 to 107.58
     - 216 copy registers
   * - copy of tiles 4 and 5
     - 86.02 to 108.43
     - 165.82 to 175.42
     - 216 drivers and their copy registers
   * - copy of tiles 6 and 7
     - 247.67 to 271.67
     - 165.82 to 175.42
     - 216 drivers and their copy registers
   * - capture of tiles 0 and 1, 2 and 3
     - as their copies
     - 56.32 to 65.92
     - 197 and 196 cells
   * - capture of tiles 4 and 5, 6 and 7
     - as their copies
     - 156.22 to 165.82
     - 196 and 197 cells
   * - stream port registers
     - 21 regions, each over its own 8 pins
     - 0 to 6.50 (0 to 5.94 in release 2.0)
     - 150 registers

Each stream port register is held in the south strip over its own group of 8 pins (run 013). One region over the
whole span of the stream pins let the output registers gather at the collector, up to 127 um from their pins. The
table gives the arrangement of run 017. In releases 1.0 and 1.1 the regions reach 12.98 um, a halo under the
memories; from release 1.2 they end at 10.80 um, two rows lower (5.94 um in release 2.0), and the two rows above them take the spare islands
of the squares under the memories and the repairs' buffers (doc/plan.rst, Spare cells; run 038).

``floorplan.tcl`` puts a soft placement blockage in front of each open end of a channel between two tiles, 4 um
deep and as wide as the channel (run 014). Run 017 holds 10 of them. The ones that count stand under the two north
mouths and at the spine ends of the channels within the stacks. Repair buffers may still go into them, and the
placer keeps its other cells out, which frees the tracks where the channel's nets turn.

Arrangements
------------

Five arrangements were computed with ``scripts/arrangements.py``, which places them by the rules of
``floorplan.tcl`` from the LEF sizes and counts the logic region as the project's utilization check
(``scripts/utilization.tcl``) does. For the floorplan of run 016 it gives 21,557 um2, the check's own figure.
The region is the core less the tiles and their halos, the memories grown by 1.08 um and the channels between
tiles. You run the script again with the top's cell area (``--cell-area``) and the expected gain (``--added``)
to see how the region target moves.

A, B and C are the arrangements up to run 016, on a grid of four tile columns by three tile rows. In B, which was
used up to run 016, the spine lies between the two stacks and the line store stands at the south-west. A puts the
spine between the line store and the two stacks, and C puts all eight tiles in two rows above the line store. D is
the arrangement of run 017. E is D with the weight store turned to the west stack and line macro 4 to the east one.

.. include:: arrangements.rst

The grid of A and B leaves four tile places to the memories, which take about 19,600 um2 with their halos, and
channels of 10 um run between all its columns and rows. B's outline stays between 107,306 and 107,585 um2 over the
tile aspects computed. D puts both spines beside the memories, so that no net crosses a stack and the channels that
carried those crossings go, and it turns the north pairs back to back, which drops the channel between them. It
meets both outline limits.

Three levers were computed for each arrangement.

- Tile aspect. The tile's outline is free within 54% utilization and 7,450 um2. In D, the outline's ratio follows
  the tile's: the tile of run 016 (1.035 core aspect) gives 1.423:1, and a tile 3% taller than wide (0.97) gives
  1.340:1. A taller tile still brings the ratio under 1.27 (1.249:1 at 0.90), and a wider one leaves the line store
  no room under the north row. In B no aspect meets the die area, since the grid's area barely changes with the
  tile's shape.
- Grouping of the memories and their pin channels. E gives the same region as D to within 1 um2, because the
  region is the core less fixed blocks and channels, and the grouping only moves it between the spines and the
  pair channels. The grouping still decides the data flow. D puts the weight store next to the east stack and line
  macro 0 next to the west one, so each spine meets memories on one side and tiles on the other.
- Logic in the memory channels and the strip. The spines are as wide as the outline leaves them, since the north
  row fixes the core's width. Moving logic into the pair channels and the south strip therefore narrows no spine,
  and the region stays at 13,186 um2 in D.

D meets the outline. With the 5,677 um2 of cells of run 016 it would use 43.1% of its region against 52%, and 52%
would need 10,917 um2 of region, about 2,270 um2 less. Eight tiles and the 166.6 um
tall memories fill three tile rows, and the north row of four tiles fixes the core's width, so the room beside the
memories is set by the tiles and not by the top's logic. The paged line store is expected to add 700 to 1,200 um2 of
cells, which would bring D's region to 48.4% to 52.2%. These figures take the cells of run 016. At the global route of
run 017 the top's cells took 5,049.1 um2, 38.3% of the region, before detailed routing and its repairs.

The paged line store added more than that estimate. In run 020 the routed top's cells took 7,569.8 um2, which is
57.4% of D's region of 13,186 um2 and over the target's upper bound of 55%. A south strip of 6.48 um under the stacks
and the memories (``D with a south strip`` in the table) adds 1,387 um2 of region, mostly under the memories where
the stream port registers and the line store's staging logic stand, and ``scripts/utilization.tcl`` gives 52.3% on
the routed top of run 020. The die grows to 97,833 um2 at 1.308:1, within the outline limits.

Release 2.0 drops the strip, because release 1.4's cells (6,231.6 um2) would use 42.8% of the region with it. D
without the strip is the smallest outline that keeps the stream pins where release 1.4 has them, and its region of
13,186 um2 still leaves those cells at 47.3%, below the band. The plan (Derivative outline) gives the attempts to
shrink it further and why they failed.

Channels and tracks
-------------------

Over a tile the top has only M7, which runs north to south. Nets that go east to west must pass in a channel or over
the memories. In D no net crosses a tile stack. The west pins enter the west spine through the channel within the
west stack, and the nets between the two spines cross over the memories on M6 and, in the passage, on M2 and M4.

Each north channel is 9.990 um wide, as in the floorplan of run 014, where it carried its 444 nets within the 451
tracks left after the router's reserve. Each north pair's channel carries its copy's 216 nets, the 97 result nets of
each tile (96 bits and their valid) and the tiles' scan, clock, reset and identifier nets.

.. list-table:: Global route overflow
   :header-rows: 1

   * - run
     - first route (tracks)
     - after repair (tracks)
     - arrangement
   * - 014
     - 9
     - 8
     - B
   * - 017
     - 4
     - 30
     - D

The 30 tracks of run 017 lie one or two to a gcell edge. Sixteen are on 12 edges at the north end of the west stack's
copy region (x from 84.9 to 95.2 um, y from 106.6 to 107.7 um), where the copy's nets to tile 1, tile 1's results
on their way south and the nets from the west pins meet. Eight are at the east side of the channel of line macros 3 and 4 (x 210.3 um, y from 148 to
165 um) and two at the east side of the channel of line macros 1 and 2, where nets leave those channels eastwards
over the memories. The mouth of each north pair has one or two. Run 017 was not routed in detail, since the global
route did not come out clean.

Pins
----

The south edge carries the input stream bus and then the output stream bus, west to east and LSB first, in the
neighbours' pin order of ``flow/pin_order.txt``. Each bus is followed by its control bits (tuser, tlast, tvalid,
tready). The 168 pins run from 86.940 to 270.732 um, 2 um clear of each stack, on M5 tracks. The grid's M5 straps start at
the core's edge, above the pins, so a pin under a strap's span meets no strap. The input bus ends at 160.668 um, under line macro 2, and the output bus runs from 161.772 um to the
east spine.

The 42 ring, clock, reset, scan and test pins are on M4 at the west edge, in the channel between tiles 0 and 1, two
tracks apart and centred in it, in the order of ``flow/pin_order_west.txt``. In release 2.0 they run from 88.236 to
92.172 um. The floorplan check holds the south pins to the positions of ``flow/pin_order.txt`` and the west pins to
their order.

Power grid
----------

The top's grid is a mesh on M8 and M9 that the bumps feed, with M7 straps that carry the supply down to the tiles'
M6 pins and to the cell grid. The memories' M4 supply bars meet the M5 straps that pass over them. M8 and M9 carry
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
     - cell straps, and the memories' M4 bars below them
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

The drop below is from the trial with a stand-in tile of 90.45 x 83.16 um, on an outline of 393.93 x 282.42 um, and
is an estimate. It was estimated with each tile at 24.1 mW (the tile's clock tree database at TT, with an input
activity of 0.1), each line macro at 3 mW, the weight store at 2 mW and the top's cells at their default activity,
215 mW in all. The limit at the top is 2% of the supply, and the tile keeps 1% of its own. The routed top of run 016
dropped 1.06% at sign-off.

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
each M9 strap of the rail that passes under a pad, at the pad's centre line. ``flow/top/power_sources.tcl`` writes
the list from the routed database, so it follows the outline.

Routing layers
--------------

The top routes signals up to M7 (the router starts at M2), and M8 and M9 carry power only. Over a tile the top
has only M7, so the tile pins are reached on M4 from the channels and the spines.
