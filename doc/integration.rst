Integration notes
=================

This page is for you if you place Pocono-RMS in the SoC top. The block is ``rms_top``, a hard macro with its own
power grid up to M9, and it contains eight copies of the hardened tile ``rms_tile``. Every figure that depends on a
run names that run in ``runs/``.

Hand-off views
--------------

``make rms_top`` builds the tile and then the block from a clean checkout and collects the block's views in
``build/handoff/``. None of them is committed, because make rebuilds them from the RTL and the scripts. The folder
also holds the tile's netlist, which the block's netlist instantiates eight times, and the south edge's pin order.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - written by
     - read back in the build or sign-off
   * - layout
     - ``rms_top.gds``
     - the GDS merge after finish, with the tile's and the kit's cells
     - the top's sign-off (DRC, LVS). The tile's own GDS is merged into it and read by both sign-offs.
   * - abstract
     - ``rms_top.lef``
     - views, SS session
     - nothing. The tile's abstract is read by every layout stage of the top, the router included, and by the
       top's sign-off.
   * - netlist
     - ``rms_top.v``, ``rms_tile.v``
     - views, SS session, from the final database
     - the scan shift simulation and flat timing, which read each level's ``final.v``, byte for byte the same file.
       Sign-off reads the final database as DEF, proves its netlist equal to the synthesized one and matches it
       to the RTL.
   * - timing models
     - ``rms_top_ss.lib``, ``rms_top_tt.lib``, ``rms_top_ff.lib`` (estimates)
     - views, one session a corner
     - nothing. The tile's models are read by the top's synthesis (SS), by the timer of every layout stage of the
       top (SS and FF, and TT for the views) and by the top's sign-off (all three).
   * - parasitics
     - ``rms_top.spef``
     - finish, by extraction of the final database
     - the views, for the timing models, and flat timing, with the tile's. Sign-off extracts its own.
   * - constraints
     - ``rms_top.func.sdc``, ``rms_top.shift.sdc``
     - committed in ``constraints/``, copied by the views
     - every stage of the flow (functional mode) and the sign-off of each mode
   * - pin order
     - ``pin_order.txt``
     - committed in ``flow/``
     - the top's pin placement and the floorplan check

The Liberty headers give these corners. The block's and the tile's models agree with the kit's libraries of the
same corner.

.. list-table::
   :header-rows: 1

   * - model
     - voltage
     - temperature
   * - ``rms_top_ss.lib``
     - 0.63 V
     - 100 C
   * - ``rms_top_tt.lib``
     - 0.70 V
     - 25 C
   * - ``rms_top_ff.lib``
     - 0.77 V
     - 0 C

Each model was written in a session that loaded only its own corner, from the functional constraints without
``set_driving_cell``, so the fast model carries the fast clock-to-output. The SRAMs have one timing view, at 0.7 V
and 25 C, which every corner reads with the 10% derate of the constraints. The block's three models are therefore
estimates wherever a path meets an SRAM, and its GDS holds the SRAMs as empty cells because the kit ships their
abstracts only. The tile holds no SRAM, so its views rest on the kit's cells alone.

The SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which counts port delays from the
mean clock arrival at the port registers. If your flow lacks that file, replace those lines with the delays in
the section Port budgets.

Pins
----

The stream pins lie on the south edge in the order of ``flow/pin_order.txt``, which is the order of the neighbours'
pins: the input stream bus and its controls, then the output stream bus and its controls, west to east, LSB first.
The ring, clock, reset and test pins lie on the west edge. All signal pins are on M4 and M5, and no signal pin or wire
is above M7.

Clocks and resets
-----------------

``clk`` is the core clock, 941 ps at SS (1.0625 GHz), and ``ring_clk`` the ring clock, 20 ns, asynchronous to it. Both
run at 10 ns in scan shift. Drive each clock pin from your clock tree with the insertion delay that the timing models
give. Both resets are asynchronous inputs that the block synchronizes. Hold each reset for at least 4 ``ring_clk``
cycles and 85 ``clk`` cycles with both clocks running (doc/interface.rst, section Resets). You can reset either domain
alone, and the other keeps working.

Port budgets
------------

The block meets its timing with these external delays, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``s_axis_*``
     - 380 ps
     - 380 ps
   * - ``m_axis_*``
     - 425 ps
     - 425 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 10 ns
     - 10 ns

Power
-----

VDD and VSS enter on M9. The block's static IR drop budget is 2% of the supply, inside the 3% that the SoC allows in
all, and the tile keeps 1% of it. The drop was computed with one bump on each rail every 50 um, VSS offset by 25 um from
VDD, and 16 um pads (doc/floorplan.rst). If your bump plan is sparser, repeat the drop analysis with your feed points.

Configuration
-------------

After both resets, write the frame size, load the weight bank that the first frame uses, then set ``CTRL.enable``. The
engine samples the width, height and bank at each accepted start of frame. To change the weights while frames run,
write the idle bank and set ``CTRL.bank``. The new bank takes effect at the next frame's start, after the last quads of
the running frame have left.

Scan
----

Chains 0 to 7 run on ``clk`` and pass through the same chain of every tile, ``u_tile0`` first. Chain 8 holds the ring
domain on ``ring_clk``. Hold ``scan_en`` high to shift at 10 ns and ``test_mode`` high to bypass the reset
synchronizers.
