Run 039: release 1.2, make signoff from a clean checkout
========================================================

A clean clone of commit b947d6c, with ``build/`` a link to an empty folder, ran ``make CPUS=0-7 THREADS=8 signoff``
(every level from RTL to GDS and views, ``signoff run`` on the tile and then the top, then ``make -k checks
check-width-classes``), exit 0, in 58 minutes. The clone lay outside the working tree, where no locked set lies beside
it, so ``lock`` was not applicable in either run, as in run 031; ``signoff lock`` in the working tree at the same
commit is given below. Run 040 applied the release bars to this build.

The clean build's ``final.def`` files have the same checksums as run 038's working build (tile
``48ce28eba9ad07d320672528880f4a3e``, top ``e464d146cb1724e63eb83d3e7a77baa0``), and ``record`` passed at both
levels against the figures that run 038 wrote into ``runs/signoff.csv`` (21 of 21 and 24 of 24 within 2%).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK handoff_sdc_func PASS 0 0
   CHECK handoff_sdc_shift PASS 0 0
   CHECK rf_share PASS 9.4% 40%
   CHECK slvt_share PASS 7.2% 25%
   CHECK utilization_tile PASS 56.1% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8
   CHECK slvt_share PASS 5.5% 25%
   CHECK utilization_top PASS 52.2% 52%+-3
   CHECK floorplan_top PASS 0 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 10.0ps 0ps
   CHECK flat_timing_func_ss PASS 25.9ps 0ps
   CHECK flat_timing_shift_ff PASS 10.0ps 0ps
   CHECK flat_timing_shift_ss PASS 27.6ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs: 22 passed, 0 failed
   width classes: 26 passed, 0 failed, the sink never waited

Scan shift ran through every chain with the spare flops in it (8 chains in the tile, 9 in the top). The floorplan
check's spare items passed at both levels: 16 and 62 islands on as many squares, each of 15 cells of 10 masters,
no cell more than 0.13 um outside its square, inputs tied in the island, the flops on ``clk``, ``scan_en`` and a
chain, and the farthest register 21.0 um (tile) and 22.0 um (top) from an island, against 25 um.

Sign-off excerpts
-----------------

.. code-block:: text

   rms_tile  ir drop/VDD  0.19229 % (at most 1), 1.35 mV at clkbuf_leaf_21_clk (60.372, 46.71)
   rms_tile  mutants      all 100 % (30 of 30); control 90 % (18 of 20), survivors 91 and 107
   rms_tile  coverage     lines 100 % (343 of 343), branches 100 % (76 of 76)
   rms_top   ir drop/VDD  1.3537 % (at most 2), 9.48 mV at clock_macro_u_line_store_g_macro_0__u_sram_u_macro (109.215, 182.25)
   rms_top   ir drop/VSS  1.0636 % (at most 2), 7.45 mV at clkbuf_leaf_20_clk (107.568, 17.28)
   rms_top   mutants      all 93.3 % (28 of 30, 1 set aside), survivors 2 and 29; control 100 % (20 of 20)
   rms_top   coverage     lines 99.2 % (1,410 of 1,421), branches 98.4 % (484 of 492)

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are run 031's (``make signoff`` of commit 11264c3 from a clean checkout), its tile being
release 1.0's (run 023, whose tile figures run 031 repeats) and its top ECO 1's. The tile's rows in
``runs/signoff.csv`` at tag ``v1.1`` are those of its first sign-off, before release 1.0, and are not release 1.1's. Release 1.2's are this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.1
     - tile, 1.2
     - top, 1.1 (ECO 1)
     - top, 1.2
   * - synthesized / placed cells
     - 18,216 / 21,991
     - 18,216 / 22,583
     - 23,519 / 49,742
     - 23,553 / 48,157
   * - spare cells, share of the level's own placed cells
     - none
     - 240, 1.1%
     - none
     - 933, 1.9%
   * - utilization (band 54% / 52%, 3 points)
     - 55.4%
     - 56.1%
     - 53.6%
     - 52.2%
   * - cell area (um2)
     - 3,811.2
     - 3,862.9
     - 7,811.4
     - 7,611.7
   * - setup slack at SS / hold slack at FF, sign-off (ps)
     - +25.7 / +10.0
     - +31.0 / +10.8
     - +77.0 / +13.0
     - +61.3 / +9.3
   * - flat timing, func SS setup / FF hold (ps)
     -
     -
     - +20.0 / +10.3
     - +25.9 / +10.0
   * - flat timing, shift SS setup / FF hold (ps)
     -
     -
     - +31.4 / +12.4
     - +27.6 / +10.0
   * - static drop, VDD / VSS
     - 0.23%
     - 0.19% / 0.19%
     - 1.35% / 1.08%
     - 1.35% / 1.06%
   * - power on the workload at TT (mW, estimate)
     - 5.71
     - 5.99
     - 96.5
     - 98.0, with the eight tiles
   * - SLVT share
     - 6.9%
     - 7.2%
     - 6.5%
     - 5.5%
   * - rate, 16 lanes, at 6,144 pixels (cycles a quad)
     -
     -
     - 8.0 (paced), 7.5 (burst)
     - 8.0 (paced), 7.5 (burst)
   * - slow-sink widths with a wait of the sink
     -
     -
     - 0 of 26
     - 0 of 26

The tile's RTL did not change; its cells grew by the 240 spares and the repairs around them. The top's synthesis
keeps its units apart (34 cells more than ECO 1's). Its placed cells are 1,585 fewer than ECO 1's, which carried
the patch on release 1.0's layout, and its setup slack is 15.7 ps less. Against run 035, the first release 1.2
layout, whose repair after global routing was taken back, the kept repair (7,654 buffers) costs 55.6 ps of setup
slack and brings the utilization back into the middle of the band. Power rises by 1.5 mW: the eight tiles give 2.2
mW more (0.28 mW each, with their spares among the changes), and the top's own cells 0.7 mW less.

Hand-off views
--------------

``make rms_top`` within this run rebuilt the views in ``build/handoff/``: ``rms_top.lef``, ``rms_top.gds``,
``rms_top.v`` and the tile's ``rms_tile.v``, ``rms_top.spef``, ``rms_top_ss.lib``, ``rms_top_tt.lib`` and
``rms_top_ff.lib`` (one corner a session, from constraints without ``set_driving_cell``), both modes' constraints
``rms_top.func.sdc`` and ``rms_top.shift.sdc`` (``handoff_sdc_func`` and ``handoff_sdc_shift`` passed), and
``pin_order.txt``. None of them is committed; they rebuild from the tag.

Tag v1.1 rebuilt
----------------

Beside this run, a second clean clone of tag ``v1.1`` (commit 11264c3) ran ``make CPUS=8-14 THREADS=8 rms_tile
rms_top rms_top_eco1`` into an empty build folder (exit 0). Its ``final.def`` files and ECO 1's ``final.v`` have the
checksums that run 035 recorded for the first such rebuild:

.. code-block:: text

   d411f2fc881762cad57d9ef5ee1b6110  rms_tile/final.def
   c1219dbba1c33751878c7baed89ec073  rms_top/final.def
   6c1c29e056e465f473e5fec5baccd17b  rms_top_eco1/final.def
   892a23799a4993baca633d4733f81193  rms_top_eco1/final.v

Run 031's databases are gone and its record gives no checksums, so the rebuild was compared with run 031's sign-off
figures instead: ``signoff run NAME.toml --only placement,slack,routing`` on each level of the rebuild, each with an
``--out`` folder of its own (partial runs, no sign-off), gave

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - wire length (um)
     - setup / hold slack (ps)
     - release 1.0 and 1.1 (runs 023 and 031)
   * - ``rms_tile``
     - 3,811.2
     - 108,392
     - +25.685 / +9.977
     - +25.7 / +10.0 (run 023)
   * - ``rms_top`` (release 1.0)
     - 7,627.9
     - 651,741
     - +70.762 / +9.754
     - 7,627.9 um2, 651,740 um, +70.8 / +9.8
   * - ``rms_top_eco1`` (release 1.1)
     - 7,811.4
     - 700,996
     - +77.011 / +13.044
     - 7,811.4 um2, 700,996 um, +77.0 / +13.0; in ``runs/signoff.csv`` at the tag 7811.35, 700996, 0.077011, 0.013044

with placed cells 21,991, 48,384 and 49,742 as in run 031 (run 035). Every figure equals release 1.1's to the
digits recorded, so the tag rebuilds run 031's databases.
