Run 025: tile mutants on the top's testbench alone
==================================================

At a release the tile's extra bench does not count, and run 024 left four of the tile's mutants alive on the top's
testbench. This run names them and shows why none of them can be caught at the top's ports. The release command
refuses ``--only``, so the mutants check ran on a copy of ``signoff/rms_tile.toml`` without its ``[[extra_bench]]``
table, which is what the release bars judge:

.. code-block:: text

   signoff run rms_tile.toml --only mutants --out build/signoff/tile_mutants_release   (560 s, release 1.0 RTL)
   PASS  mutants      2 of 2 items passed
   survivor 8 (all): rtl/rms_tile.sv:240: stall_q stuck at 0 in '!stall_q', in the logic of u_params.load
   survivor 91 (control): rtl/rms_tile_regfile.sv:88: ... stuck at 1 in 'step && w1_enable', in the logic of
     u_regfile.g_layer[1].g_byte[2].u_gate.enable
   survivor 94 (control): rtl/rms_tile_fusion.sv:53: ... stuck at 1 in 'step && hold_shift', in the logic of
     u_fusion.u_shift_gate.enable
   survivor 107 (control): rtl/rms_tile_guide.sv:212: ... stuck at 1 in 'step && guide_position[p]', in the logic of
     u_guide.g_result[3].u_gate.enable

The net that the tool names ``g_lane[0].u_lane.u_step_gate.enable`` is the tile's ``step``. The figures equal those
of run 024: 96.7% of all mutants (29 of 30) and 85% of the control mutants (17 of 20, mutant 102 set aside).

What each survivor changes
--------------------------

Each of the four acts only while the tile is stalled, in a register that the stall is meant to hold.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - where it differs from the design
   * - 8
     - the parameter registers load during a stall
     - in a stalled cycle of the parameter load, which carries a word of a ring access to the weight macro, because
       the weight store serves such an access only in a cycle that the engine stalls
   * - 91
     - byte 2 of register file entry 13 (layer 1, channel 10) is written during a stall
     - in a stall that holds the tile at slot cycle 53
   * - 94
     - the fusion stage's two-deep holding register shifts during a stall
     - in a stall that holds the tile at slot cycle 21 (``hold_shift``)
   * - 107
     - the guide result of position 3 is written during a stall
     - in a stall that holds the tile at slot cycle 25

Why the top's ports cannot show them
------------------------------------

The top holds every tile input while the stall is high, and the stall starts for two reasons only. The sequencer
waits at slot cycle 24 for a batch that has not landed, and the output FIFO stalls when a quad pushes its fill to
the threshold. A quad leaves tile ``k`` at slot cycle ``23 + k``, and its stall reaches the tiles seven cycles later
(collector pair register, FIFO fill, ``output_stall``, sequencer hold, broadcast, spine, tile input register). The
tiles stop counting only while stalled, so a stall can begin at slot cycles 24 to 37 and at no other. A stall holds
the tile at the cycle in which it began, and a core reset returns the schedule to slot cycle 0.

- Mutant 94 shifts on a stall at slot cycle 21, and mutant 91 writes on a stall at slot cycle 53. Neither cycle can
  begin a stall, so both mutants behave exactly as the design.
- Mutant 107 writes the result of position 3 again on a stall at slot cycle 25, which a window wait followed at once
  by an output stall may reach. Its inputs come from registers that the stall holds, so the extra write stores the value
  that the next counted cycle stores anyway.
- Mutant 8 loads a wrong word in a stalled parameter cycle. The sequencer holds the parameter index through the
  stall, and the weight store never serves an access in the cycle that ends it, so the same index is loaded again
  from the engine's own read before the first slot uses it.

A core reset in the middle of a stall at slot cycle 25 leaves the extra write of mutant 107 in place, but the next
frame reads that register only in slots whose batch flag is clear, so no quad leaves the collector with it.

A monitor in a scratch copy of the testbench counted the slot cycles at which the stall began in each run (it reads
inside the design, so it is not part of the bench):

.. list-table::
   :header-rows: 1

   * - run
     - stall starts by slot cycle (cycle: count)
   * - ``workload``
     - 24: 14
   * - ``bankswap``
     - 30: 10, 33: 20, 34: 10, 35: 11, 37: 1
   * - ``rate``
     - 24: 2
   * - ``pages``
     - 24: 1
   * - other runs
     - none

Each mutant was then applied by hand to a scratch copy of the RTL, and the top's bench and the tile bench were built
from it. Every run of ``tb/runs`` passed on each of the four, as the mutants check found. The tile bench, which
drives the stall at the tile's own ports with random values on the other inputs, passed on the released RTL, failed
on mutants 8 and 94 and passed on mutants 91 and 107, whose extra write stores the value that the design stores a
cycle later:

.. list-table::
   :header-rows: 1

   * - RTL
     - top's bench, 11 runs
     - tile bench
   * - released
     - 11 passed
     - BENCH PASS
   * - mutant 8
     - 11 passed
     - BENCH FAIL, 6 of 6 quads of the stalled pass differ
   * - mutant 91
     - 11 passed
     - BENCH PASS
   * - mutant 94
     - 11 passed
     - BENCH FAIL, 2 of 6 quads differ
   * - mutant 107
     - 11 passed
     - BENCH PASS

Outcome
-------

No test was added, because no sequence at the top's ports tells these mutants from the design. The mutants check,
run again into the same folder after this analysis on the unchanged bench, gave the same figures (462 s): 96.7%
(29 of 30) and 85% (17 of 20), with the same four survivors. They stand as known
weaknesses of the top's testbench in the test plan (section Tile bench). The tile's extra bench catches mutants 8
and 94, and mutants 91 and 107 differ from the design only after a core reset in the middle of a stall. The design
and the release bars are unchanged. The test plan's line on ``bankswap`` said that its sink starts
the stall in every slot cycle, which no sink can do, and now gives the cycles that it reaches.
