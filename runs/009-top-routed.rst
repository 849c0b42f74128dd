Run 009: routed top and its congestion
======================================

This run carries the fixes of run 008. It reached GDS and views, and sign-off's timing groups passed in both
modes at SS, TT and FF. It is also the global route that design review finding DR10 asked for.

Timing
------

Sign-off's timing groups (``signoff run signoff/rms_top.toml --only timing``) passed: parasitics, electrical,
slack, corners, constrained, clocks, exceptions and sdc. The tiles are timed by their Liberty views and the SRAMs
by their typical views with the 10% derate, so paths through either are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS (ps)
     - 54.1
     - 3,881.7
   * - setup slack at FF (ps)
     - 271.9
     - 4,445.1
   * - hold slack at SS (ps)
     - 25.1
     - 25.1
   * - hold slack at FF (ps)
     - 8.4
     - 8.4

The clock skew among the top's registers was 37 ps, the stream port registers lay within 14 ps of the mean
arrival (the limit is 30 ps), and the worst clock slew at a register was 33 ps at TT. The flow's own report on
the extracted wires had a setup slack of 47.4 ps and a hold slack of 8.8 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (um)
     - 378.378 x 284.040
   * - placed standard cells
     - 36,644, 5,510.7 um2
   * - top's logic region used
     - 25.6% of 21,557 um2 (target 52%)
   * - SLVT cells
     - 8.6%
   * - hold buffers
     - 4,610 (3,667 after the tree, 943 after global routing)
   * - global route overflow (tracks)
     - 1,558 at the first route, 2,317 after repair
   * - routing markers
     - 0

The utilization, SLVT and floorplan figures come from the project's scripts in ``scripts/``. The floorplan check
passed for pins, pin order, keep-outs, block orientation, the nine chains and the layers, and failed only on
utilization, which stays in the pending list with the outline as its cause.

Congestion (DR10)
-----------------

.. image:: 009-top-congestion.png

The map shows each gcell's use of the tracks that the router may fill, the worse of the two directions, from blue
(empty) through green to red (full), with gcells at or over 100% in white and the blocks in grey. It comes from
the route guides of the global route after repair (``make rms_top-groute``).

All of the overflow was on the vertical layers (M3 593, M5 508, M7 452 tracks at the first route). It lies in
three places: the mouths of the channels between tiles 4 and 5 and between tiles 6 and 7, where the broadcast
copies and the results turn north, and the west side of the spine at the middle channel, where the nets of the
west stack cross. The tightest gcell was at (280.4, 199.5) um, at 123% of what detailed routing can fill, and
0.6% of the die was over 100%. Detailed routing finished every net with no marker, so the channel widths hold.
The figures rest on the tile's abstract of this run, and are to be repeated if its outline moves.
