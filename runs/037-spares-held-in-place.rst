Run 037: spare cells held in place from the chain stage, tried and not adopted
==============================================================================

Run 035's floorplan check failed on one spare flop of the top, ``spare_10_2_SDFHx1_0``, 4.18 um outside its grid
square. Reading its location in each stage's database of run 035's build showed where it moved:

.. code-block:: text

   spares  (233.982, 55.080)     chains  (233.982, 55.080)
   cts     (240.408, 54.540)     groute, route, eco, final  (240.408, 54.540)

It stood inside its square after the first legalization and was moved 6.4 um by the legalization of the clock tree
stage, while the spare flops are free for the tree builder. A first try set every spare cell ``FIRM`` right where the
spares stage puts it; the chain stage's check then failed (``DPL-0006 Site aligned check failed (240)``,
``DPL-0033``), since the islands are placed before the legalizer puts them on sites. The second try set them
``FIRM`` after the chain stage's legalization and back to ``PLACED`` in the finish stage. On the working tree at
commit 8572e7f with that change (not committed), ``make rms_tile rms_top`` and ``make -k checks`` gave:

.. code-block:: text

   floorplan_tile: spare_place PASS cells up to 0.00 um outside their squares against 2.2 um, faults: none
   floorplan_tile: spare_reach PASS 21.0 um against 25.0 um
   CHECK utilization_tile PASS 56.1% 54%+-3
   CHECK slvt_share PASS 7.2% 25%
   floorplan_top: spare_place PASS cells up to 0.00 um outside their squares against 2.2 um, faults: none
   floorplan_top: spare_reach PASS 22.1 um against 25.0 um
   utilization_top: 40772 cells of 6981.5 um2 in 14572.6 um2
   floorplan_top: utilization FAIL 47.9% against 52% +-3
   CHECK utilization_top FAIL 47.9% 52%+-3
   finish, top: worst slack max 124.4 ps, min 10.3 ps

The islands then stay in place, but the top's logic region falls to 47.9%, below the band's floor of 49%, with 1,422
cells fewer than run 035 (the repair after global routing is still taken back, and the tree's and the repairs'
legalizations placed fewer buffers). Utilization is a target of the specification, while the 2.2 um margin is the
project's own placement rule and the register-to-island distance passes in both builds, so the change was not
adopted and run 035's flow stands. Sign-off was started on this build and stopped before its end, so no sign-off
figure comes from it. Holding the islands without losing the top's utilization needs the cause of the taken-back
repair first (run 035).

The taken-back repair
---------------------

One more diagnostic session on run 035's first-try clock tree database (the same flow up to that stage) took the
135 spare cells that stand in the stream port fences (nine islands) out of those fences, and changed nothing else.
The repair after global routing then went through (``Inserted 8087 buffers in 7114 nets``, 42,434 to 50,521 cells),
where with the islands in the fences it is taken back (``RSZ-9988``). So the islands that join the stream port
fences are the cause, not the fences alone. The next step is to place the islands of those squares beside the
fences instead of in them, which brings back the repair's buffers and the top's utilization, and then to hold the
spares in place as above. Neither was built or signed off in this session.

CI at commit 8572e7f
--------------------

``bash .ci/run`` in a fresh clone of commit 8572e7f with an empty ``HOME``, on cores 8 to 14: 10 passed, 0 failed
(model checks, cases, the top's and the tile's sign-off benches, the tile's flow and placed-design check with the
spare islands, its equivalence proof, the top's synthesis and both early sign-offs), in about 10.5 minutes.
