Run 050: narrower north channels
================================

A trial at global route with the channels of the north pairs cut from 9.990 to 7.000 um, which narrows the die and
both spines by 5.98 um.

.. code-block:: text

   Floorplan: die 351.648 x 267.030 um (1.317:1), tile 83.862 x 86.400 um
   utilization_top: 28964 cells of 5795.7 um2 in 12114.0 um2
   [INFO GRT-9038] Overflow: 2132 tracks on 1652 gcell edges, 384 edges short of tracks.

Release 1.4's cells would use 51.4% of this region, but the global route overflowed by 2,132 tracks, most of them
at x 80 to 90 um and 250 to 260 um, y 170 to 190 um, the mouths of the two channels. In run 048 the guides take 276
nets across the west channel at its mouth, on M3, M5 and M7, in 9.99 um. The east stack also moves 5.98 um west, so
the last six stream pins (up to 270.732 um) would lie under tile 2 against their release 1.4 positions, which are a
target. The trial was not routed further.
