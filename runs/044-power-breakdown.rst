Run 044: power breakdown of release 1.3
=======================================

Release 1.3 (the ECO 2 layout of the top, run 041's database) draws 98.05 mW on the workload at TT. This run
breaks that figure down by level, unit and kind of cell, to find where the power goes before any recovery work. No
layout was changed and nothing was rebuilt. Every figure comes from the power tables of release 1.3's sign-off:
run 042 (``make signoff`` from a clean checkout) wrote them, and run 043's release bars on the same build wrote the
same ``power/instances.tsv`` byte for byte and the same ``power_mw`` at both levels. The flow's logs quoted below
come from a build of release 1.3 whose ``final.def`` checksums are run 042's.

``scripts/power_breakdown.py`` reads a level's ``report.json`` and ``power/instances.tsv``, classifies each
instance by its name and cell, and checks that the parts add up to the report's ``power_mw``, ``macro_power_mw``
and internal, switching and leakage power within 0.1 mW. It ran as follows:

.. code-block:: text

   LEF=/opt/orfs/flow/platforms/asap7/lef
   python3 scripts/power_breakdown.py build/signoff/rms_top_eco2/report.json \
     --limits signoff/rms_top.limits.toml --block rms_tile=build/signoff/rms_tile/report.json \
     --def build/rms_top_eco2/final.def --activity build/signoff/rms_top_eco2/activity/activity.tcl \
     --lef $LEF/asap7sc7p5t_28_R_1x_220121a.lef --lef $LEF/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $LEF/asap7sc7p5t_28_SL_1x_220121a.lef --lef $LEF/fakeram7_2048x39.lef --lef $LEF/fakeram_256x128.lef
   python3 scripts/power_breakdown.py build/signoff/rms_tile/report.json --lef ... (the three cell LEFs)

.. code-block:: text

   power_breakdown: sum power_mw: 98.053 mW against the report's 98.053 mW, PASS
   power_breakdown: sum macro_power_mw: 83.053 mW against the report's 83.053 mW, PASS
   power_breakdown: clock tree and gates 3.939 mW, the report's clock power 3.939 mW
   power_breakdown: PASS rms_top_eco2 98.053 mW
   power_breakdown: sum power_mw: 5.988 mW against the report's 5.988 mW, PASS
   power_breakdown: clock tree and gates 1.636 mW, the report's clock power 1.636 mW

The check was seen to fail: a copy of the tile's table with ``x`` for one power stops at that line (``FAIL
.../instances.tsv:500 has a power that is not a number``), the top without ``--block`` sums to 50.146 mW against
98.053 mW and fails, and a missing report fails, each with exit status 1.

By level
--------

The sign-off command adds three parts to the top's own instances. Each tile counts with the 5.988 mW of the tile's
own sign-off run, and each SRAM counts twice: once with the power of its Liberty view and once with the fixed figure
of the limits file (``[power] macro_mw``, 3.0 mW per 2048x39 and 2.0 mW per 256x128).

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - share
   * - eight tiles, 8 x 5.988 mW
     - 47.908
     - 48.9%
   * - SRAMs, Liberty power of the six instances
     - 18.146
     - 18.5%
   * - SRAMs, fixed figures (5 x 3.0 + 2.0)
     - 17.000
     - 17.3%
   * - the top's own standard cells
     - 15.000
     - 15.3%
   * - total (``power_mw``)
     - 98.053
     -

By kind
-------

Flow-inserted cells are told by their names (``hold``, ``load_slew``, ``max_length``, ``rebuffer``, ``remap``,
``input``, ``output``, ``clkbuf``, ``clock_macro_``, ``spare_``). Clock gates count with the clock tree, as in the
report's clock power. The broadcast drivers are the top's combinational cells in the ``broadcast_*`` regions that
``flow/top/broadcast.tcl`` makes, that is, the inverters that drive the channel nets. Their copy registers count as
registers. The column "all" is the top plus eight tiles.

.. list-table::
   :header-rows: 1

   * - kind
     - top cells
     - top mW
     - tile cells
     - tile mW
     - all mW
     - share
   * - registers
     - 10,795
     - 5.587
     - 5,395
     - 2.518
     - 25.731
     - 26.2%
   * - SRAMs, Liberty
     - 6
     - 18.146
     -
     -
     - 18.146
     - 18.5%
   * - clock tree and gates
     - 1,245
     - 3.939
     - 567
     - 1.636
     - 17.027
     - 17.4%
   * - SRAMs, fixed figures
     -
     - 17.000
     -
     -
     - 17.000
     - 17.3%
   * - RTL logic
     - 11,885
     - 0.429
     - 12,645
     - 1.571
     - 12.997
     - 13.3%
   * - repair for slew, crosstalk and length
     - 8,219
     - 2.842
     - 4
     - 0.000
     - 2.842
     - 2.9%
   * - setup repair
     - 3,498
     - 1.143
     - 630
     - 0.106
     - 1.991
     - 2.0%
   * - hold buffers
     - 10,970
     - 0.312
     - 2,770
     - 0.076
     - 0.920
     - 0.9%
   * - broadcast drivers
     - 432
     - 0.542
     -
     -
     - 0.542
     - 0.6%
   * - spares
     - 933
     - 0.167
     - 240
     - 0.043
     - 0.511
     - 0.5%
   * - port buffers
     - 180
     - 0.039
     - 332
     - 0.039
     - 0.351
     - 0.4%

Of the SRAMs' Liberty power, 17.155 mW is internal power and almost all of it is the clock pin's 1.345 pJ per edge
(2.859 mW a macro). Leakage is 0.40 mW in all standard cells and 0.77 mW in the SRAMs. The hold buffers are 0.3%
of the top's power but 884 um2, 11.6% of its cell area (7,611.7 um2 in all, as in the report).

By unit
-------

The top's own instances, 33.146 mW with the SRAMs' Liberty power. "Inserted" is the part in hold, repair and port
buffers that the flow placed inside the unit. The top-level names (most hold buffers and the clock tree) stand
under "no unit".

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mW
     - of it inserted
   * - ``u_line_store`` (five SRAMs 14.977 mW)
     - 9,930
     - 16.311
     - 0.253
   * - no unit (clock tree 3.74 mW, top-level hold and repair buffers)
     - 16,662
     - 4.616
     - 0.706
   * - ``u_weight_store`` (SRAM 3.168 mW)
     - 1,013
     - 4.519
     - 1.327
   * - ``u_spine``
     - 2,910
     - 3.525
     - 1.124
   * - ``u_window``
     - 7,601
     - 1.918
     - 0.669
   * - ``u_collector``
     - 4,496
     - 0.952
     - 0.048
   * - ``u_unpacker``
     - 2,148
     - 0.765
     - 0.157
   * - ``u_config``
     - 2,905
     - 0.389
     - 0.003
   * - ``u_sequencer``, ``u_core_reset``, ``u_ring_reset``
     - 498
     - 0.149
     - 0.048

In the tile, the sixteen MAC lanes draw 2.104 mW, the tile's own top-level cells (clock tree, broadcast and weight
registers) 2.225 mW, ``u_requant`` 0.678, ``u_guide`` 0.291, ``u_params`` 0.196, ``u_operand`` 0.146,
``u_regfile`` 0.142, ``u_control`` 0.121 and ``u_fusion`` 0.085 mW.

Leakage by threshold voltage
----------------------------

.. list-table::
   :header-rows: 1

   * - cells
     - top cells
     - top leakage (uW)
     - tile cells
     - tile leakage (uW)
   * - SLVT
     - 2,641
     - 44
     - 1,630
     - 16
   * - LVT
     - 15,671
     - 39
     - 10,348
     - 22
   * - RVT
     - 29,845
     - 4
     - 10,605
     - 1

Waste
-----

#. Clocks of idle SRAMs, 11.44 mW. The chip enables of line store macros 1 to 4 are never asserted in the workload,
   because its lines of 256 pixels take pages in order from page 0 and the window frees them long before page 32,
   the first of macro 1. Their clock pins still toggle every cycle: each macro is clocked through its own buffer
   (``clock_macro_*``) with no gate, and the SRAM view charges 1.345 pJ on each clock edge whatever ``ce_in`` is
   (4 x 2.859 mW). Macro 0 (chip enable high 64% of the time) and the weight store (94%) spend another 1.03 mW and
   0.18 mW in the cycles without an access. Lines of 6,144 pixels use all five macros, so the idle part depends on
   the line length, but the cycles without an access cost the same at every length.
#. Clock tree, 17.03 mW over both levels, 26% of the top's and 27% of each tile's standard-cell power. The leaves
   aim at a 37.5 ps slew at the registers (``LPN-0154``) and end up with 13 to 14 sinks each (780 leaf buffers for
   about 11,300 sinks at the top, 418 for 5,560 in the tile), where the log gives 64 pins as the most that a
   leaf drives. No saving is estimated
   here.
#. Repair buffers against crosstalk, 2.43 mW at the top (7,253 ``load_slew`` and 166 ``max_length`` buffers from
   the repair after global routing, which found 6,379 nets "into or over blocks that need sharper edges" and
   inserted 7,654 buffers in 6,810 nets). No limit asks for them, and run 035's top passed sign-off's electrical
   items without them. 0.69 mW of the 2.43 mW is their own internal power and leakage, which their removal saves.
   Their switching power, 1.74 mW, charges the wire that they drive and would mostly move back to their drivers.
   They also take 711 um2 of cell area.
#. Hold buffers padded to the flow's 10 ps margin, which stands on top of the 8 ps hold uncertainty of the
   constraints. Before the first repair (clock tree stage) 4,908 endpoints of the top stood under the margin but the
   log's worst and total slack (-52.0 ps, -8,798 ps) put at least 170 of them below zero. In the tile 2,073 stood
   under it and at least 15 below zero (-2.4 ps, -35.8 ps). After that no endpoint missed hold, yet the repair
   after global routing and the ECO stage inserted 2,297 and 2,603 buffers at the top (520 and 29 endpoints under
   the margin, worst slack +0.1 ps and +6.8 ps) and 367 and 339 in each tile (worst +7.3 ps and +9.2 ps). Those
   margin-only buffers draw 0.10 mW at the top and 0.02 mW in each tile, 0.26 mW in all. All 10,970 hold buffers of
   the top and 2,770 of each tile draw 0.92 mW. The repair used ``BUFx2`` and ``BUFx4`` RVT buffers (8,072 and
   2,882 at the top), not the ``HB`` delay cells that the settings free for it.
#. Spare flops on the clock tree, 0.51 mW (126 at the top, 32 in each tile, clocked every cycle).

Registers (25.7 mW, nine tenths of it internal power), the RTL logic (13.0 mW), the broadcast drivers and the
port buffers serve the function and are not counted as waste. Leakage, 1.2 mW at TT, is not worth work at this
corner.

Order of work
-------------

#. Gate each SRAM's clock with its chip enable (about 12.6 mW on this workload, 11.4 mW of it the idle macros).
#. Try a clock tree with fuller leaves, in the tile first since it counts eight times (share 17.0 mW, saving to be
   measured).
#. Stop the repair after global routing from buffering nets that meet their limits (at least 0.69 mW, at most
   2.43 mW, and 711 um2 at the top).
#. Lower the hold margin, or repair hold with the delay cells (0.26 mW of margin-only buffers and most of 884 um2
   of cell area at the top).
#. Keep the spare flops' clocks gated off until a spare is used (0.51 mW).

Estimates and what was not checked
----------------------------------

Every figure is an estimate at TT from a run without cell delays, so glitch power is left out. The SRAM views are
typical-only abstract models, and their clock energy decides item 1. The 17 mW of fixed SRAM figures are inputs of
the limits file that no design change can lower, and the sign-off command adds them to the SRAMs' own Liberty power.
Each tile counts with the activity of the tile's own run, the same for all eight, not with the top's. The savings
in items 3 and 4 are bounded from the cells' own figures, not measured on a changed layout. The split of the hold
and repair buffers by stage rests on the numbers in their names, which the flow counts up stage by stage. The
counts per stage match the logs exactly: 5,995, 2,372 and 2,603 hold buffers at the top, and 2,064, 367 and 339 in
the tile. How many endpoints were below zero before the first hold repair is a lower bound from total over worst
slack, since the logs count only the endpoints under the margin.
