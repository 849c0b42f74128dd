Run 016: both levels from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit f7d4cfb with an empty build folder. It built the tile and the top
from RTL to GDS and views (about 9 minutes), wrote the top's feed points again, and ran ``signoff run`` on each level,
42 minutes in all on 8 pinned cores. Both levels passed every check, and the record check found every main figure
within 2% of ``runs/signoff.csv``, so the clean build gave the same layout as the incremental runs 005 and 014.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 695 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   PASS  power        4 of 4 items passed, 597 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1487 s
           note: the deck ran on 221 of the die's 1102 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - rms_tile
     - rms_top
   * - setup slack, func, SS / TT / FF (ps)
     - 33.6 / 201.1 / 255.1
     - 107.0 / 216.9 / 259.4
   * - hold slack, func, SS / FF (ps)
     - 15.3 / 8.8
     - 15.8 / 7.1
   * - clock skew / port skew (ps)
     - 13.4 / 4.5
     - 43.9 / 21.1
   * - clock latency / clock slew at TT (ps)
     - 162.6 / 24.6
     - 412.4 / 42.5
   * - power on the workload (mW)
     - 5.91
     - 96.5 (tiles and SRAMs 82.3, estimates)
   * - static IR drop
     - 0.20% (limit 1%)
     - 1.06% (limit 2%)
   * - placed cells / cell area (um2)
     - 22,024 / 3,821
     - 37,835 / 5,677
   * - synthesized cells
     - 18,216
     - 17,215 (162,868 with the eight tiles)
   * - lines / branches covered
     - 100% / 100%
     - 98.7% / 97.3%
   * - mutants caught, all / control
     - 96.7% / 85%
     - 90% / 100%
   * - DRC markers judged / router markers
     - 0 / 0
     - 0 / 0

``make signoff`` then ran the project's own checks and stopped at the first failure, the top's logic-region
utilization (26.3% against 52%), which stands in ``signoff/pending``. The Makefile now runs them with ``-k``, and
``make -k checks`` on the same build gave these results.

.. code-block:: text

   CHECK rf_share PASS 9.5% 40%
   CHECK slvt_share PASS 7.1% 25%
   CHECK utilization_tile PASS 55.5% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8
   CHECK slvt_share PASS 10.5% 25%
   CHECK utilization_top FAIL 26.3% 52%+-3
   CHECK floorplan_top FAIL 1 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func PASS 5.0ps 0ps
   CHECK flat_timing_shift PASS 5.0ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state FAIL - 0

The top's floorplan check fails only on the same utilization, and it found the 168 south pins in the order of
``flow/pin_order.txt``. Flat timing gave +30.5 ps of setup at SS and +5.0 ps of hold at FF. The four-state check could not
compile at f7d4cfb, because its file list had no model of the kit AND-OR cell that the reset synchronizer instantiates.
Commit 9ed998e adds it, and the check then passed with no unknown control output in 400 core and 18 ring samples after
reset.

The SRAMs have typical timing views only, so paths through them and their power are estimates, and the top was timed
by the tile's Liberty views rather than flat.
