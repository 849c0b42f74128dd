Run 045: power and area recovery on the working build
=====================================================

Release 1.4's base (ECO 2's logic in ``rtl/``, ``ID`` 0x524D5314 on tie cells) was built with ``make rms_tile
rms_top`` in the working tree on 8 pinned cores, one change after another, and judged at the clock tree and global
route stages, by the crosstalk screen on each routed top and, at the end, by ``signoff run NAME.toml --record`` on
each level (cores 8 to 14) and ``make -k checks check-width-classes`` (cores 0 to 6). The order of the work follows
the breakdown of run 044. This is not the release run (run 046).

Steps and what each gained
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - what changed
     - what it gave
   * - 1
     - hold margin 3 ps in place of 10 at both levels (``hold_margin``)
     - tile: hold buffers at the clock tree stage 2,060 to 692, utilization 56.1% to 54.3%
   * - 2
     - the router's crosstalk cures off (``tools/layout_parts.tcl``); line store macros behind their own clock
       gates
     - top: repair after global routing 7,654 buffers to 4, congestion map 6,024 gcells at or over 100% to 3,224.
       The gated macros were clocked about 140 ps after the flops that drive them, and hold at their inputs
       missed by 141 ps (5,336 hold buffers at the clock tree stage)
   * - 3
     - chains stitched through 5 um columns before the tree (tile)
     - no gain (716 hold buffers against 692), taken back
   * - 4
     - chains grouped by clock leaf after the tree, ends kept
     - tile: 716 to 237 hold buffers at the clock tree stage. 7,588 of the top's hold buffers had sat on shift paths
   * - 5
     - hold repair without the router's own padding of ends that meet the margin (``-hold_missed_only``)
     - tile: 97 hold buffers in all (2,770 in release 1.3), utilization 53.2%
   * - 6
     - memory gates moved beside the macro's clock pin and fed three tree levels above the leaves
     - top: 850 hold buffers in all. ``ICGx1`` took 68 ps at FF to drive the macro's pin, so the macro was still
       clocked 35 ps after its flops
   * - 7
     - gates sized to ``ICGx4`` and fed four levels up
     - macro clock 30 ps ahead of its flops at FF (225 against 255 ps), hold at ``we_in`` +80.6 ps with no buffer
   * - 8
     - double spacing on the data nets of the ends that the crosstalk screen failed only under coupling (2,289
       nets), then on every clock net as well
     - ends failing only under the bound: 93 setup (worst -100.1 ps) to 2, then 5 setup (-5.3 ps) and 5 hold
       (-8.2 ps)
   * - 9
     - the ECO stage repairs setup and hold under the bound too (``crosstalk_bound``)
     - top: 14 cells added, under the bound setup -5.3 to +7.2 ps and hold -13.7 to +1.5 ps; tile: none needed
       (+33.4 and +2.3 ps). The screen then finds no end failing
   * - 10
     - the west pins placed from ``flow/pin_order_west.txt``, regenerated from release 1.3's routed top, in place of
       the pin placer
     - the top's LEF equal to release 1.3's pin by pin (the placer had moved 17 west pins by one track); the
       top's placement changed with it: 896 hold buffers, setup +115.8 ps at the ECO stage, 23 cells added under
       the crosstalk bound
   * - 11
     - a clock tree with fuller leaves (32 sinks, 40 um) in the tile, tried and not kept
     - clock power at SS 1.42 to 1.24 mW by the router's estimate, but register power 4.99 to 5.17 mW and setup
       36.1 to 22.9 ps, so nothing gained

The memory clock after step 7, at FF (clock tree stage):

.. code-block:: text

   247.8 ^ u_line_store/macro_we[0]$_SDFF_PP0_/CLK
   193.9 ^ clock_macro_u_line_store_g_macro_0__u_sram_u_gate_u_icg/Y (BUFx4_ASAP7_75t_L)
   219.7 ^ u_line_store/g_macro[0].u_sram/u_gate/u_icg/GCLK (ICGx4_ASAP7_75t_L)
   225.3 ^ u_line_store/g_macro[0].u_sram/u_macro/clk (fakeram7_2048x39)
    80.6   slack (MET)

Crosstalk screen
----------------

``scripts/crosstalk_screen.tcl`` on each routed top, with the flow's extraction (``final.spef``) at both corners,
mode func:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS, doubled
     - hold at FF, removed
     - ends failing only under the bound
   * - release 1.3 (sign-off's extraction)
     - -186.1 ps
     - -2.0 ps
     - 88 setup, 4 hold
   * - step 2 to 7, no protection
     - -100.1 ps
     - -24.0 ps
     - 93 setup, 73 hold
   * - step 8, data nets spaced
     - -26.1 ps
     - -8.4 ps
     - 2 setup, 5 hold
   * - step 8, clock nets spaced too
     - -5.3 ps
     - -8.2 ps
     - 5 setup, 5 hold
   * - step 9, repair under the bound
     - +7.0 ps
     - +1.5 ps
     - none
   * - step 10, west pins fixed (the recorded build)
     - +38.8 ps
     - +0.2 ps
     - none

On the recorded layout the broadcast buses keep, under doubled coupling, 338 ps (``win_*``), 273 ps (``wgt_*``),
384 ps (``ctl_*``) and 92 ps (``quad_*``) of setup slack, and coupling is 41.3 pF of 106.8 pF of wire capacitance
(64.2 of 108.0 pF in release 1.3). The screen was seen to fail on a SPEF without coupling capacitors and on a
missing DEF. Note that the installed OpenSTA takes ``-coupling_reduction_factor`` above 0 as 1, so the screen reads
factor 2.0 from a copy with doubled coupling capacitors. It was not run in mode shift, at TT or on the tile.

Sign-off and own checks
-----------------------

The figures were recorded on the build of step 10 (commit e7aa0f7, recorded in e135a0b), with the tile of step 9,
which the west pins do not change.

.. code-block:: text

   SIGNOFF PASS rms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goal power_mw: 84.417 against at most 88.3

The first tile run failed its bench: the tile's bench list in ``designs/rms_tile.json`` lacked the tie cell
wrappers, so the simulator found no model for the kit's tie cell; the list was completed. Two later runs were
stopped because the tile was rebuilt underneath them, and the recorded runs were made on a still build.

``make -k checks check-width-classes`` passed every check but two. Flat timing first failed in all four sessions
(step 9's build): 2,271 of 205,191 drivers had no parasitics, over its 1% tolerance, because release 1.4 has fewer
cells in all and the 2,271 are open outputs (the spare cells') and outputs with no load. The check now skips exactly
those and fails on any other (commit 6e9bcb6); with a copy of the parasitics that lacks one net it fails. On the
recorded build:

.. code-block:: text

   CHECK flat_timing_func_ff PASS 1.4ps 0ps
   CHECK flat_timing_func_ss PASS 7.4ps 0ps
   CHECK flat_timing_shift_ff PASS 4.0ps 0ps
   CHECK flat_timing_shift_ss PASS 15.6ps 0ps
   CHECK utilization_tile PASS 53.3% 54.0%-3..54.0%
   CHECK utilization_top FAIL 42.8% 52%+-3
   CHECK floorplan_top FAIL 1 0                    (its utilization item alone)
   CHECK slvt_share PASS 7.6% / 3.3%, scan_shift PASS 8 8 / 9 9, four_state PASS, weight_latency PASS 4 5
   long runs 22 passed, width classes 26 passed

The top's utilization misses its band because the buffers went, and the outline is fixed, so it stands in
``signoff/pending``. The tile's 53.3% is above 53%, so no smaller tile is worked out.

Power
-----

``scripts/power_breakdown.py`` on the recorded build's reports, against run 044:

.. list-table::
   :header-rows: 1

   * - part (mW, TT, workload)
     - release 1.3
     - release 1.4
   * - eight tiles
     - 47.91 (5.988 each)
     - 47.47 (5.933 each)
   * - SRAMs, their views (of it macros 1 to 4)
     - 18.15 (11.44)
     - 6.51 (0)
   * - SRAMs, fixed figures
     - 17.00
     - 17.00
   * - the top's own cells
     - 15.00
     - 13.44
   * - of them: clock tree and gates, registers
     - 3.94, 5.59
     - 4.81, 5.71
   * - of them: crosstalk repair, setup repair, hold buffers
     - 2.84, 1.14, 0.31
     - 0.11, 0.85, 0.06
   * - total
     - 98.05
     - 84.42

The top's clock power rose by 0.87 mW: its tree has 1,917 cells against 1,245, the memories' gates and their
buffers among them, and every clock net now has double spacing. The rise was not analysed further, and a tree with
fewer cells is the next item of the order of work.
