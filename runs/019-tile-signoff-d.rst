Run 019: tile sign-off on its taller outline
============================================

``signoff run signoff/rms_tile.toml`` ran on the tile of run 017 (core aspect 0.97, new pin order) after the ECO
stage of run 018, on 7 pinned cores, in 12 minutes. Every check passed but the record, whose power figure moved by
more than 2% from ``runs/signoff.csv``. The die is 83.862 x 86.400 um.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 91 s
   PASS  drc          3 of 3 items passed, 557 s
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 5.704, recorded as 5.907 (within 0.118)
   SIGNOFF FAIL rms_tile (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 019
   * - setup slack at SS (ps)
     - 33.6
     - 25.7
   * - hold slack at FF (ps)
     - 8.8
     - 10.0
   * - die area (um2)
     - 7,245.2
     - 7,245.7
   * - cell area (um2)
     - 3,821.5
     - 3,811.2
   * - power on the workload (mW)
     - 5.91
     - 5.70

The same four tile mutants survive as in run 016 (survivors 8, 91, 94 and 107). The record is written again with the
run that closes the top, since the bench's figures change with it.
