Run 020: the paged line store on the taller top
===============================================

The paged line store (``doc/plan.rst``, section Line store) replaced the five row slots, because the long runs at
5,120 and 6,144 pixels gave 11.451 and 11.459 cycles a quad from a source at 0.5 pixel a cycle. The top was then
built on arrangement D with the tile of run 019 and the ECO stage (``make rms_top``), and ``signoff run
signoff/rms_top.toml --record`` judged it on 10 pinned cores.

The first build of the new RTL on D used 57.4% of the top's logic region (7,569.8 um2 of cells in 13,186 um2), over
the upper bound of 55% of ``scripts/utilization.tcl``. A south strip of 6.48 um under the stacks, the memories and
the north row brought the region to 14,573 um2, which that check reads as 52.3%. The die became 357.696 x 273.510 um,
97,833 um2 at 1.308:1. In the rebuild the hold slack before the ECO was -2.1 ps at FF, and the ECO stage brought it to
+10.1 ps with 2,112 buffers, with no router marker.

.. code-block:: text

   PASS  slack        ...
   PASS  ir           2 of 2 items passed, 785 s
   FAIL  mutants      1 of 2 items passed, 1244 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 8 (all): rtl/rms_weight_store.sv:29: '!read_next || stall_next' stuck at 1, in the logic of u_weight_store.grant
   PASS  drc          3 of 3 items passed, 1258 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/quad_cycles_at_16_lanes: nothing fails under the pending row rms_top:goals:quad_cycles_at_16_lanes: remove the row
   SIGNOFF FAIL rms_top (not signed off): 26 passed; failed: mutants, levels, goals

The goals check found the rate goal met at 6,144 pixels (8.0), so its pending row was removed. The levels check
failed because the tile's last whole run (run 019) predates the RTL change. Of the five surviving mutants, survivor 8
serves a ring access to the weight store in a cycle of an engine read. The bench never accessed the weight store while
a frame ran, so bankswap now writes and reads the idle bank sixteen times during frame 1, and the mutant fails it
(quad 350 of frame 1 mismatches). The other four are unobservable at the ports:

- Survivor 2 changes the requantizer's layer select of ``u_tile7`` in idle cycles, whose result no register takes.
- Survivor 15 resets ``u_regs.done`` to 1. A request would have to stand in the first core cycle after a reset, and
  at the reset's minimum length the ring side has dropped it long before.
- Survivor 28 forces a tap site index bit of ``u_tile5``, for a site that tile 5's phases never select.
- Survivor 29 moves the reset write of ``u_window.stage_valid`` to another index, which leaves at most one stale
  window-buffer entry that the next frame overwrites. This was argued from the RTL and not proved.

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 020
   * - die (um)
     - 378.378 x 284.040
     - 357.696 x 273.510
   * - setup slack at SS / hold slack at FF (ps)
     - 107.0 / 7.1
     - 70.8 / 9.8
   * - top's own cells, synthesized / placed
     - 17,215 / 37,835
     - 23,121 / 48,384
   * - cell area (um2), logic region used
     - 5,677, 26.3%
     - 7,628, 52.3%
   * - power on the workload (mW)
     - 96.5
     - 96.2
   * - static IR drop
     - 1.06%
     - 1.35%
   * - rate at 6,144 pixels (cycles a quad)
     - 11.461
     - 8.0
   * - coverage, lines / branches
     - 98.7% / 97.3%
     - 99.2% / 98.4%

The long run ``tail5968`` misses: a sink that takes 7 quads in 71 cycles waits 131 cycles for quads at 5,968
pixels. It stands in ``signoff/pending``.
