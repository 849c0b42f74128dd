Run 006: first top clock tree
=============================

The top went from synthesis through the floorplan, the scan swap, the grid and pins, placement and the scan
chains, and stopped after the clock tree stage with a register clocked 938 ps after the clock edge.

Synthesis
---------

Synthesis at SS read the tile's SS view and the SRAMs' typical views and left out the tile's RTL. It gave 16,990
cells, 7,082 of them registers, and met 941 ps by its own estimate of the layout. Two things had to change on the
way.

- ``scan_en`` had a 300 ps budget in functional mode. The flow frees it to repair the shift paths, so placement
  timed a buffer tree to 7,000 scan enables across the die and missed by 252 ps at ``u_collector``. The enable is
  static in that mode, so its budget became 0 ps, which gives the tree the whole period.
- Synthesis pulled the reset bypass mux of ``u_core_reset`` into the reset logic at the top, so that ``rst_n``
  reached every core register through an OA222 in functional mode. ``rms_reset_sync`` and ``rms_sync`` now keep
  their borders (``kept_modules`` in the settings). The bypass of ``u_ring_reset`` became one AO32, which
  ``test_mode`` low blocks. That of ``u_core_reset`` is still an OA222 with a consensus term, so the timer still
  sees ``rst_n`` reach the core registers. The ``set_max_delay`` of ``rst_n`` bounds those paths (169 ps to spare
  at placement).

Clock tree
----------

The stage takes the SRAMs' clock pins off the clock, builds the tree and hangs them on the tree again. The
search for clock pins followed every driver's ``CLK`` input, flops included, so it took 404 data pins of the
SRAMs for clock pins and reconnected them to leaves of the tree.

::

  cts: 404 macro clock pins taken off the clock
  Clock clk
   938.58 source latency u_unpacker/parity_inject_done$_DFF_P_/CLK ^
  -424.33 target latency u_unpacker/inject_used$_DFFE_PP_/CLK ^
   525.87 setup skew

The search now passes only buffers, inverters and clock gates. The next run found the six clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - macro pins taken off the clock
     - 404
     - 6
   * - clock latency of ``clk`` (ps)
     - up to 938
     - 285 to 467, tiles' pins the earliest
   * - setup slack after the tree (ps)
     - -11.9
     - 77.7
   * - hold slack after the tree (ps)
     - -71.1
     - 10.0
