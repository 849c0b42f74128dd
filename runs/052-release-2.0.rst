Run 052: release 2.0, make signoff from a clean checkout
========================================================

A fresh clone of commit e3f89a7 beside the lock ran ``make CPUS=0-7 THREADS=8 signoff`` with an empty build
folder, in one run without interruption, in 69 min 42 s. It built the tile and the top from RTL to GDS, views and
hand-off, wrote the top's feed points (unchanged), signed off both levels and ran the project's own checks. CI
(``bash .ci/run``) ran on the same commit in a fresh clone with an empty HOME on cores 8 to 14.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lock    pass   0 of 92 locked files are missing or changed
   record  pass   (both levels, against run 051's figures)
   goals   pass   (top) 95516 (at most 96000), 1.3395 (1.27 to 1.4), 83.457 (at most 88.3)

   CHECK rf_share PASS 9.9% 40%
   CHECK slvt_share PASS 7.6% 25%            CHECK slvt_share PASS 2.7% 25%
   CHECK utilization_tile PASS 53.3% 54.0%-3..54.0%
   CHECK utilization_top FAIL 45.8% 52%+-3     (pending)
   CHECK floorplan_tile PASS 0 0              CHECK floorplan_top FAIL 1 0   (its utilization item, pending)
   CHECK scan_shift PASS 8 8                  CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 3.0ps 0ps   CHECK flat_timing_func_ss PASS 6.4ps 0ps
   CHECK flat_timing_shift_ff PASS 5.2ps 0ps  CHECK flat_timing_shift_ss PASS 26.5ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs 22 passed, 0 failed
   width classes 26 passed, 0 failed (the sink never waits)

``make signoff`` ends with exit 2 because of the two pending checks, and everything else passes. The floorplan
check's pin items pass at the top: the 168 south pins in the order and at the positions of ``flow/pin_order.txt``,
and the 42 west pins in the order of ``flow/pin_order_west.txt``. The spare islands reach every register within
22.3 um.

The tile's database is release 1.4's, and the top's equals run 051's but for the two empty stream port regions,
which its DEF no longer lists (the DEFs are equal with the REGIONS section taken out):

.. code-block:: text

   4dac655f92e11dd98de92f40eeaceebd  rms_tile/final.def   (run 046: the same)
   c74a6d30fafcdc18367c253ecc3372d3  rms_top/final.def

The hand-off folder was rebuilt. Its LEF against release 1.4's (``scripts/compare_lef.py --list``, against the
hand-off of the clean clone of ``v1.4`` below) differs in 45 items: the size (``SIZE 357.696 BY 273.51`` to
``SIZE 357.696 BY 267.03``) with the obstructions, the M9 supply pins ``VDD`` and ``VSS``, which end 6.48 um lower,
and the 42 west pins, each on M4 at x = 0 in its new place (``clk`` from y = 96.24 to 89.28 um, ``scan_in[8]`` from
1.104 to 88.224 um). The 168 stream pins and their shapes are equal.

A clean clone of tag ``v1.4`` (bf2869f) ran ``make rms_tile rms_top`` on cores 4 to 6 with an empty build folder
and rebuilt run 046's databases:

.. code-block:: text

   4dac655f92e11dd98de92f40eeaceebd  rms_tile/final.def
   cdec3032dbfa9476302ae5c344a105d5  rms_top/final.def

CI passed 10 of 10 steps at commit e3f89a7 in 13 min 37 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 046)
     - release 2.0 (runs 051, 052)
   * - outline, area, aspect
     - 357.696 x 273.510 um, 97,833 um2, 1.308:1
     - 357.696 x 267.030 um, 95,516 um2, 1.340:1
   * - top: logic region, cell area, utilization
     - 14,572.6 um2, 6,231.6 um2, 42.8% (pending)
     - 13,186.1 um2, 6,035.4 um2, 45.8% (pending)
   * - top: cells synthesized, placed
     - 23,569, 31,069
     - 23,563, 30,372
   * - top: clock tree cells, hold buffers, setup repair, slew and length repair, port buffers, spares
     - 1,917, 896, 3,968, 317, 189, 933
     - 1,329, 702, 3,991, 380, 188, 813
   * - tile: cells placed, hold buffers, cell area, utilization
     - 19,910, 81, 3,671.4 um2, 53.3%
     - the same database
   * - setup slack at SS: top, tile
     - +127.9, +40.0 ps
     - +61.6, +40.0 ps
   * - hold slack at FF: top, tile
     - +2.2, +2.4 ps
     - +2.4, +2.4 ps
   * - flat timing, func: SS setup, FF hold
     - +36.4, +1.4 ps
     - +36.4, +3.0 ps
   * - flat timing, shift: SS hold, FF hold
     - +15.6, +4.0 ps
     - +26.5, +5.2 ps
   * - crosstalk screen at 2 and 0: ends failing only under the bound
     - none (top, func)
     - none (both levels, both modes)
   * - crosstalk screen at 3 and -1, top, func
     - 349 setup ends (-149.0 ps); hold not judged at -1
     - 444 setup ends (-168.9 ps), 30 hold ends at -1 (-9.2 ps)
   * - static IR drop: top VDD, VSS; tile
     - 1.28%, 1.11%; 0.20%
     - 1.10%, 1.19%; 0.20%
   * - SLVT share: top, tile
     - 3.3%, 7.6%
     - 2.7%, 7.6%
   * - power on the workload at TT (estimate)
     - 84.42 mW
     - 83.46 mW
   * - of it: eight tiles, SRAM views, SRAM figures, the top's cells
     - 47.47, 6.51, 17.00, 13.44 mW
     - 47.47, 6.49, 17.00, 12.50 mW
   * - the top's cells: clock tree and gates, registers, logic and repair, hold buffers
     - 4.81, 5.71, 2.85, 0.06 mW
     - 3.97, 5.69, 2.78, 0.06 mW
   * - the top's cells by unit: line store, window, spine, collector, unpacker, the rest
     - 3.78, 1.61, 3.10, 0.95, 0.69, 9.82 mW
     - 3.65, 1.57, 3.09, 0.93, 0.70, 9.05 mW
   * - wire length: top, tile
     - 612,795 um, 107,773 um
     - 610,768 um, 107,773 um
   * - global route: overflow after repair, congestion picture over 100%
     - 4 tracks, 2,728 gcells
     - 3 tracks, 2,634 gcells
   * - mutant survivors: top, tile
     - 2 and 29; 8, 91, 94, 107
     - 2 and 29; 8, 91, 94, 107 (run 053)

The release 1.4 figures of the screen at 3 and -1 are from the screen before it judged hold at -1 (run 051's
record names the runs). The top's setup slack is lower than release 1.4's, on a path inside the window
(``u_window/words[2]`` to ``release_sequence[4]``), with the same constraints, uncertainty and OCV. Power by unit
comes from ``scripts/power_breakdown.py`` on both releases' sign-off reports. The SRAM views are typical-only, so
the power and the timing near the memories are estimates.
