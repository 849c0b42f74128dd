Run 034: the top's units kept apart in synthesis
================================================

Up to release 1.1 the top was synthesized with every module kept but optimized across the borders, and the cells
were then grouped back into the modules. ECO 1 showed the cost of that: a change inside the line store rebuilt cones
in the window, the unpacker, the configuration block and the top's own gates, and rerouted 12,662 nets. Release 1.2
synthesizes the top's eight units in place instead (``kept_units`` in ``flow/settings/rms_top.tcl``), each with the
ports of its RTL and nothing optimized across its border.

Both ways were built from the same RTL (commit f29bf25, ECO 1 in ``rtl/``), the same tile and the same flow, without
spare cells, in two work trees of their own, with ``make rms_top-place`` and then ``make build/rms_top/groute.odb``.
Placement slack is read on ``chains.odb`` with the placement estimate, both over every path and from register to
register, since the scan outputs carry the worst functional-mode paths before the tree is built.

.. code-block:: text

   across the borders, synthesis:  [FLOW-040] 23533 cells, 10790 of them registers, area 53148.4 ... met with 3 ps
   in place, synthesis:            [FLOW-040] 23543 cells, 10795 of them registers, area 53149.3 ... met with 3 ps
   in place, synthesis:            [PROOF-001] self-check: proved, each step from the design as read to the netlist

.. list-table::
   :header-rows: 1

   * - figure
     - across the borders
     - units in place
   * - synthesized cells, area
     - 23,533, 53,148.4 um2
     - 23,543, 53,149.3 um2
   * - cells of the top's own level
     - 2,242
     - 30
   * - placed cells
     - 29,383
     - 29,893
   * - utilization of the logic region, placed
     - 40.2%
     - 40.4%
   * - placement, worst slack over all paths / TNS at SS
     - -301.2 ps (``scan_out[0]``) / -2.3 ns
     - -112.8 ps (``scan_out[2]``) / -28.1 ns
   * - placement, worst register-to-register slack at SS
     - -86.1 ps (``u_sequencer/slot_batch``)
     - -111.0 ps (``u_collector/u_fifo``)
   * - after the clock tree and its repair, setup / hold
     - +40.9 / +10.0 ps
     - +33.5 / +10.0 ps
   * - global route, setup / hold
     - +51.3 / +10.0 ps
     - +65.3 / +10.0 ps
   * - global route wire length, congestion (max H / max V / total)
     - 730,757 um, 2 / 0 / 9
     - 743,824 um, 2 / 1 / 7

The five more registers in place are copies that the borders keep apart. Placement adds 510 cells more (1.7%),
mostly buffers at the unit ports, and 0.2 points of utilization. At placement the in-place top misses by more, since
paths that cross a border are no longer shortened by logic that moves across it, but the repair after the clock tree
closes both, 7 ps apart, and global route leaves the in-place top 14 ps ahead.

The top keeps its units in place from release 1.2 on. The cost is within the noise of placement and below 2% in
cells, and a fix inside one unit then changes that unit's logic alone, with the unit's ports as the RTL names them.
The placed utilization is the figure before the tree, hold repair and routing, which bring the top to its target (run
035). The tile was not measured this way and is synthesized as before.
