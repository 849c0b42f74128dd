Run 008: first sign-off timing of the top
=========================================

The top reached GDS and views with no routing marker, and the flow's own report on the extracted wires met setup
by 66.9 ps and hold by 8.2 ps. Sign-off's timing groups (``--only timing``) then failed three checks.

::

  fail hold/shift/SS: -0.025087 ns (at least 0), rst_n to u_core_reset/u_sync/first_stage$_DFF_P_/D
  fail slew/func/TT: 111.21 ps (at most 60), u_line_store/macro_ce[0]$_DFF_P_/CLK; 25 of 7082 pins over
  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

Causes and fixes:

- In shift mode the resets had input delays like data, with a minimum of 0, so the path from ``rst_n`` into the
  first stage of its synchronizer had a hold check. The flow times functional mode only, where ``rst_n`` is
  asynchronous, and never repaired it. The resets stay asynchronous in shift mode too now, bounded to half the
  shift period, because ``test_mode`` passes them to every register and the tester holds them steady while it
  shifts.
- The SRAMs' clock pins hung straight on the nearest leaf nets, up to 66 um away, which slowed the edges of the
  flops on those leaves. Each SRAM now gets a clock buffer of its own beside its pin, fed from the net that drives
  the nearest leaf buffer. The first try took a leaf behind a clock gate of ``u_line_store/u_stage`` for two line
  macros, which would have gated their clock. Only leaves that reach the clock port through buffers alone now
  qualify.
- The scan ports' 300 ps budgets in functional mode had no entry in ``signoff/rms_top.toml``. One was added.

Run 009 has the figures after these changes.
