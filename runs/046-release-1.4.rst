Run 046: release 1.4, make signoff from a clean checkout
========================================================

A fresh clone of commit e135a0b beside the lock (so that sign-off's lock check applies) ran ``make CPUS=0-7
THREADS=8 signoff`` with an empty build folder, in one run without interruption, in 67 min 50 s. It built the tile
and the top from RTL to GDS, views and hand-off, wrote the top's feed points (unchanged), signed off both levels and
ran the project's own checks. CI (``bash .ci/run``) ran on the same commit in a fresh clone with an empty HOME on
cores 8 to 14.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed
   PASS  record       21 of 21 items passed   (tile)
   PASS  record       24 of 24 items passed   (top)
   PASS  goals        5 of 5 items passed     (top, power_mw 84.417 against at most 88.3)

   CHECK rf_share PASS 9.9% 40%
   CHECK slvt_share PASS 7.6% 25%            CHECK slvt_share PASS 3.3% 25%
   CHECK utilization_tile PASS 53.3% 54.0%-3..54.0%
   CHECK utilization_top FAIL 42.8% 52%+-3     (pending)
   CHECK floorplan_tile PASS 0 0              CHECK floorplan_top FAIL 1 0   (its utilization item, pending)
   CHECK scan_shift PASS 8 8                  CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 1.4ps 0ps   CHECK flat_timing_func_ss PASS 7.4ps 0ps
   CHECK flat_timing_shift_ff PASS 4.0ps 0ps  CHECK flat_timing_shift_ss PASS 15.6ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs 22 passed, 0 failed
   width classes 26 passed, 0 failed

``make signoff`` ends with exit 2 because of the two pending checks, and everything else passes. The floorplan
check's pin items pass at the top (the south pins in the order of ``flow/pin_order.txt``). The databases equal run
045's:

.. code-block:: text

   4dac655f92e11dd98de92f40eeaceebd  rms_tile/final.def
   cdec3032dbfa9476302ae5c344a105d5  rms_top/final.def

The hand-off folder was rebuilt, and its LEF equals release 1.3's (``scripts/compare_lef.py`` against run 042's
``rms_top_eco2/views/rms_top.lef``): ``compare_lef: PASS 212 pins equal, in another order, and the rest of the macro
equal``. The PIN blocks stand in another order in the file; the pins, their shapes and places and the outline are
equal.

A clean clone of tag ``v1.3`` (4124a3d) ran ``make rms_tile rms_top rms_top_eco2`` on cores 8 to 14 with an empty
build folder and rebuilt run 042's three databases:

.. code-block:: text

   48ce28eba9ad07d320672528880f4a3e  rms_tile/final.def
   e464d146cb1724e63eb83d3e7a77baa0  rms_top/final.def
   1c04b6e39768df9d84de32a375dff6bd  rms_top_eco2/final.def

CI passed 10 of 10 steps at commit e135a0b in 13 min 49 s, and 10 of 10 at commit 3935359 in 15 min 35 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 042, 044)
     - release 1.4 (run 046)
   * - top: cells synthesized, placed
     - 23,575, 48,157
     - 23,569, 31,069
   * - top: hold buffers, crosstalk and length repair, setup repair, clock tree cells
     - 10,970, 8,219, 3,498, 1,245
     - 896, 317, 3,968, 1,917
   * - top: cell area, logic region utilization
     - 7,611.7 um2, 52.2%
     - 6,231.6 um2, 42.8% (pending)
   * - tile: cells placed, hold buffers, cell area, utilization
     - 22,583, 2,770, 3,862.9 um2, 56.1%
     - 19,910, 81, 3,671.4 um2, 53.3%
   * - power on the workload at TT (estimate)
     - 98.05 mW
     - 84.42 mW (-13.9%)
   * - of it: eight tiles, SRAM views, SRAM figures, the top's cells
     - 47.91, 18.15, 17.00, 15.00 mW
     - 47.47, 6.51, 17.00, 13.44 mW
   * - the top's cells: clock tree, registers, logic and repair, hold buffers
     - 3.94, 5.59, 5.16, 0.31 mW
     - 4.81, 5.71, 2.86, 0.06 mW
   * - tile: clock tree, registers, logic and repair
     - 1.64, 2.52, 1.83 mW
     - 1.63, 2.53, 1.77 mW
   * - setup slack at SS: top, tile
     - +52.5, +31.0 ps
     - +127.9, +40.0 ps
   * - hold slack at FF: top, tile
     - +6.9, +10.8 ps
     - +2.2, +2.4 ps
   * - flat timing, func: SS setup, FF hold
     - +25.9, +10.0 ps
     - +36.4, +1.4 ps
   * - crosstalk screen: ends failing only under the bound
     - 88 setup, 4 hold
     - none
   * - static IR drop, VDD: top, tile
     - 1.35%, 0.19%
     - 1.28%, 0.20%
   * - SLVT share: top, tile
     - 5.5%, 7.2%
     - 3.3%, 7.6%
   * - wire length: top, tile
     - 625,707 um, 107,770 um
     - 612,795 um, 107,773 um
   * - mutant survivors: top, tile
     - 2 and 29; 8, 91, 94, 107
     - 2 and 29; 8, 91, 94, 107 (run 047)

Not checked here: the crosstalk screen was run on the recorded layout of run 045, whose database this run
rebuilt, and not again. The SRAM views are typical-only, so the power and the timing near the memories are
estimates.
