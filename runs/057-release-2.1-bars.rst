Run 057: release 2.1's release bars
===================================

``signoff run --release`` ran on each level of run 056's build (commit 0d064c5), the tile first, pinned to cores 0 to
6. The release bars leave nothing open and judge mutants by the design's own bench alone.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (16 min 43 s)
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (32 min 57 s)

   rms_tile survivors: 8 (all), 91, 94 and 107 (control)
   rms_top survivors:  2 and 29 (all)

The survivors are release 2.0's (run 053). The two faults' sweeps at the end of ``errors`` and ``core_reset`` left no
new survivor.
