Run 004: hold margin
====================

The hold margin of the repairs went from 15 ps to 10 ps. A block's hold reads 4 to 6 ps worse in flat timing
across the hierarchy than alone, so 10 ps keeps that reserve.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 (15 ps)
     - run 004 (10 ps)
   * - hold buffers
     - 3,300
     - 2,230
   * - cells
     - 22,804
     - 21,729
   * - cell area (um2)
     - 3,890.5
     - 3,810.8
   * - routed utilization
     - 56.5%
     - 55.4%
   * - setup slack at SS, extracted
     - 27.4 ps
     - 33.0 ps
   * - hold slack, extracted
     - 12.2 ps
     - 8.5 ps
   * - global route overflow (tracks)
     - 5
     - 4
   * - routing violations
     - 0
     - 0

The slacks come from the flow's own timing, with both corners loaded in one session. They were not checked by
sign-off. The tile's LVT share is 45.6%, RVT 47.2% and SLVT 7.2%, under the 25% that SLVT may take.
