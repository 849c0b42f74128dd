Run 051: the derivative's working build
=======================================

The working build of release 2.0 at commit 288c41f (run 048's floorplan with the spare grid kept against the
blocks), on the tile of release 1.4. Sign-off ran on it at both levels, the top with ``--record``, and the
project's checks, the crosstalk screen and the review's trials ran on the same databases. Later commits up to
e3f89a7 change no cell or wire of it but the two empty stream port regions, which moved nothing (the global route
ended with the same 3 tracks over and +36.2 ps).

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: die_area_um2=95516 cell_area_um2=6035.4 wire_length_um=6.1077e+05 power_mw=83.457
            setup_slack_ns=0.061585 hold_slack_ns=0.002436 outline_aspect=1.3395

   CHECK slvt_share PASS 2.7% 25%
   CHECK utilization_top FAIL 45.8% 52%+-3      (pending)
   CHECK floorplan_top FAIL 1 0                 (its utilization item, pending)
   floorplan_top: spare_reach PASS 22.3 um against 25.0 um, from u_spine/wgt_data[297]$_DFF_P_ to spare_4_8
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 3.0ps 0ps     CHECK flat_timing_func_ss PASS 6.4ps 0ps
   CHECK flat_timing_shift_ff PASS 5.2ps 0ps    CHECK flat_timing_shift_ss PASS 26.5ps 0ps

A first top sign-off without the tile's run failed ``levels`` (the tile's GDS is written again with each build and
had not been judged), ``goals`` (the die's pending row had nothing left to hold) and ``record`` (release 1.4's
figures, and the power without the tiles' 47.5 mW). The tile's own run and the removed row cured the first two,
and ``--record`` wrote release 2.0's figures into ``runs/signoff.csv``.

Stream ports
------------

Port paths at the flow's extraction (a scratch timer session on the final database, SS setup and FF hold), against
release 1.4's build:

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.4
     - release 2.0
   * - ``s_axis_*`` inputs to their registers
     - +253.0 / +10.7 ps
     - +256.4 / +10.4 ps
   * - ``s_axis_tready`` output
     - +229.5 / +71.4 ps
     - +283.3 / +55.1 ps
   * - ``m_axis_*`` outputs
     - +252.5 / +19.3 ps
     - +219.8 / +18.6 ps
   * - ``m_axis_tready`` input
     - +130.8 / +17.5 ps
     - +108.9 / +15.7 ps

The shallower rows under the memories cost the output side about 30 ps, which leaves more than 100 ps on every
stream port path. Sign-off's port skew at the registers is 31.1 ps at SS against 47.05 ps.

Clock tree
----------

The tree builder's defaults give this placement 958 buffers and 8 on the ring clock (848 leaves and 118 others),
and the top has 1,329 tree cells with its 357 clock gates and 6 memory taps, against 1,917 in release 1.4 and 1,245
in release 1.3. The clock power is 3.97 mW against 4.82 mW. The cause of release 1.4's growth, found on its
databases, is in the plan (Derivative outline, Clock tree size). Leaf bounds of 32 registers within 50 um, which
took release 1.4's tree to 917 buffers, gave this placement 1,365, so they are not used.

Crosstalk screen
----------------

``scripts/crosstalk_screen.tcl`` on both levels and both modes, at the bound of factors 2 and 0 and at row N3's 3
and -1. A factor of -1 is read as each node's ground capacitance less its coupling, floored at zero, which keeps
16.0 pF of the top's 40.4 pF of coupling and 0.45 of the tile's 2.60 pF, so its hold figures are optimistic.
Slacks in ps, ends that fail only under coupling:

.. list-table::
   :header-rows: 1

   * - level, mode
     - factors
     - setup SS at 1 / upper
     - hold FF at 1 / lower
     - failing only under coupling
   * - tile, func
     - 2, 0
     - 36.4 / 34.5
     - 2.8 / 2.0
     - none
   * - tile, shift
     - 2, 0
     - 4802.8 / 4793.8
     - 4.4 / 3.7
     - none
   * - top, func
     - 2, 0
     - 53.8 / 3.8
     - 3.3 / 0.5
     - none
   * - top, shift
     - 2, 0
     - 4277.9 / 4192.3
     - 5.2 / 3.0
     - none
   * - tile, func
     - 3, -1
     - 36.4 / 27.0
     - 2.8 / -1.2
     - 1 hold end at -1 (``g_lane[10].u_lane/accumulator[0]/SI``, -1.2)
   * - tile, shift
     - 3, -1
     - 4802.8 / 4785.0
     - 4.4 / 2.5
     - none
   * - top, func
     - 3, -1
     - 53.8 / -168.9
     - 3.3 / -9.2
     - 444 setup ends at 3 (worst ``u_spine/win_data[111]``, -168.9, then the collector's FIFO at -135), 1 hold end
       at 3 (-1.5) and 30 at -1 (worst ``u_line_store/u_stage/g_entry[7].data[35]/SI``, -9.2, most on scan inputs)
   * - top, shift
     - 3, -1
     - 4277.9 / 4055.4
     - 5.2 / -4.9
     - 1 hold end at 3 (-1.5) and 9 at -1 (worst ``u_config/u_regs/weight_data[91]/SI``, -4.9)

Every end passes the project's bound of 2 and 0 at both levels and in both modes, so nothing is changed. At 3 and
-1 the window and weight broadcasts into the spine registers, the collector's FIFO and scan inputs fail. They are
listed here and in the README with their figures and not repaired, because that bound assumes every neighbour of
every net switching against it at three times its coupling, which the plan does not take as the design's bound.
The tile's 2 and 0 runs were made on the same tile database for release 1.4's record of this screen.

Review trials
-------------

Two trials at global route for review row V2, from commit 9ba6370:

.. code-block:: text

   stream port regions of 8 rows     [INFO GRT-9038] Overflow: 64 tracks on 62 gcell edges   setup +101.8 ps
   line macros 2.16 um higher         [INFO GRT-9038] Overflow: 79 tracks on 76 gcell edges   setup +94.2 ps
   as built                           [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges     setup +36.2 ps

Neither was taken.
