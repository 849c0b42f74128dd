Run 002: core sized for the full growth
=======================================

The core was sized for 54% of the scan netlist's area grown by the 15% that run 001 measured. The routed tile then
used 53.0% of its core, with a setup slack of 32.4 ps and a hold slack of 12.0 ps on extracted wires, no routing
violations and 2 tracks of global route overflow.

The placed design, before the clock tree and hold buffers, used only 48.3% of the core. The project's floorplan
check holds the placed design to 54% within 3 points, so this outline fails it at every landing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - core (um)
     - 78.68 x 81.00
     - 90.45 x 81.00
   * - placed, before the clock tree
     - 56%
     - 48.3%
   * - routed
     - 62%
     - 53.0%

The next run sizes the core between the placed and the routed area, so that both lie within the check's band.
