Run 033: make signoff of the tip after release 1.1
==================================================

Run 033 is ``make signoff`` in a fresh clone of commit 4853541, which adds to release 1.1 (11264c3) the target
that collects ECO 1's hand-off set (d3661fd), the probe ``tests/probe_select_entry.sh`` and the records of runs 031
and 032, with an empty build folder on 8 pinned cores (0 to 7). It took 103 minutes 27 seconds (exit 0).

.. code-block:: text

   rms_top: hand-off constraints, func      CHECK handoff_sdc_func PASS 0 0
   rms_top: hand-off constraints, shift     CHECK handoff_sdc_shift PASS 0 0
   rms_top_eco1: hand-off constraints, func   CHECK handoff_sdc_func PASS 0 0
   rms_top_eco1: hand-off constraints, shift  CHECK handoff_sdc_shift PASS 0 0
   SIGNOFF PASS rms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rms_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks on ECO 1's build: 15 CHECK lines, all PASS, the same figures as run 031
   long runs: 21 passed, 0 failed; width classes: 26 passed, 0 failed, the same table as run 031

The tile's, release 1.0's top's and ECO 1's ``final.def``, and ECO 1's ``final.v``, have the same checksums as in
run 031. The GDS files differ only in the dates of their library and structure records (equal once those are
zeroed). ``build/handoff_eco1`` holds ECO 1's views and both modes' constraints; in this build the functional mode's
file lists the four derate lines of the SRAMs in another order than ``build/handoff``'s, and sorted the two files are
the same, as are those of the working tree's build (see run 031, Hand-off).

In a clean clone of tag ``v1.0`` (77a3e0e), ``make rms_top`` (on CPUs 8 to 14, 8 threads, 4 minutes) built the tile
and top with the same ``final.def`` and ``final.v`` checksums as run 031: release 1.0 stays buildable from its
commit. Its hand-off constraints are the ones that run 026 replaced, so they differ.

``.ci/run`` in a fresh clone of 4853541 with an empty HOME (CPUs 8 to 14): 12 passed, 0 failed, in 15 minutes 8 s.
