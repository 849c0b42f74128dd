Run 011: tile sign-off
======================

The first whole sign-off of ``rms_tile`` (``signoff run signoff/rms_tile.toml --record`` on the layout of run 005,
RTL at commit 6b4f10a) passed every check. The tile was tested where it stands, as the eight
copies ``rms_tb.dut.u_tile0`` to ``u_tile7`` in the top's bench.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 114 s
   PASS  slack        30 of 30 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  drc          3 of 3 items passed, 362 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
           note: 14549 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  gatesim      20 of 20 items passed, 405 s
   PASS  rtl          6 of 6 items passed, 436 s
           note: not a full proof: 595 of 16282 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  power        3 of 3 items passed, 602 s
   PASS  ir           2 of 2 items passed, 645 s
   SIGNOFF PASS rms_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - 33.6 / 201.1 / 255.1
   * - hold slack, func, SS / TT / FF (ps)
     - 15.3 / 12.0 / 8.8
   * - clock skew / port skew (ps)
     - 13.4 / 4.5
   * - clock slew at TT (ps)
     - 24.6
   * - power on the workload (mW)
     - 5.91
   * - static IR drop (limit 1%)
     - 0.20% (1.4 mV)
   * - utilization
     - 56.0%
   * - placed cells, cell area
     - 22,024, 3,821 um2
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught, all / control
     - 96.7% / 85%

Four mutants survived, within the bars. One holds the parameter load through a stall, and three hold a clock gate's
enable at 1 where the stall should close it. The top freezes every tile input during a stall, so a load or a write
repeated in a stalled cycle takes the value it already holds, and no test at the tile's ports can tell them apart.
They stand as a known weakness of the bench: the tile is never tested with inputs that change during a stall.
