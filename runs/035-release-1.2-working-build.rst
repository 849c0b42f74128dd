Run 035: sign-off of release 1.2's layout on the working build
=============================================================

Release 1.2's tile and top (ECO 1 in ``rtl/``, the top's units in place, spare cells in both levels) were built
with ``make rms_tile rms_top rms_top-power-sources`` in the working tree on 8 pinned cores (0 to 7) and signed off
with ``signoff run NAME.toml --record``, which wrote each level's figures into ``runs/signoff.csv``. The project's own
checks ran with ``make -k checks`` on the same build (cores 8 to 14). This is not the release run: ``make signoff``
from a clean checkout, ``signoff run --release`` on each level and the rebuild of tag ``v1.1`` are still to be run
(see the README).

First try, commit 58ee4bc
-------------------------

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rms_top (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 3.3961 % (at most 2), 23.8 mV at hold9092 (12.069, 1.89)

``levels`` failed because the tile's sign-off had run on an earlier build of the same commit, whose GDS was not
this one; it passed once the tile's run was repeated on this build. The drop was real. Every cell below 2% lay on
the two lowest VDD rails, and only at x below 88 um and above 271 um, which are the four rows under the lower tiles'
halos. The grid's log gave the reason (``PDN-0110 No via inserted between M5 and M6`` at 33 places along those
rows): the first VDD strap on M6, at an offset of 0.513 um, met the tiles' halo and was cut back there to a 32 nm
stub, which takes no via. Those rows were therefore fed along their M2 rails from the middle of the core, over 88
um. Release 1.1 has the same grid and the same fault, but fewer cells drew current in those rows (43 cells other
than fill and taps against 202 here, 120 of them the spare islands of the strip under the stacks, whose two flops
each are clocked). Commit 7578dc4 moves the M6 straps to an offset of 0.4 um; a session of the grid stage alone then
gave the VDD strap the whole width of those rows (1.720 to 2.008 um) and no PDN-0110.

Second try, commit 7578dc4
--------------------------

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rms_tile
     - rms_top
   * - setup slack at SS / hold slack at FF (ps)
     - +40.8 / +11.0
     - +116.9 / +10.4
   * - static drop, VDD / VSS
     - 0.19% / 0.19%
     - 1.58% / 1.44%
   * - synthesized cells
     - 18,216
     - 23,544
   * - cell area (um2), wire length (um)
     - 3,861.6, 107,770
     - 7,222.4, 634,476
   * - power on the workload at TT (mW, estimate)
     - 5.99
     - 98.04, with the eight tiles
   * - top survivors among the mutants
     -
     - 2 and 29 (survivor 3 of release 1.1 is caught, run 036)

Own checks (``make -k checks``, exit 2):

.. code-block:: text

   CHECK rf_share PASS 9.4% 40%
   CHECK slvt_share PASS 6.7% 25%
   CHECK utilization_tile PASS 56.1% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8
   CHECK slvt_share PASS 2.8% 25%
   CHECK utilization_top PASS 49.6% 52%+-3
   floorplan_top: spare_count PASS 62 islands on 62 squares, missing: none, unexpected: none
   floorplan_top: spare_mix PASS 62 islands held to 15 cells of 10 masters, faults: none
   floorplan_top: spare_place FAIL cells up to 4.18 um outside their squares against 2.2 um, faults: spare_10_2 1 cells up to 4.18 um out
   floorplan_top: spare_ties PASS inputs tied low in their island, outputs open, flops on clk, scan_en and a chain, faults: none
   floorplan_top: spare_domains PASS 2 spare flops on 1 other clocks, faults: none
   floorplan_top: spare_reach PASS 22.3 um against 25.0 um, from u_spine/win_index[2]$_DFF_P_ to spare_4_4, over 10795 registers
   CHECK floorplan_top FAIL 1 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 10.9ps 0ps
   CHECK flat_timing_func_ss PASS 27.5ps 0ps
   CHECK flat_timing_shift_ff PASS 11.7ps 0ps
   CHECK flat_timing_shift_ss PASS 32.9ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs: 22 passed, 0 failed

The floorplan check fails on one cell: the spare flop ``spare_10_2_SDFHx1_0`` lies at x = 240.4 um, 4.18 um east of
its square (216.1 to 237.6 um), against the 2.2 um that an island may reach past its square. The other fourteen
cells of the island stand inside. The flow holds spare cells from resizing and removal but not from moving, and
the spare flops are freed while the clock tree is built, so a legalization after the spares stage moved it. The
register-to-island distance still passes (22.3 um). This stays a listed miss until the spares are also held in
place; it was not mended in this run. The width classes (``make check-width-classes``) were not run on this build.

Spare cells as built
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rms_tile
     - rms_top
   * - islands, cells
     - 16, 240
     - 62, 930, and 2 flops with a tie for ``ring_clk`` (933)
   * - share of the level's own placed cells
     - 1.1% (240 of 22,556)
     - 2.2% (933 of 42,194)
   * - spare cell area, utilization it adds
     - 29.2 um2, 0.4 points
     - 113.8 um2, 0.8 points
   * - utilization (band 54% / 52%, 3 points)
     - 56.1%
     - 49.6%
   * - largest register-to-island distance (limit 25 um)
     - 20.9 um
     - 22.3 um

The top's logic region is 4.0 points below release 1.1's 53.6% although the spares add 0.8. The difference lies in
the repair after global routing, which in release 1.0 and 1.1 inserted 8,356 buffers, mostly against crosstalk
between neighbouring wires, which no limit asks for. In this build that repair is taken back whole (``RSZ-9988 The
repair is taken back: the rows have no places for its cells``), so the top has 42,194 cells against release 1.0's
48,384. In diagnostic sessions on the clock tree's database, the repair went through with the stream port
registers' fences removed (7,767 buffers) and was taken back with the broadcast and capture fences removed, so the
fences under the stream pins are where it finds no room. Run 037 narrows it to the spare islands that stand in those
fences. The tile is
not affected. Sign-off's electrical, slack and routing items pass without those buffers, and setup is 46 ps better
than release 1.1's top; the utilization stays within the band, 0.6 points above its floor. This is listed as a
weakness of the flow.

Equivalence and LVS with the spares: sign-off's ``equiv`` and ``lvs`` items pass on both levels with the spare
cells in the layout.

Tag v1.1 rebuilt
----------------

Beside the first try, a clean clone of tag ``v1.1`` (commit 11264c3) ran ``make CPUS=8-14 rms_tile rms_top
rms_top_eco1`` with an empty build folder (exit 0). Its placed cells, counted without fill and taps, are those of
run 031: 21,991 in the tile, 48,384 in release 1.0's top and 49,742 with ECO 1. Run 031's databases were not at hand,
so their checksums were not compared, and the rebuild was not signed off again. The rebuild's checksums, for a later
comparison:

.. code-block:: text

   d411f2fc881762cad57d9ef5ee1b6110  rms_tile/final.def
   c1219dbba1c33751878c7baed89ec073  rms_top/final.def
   6c1c29e056e465f473e5fec5baccd17b  rms_top_eco1/final.def
   892a23799a4993baca633d4733f81193  rms_top_eco1/final.v
