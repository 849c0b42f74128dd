Run 026: hand-off constraints that read on their own
====================================================

The hand-off of release 1.0 held ``constraints/rms_top.func.sdc`` and ``rms_top.shift.sdc`` as committed. Both
source the sign-off command's helper by its install path for ``at_mean_arrival``, so a timer without that file
stops at the ``source`` line, and one that has it counts the port delays from a register that it picks again in
every session. This run writes each mode's constraints with that reference resolved and reads them back without the
helper, on the build of ``make rms_top`` of release 1.0.

Writing
-------

``flow/handoff_sdc.tcl`` runs in openroad, whose timer is the one that sign-off uses, so the helper takes the same
code path as in sign-off. It reads the kit, the macros' abstracts and timing views at SS and FF as the flow does,
links the hand-off netlist ``rms_top.v``, reads the committed constraints of one mode with the tree marked as built,
sets every clock propagated and writes the result with ``write_sdc``. It reads no parasitics, as the views do. Each
written port delay names its reference pin:

.. list-table::
   :header-rows: 1

   * - mode
     - written file (``build/rms_top/views/``)
     - port delays
     - reference pins
   * - func
     - ``rms_top.func.resolved.sdc``
     - 410
     - ``u_window/g_row[1].g_word[2].pixels[0]$_DFF_P_/CLK`` (clk, 370),
       ``u_config/u_crossing/ring_request$_DFFE_PP_/CLK`` (ring_clk, 40)
   * - shift
     - ``rms_top.shift.resolved.sdc``
     - 412
     - ``u_collector/pair_data[15]$_DFF_P_/CLK`` (clk, 372),
       ``u_config/u_crossing/ring_request$_DFFE_PP_/CLK`` (ring_clk, 40)

The views' rule already copies the committed files to ``rms_top.func.sdc`` and ``rms_top.shift.sdc`` in the same
folder, so the written files carry ``resolved`` in their names. The hand-off copies them under the committed names.

Read-back
---------

``scripts/check_handoff_sdc.tcl`` runs in sta through ``scripts/run_sta.sh``. It reads the same Liberty and netlist,
refuses any ``source`` while the file is read, keeps every message of ``read_sdc``, and fails on an error, a warning
or an unknown command. It then writes the same summary as the writing session wrote of the committed constraints
(``flow/sdc_summary.tcl``: clock properties, the case values of ``scan_en`` and ``test_mode``, the maximum and
minimum paths of 13 sample ports, the 20 worst endpoints of each path group and ``check_setup -verbose``) and fails
on any line that differs.

.. code-block:: text

   handoff_sdc_func: 987 summary lines against 987 of the original
   CHECK handoff_sdc_func PASS 0 0
   handoff_sdc_shift: 8229 summary lines against 8229 of the original
   CHECK handoff_sdc_shift PASS 0 0

It was seen to fail twice on bad inputs:

.. code-block:: text

   committed constraints/rms_top.func.sdc, with its source line
   handoff_sdc_func: read_sdc stopped: Error: rms_top.func.sdc, 40 the constraints source /opt/signoff/sdc.tcl
   CHECK handoff_sdc_func FAIL 1 0

   written func file with the maximum input delay of s_axis_tvalid changed from 380 to 390 ps
   handoff_sdc_func: summary line 19: expected ' 380.00  644.09 ^ input external delay',
     found ' 390.00  654.09 ^ input external delay'
   handoff_sdc_func: 9 summary lines differ from build/rms_top/views/rms_top.func.summary.txt
   CHECK handoff_sdc_func FAIL 6 0

A scratch copy of the Makefile with the hand-off rule changed built the hand-off into a folder of its own from the
routed top, with both read-backs passing. Neither copied SDC contains ``source`` or ``at_mean_arrival``.

Notes
-----

- ``write_sdc`` prints the core period as 940.9999 ps and the bounds of the crossings likewise, from the time unit
  conversion. The timer reports 941.00 ps in both sessions.
- The written files keep no comments. The reasons for the exceptions stay in ``constraints/``.
- The reference pins are registers of the hand-off netlist, so the files apply to that netlist and not to the
  timing models, which carry their own port timing.
- In both the committed and the written shift constraints, ``check_setup`` in this plain session lists 7,291
  unconstrained endpoints, nearly all scan inputs (``SI``) of the top's registers, against 2 in functional mode.
  Sign-off's own check of the shift mode passed in run 024, on its own reading of the layout. This run did not find
  the cause.
