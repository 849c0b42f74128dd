Run 038: spare islands clear of the fences and held in place, signed off on the working build
=============================================================================================

Run 035 left two faults of the spare cells open (run 037): the top's repair after global routing was taken back
(``RSZ-9988``) because nine islands had joined the stream port fences, and one spare flop of the top stood 4.18 um
outside its square after the clock tree's legalization. Commit 396abcf changes three things:

- ``flow/spares.tcl`` places each island clear of every fence (placement region), counting the island's width
  (4.698 um) and both its rows, joins no island to a fence, and stops when a spare cell overlaps one;
- ``flow/chains.tcl`` sets every spare cell ``FIRM`` after the chain stage's legalization, and ``flow/finish.tcl``
  gives them back the status ``PLACED`` in the final database (the change that run 037 tried);
- ``flow/top/pins.tcl`` ends the stream port fences two rows below the top of the strip under the memories (at
  10.80 um in place of 12.98 um).

The layout was built with ``make rms_tile rms_top rms_top-power-sources`` in the working tree on 8 pinned cores (0
to 7), signed off with ``signoff run NAME.toml --record`` (tile, then top), and the own checks ran with ``make -k
checks check-width-classes`` on cores 8 to 14. This is not the release run.

Steps to the change
-------------------

Two variants were built side by side from commit 968f70c's build. With only the islands kept clear of the fences,
the repair after global routing went through at once (7,725 buffers) and the top's utilization was 52.8%, but three
squares under the memories (``spare_5_0``, ``spare_6_0``, ``spare_8_0``) got no island, since every row of theirs
lies in the fenced strip, and the farthest register stood 28.1 um from an island (``spare_count`` and
``spare_reach`` FAIL). With the fences two rows lower, those squares get their islands in the freed rows. Without
the ``FIRM`` status, two of those islands then had a cell 2.36 and 3.38 um outside their squares (``spare_place``
FAIL, 53.9%); with it, every check of the floorplan passes, so both parts were taken.

Results
-------

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   floorplan_top: spare_count PASS 62 islands on 62 squares, missing: none, unexpected: none
   floorplan_top: spare_place PASS cells up to 0.13 um outside their squares against 2.2 um, faults: none
   floorplan_top: spare_reach PASS 22.0 um against 25.0 um, from u_line_store/u_stage/g_entry[21].data[25]$_DFF_P_ to spare_4_1, over 10795 registers
   CHECK utilization_top PASS 52.2% 52%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK floorplan_top PASS 0 0

.. list-table::
   :header-rows: 1

   * - figure
     - rms_tile, run 038
     - rms_top, run 038
     - rms_top, run 035
   * - setup slack at SS / hold slack at FF (ps)
     - +31.0 / +10.8
     - +61.3 / +9.3
     - +116.9 / +10.4
   * - static drop, VDD / VSS
     - 0.19% / 0.19%
     - 1.35% / 1.06%
     - 1.58% / 1.44%
   * - synthesized cells, placed cells
     - 18,216, 22,583
     - 23,553, 48,157
     - 23,544, 42,194
   * - cell area (um2), wire length (um)
     - 3,862.9, 108,116
     - 7,611.7, 624,842
     - 7,222.4, 634,476
   * - utilization
     - 56.1%
     - 52.2%
     - 49.6%
   * - spare cells, share of the level's own placed cells
     - 240, 1.1%
     - 933, 1.9%
     - 933, 2.2%
   * - largest register-to-island distance
     - 21.0 um
     - 22.0 um
     - 22.3 um
   * - SLVT share
     - 7.2%
     - 5.5%
     - 2.8%
   * - power on the workload at TT (mW, estimate)
     - 5.99
     - 98.05, with the eight tiles
     - 98.04
   * - top survivors among the mutants
     -
     - 2 and 29 (28 of 30 caught)
     - 2 and 29

The repair after global routing now inserts 7,654 buffers in 6,810 nets and 2,297 hold buffers and is kept (no
``RSZ-9988`` in the stage's log). The top's cells and utilization come back near release 1.1's (49,742 cells, 53.6%),
and its setup slack at sign-off falls from +116.9 to +61.3 ps with those buffers (release 1.1: +77.0 ps). The top's
synthesis changed by 9 cells since the tile's timing view changed with the held spares. The tile's setup slack is
+31.0 ps against +40.8 ps in run 035: holding its spares changed the legalization around the islands; its
utilization and reach did not change.

Own checks on this build (``make -k checks check-width-classes``, exit 0):

.. code-block:: text

   CHECK rf_share PASS 9.4% 40%
   CHECK slvt_share PASS 7.2% 25%          (tile)
   CHECK utilization_tile PASS 56.1% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8               (tile)
   CHECK slvt_share PASS 5.5% 25%          (top)
   CHECK utilization_top PASS 52.2% 52%+-3
   CHECK floorplan_top PASS 0 0
   CHECK scan_shift PASS 9 9               (top)
   CHECK flat_timing_func_ff PASS 10.0ps 0ps
   CHECK flat_timing_func_ss PASS 25.9ps 0ps
   CHECK flat_timing_shift_ff PASS 10.0ps 0ps
   CHECK flat_timing_shift_ss PASS 27.6ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs: 22 passed, 0 failed
   width classes: 26 passed, 0 failed, the sink never waited
