Run 040: release 1.2 with the release bars
==========================================

On the clean build of run 039 (commit b947d6c), ``signoff run signoff/rms_tile.toml --release`` and then ``signoff
run signoff/rms_top.toml --release`` ran on cores 0 to 7, each with an ``--out`` folder of its own outside the build's
``signoff/`` folder, one after the other. As in run 039, no locked set lies beside the clone, so ``lock`` was not
applicable; ``signoff lock`` in the working tree at the same commit gave ``LOCK PASS`` (0 of 2 locked files missing
or changed).

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run took about 14 minutes and the top's 21. At a release the tile's own bench does not count, so its
coverage and mutants are judged on the top's testbench:

.. list-table::
   :header-rows: 1

   * - item
     - rms_tile
     - rms_top
   * - coverage, lines / branches
     - 100% (343 of 343) / 100% (76 of 76)
     - 99.2% (1,410 of 1,421) / 98.4% (484 of 492)
   * - mutants, all
     - 96.7% (29 of 30, at least 85%), survivor 8
     - 93.3% (28 of 30, at least 85%; 1 set aside), survivors 2 and 29
   * - mutants, control
     - 85% (17 of 20, at least 70%; 1 set aside), survivors 91, 94 and 107
     - 100% (20 of 20, at least 70%)
   * - record
     - 21 of 21 figures within 2% of ``runs/signoff.csv``
     - 24 of 24

The tile's survivors are those of runs 025 and 032 (8, 91, 94 and 107), which no sequence at the top's ports tells
from the design. The top's are 2 and 29 of release 1.1; its survivor 3 (ECO 1's read decode) is caught by the bench
run ``recycle`` since run 036.

CI at commit b947d6c
--------------------

``bash .ci/run`` in a fresh clone of commit b947d6c, with an empty ``HOME`` and cores 8 to 14, beside this run:
10 passed, 0 failed (model checks, cases, the top's and the tile's sign-off benches, the tile's flow, equivalence and
placed-design check, the top's synthesis and both early sign-offs), in about 13 minutes.

After the tag
-------------

In fresh clones of tag ``v1.2`` (commit ee8bc01): ``bash .ci/run`` with an empty ``HOME`` on cores 8 to 14 passed 10
of 10 steps in about 12 minutes, and ``make CPUS=0-7 rms_tile rms_top`` into an empty build folder (exit 0, about 7
minutes) built the tile's and the top's ``final.def`` with the checksums of run 039.
