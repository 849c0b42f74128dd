Run 047: release 1.4's bars
===========================

``signoff run NAME.toml --release`` ran on run 046's build (commit e135a0b) for each level in turn, each into a
folder of its own, on 8 pinned cores (0 to 7).

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (736 s)
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1384 s)

At the bars the top's mutant survivors are 2 and 29 (28 of 30 caught) and the tile's 8, 91, 94 and 107 (29 of 30,
and 17 of 20 control mutants), as in release 1.3 (run 043). No survivor lies in the memories' clock gates, the tie
cells of ``ID`` or the frame done logic. The figures equal run 046's: 84.42 mW, setup +127.9 ps at SS and hold
+2.2 ps at FF at the top.

The bars do not read the project's own pending rows, so the top's utilization (42.8%, ``signoff/pending``) stays
open beside this pass, as the README says.
