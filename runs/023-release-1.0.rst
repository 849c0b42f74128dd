Runs 023 and 024: release 1.0
=============================

Release 1.0 is commit 77a3e0e. Run 023 is ``make signoff`` in a fresh clone of that commit with an empty build
folder, on 8 pinned cores. It built the tile and the top from RTL to GDS, views and hand-off views, ran ``signoff
run`` on each level and then every own check with ``make -k checks``, in 64 minutes 51 seconds. Run 024 is ``signoff
run signoff/rms_tile.toml --release`` and then ``signoff run signoff/rms_top.toml --release`` on the build of run 023,
each with a folder of its own (12 and 26 minutes).

Verdicts
--------

.. code-block:: text

   run 023
   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run 024, with the release bars
   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the tile's extra bench (``tb/rms_tile_tb.sv``) does not count, so coverage and mutants are judged on
the top's testbench alone. The release bars reported:

.. list-table::
   :header-rows: 1

   * - item
     - rms_tile
     - rms_top
   * - coverage, lines / branches
     - 100% (343 of 343) / 100% (76 of 76)
     - 99.2% (1,396 of 1,407) / 98.4% (478 of 486)
   * - mutants, all
     - 96.7% (29 of 30, at least 85%)
     - 90% (27 of 30, at least 85%)
   * - mutants, control
     - 85% (17 of 20, at least 70%)
     - 100% (20 of 20, at least 70%)
   * - record
     - 21 of 21 figures within 2% of ``runs/signoff.csv``
     - 24 of 24

Without the extra bench the tile's survivor 8 (``stall_q`` stuck at 0 in ``u_params.load``) is not caught, and
control survivors 91, 94 and 107 remain. Run 023, with the extra bench, caught 100% and 90% of the tile's mutants.
The top's survivors 2, 28 and 29 are those of runs 020 and 021.

Own checks
----------

.. code-block:: text

   CHECK rf_share PASS 9.5% 40%
   CHECK slvt_share PASS 6.9% 25%
   CHECK utilization_tile PASS 55.4% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8
   CHECK slvt_share PASS 5.5% 25%
   CHECK utilization_top PASS 52.3% 52%+-3
   floorplan_top: pin_order PASS 168 south pins in the order of pin_order.txt, out of order: none
   floorplan_top: pin_sides PASS 168 pins due south and 42 west, elsewhere: none
   CHECK floorplan_top PASS 0 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 10.1ps 0ps
   CHECK flat_timing_func_ss PASS 20.0ps 0ps
   CHECK flat_timing_shift_ff PASS 10.1ps 0ps
   CHECK flat_timing_shift_ss PASS 28.2ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   [18/19] test=long,case=tail5968,pattern=backpressure FAIL  quad_cycles_backpressure_W5968 10.231
   18 passed, 1 failed

Every own check passed but the long run ``tail5968``, the slow-sink miss at 5,968 pixels that stands in
``signoff/pending`` (``quad_cycles_5120_to_6144``). The release bars do not read the project's own pending rows, so
both levels passed them while this item is open. The design is signed off by ``signoff`` at both levels, and it is
not closed against every own target.

Main figures
------------

Every figure below equals that of run 021, which built the same design files (the commits between them changed
documents and the flat timing script only).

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
     - 20.0 / 10.1
   * - die (um)
     - 83.862 x 86.400
     - 357.696 x 273.510 (1.308:1, 97,833 um2)
   * - placed cells / synthesized cells
     - 21,991 / 18,216
     - 48,384 / 23,121
   * - power on the workload (mW)
     - 5.71
     - 96.3 (SRAMs on typical-only models, estimate)
   * - static IR drop
     - 0.23%
     - 1.35%
   * - rate at 6,144 pixels, paced / bursting / slow sink (cycles a quad)
     -
     - 8.000 / 7.507 / 10.146
   * - rate at 5,968 pixels, slow sink
     -
     - 10.231, the sink waiting 131 cycles (open)

Not run: the hand-off views were built by ``make rms_top`` within run 023 and were not read back by any tool
outside the flow and the sign-off runs named in doc/integration.rst.
