Run 042: release 1.3, make signoff from a clean checkout
========================================================

``make signoff`` ran in a fresh clone of commit e3bdddb with an empty build folder, on 8 pinned cores (0 to 7). It
synthesized and laid out the tile and release 1.2's top from ``rtl/``, built ECO 2 on that top (``make
rms_top_eco2``: patched sources, synthesis, edit, route, splice, finish, GDS, views, hand-off), wrote the supply
feed points into both top configurations, and signed off ``rms_tile`` and ``rms_top``. The ECO's sign-off then
stopped before it started:

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF ERROR: signoff/rms_top_eco2.toml: Cannot overwrite a value (at line 107, column 25)
   make signoff exit 2 in 2255 s

The feed point writer keeps the last table of the file as the power table. In ``signoff/rms_top_eco2.toml`` the
``[frozen]`` table and the goals stood after it, so the writer joined their keys into ``[power]``. Run 041 had
passed because it read the configuration as committed. Commit 8afb05d puts the power table last, as in the top's
configuration, and with it the writer gives the committed file back byte for byte. The clone was brought to 8afb05d,
which differs from e3bdddb only in that file, the writer ran again, and the rest of ``make signoff`` ran on the same
build: the ECO's sign-off (cores 0 to 7) and ``make -k checks check-width-classes`` and ``make -k checks-eco2``
(cores 8 to 14). No stage was rebuilt.

Results
-------

.. code-block:: text

   SIGNOFF PASS rms_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults      (1691 s)
   final.def  rms_tile 48ce28eba9ad07d320672528880f4a3e   (run 039's)
   final.def  rms_top  e464d146cb1724e63eb83d3e7a77baa0   (run 039's)
   final.def  rms_top_eco2 1c04b6e39768df9d84de32a375dff6bd   (run 041's)
   compare_lef: PASS 212 pins equal, in another order, and the rest of the macro equal
   CHECK handoff_sdc_func PASS 0 0
   CHECK handoff_sdc_shift PASS 0 0

The tile and release 1.2's top are run 039's databases and repeat its sign-off figures (tile +31.0 / +10.8 ps,
0.19%, 5.99 mW; top +61.3 / +9.3 ps, 1.35% / 1.06%, 98.0 mW). The ECO is run 041's database, and its figures are
run 041's: setup +52.5 ps at SS, hold +6.9 ps at FF, drop 1.35% / 1.06%, 98.1 mW, 57 nets rerouted, no cell added,
removed, resized or moved, the layers V5 to M9 unchanged, ``record`` within its bounds of the figures recorded in run
041. Every own check passed on release 1.2's build and on the ECO's; the lines for the ECO are:

.. code-block:: text

   CHECK floorplan_top PASS 0 0          (spare_used PASS 30 used spares of 30 names)
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ss PASS 25.9ps 0ps
   CHECK flat_timing_func_ff PASS 10.0ps 0ps
   CHECK flat_timing_shift_ss PASS 27.6ps 0ps
   CHECK flat_timing_shift_ff PASS 10.0ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   CHECK utilization_top PASS 52.2% 52%+-3
   22 passed, 0 failed                    (long runs)
   26 passed, 0 failed                    (width classes)

The hand-off views of the ECO are in ``build/handoff_eco2/``: GDS, LEF (equal to release 1.2's pin by pin), the two
netlists, SPEF, Liberty at SS, TT and FF, both modes' constraints and the pin order.
