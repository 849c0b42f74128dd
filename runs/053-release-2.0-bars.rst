Run 053: release 2.0's bars
===========================

``signoff run NAME.toml --release`` ran on run 052's build (commit e3f89a7) for each level in turn, each into a
folder of its own (``build/bars/NAME``), on 7 pinned cores (8 to 14).

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (743 s)
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1371 s)

The mutant survivors are the top's 2 and 29 and the tile's 8, 91, 94 and 107, as in release 1.4 (run 047). None of
them lies in the revision tie cells or in anything that the derivative changed. The figures equal run 052's:
83.46 mW, setup +61.6 ps at SS and hold +2.4 ps at FF at the top, die 95,516 um2 at 1.340:1.

The bars do not read the project's own pending rows, so the top's utilization (45.8%, ``signoff/pending``) stays
open beside this pass, as the README says. The tile's bars ran while the project's own checks of run 052 were still
running on cores 0 to 7, and the top's started as they ended.
