Integration notes
=================

This page is for you if you place Pocono-RMS in the SoC top. The block is ``rms_top``, a hard macro of
357.696 x 267.030 um from release 2.0 on (357.696 x 273.510 um in release 1.x) with its own power grid up to M9, and it contains eight copies of the hardened tile ``rms_tile``
and six SRAM macros. Every figure that depends on a run names that run in ``runs/``, and unless it names another, it
comes from run 023, the ``make signoff`` of release 1.0 (commit 77a3e0e) from a clean checkout, whose figures equal
those of run 021. Release 1.1 (commit 11264c3, runs 031 and 032) is release 1.0 with ECO 1 on the top, which keeps
the ports, pins, outline, grid and tile: where ECO 1 changes a figure, the sections below and the section ECO 1 say
so. Release 1.2 (tag ``v1.2``, runs 039 and 040) builds ECO 1 from ``rtl/`` with spare cells in both levels and
keeps the ports, pins, outline and SRAMs; the sections Supply and power, Spare cells and Status give what it changes.
Release 1.3 is release 1.2 with ECO 2 in the metal layers alone, which adds the frame done bit ``STATUS[6]``; the
section ECO 2 gives the layers it changes. Release 1.4 (runs 046 and 047) is a new base with release 1.3's function
built from ``rtl/``; the section Release 1.4 gives what changes for you. Release 2.0 (runs 052 and 053) is release
1.4's function and tiles in a smaller outline for a floorplan that takes the block at that outline, and its views
in ``build/handoff/`` are the ones to integrate there; the section Release 2.0 gives what changes. Release 2.1 (runs
056 and 057) is release 2.0 with two register path outcomes mended, in the same outline, pins and LEF, and it replaces
release 2.0; the section Release 2.1 gives what changes. An SoC that holds release 1.x's outline integrates release
1.4, which tag ``v1.4`` rebuilds.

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
     - the views, for the timing models, and flat timing, stitched with the tile's. Sign-off extracts its own.
   * - constraints
     - ``rms_top.func.sdc``, ``rms_top.shift.sdc``
     - the hand-off step, from the committed constraints of each mode on the routed block
     - a timer session with the Liberty and netlist alone, against the committed constraints. Those are read by
       every stage of the flow (functional mode) and by the sign-off of each mode.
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

The SDC files read on their own. The committed constraints count the port delays from the mean clock arrival at
the port registers through a helper of the sign-off command, so the hand-off step reads them on the routed block
with propagated clocks and writes each mode out with that reference resolved. Every port delay then names its
reference pin, the clock pin of one register in ``rms_top.v``, and the files apply to that netlist only. The step
reads each file back in a timer session that has only the Liberty, the netlist and the file, and stops the hand-off
unless the clocks, the case analysis, the delays of sample ports and the worst endpoints match those of the committed
constraints. The reasons for the exceptions are given as comments in ``constraints/``.

Pins
----

The stream pins lie on the south edge in the order of ``flow/pin_order.txt``, which is the order of the neighbours'
pins: the input stream bus and its controls, then the output stream bus and its controls, west to east, LSB first.
They are on M5, 1.056 to 1.104 um apart, between the two tile stacks, and the file gives each pin's centre from the
die's south-west corner. These are release 1.4's positions, and release 2.0 keeps them, so the stream channel's
neighbours line up with either release. The file was generated from release 1.4's routed top (run 046) by
``scripts/edge_pins.py``, and the flow places the south pins from it. The floorplan check (``make
check-floorplan-top``) reads the routed top and compares the placed south pins with the file, in order and position.

The ring, clock, reset, scan and test pins lie on the west edge on M4, in the channel between the two tiles of the
west stack. ``flow/pin_order_west.txt`` lists them south to north in release 1.4's order, and the flow places them
two M4 tracks (0.096 um) apart, centred in that channel. Release 1.4 has them from 94.236 to 99.132 um, with
``scan_in[8]`` alone at 1.116 um. Release 2.0 lowers the channel with the stacks and has all 42 in it, the n-th pin
from the south (counted from 0) at y = 88.236 + 0.096 n um, up to 92.172 um, at x = 0.042 um. No signal pin or wire
of the block is above M7, and M8 and M9 carry only the supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in function
     - period in scan shift
     - drives
   * - core clock
     - ``clk``
     - 941 ps at SS (1.0625 GHz)
     - 10 ns
     - everything but the ring node
   * - ring clock
     - ``ring_clk``
     - 20 ns (50 MHz)
     - 10 ns
     - the ring node and its side of the crossing

The two clocks are asynchronous to each other. Every path between them passes a two-flop synchronizer or a
four-phase handshake with held data, and the constraints bound those paths by ``set_max_delay`` without clock
latency, so you can balance each clock on its own. The timing models carry each clock's insertion delay in the
block. The constraints use a clock uncertainty of 30 ps for setup and 8 ps for hold.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its own domain and is
applied synchronously, and ``test_mode`` bypasses both synchronizers. You can reset either domain alone while the
other keeps working.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 ``ring_clk`` cycles and 85 ``clk`` cycles (80 ns), with both clocks running
     - the core's registers, the stream handshakes (``s_axis_tready`` and ``m_axis_tvalid`` are low) and
       ``CTRL.enable``. The line store, the weight store and the tiles' data are kept but not used. A ring access
       that meets the core in reset gets status 1.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 85 ``clk`` cycles (80 ns), with both clocks running
     - the ring node. A packet passing through is cut short, ``ring_out_valid`` is low, and the core keeps
       streaming.

The core accepts a beat or a ring access from the ``clk`` cycle after its synchronizer releases, two rising edges
after the pin rises. :doc:`interface` (section Resets) gives every outcome, and :doc:`test_plan` maps each reset
case to the bench run that checks it.

Port budgets
------------

The block meets its timing with these external delays, counted from the mean clock arrival at the port registers.
The neighbours are taken to drive each input through a ``BUFx4_ASAP7_75t_L`` and to load each output with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``s_axis_*``
     - function
     - 380 ps
     - 380 ps
   * - ``m_axis_*``
     - function
     - 425 ps
     - 425 ps
   * - ``ring_in_*``, ``ring_out_*``
     - function
     - 10 ns
     - 10 ns
   * - ``scan_in*``, ``scan_out*``
     - function (no data)
     - 300 ps
     - 300 ps
   * - every port
     - scan shift
     - 4 ns
     - 4 ns

Supply and power
----------------

VDD and VSS enter on M9, whose straps run north to south on a pitch of 10.8 um. The static drop was computed with
the SoC's flip-chip bumps over the block: a bump on each rail every 50 um in both directions, VSS offset by 25 um from
VDD, and a 16 um pad on each. The sign-off configuration lists each M9 strap under a pad as a feed point, 50 on VDD
and 50 on VSS in run 023. The bumps' phase counts from the die's south-west corner, VDD's first bump 25 um in from
each edge. If your bump plan is sparser or has another phase over the block, repeat the drop analysis with your own
feed points. The
block's budget is 2% of the supply, and the tile keeps 1% of its own, inside the 3% that the SoC allows in all.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the sustained workload, TT
     - 98.0 mW in release 1.2 (run 039); 96.3 mW in release 1.0, 96.5 mW with ECO 1 (run 031); the SRAMs' share
       rests on their typical-only models (estimate)
   * - static drop, top (limit 2%)
     - 1.35% on VDD and 1.06% on VSS in release 1.2 (run 039); 1.35% in release 1.0 and with ECO 1 (VSS 1.13% and
       1.08%)
   * - static drop, tile (limit 1%)
     - 0.19% in release 1.2 (run 039); 0.23% before

Throughput
----------

The block takes one quad in 8 cycles from a source at 0.5 pixel a cycle (531 Mpixel/s) at every line width from 64 to
6,144 pixels, and 7.5 cycles a quad when the source offers a beat every cycle. Between frames the input waits while
the old frame finishes its last two quad rows. The figures below are from the testbench's long runs
(``make check-long-runs``) in run 023.

.. list-table:: Cycles a quad in run 023
   :header-rows: 1

   * - line width (pixels)
     - source at 0.5 pixel a cycle
     - bursting source
   * - 256 (sign-off workload)
     - 8.000
     - 7.5
   * - 4,384 and 5,104
     - 8.000
     - 7.500
   * - 5,120, 5,632 and 6,144
     - 8.000
     - 7.500 to 7.507

A sink slower than the block sets the rate. In release 1.0, a sink that takes 7 quads in 71 cycles waits for quads at
the line widths of 32 pages from 5,968 to 6,080 pixels, 131 cycles at 5,968 in a 16-row frame (runs 027 and 031).
ECO 1 (see below), and so release 1.1, removes that wait at every width class from 5,104 to 6,144 pixels (runs 029
and 031).

Scan
----

Every flop is a scan flop. Chains 0 to 7 run on ``clk`` and pass through the same chain of every tile, ``u_tile0``
first, and chain 8 holds the ring domain on ``ring_clk``. To shift, hold ``test_mode`` high, which bypasses the reset
synchronizers, and ``scan_en`` high, which also opens every clock gate, and run both clocks at 10 ns. Drop ``scan_en``
for capture. In function hold both low. The chains' lengths and a shift simulation through each are in the run
record (``make check-scan-top``).

Configuration
-------------

After both resets, write ``WIDTH`` and ``HEIGHT``, load the weight bank that the first frame uses through the ring,
then set ``CTRL.enable``. The engine samples the width, height and bank at each accepted start-of-frame beat, loads
that bank's parameter words 56 to 69 into the tiles, and starts. To change the weights while frames run, write the
idle bank and set ``CTRL.bank``. The new bank takes effect at the next frame's start, after the last quads of the
running frame have left. :doc:`interface` gives the registers and the weight layout.

ECO 1
-----

ECO 1 is a functional change of the line store on the released top: rows of 32 pages are aligned to end on a page
boundary, and the staging buffer holds 52 words instead of 48 (:doc:`plan`, Row alignment and Staging buffer). Its
ports, pins, pin order, outline and power grid are release 1.0's, and the tile is unchanged. ``make rms_top_eco1``
builds it from the released routed top into ``build/rms_top_eco1``, with GDS, LEF, Liberty at SS, TT and FF, netlist
and SPEF under the same names as the top's, and ``signoff/rms_top_eco1.toml`` signs it off. Release 1.1 is release
1.0 with ECO 1: the block to integrate is ECO 1's layout and views, beside release 1.0's tile.

The ECO's hand-off set is collected in ``build/handoff_eco1`` with the same files and names as ``build/handoff``
above, ECO 1's layout, abstract, netlist, parasitics and timing models in place of the released top's (the target
``rms_top_eco1-handoff``, part of ``make rms_top_eco1`` from commit d3661fd on). Its constraints are read on the
ECO's routed netlist and written with the clock references resolved there, then read back without the sign-off
command's helper. Both modes gave the same lines as release 1.0's hand-off constraints, so the constraints in
``build/handoff`` serve ECO 1 as well. Only the order of the four derate lines of the SRAMs (one for each name and
corner) can differ between two builds, as OpenSTA's ``write_sdc`` lists them. Release 1.1's commit (11264c3) builds ECO 1's views, with
the original constraints copied beside them, and release 1.0's hand-off set, but not yet ``build/handoff_eco1``.

From release 1.2 on, ECO 1 is part of ``rtl/`` and ``make rms_top`` builds it into the top's own layout and
``build/handoff``; ``make rms_top_eco1``, ``signoff/rms_top_eco1.toml`` and ``eco/line_store.patch`` belong to tag
``v1.1``, where they still build release 1.1.

ECO 2
-----

ECO 2 adds ``STATUS[6]``, frame done, which a driver polls for the end of each frame (:doc:`interface`, Frame
done). It is made on release 1.2's routed top with 30 of its spare cells and changes no cell: the base layers, the
placement, the clock tree, the ports, pins, outline and power grid are release 1.2's (:doc:`plan`, Frame done fix).
At tag ``v1.3``, ``make rms_top_eco2`` builds it into ``build/rms_top_eco2`` and collects its views in
``build/handoff_eco2/``, with the same files as ``build/handoff/``, and its sign-off configuration is
``signoff/rms_top_eco2.toml``. From release 1.4 on, the frame done logic is part of ``rtl/``.

.. list-table::
   :header-rows: 1

   * - mask layers
     - in release 1.3
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - changed: 57 nets routed anew
   * - V5, M6, V6, M7, V7, M8, V8, M9 and every layer below M1
     - release 1.2's, checked by sign-off's frozen check
   * - rms_tile and the SRAMs
     - release 1.2's

The LEF abstract equals release 1.2's pin by pin, with the supply pins listed first, so the SoC floorplan needs no
change. The netlist, the SPEF, the GDS and the timing models change. ``m_axis_tready`` now also feeds the frame end
logic beside the output collector, and the models carry its new arcs. The ``ID`` register reads the same in releases
1.2 and 1.3, so software cannot tell them apart; you tell them apart by the hand-off you integrate.

Release 1.4
-----------

Release 1.4 keeps release 1.3's function, ports, pins, outline, tile arrangement and power grid, and rebuilds every
layer. Its LEF abstract equals release 1.3's pin by pin (``scripts/compare_lef.py``, run 046), so the SoC
floorplan needs no change. The netlist, SPEF, GDS and timing models change. ``ID`` reads 0x524D5314, so software can
tell release 1.4 from the releases before it (:doc:`interface`, Identification).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - workload power at TT (estimate)
     - 98.1 mW
     - 84.4 mW
   * - static IR drop, VDD
     - 1.35%
     - 1.28%
   * - placed cells of the top, of a tile
     - 48,157, 22,583
     - 31,069, 19,910
   * - setup slack at SS, hold slack at FF
     - +52.5 ps, +6.9 ps
     - +127.9 ps, +2.2 ps

The line store memories are clocked through clock gates of their own, which open on their chip enables, and each
memory takes its clock ahead of the flops around it. With ``scan_en`` high every gate is open, as before. The hold
slack at FF is smaller than in release 1.3 because the hold repair now aims at 3 ps, which the plan derives, and
your top's timing at the block's pins should use the release 1.4 models. ECO 2's make target, configuration and
hand-off folder belong to tag ``v1.3``.

Release 2.0
-----------

Release 2.0 keeps release 1.4's function, ports, tiles, SRAMs and power grid pitch, and drops the south strip of
6.48 um under the stacks, the north row and the memories (:doc:`plan`, Derivative outline). For your floorplan:

- The outline is 357.696 x 267.030 um (95,516 um2, 1.340:1) against 357.696 x 273.510 um.
- The 168 stream pins keep their positions along the south edge, counted from the die's south-west corner, and
  their order (``flow/pin_order.txt``).
- The 42 west pins keep their order and move into the channel of the west stack, which is 6.48 um lower:
  from y = 88.236 to 92.172 um, 0.096 um apart, where release 1.4 has 94.236 to 99.132 um and ``scan_in[8]`` at
  1.116 um (see Pins).
- The M9 supply pins run the new height. ``scripts/compare_lef.py --list`` against release 1.4's LEF lists the
  size, ``VDD``, ``VSS`` and the 42 west pins as the only differences.
- ``ID`` reads 0x524D5320 (:doc:`interface`, Identification).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - workload power at TT (estimate)
     - 84.4 mW
     - 83.5 mW
   * - static IR drop, VDD and VSS
     - 1.28%, 1.11%
     - 1.10%, 1.19%
   * - placed cells of the top, of a tile
     - 31,069, 19,910
     - 30,372, 19,910
   * - setup slack at SS, hold slack at FF
     - +127.9 ps, +2.2 ps
     - +61.6 ps, +2.4 ps

The netlist, SPEF, GDS and timing models of the top change. The tile's views do not. Use release 2.0's models for
your top's timing at the block's pins: the stream output paths have about 30 ps less margin inside the block, and
every stream port path keeps more than 100 ps at SS (run 051).

Release 2.1
-----------

Release 2.1 keeps release 2.0's ports, outline, pins, tiles, SRAMs and power grid, and its LEF equals release 2.0's
(``scripts/compare_lef.py``, 212 pins and the rest of the macro). Two outcomes at the registers change
(:doc:`config_path`, Register accesses and Where packets meet):

- A ``CTRL`` write in the cycle of ``parity_inject_done`` that writes ``CTRL[2]`` = 1 is a new inject request, which
  flips the next word and then clears. In release 2.0 it flipped nothing and left ``CTRL[2]`` set, and no later
  inject worked until ``CTRL[2]`` was written 0.
- A response that the ring side takes within its lag behind a core reset carries the status and value that the core
  computed. In release 2.0 it read status 0 with data 0, also for a refused weight write or an unknown address.
- ``ID`` reads 0x524D5321 (:doc:`interface`, Identification).

The top was laid out again from its RTL, so its netlist, SPEF, GDS and timing models change. The tile's views do
not.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - workload power at TT (estimate)
     - 83.5 mW
     - 84.2 mW
   * - placed cells of the top, of a tile
     - 30,372, 19,910
     - 30,989, 19,910
   * - setup slack at SS, hold slack at FF
     - +61.6 ps, +2.4 ps
     - +74.6 ps, +2.6 ps
   * - static IR drop, VDD and VSS
     - 1.10%, 1.19%
     - 1.21%, 0.89%

Spare cells
-----------

From release 1.2 on, the tile and the top carry islands of spare cells for fixes in the metal layers alone: 16
islands in each tile and 62 in the top's logic region (54 from release 2.0 on), 15 cells each, on a 21.5 um grid (:doc:`plan`, Spare cells).
They are named ``spare_C_R_KIND_N``; their inputs are tied low to the island's ``TIELOx1`` cells and their outputs
are open, so they change no function and need no timing exception. The two ``SDFHx1`` flops of each island hang on
``clk`` and ``scan_en`` and sit inside the scan chains, never last, so the chains' lengths in the run record include
them. The ring clock's domain has two spare flops of its own on chain 8. A fix that uses a spare gate connects its
inputs and output by new wires and leaves the tie where an input stays unused. A fix that uses a spare flop moves
its D pin from the tie to the new logic and takes the bit from ``QN``, which already drives the next scan input.
The views carry the spares as cells of the netlist, with no effect at the pins.

Status
------

Release 1.1 (commit 11264c3) gave SIGNOFF PASS at ``rms_tile``, ``rms_top`` and ``rms_top_eco1`` in run 031, one
``make signoff`` from a clean checkout, and again with the release bars in run 032. Every own check passed on the
ECO's build: flat timing across the hierarchy (SS setup +20.0 ps, FF hold +10.3 ps), scan shift through every
chain, pin order and the slow-sink runs at all 26 width classes, where the sink never waits. ``signoff/pending`` is
empty.

Release 1.2 (tag ``v1.2``) gave SIGNOFF PASS at ``rms_tile`` and ``rms_top`` in run 039, ``make signoff`` of commit
b947d6c from a clean checkout, and again with the release bars in run 040. The top's setup slack is +61.3 ps at SS
and its hold slack +9.3 ps at FF; flat timing across the hierarchy gives +25.9 ps and +10.0 ps. Every own check
passed: scan shift through every chain with the spare flops in it, weight latency, four-state, pin order, the long
runs and the slow-sink runs at all 26 width classes, where the sink never waits. The views in ``build/handoff/`` of
that build are release 1.2's. ``signoff/pending`` is empty.

Release 1.3 (tag ``v1.3``) gave SIGNOFF PASS at ``rms_tile``, ``rms_top`` and ``rms_top_eco2`` in run 042, ``make
signoff`` from a clean checkout, and again with the release bars in run 043. The tile and release 1.2's top are run
039's databases. ECO 2's setup slack is +52.5 ps at SS and its hold slack +6.9 ps at FF, on its own path from
``m_axis_tready``; flat timing across the hierarchy gives +25.9 ps and +10.0 ps, and the drop is 1.35% (VDD) and
1.06% (VSS). Every own check passed on the ECO's layout and sources. The views in ``build/handoff_eco2/`` of that
build are release 1.3's. ``signoff/pending`` is empty.

The SRAMs have typical-only views, so the timing models near them and the power are estimates.

Release 1.4 gave SIGNOFF PASS at ``rms_tile`` and ``rms_top`` in run 046, ``make signoff`` from a clean checkout,
and again with the release bars in run 047. Every own check passed but the top's utilization, which stands in
``signoff/pending`` (42.8% of the logic region against 52% +-3, since the repair and hold buffers went and the
outline is fixed). The views in ``build/handoff/`` of that build are release 1.4's.

Release 2.0 gave SIGNOFF PASS at ``rms_tile`` and ``rms_top`` in run 052, ``make signoff`` of commit e3f89a7 from a
clean checkout, and again with the release bars in run 053. Every own check passed but the top's utilization, which
stands in ``signoff/pending`` (45.8% of the logic region against 52% +-3, since the smallest outline that keeps
release 1.4's tiles and stream pins leaves that much region). The views in ``build/handoff/`` of that build are
release 2.0's.

Release 2.1 gave SIGNOFF PASS at ``rms_tile`` and ``rms_top`` in run 056, ``make signoff`` of commit 0d064c5 from a
clean checkout, and again with the release bars in run 057. Every own check passed but the top's utilization, which
stands in ``signoff/pending`` at 46.2%. The top's setup slack is +74.6 ps at SS and its hold slack +2.6 ps at FF,
flat timing across the hierarchy gives +13.1 ps and +3.0 ps, and the drop is 1.21% (VDD) and 0.89% (VSS). The views
in ``build/handoff/`` of that build are release 2.1's.
