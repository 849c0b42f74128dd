Run 015: first whole sign-off of the top
========================================

``signoff run signoff/rms_top.toml --record`` on the layout of run 014, with the tile signed off in run 011, ended in
SIGNOFF FAIL. Timing, layout, DRC and LVS passed, and the four failures came from the configuration, not from the
design.

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 36 s
           error run: [[inserted]] ports: u_tile*/scan_in* matches no port of the final netlist
   ERROR rtl          0 of 1 items passed, 37 s
   FAIL  power        3 of 4 items passed, 468 s
           fail period/ring_clk: the workload test=workload runs ring_clk at 0.941 ns, and the mode func signs it off at 20 ns
   ERROR ir           0 of 1 items passed, 468 s
   OPEN  mutants      1 of 2 items passed, 856 s
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  drc          3 of 3 items passed, 1193 s
   SIGNOFF FAIL rms_top (not signed off): 24 passed; failed: equiv, rtl, power, ir; open: mutants

Diagnosis and fixes
-------------------

Scan stitching rewires each tile's scan inputs to the last flop of the top's own chain segment, so the comparison saw
eight tile inputs differ from the RTL. An earlier attempt listed them as inserted ports, which only takes top ports.
The tiles' scan inputs are now held at 0 in the comparison, as the scan enable is.

The bench runs the ring clock at the core's period to load the weights quickly, and the power check requires every
clock at its signed-off period or slower. The power run now passes ``+ring_ns=20 +ring_full_period`` and counts
activity only between the workload's ``workload_from_ns`` and ``workload_to_ns``.

Six mutants survived. Three got directed tests (a sink pause longer than a slot, a core reset shorter than its minimum
against a standing request, and the test-mode reset bypass), and the other three change nothing at the ports (a
requantizer select in cycles where nothing is read, a window buffer reset write that the next frame overwrites, and a
tap select of a phase that tile 5 never sees).

.. list-table::
   :header-rows: 1

   * - check
     - run 015
     - after the fixes
   * - equiv
     - error
     - pass (``--only equiv``)
   * - power, ir
     - fail, error
     - pass, 96.5 mW and 1.06% static drop (``--only power,ir``)
   * - mutants, all / control
     - 80% / 100%
     - 90% / 100% (``--only lock,design,bench,mutants``)
