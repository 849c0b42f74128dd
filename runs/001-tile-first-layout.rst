Run 001: first tile layout
==========================

The tile's RTL went from synthesis through routing, fill, GDS and views at SS, TT and FF in one make call. The core
was sized at 54% of the synthesized area with every flop counted as its scan twin.

Synthesis
---------

Synthesis at SS gave 18,128 cells, 5,400 of them registers, and 3,035 um2, and met 941 ps by its own estimate of
the layout. The register file takes 9.5% of the tile's cell area, far under the 40% that the register file may
take. The latest path ran from ``u_control/acc_first`` into the accumulator of lane 10.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - cells
     - area (um2)
   * - ``u_requant``
     - ``rms_tile_requant``
     - 3,491
     - 509.6
   * - ``u_guide``
     - ``rms_tile_guide``
     - 3,434
     - 531.2
   * - ``u_fusion``
     - ``rms_tile_fusion``
     - 1,336
     - 219.1
   * - ``u_params``
     - ``rms_tile_params``
     - 1,194
     - 332.1
   * - ``u_regfile``
     - ``rms_tile_regfile``
     - 1,067
     - 288.9
   * - ``u_operand``
     - ``rms_tile_operand``
     - 713
     - 112.5
   * - ``u_control``
     - ``rms_tile_control``
     - 293
     - 41.9
   * - ``g_lane[0..15].u_lane``
     - ``rms_tile_mac_lane``
     - 5,487 (16 lanes)
     - 889.9
   * - the tile's own logic
     - ``rms_tile``
     - 1,113
     - 109.8
   * - total
     -
     - 18,128
     - 3,035.1

Layout
------

The core was 78.68 x 81.00 um. Detailed routing ended with no violations. The final report showed a setup slack
of 58.8 ps and a hold slack of -10.7 ps, at the input register of ``scan_in[7]``. That report had timed the design
without wires, because the extraction had not been read back into the timer. Timed again with the extracted SPEF
read, the design met setup by 26.5 ps and hold by 11.1 ps.

The routed tile used 62% of its core, against the 54% of the plan. The clock tree, the hold buffers and
repair had added 15% to the area of the scan netlist.

Changes
-------

- ``flow/finish.tcl`` writes the SPEF and reads it back before it reports.
- The floorplan sizes the core for the growth from the scan netlist to the routed tile (run 002).
