Run 043: release 1.3's bars, CI and the rebuild of release 1.2
==============================================================

``signoff run NAME.toml --release`` ran on run 042's build (commit 8afb05d's configurations) for each level in
turn, each into a folder of its own, on 8 pinned cores (0 to 7). CI (``bash .ci/run``) ran in fresh clones with an
empty HOME on cores 8 to 14, and a clean clone of tag ``v1.2`` built ``make rms_tile rms_top`` on the same cores.

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (743 s)
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1488 s)
   SIGNOFF PASS rms_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults   (1502 s)

At the bars the top's mutant survivors are 2 and 29 and the tile's 8, 91, 94 and 107, as in release 1.2 (run 040).
The ECO's draw gives the same two survivors, 2 and 29; no survivor lies in the frame done logic.

CI passed 12 of 12 steps at commit e3bdddb in 1,090 s, with the new steps ``eco2-sources`` and
``signoff-eco2-bench`` (the bench, coverage and mutants on the patched sources, 7 minutes beside a sign-off run on
the other cores), and again 12 of 12 at commit 941c429, which differs from the tagged commit only in records, in 1,269 s.

The clean clone of ``v1.2`` (ee8bc01) rebuilt the tile and top in 288 s with run 039's checksums:

.. code-block:: text

   48ce28eba9ad07d320672528880f4a3e  rms_tile/final.def
   e464d146cb1724e63eb83d3e7a77baa0  rms_top/final.def

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs 039, 040)
     - release 1.3 (runs 042, 043)
   * - verdicts
     - SIGNOFF PASS at rms_tile and rms_top, and at the bars
     - SIGNOFF PASS at rms_tile, rms_top and rms_top_eco2 (``[frozen]`` included), and at the bars
   * - cells placed; added, removed, resized, moved
     - 48,157
     - 48,157; 0, 0, 0, 0
   * - spare cells used / left (top)
     - 0 / 933
     - 30 / 903
   * - nets rerouted; layers changed
     - 
     - 57; M1 to M5, V1 to V4 (V5 to M9 unchanged)
   * - setup at SS / hold at FF (ps)
     - +61.3 / +9.3
     - +52.5 / +6.9
   * - flat timing, func SS / FF and shift SS / FF (ps)
     - +25.9 / +10.0, +27.6 / +10.0
     - +25.9 / +10.0, +27.6 / +10.0
   * - static drop, VDD / VSS
     - 1.35% / 1.06%
     - 1.35% / 1.06%
   * - power on the workload at TT (estimate)
     - 98.0 mW
     - 98.1 mW
   * - wire length
     - 624,842 um
     - 625,707 um
   * - frame ends seen by a polling driver, six 64 x 8 frames back to back
     - 1 of 6 (``STATUS[9]``)
     - 6 of 6 (``STATUS[6]``)

Not run: a second ``make signoff`` of 8afb05d from a clean checkout in one piece. Run 042 ran the ECO's sign-off and
the own checks after the configuration fix on the same build, which no stage rebuilt.
