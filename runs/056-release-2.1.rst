Run 056: release 2.1, make signoff from a clean checkout
========================================================

A fresh clone of commit 0d064c5 beside the lock ran ``make signoff CPUS=7-14 THREADS=8`` with an empty build folder,
in one run without interruption, in 83 min 33 s. It built the tile and the top from RTL to GDS, views and hand-off,
wrote the top's feed points (unchanged), signed off both levels and ran the project's own checks. CI (``bash .ci/run``) ran on the
same commit in a fresh clone with an empty HOME on cores 0 to 6.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lock    pass   0 of 90 locked files are missing or changed
   record  pass   (both levels, against run 054's figures)
   goals   pass   (top) 95516 (at most 96000), 1.3395 (1.27 to 1.4), 84.246 (at most 88.3)
   bench   pass   the runs took 77 s in all (top), 64 s (tile)

   CHECK rf_share PASS 9.9% 40%
   CHECK slvt_share PASS 7.6% 25%             CHECK slvt_share PASS 3.7% 25%
   CHECK utilization_tile PASS 53.3% 54.0%-3..54.0%
   CHECK utilization_top FAIL 46.2% 52%+-3     (pending)
   CHECK floorplan_tile PASS 0 0              CHECK floorplan_top FAIL 1 0   (its utilization item, pending)
   CHECK scan_shift PASS 8 8                  CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 3.0ps 0ps   CHECK flat_timing_func_ss PASS 13.1ps 0ps
   CHECK flat_timing_shift_ff PASS 6.8ps 0ps  CHECK flat_timing_shift_ss PASS 21.7ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs 22 passed, 0 failed
   width classes 26 passed, 0 failed (the sink never waits)

``make signoff`` ends with exit 2 because of the two pending checks, and everything else passes. The floorplan
check's pin items pass at the top: the 168 south pins in the order and at the positions of ``flow/pin_order.txt``,
and the 42 west pins in the order of ``flow/pin_order_west.txt``.

The databases are those of runs 054 and 055, and the tile's is release 1.4's:

.. code-block:: text

   4dac655f92e11dd98de92f40eeaceebd  rms_tile/final.def
   e993a9b11b6b8337a2a91694dae427de  rms_top/final.def

The hand-off folder was rebuilt. Its LEF equals release 2.0's (``scripts/compare_lef.py``: 212 pins equal, in the
same order, and the rest of the macro equal), and so does its pin order file. Release 2.0's hand-off came from a clean
clone of tag ``v2.0`` (f3a3908), which ran ``make rms_tile rms_top`` on cores 0 to 6 with an empty build folder and
rebuilt run 052's databases:

.. code-block:: text

   4dac655f  rms_tile/final.def
   c74a6d30  rms_top/final.def

CI passed 10 of 10 steps at commit 0d064c5 in 15 min 34 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 052)
     - release 2.1 (run 056)
   * - outline, area, aspect, LEF
     - 357.696 x 267.030 um, 95,516 um2, 1.340:1
     - the same, LEF equal
   * - ``ID``
     - 0x524D5320
     - 0x524D5321
   * - bench runs that fail on release 2.0's RTL
     - 
     - ``errors`` (5 errors), ``core_reset`` (15 errors)
   * - top: cells synthesized, placed
     - 23,563, 30,372
     - 23,612, 30,989
   * - top: cell area, utilization of the logic region
     - 6,035.4 um2, 45.8% (pending)
     - 6,087.3 um2, 46.2% (pending)
   * - top: setup slack at SS, hold slack at FF
     - +61.6 ps, +2.4 ps
     - +74.6 ps, +2.6 ps
   * - flat timing, func SS / FF, shift SS / FF
     - +6.4 / +3.0, +26.5 / +5.2 ps
     - +13.1 / +3.0, +21.7 / +6.8 ps
   * - static IR drop, VDD and VSS
     - 1.10%, 1.19%
     - 1.21%, 0.89%
   * - SLVT share of the top's cells
     - 2.7%
     - 3.7%
   * - workload power at TT (estimate)
     - 83.46 mW
     - 84.25 mW
   * - top's mutant survivors
     - 2 and 29 (run 053)
     - 2 and 29 (28 of 30 and 20 of 20 caught)
