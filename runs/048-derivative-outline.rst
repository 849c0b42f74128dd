Run 048: the derivative's outline
=================================

The first layout of release 2.0 (commit 86fe631 and the ID change before it), built with ``make rms_top`` on the
tile of release 1.4. The floorplan drops release 1.x's south strip of 6.48 um, places the south pins at release
1.4's positions from ``flow/pin_order.txt`` and the west pins in release 1.4's order, centred in the west stack's
channel.

.. code-block:: text

   Floorplan: die 357.696 x 267.030 um (1.340:1), tile 83.862 x 86.400 um
   Floorplan: spines 24.570 and 24.590 um wide, strip 6.504 um under the line store
   pins: 42 west pins from 88.236 to 92.172 um
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   utilization_top: 30362 cells of 6083.0 um2 in 13186.1 um2
   CHECK utilization_top FAIL 46.1% 52%+-3

The whole top took about 7 minutes to GDS and views on 4 threads. Global route ended 3 tracks over (release 1.4: 4),
detailed route with no marker, and the last repair with setup +109.0 ps and hold +3.3 ps at the flow's extraction.
The tile's final DEF is release 1.4's (``4dac655f…``), since only its RTL list's package changed and its netlist
came out the same.

The region is 13,186.1 um2, 1,386.5 um2 less than release 1.4's, not the 2,304 um2 of a full strip, because under
the stacks the strip lay in the tiles' halos. With release 1.4's cells it would be 47.3%.

The floorplan check failed on two more items, and both were fixed:

- ``chains``: chain 0 passes tile 3's scan output through a ``CKINVDCx20`` that repair had used as an inverter, and
  the check traced only cells named ``BUF``, ``INV`` and ``HB``. It now traces clock inverters too (commit 288c41f).
  The scan shift bench had the same gap and failed chain 0 after 4,055 flops (commit 3c93ad4).
- ``spare_reach``: 25.5 um against 25.0 um, from ``u_spine/win_data[16]`` to ``spare_4_4``. Laid from the new core
  corner, the centres of four grid squares fell on broadcast fences, and that square's island moved 6.8 um off its
  centre. The top's grid now keeps release 1.4's squares against the blocks (``spare_grid_origin``), and run 051
  reaches 22.3 um.
