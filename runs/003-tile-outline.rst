Run 003: tile outline
=====================

The core is now sized for 54% of the scan netlist grown by 8%, half the growth to the routed tile, with a width
3.5% over its height. The top's floorplan comes out near 4:3 with tiles of that shape, and this outline was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 84.40 x 81.54 um (302 rows)
   * - die
     - 86.56 x 83.70 um
   * - placed, before the clock tree
     - 51.3%
   * - routed
     - 56.5%
   * - setup slack at SS, extracted
     - 27.4 ps
   * - hold slack at SS and FF, extracted
     - 12.2 ps
   * - global route overflow
     - 5 tracks on 5 gcell edges
   * - routing violations
     - 0

The project's floorplan check passes on ``placed.def`` (utilization 51.3% against 54% within 3, 334 pins on the
west edge, 8 chains of 674 or 675 flops that cover all 5,395 flops, nothing above M6).

Repair inserted 3,300 hold buffers at a hold margin of 15 ps, 14% of the tile's cells. Most guard the scan data
inputs, where each flop's output feeds its neighbour on the chain and the clock skew between the two is the whole
hold budget. Run 004 lowers the margin.
