Run 055: release 2.1, first make signoff (failed)
=================================================

A fresh clone of commit 8a7e872 beside the lock ran ``make signoff CPUS=7-14 THREADS=8`` with an empty build folder
in one run, 46 min 26 s. The tile and the top were rebuilt to the databases of run 054, and the tile passed, but the
top failed sign-off's design check, so the project's own checks did not run.

.. code-block:: text

   4dac655f  rms_tile/final.def   (runs 046, 052 and 054: the same)
   e993a9b1  rms_top/final.def    (run 054: the same)

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  design       13 of 14 items passed, 64 s
           fail bench/runs: 14 runs (at most 12)
   PASS  bench        14 of 14 items passed, 265 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL rms_top (not signed off): 29 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults

Sign-off takes at most twelve bench runs, and the two new runs had made fourteen. Every other check of the top
passed with the fourteen runs, gate-level simulation of both netlists and the mutants among them.

Fix (commit d002d93): the parity inject race now ends run ``errors`` and the core reset lag sweep ends run
``core_reset``, the runs whose subject they share, so ``tb/runs`` and the sign-off list hold twelve runs again.
Release 2.0's RTL fails both runs and release 2.1's passes both (``errors`` 10.3 s, ``core_reset`` 17.8 s). Run 056
repeats ``make signoff`` on the fixed commit.
