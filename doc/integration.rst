Integration notes
=================

This page is for you if you place Pocono-RMS in the SoC top. The block is ``rms_top``, a hard macro with its own
power grid up to M9, and it contains eight copies of the hardened tile ``rms_tile``. Every figure that depends on a
run names that run in ``runs/``.

Hand-off views
--------------

``make rms_top`` builds every view of the block from a clean checkout, after ``make rms_tile``. None of them is
committed, because they are rebuilt from the RTL and the scripts.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/rms_top/``
   * - layout
     - ``final.gds``, merged with the tile's and the kit's cells
   * - abstract
     - ``views/rms_top.lef``
   * - timing models
     - ``views/rms_top_ss.lib``, ``views/rms_top_tt.lib``, ``views/rms_top_ff.lib``
   * - netlist
     - ``views/rms_top.v``
   * - parasitics
     - ``views/rms_top.spef``
   * - constraints
     - ``views/rms_top.func.sdc``, ``views/rms_top.shift.sdc``
   * - pin order
     - ``flow/pin_order.txt`` (committed)

Each timing model was written in a session that loaded one corner, from the constraints without
``set_driving_cell``, so the fast model carries the fast clock-to-output.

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
