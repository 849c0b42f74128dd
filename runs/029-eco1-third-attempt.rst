Run 029: ECO 1's third attempt, from the bench to the routed top
================================================================

The second attempt (run 028) gave the sink no wait with a staging buffer of 64 words, but its layout did not route.
The rate model (``model/line_store_rate.py --height 16 --source backpressure --rows --stage-depth D``) gives the
sequencer no wait for a batch from 50 words on at every width of 32 pages, where 48 words left it up to 10 cycles.
The third attempt (commit a03dc1d) keeps the row alignment and takes 52 words, which adds 164 flops and 4 clock
gates to the buffer, and its fill count stays 6 bits.

Bench
-----

``make check-width-classes BENCH_SOURCES=build/rms_top_eco1`` on the ECO's sources of a03dc1d played the slow-sink
run (source at one beat every 8 cycles, sink ready 7 cycles in 71, 16 rows) at all 26 width classes, and
``tests/run_bench.sh --long`` and ``tests/run_bench.sh`` with ``--sources build/rms_top_eco1`` played the 21 long and
11 short runs. Every run passed and was bit-exact, and the sink never waited.

.. code-block:: text

   runs took 303 s, logs in build/widths/rms_top_eco1/logs, table in build/widths/rms_top_eco1/widths.tsv
   26 passed, 0 failed

.. list-table:: Slow sink, 16 rows, ECO 1 (a03dc1d)
   :header-rows: 1

   * - W
     - N
     - L
     - cycles a quad
     - sink wait
   * - 5,104
     - 27
     - 38
     - 10.144
     - 0
   * - 5,184
     - 27
     - 64
     - 10.141
     - 0
   * - 5,200
     - 28
     - 6
     - 10.142
     - 0
   * - 5,280
     - 28
     - 32
     - 10.139
     - 0
   * - 5,376
     - 28
     - 64
     - 10.143
     - 0
   * - 5,392
     - 29
     - 6
     - 10.139
     - 0
   * - 5,472
     - 29
     - 32
     - 10.146
     - 0
   * - 5,568
     - 29
     - 64
     - 10.145
     - 0
   * - 5,584
     - 30
     - 6
     - 10.146
     - 0
   * - 5,664
     - 30
     - 32
     - 10.144
     - 0
   * - 5,760
     - 30
     - 64
     - 10.142
     - 0
   * - 5,776
     - 31
     - 6
     - 10.139
     - 0
   * - 5,856
     - 31
     - 32
     - 10.141
     - 0
   * - 5,952
     - 31
     - 64
     - 10.140
     - 0
   * - 5,968
     - 32
     - 6
     - 10.141
     - 0
   * - 5,984
     - 32
     - 11
     - 10.142
     - 0
   * - 6,000
     - 32
     - 16
     - 10.143
     - 0
   * - 6,016
     - 32
     - 22
     - 10.145
     - 0
   * - 6,032
     - 32
     - 27
     - 10.146
     - 0
   * - 6,048
     - 32
     - 32
     - 10.143
     - 0
   * - 6,064
     - 32
     - 38
     - 10.140
     - 0
   * - 6,080
     - 32
     - 43
     - 10.141
     - 0
   * - 6,096
     - 32
     - 48
     - 10.142
     - 0
   * - 6,112
     - 32
     - 54
     - 10.143
     - 0
   * - 6,128
     - 32
     - 59
     - 10.145
     - 0
   * - 6,144
     - 32
     - 64
     - 10.146
     - 0

The long runs gave 8.000 from a paced source at 5,120, 5,632, 5,968 and 6,144 pixels and at 6,144 x 40
(``tall6144``), 7.500, 7.500, 7.508 and 7.507 from a bursting source, and 10.150, 10.136, 10.141, 10.146 and 10.145
(``tail6128``) under the slow sink.

Layout
------

``make rms_top_eco1`` takes the released routed top (``build/rms_top/final.odb`` as make rebuilds it), synthesizes
the patched RTL with the top's script, and edits the line store: cones whose function changed are rebuilt from the
new netlist, the new flops take their scan twins, are clocked from the leaf of a released flop of the same clock or
through leaf buffers behind the new clock gates, and are chained beside a released flop of the same clock port. The
cells are placed at the mean of their connections and legalized alone, repaired on estimated wires with every cell
outside the line store held, routed incrementally, repaired twice on extracted wires, again with every cell outside
the unit held, and then pass the base flow's timing ECO (``flow/eco.tcl``), fill, GDS and views.

Three fixes came out of this run. At the synthesized ``ICGx1`` the new clock gates' outputs reached a slew of 386 ps
against 320 on the way to their six leaf buffers, where the released gates beside them are ``ICGx3`` to ``ICGx8DC``,
so a new gate now takes the master of its nearest released sibling. The setup repair resized and the legalizer moved
108 released cells next to the unit, which the frozen placement does not allow, so the repair rounds now hold every
cell outside the unit. And the first whole sign-off of the layout (run 030's first try) failed equivalence on 120
registers of the unpacker, and the final netlist's bench runs failed: synthesis optimizes across module borders, so
the unpacker's registers read the line store's ready, whose threshold moves from 47 to 51 words, and the edit had
compared only the line store's registers. Comparing every register still kept two cones whose words agreed on 8,192
random patterns (``u_unpacker.ev_long_line`` and a skid pointer, which differ only at a fill of 48 to 51 words), so
a cone outside the unit that reads a line store register is now kept only where its logic is the same. The edit then
rebuilt 1,080 registers' cones outside the unit, in the window, the unpacker, the configuration block and the top's
own gates, and sign-off's equivalence passed. The timing ECO upsizes eight stream port buffers on paths into the new
cones, and the frozen table lists them with those units.

.. list-table:: ECO 1's layout, flow figures at SS and FF on extracted wires
   :header-rows: 1

   * - step
     - result
   * - edit
     - 4,624 anchors of the line store compared, 1,080 anchors outside it reconnected, 1,706 pins reconnected in all,
       2,004 cells added (186 flops, 4 clock gates, 24 leaf buffers), 1,975 removed, 0 flops dropped, 6,254 nets to
       route; setup -11.4 ps on estimated wires after the repair with every other cell held
   * - route, repair round 1
     - setup +2.8 ps and hold -36.7 ps before, 973 cells added or resized, 1,977 nets rerouted, 0 markers
   * - route, repair round 2
     - setup +67.8 ps before, 159 cells added or resized, 392 nets rerouted, 0 markers
   * - timing ECO
     - setup +75.7 to +59.0 ps, hold -36.5 to +13.6 ps, 752 cells added, 281 resized, 1,847 nets rerouted,
       0 markers, no slew, load or fanout violation
   * - frozen figures (sign-off)
     - 3,688 cells added, 2,330 removed, 1,376 resized, 506 moved, 12,662 nets rerouted

The stages took 5 s (synthesis), 76 s (edit), 74 s (route), 36 s (timing ECO) and 10 s (fill) on 8 cores, and the
whole ECO about 5 minutes with its GDS and views. The global route's overflow after the last round was 2 gcell edges
over the adjusted capacity, all with free tracks. The sign-off of this layout is run 030.
