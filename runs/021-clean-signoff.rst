Run 021: both levels from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 4261662 with an empty build folder, on 8 pinned cores. It built the
tile and the top from RTL to GDS, views and hand-off views, wrote the top's feed points again, ran ``signoff run`` on
each level, and then ran every own check with ``make -k checks``. It took 61 minutes.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK rf_share PASS 9.5% 40%
   CHECK utilization_tile PASS 55.4% 54%+-3
   CHECK utilization_top PASS 52.3% 52%+-3
   CHECK floorplan_top PASS 0 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func FAIL -23.4ps 0ps
   CHECK flat_timing_shift PASS 9.3ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   [18/19] test=long,case=tail5968,pattern=backpressure FAIL  quad_cycles_backpressure_W5968 10.231

The floorplan check's pin order item passed for the 168 south pins, in the order of ``flow/pin_order.txt``. Both own
misses stand in ``signoff/pending``. Flat timing across the hierarchy misses FF hold by 23.4 ps at the registers of
``u_collector`` that capture the tiles' results, where the top's own timing against the tile's views gives +9.8 ps.
The tile's views read hold at its output pins about 23 ps better than flat timing, so the top's hold repair did not
see these paths. A hold margin for those endpoints in the top's ECO stage, judged by flat timing, is the next step and
was not run. The long run ``tail5968`` is the slow-sink miss of run 020.

.. list-table::
   :header-rows: 1

   * - figure
     - rms_tile
     - rms_top
   * - setup slack at SS / hold slack at FF (ps)
     - 25.7 / 10.0
     - 70.8 / 9.8
   * - flat timing, SS setup / FF hold (ps)
     -
     - 20.0 / -23.4
   * - die (um)
     - 83.862 x 86.400
     - 357.696 x 273.510 (1.308:1)
   * - placed cells / synthesized cells
     - 21,991 / 18,216
     - 48,384 / 23,121
   * - power on the workload (mW)
     - 5.71
     - 96.3 (SRAMs on typical-only models, estimate)
   * - static IR drop
     - 0.23%
     - 1.35%
   * - coverage, lines / branches
     - 100% / 100%
     - 99.2% / 98.4%
   * - mutants caught, all / control
     - 100% / 90%
     - 90% / 100%

The tile's two surviving control mutants (91 and 107) repeat a register-file or guide-result write in a stalled
cycle with data from registers that hold during the stall, so they store the value that the next counted cycle stores
anyway, and no port sequence can show them. The top's three survivors are those of run 020 less survivor 8, which
bankswap now catches. ``signoff run --release`` was not run on this build.
