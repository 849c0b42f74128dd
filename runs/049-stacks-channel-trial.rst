Run 049: the stacks' channel cut to the west pins
=================================================

A trial at global route of the derivative's outline with the stacks' channel cut from 5.424 um to the 4.368 um
that the 42 west pins need (3.96 um of pins and 0.2 um on each side), which saves 1.08 um of height and 198 um2 of
logic region. It was made twice:

.. list-table::
   :header-rows: 1

   * - form
     - die (um)
     - region (um2)
     - global route
   * - channel cut alone, the memories lowered with the north row (four rows fewer under them)
     - 357.696 x 265.950
     - 12,990.0
     - 132 tracks over, under line macros 2 to 4 beside the stream pins, setup +61.6 ps
   * - and the passage over the memories cut by the same 1.056 um, so the rows under them stay
     - 357.696 x 265.950
     - 12,990.0
     - 9 tracks over, setup +100.7 ps

The first form lost rows under the memories, where the stream port registers and the line store's cells meet, and
its overflow came from there. The second routes globally, but release 1.4's cells would use 48.0% of its region,
still below the band's floor of 49%, for 385 um2 less die. It was not taken: it reaches no target that the
derivative misses, and it narrows the channel of the west pins and the passage that every release has routed.
The figures are those of the placed top (``make check-utilization-top`` on ``placed.def``) and of the router's
last overflow line.
