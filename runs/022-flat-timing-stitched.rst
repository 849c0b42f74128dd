Run 022: flat timing with stitched parasitics
=============================================

Run 021 left one timing miss of the project's own: flat timing across the hierarchy gave -23.4 ps of FF hold at
``u_collector/pair_data[266]`` and its neighbours, the registers that capture the tiles' results, while the top's
timing against the tile's views gave +23.3 ps on the same path. This run traced that path on the build of run 021
(commit 4261662) with only the FF corner loaded, then repeated it with the parasitics of both levels stitched into
one file.

Diagnosis
---------

The path ends at the same capture clock in both analyses (276.8 ps at the register's clock pin). The launch side
differs at the two nets that cross the tile's pins:

.. list-table::
   :header-rows: 1

   * - point on the path, FF
     - tile files read one after the other
     - stitched
   * - top clock leaf net to ``u_tile4/clkbuf_0_clk/A``: load, wire delay
     - 2.2 fF, 0.0 ps
     - 20.1 fF, 17.6 ps
   * - ``u_tile4/output1178/Y`` to ``u_collector/_4713_/B1``: load, wire delay
     - 0.3 fF, 0.0 ps
     - 7.1 fF, 4.7 ps
   * - data arrival at ``pair_data[266]/D``
     - 257.7 ps
     - 302.1 ps
   * - hold slack
     - -21.1 ps
     - +23.3 ps

The old script read the top's SPEF and then each tile copy's with ``read_spef -path`` on a hierarchical link. The
timer keeps one parasitic network for each driver, so the tile's file, read last, replaced the top's wire on every
net that crosses a tile pin. The clock reached each tile's first buffer with no top wire, and every tile output
reached the top's logic with no top wire. Both make the launch early, so the check read hold about 44 ps worse than
the layout. Only the hold check at FF went negative because these are the shortest paths into the top.

Fix
---

``scripts/stitch_spef.py`` now writes one SPEF for the flat netlist. Each tile copy's port net is joined to the top
net at the pin's node, and the tile's inner nets are copied under each instance name. ``scripts/flat_timing.tcl``
links both netlists flat, reads that file, and times one mode at one corner a session, so ``make check-flat-timing``
runs four sessions side by side (6.5 minutes on 8 cores, with the stitching). Of 240,060 driver pins, 175 have no
parasitics, all of them unconnected ``CON`` outputs of adder cells.

.. code-block:: text

   stitch_spef: 2224 boundary nets stitched, 190304 block nets copied (0 at ports that no top net joins)
   CHECK flat_timing_func_ff PASS 10.1ps 0ps
   CHECK flat_timing_func_ss PASS 20.0ps 0ps
   CHECK flat_timing_shift_ff PASS 10.1ps 0ps
   CHECK flat_timing_shift_ss PASS 28.2ps 0ps

.. list-table::
   :header-rows: 1

   * - flat timing on the build of run 021
     - before (run 021)
     - after
   * - func, SS setup
     - +20.0 ps
     - +20.0 ps
   * - func, FF hold
     - -23.4 ps (u_collector/pair_data[266])
     - +10.1 ps (u_spine/wgt_data[505], a scan input)
   * - shift, FF hold
     - +9.3 ps
     - +10.1 ps

The worst FF hold paths inside the tiles read +10.3 ps flat against +10.0 ps for the tile alone. The layout was not
changed. The ``flat_timing_hold`` row is taken out of ``signoff/pending``. The script fails on a tile port that has
no net in the tile's file (``tests/cases/check_flat_timing/missing_port``), and flat timing still fails with the core
clock at 500 ps.
