Run 054: release 2.1's working build
====================================

Release 2.1 mends two faults of release 2.0's register path, both found at the ports of ``rms_top``:

- A ``CTRL`` write performed in the cycle of ``parity_inject_done`` keeps ``CTRL[2]`` at the written 1, as the
  register accesses specify, but the input unpacker's inject guard was cleared only once ``CTRL[2]`` read 0. That
  request flipped no word, ``CTRL[2]`` stayed 1, and no later inject flipped a word until ``CTRL[2]`` was written 0
  and then 1. The inject now skips only the cycle of the done pulse, and the guard flop is gone.
- ``rms_regs`` cleared the held response (``status`` to done, ``read_data`` to 0) with ``rst_n``. The ring side
  ends an access from its two-flop copies of the acknowledge and of ``rst_n``, so a read or a refused weight write
  that a core reset met within that lag was answered status 0 with the cleared values. The two registers now have no
  reset and load only while the core is out of reset.

The other pulse handshake between the registers and the engine, the weight store's request and done, was read for
the same kind of fault. Its guards (``access_cycle``, ``access_delay``, ``access_done``) cover exactly the three
cycles in which the request stays high after its grant, and end with the request's fall, so none outlives its cycle.
On the ring side the access fields have no reset and are taken by the core within three core cycles of the
request's rise, so a ring reset cannot change them while the core can take them.

Both changes and ``ID`` 0x524D5321 are in commit fdd7672. The bench runs ``inject_race`` and ``reset_lag`` (commit
7c2df88) fail on release 2.0's RTL and pass on release 2.1's:

.. code-block:: text

   release 2.0, inject_race
   ERROR [inject_race]: CTRL=5 written in the done cycle: CTRL reads 00000005 and PARITY_COUNT 2, expected 00000001 and 4
   ERROR [inject_race]: CTRL=5 written 1 cycle after the done cycle: CTRL reads 00000005 and PARITY_COUNT 0, expected 00000001 and 4
   BENCH FAIL 5 errors in run inject_race
   release 2.0, reset_lag
   reset lag: read of ID, rst_n falling 40.4 to 75.1 ns after the last byte: status 0 with 00000000, 8 points
   reset lag: WCMD=1 to the bank in use, rst_n falling 40.9 to 75.7 ns after the last byte: status 0 with 00000001, 8 points
   BENCH FAIL 15 errors in run reset_lag

   release 2.1
   inject race: CTRL=5 written 1 cycle before the done cycle, ...: CTRL reads 00000001, PARITY_COUNT 2
   inject race: CTRL=5 written in the done cycle, ...: CTRL reads 00000001, PARITY_COUNT 4
   reset lag: read of ID over 32 points: 24 answered as performed, 8 with status 1, 0 wrong
   (the same counts for the read of WADDR and the refused WCMD write)

The whole top was laid out again from the mended RTL with ``make rms_top`` (``CPUS=7-14 THREADS=8``), on the build
of commit 9eac4d2, whose layout inputs equal those of the later commits of this release. The tile's RTL is
unchanged but for the package's revision, which it does not use, and its database is release 1.4's
(``4dac655f``). The top's feed points were written again and did not change.

Layout
------

Global routing ended with 75 tracks over on 73 gcell edges, all of which have free tracks, against 3 in release
2.0, with the tightest gcell at (267.9, 110.6) um at 106%. Detailed routing ended with no violation, and the timing
ECO stage took the routed top from -6.3 ps of hold to +3.2 ps (193 cells added, 73 resized, 441 nets rerouted). The
clock tree has 1,110 buffers (960 leaves) against release 2.0's 966, so 1,473 tree cells with the gates and memory
taps against 1,329, and the clock power is 4.55 mW against 3.97 mW. This is the placement dependence that the plan
describes (Clock tree size), and it takes most of the 0.8 mW by which the workload power rose.

Sign-off
--------

Sign-off ran on the tile and then on the top with ``--record``, which wrote release 2.1's figures into
``runs/signoff.csv`` (commit 8a7e872).

.. code-block:: text

   SIGNOFF PASS rms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=23612 die_area_um2=95516 cell_area_um2=6087.3 wire_length_um=5.9619e+05 power_mw=84.246
            setup_slack_ns=0.074566 hold_slack_ns=0.002596 timed_endpoints=48734 outline_aspect=1.3395

   CHECK rf_share PASS 9.9% 40%               CHECK weight_latency PASS 4 5
   CHECK slvt_share PASS 7.6% 25%             CHECK slvt_share PASS 3.7% 25%
   CHECK utilization_tile PASS 53.3% 54.0%-3..54.0%
   CHECK utilization_top FAIL 46.2% 52%+-3     (pending)
   CHECK floorplan_tile PASS 0 0              CHECK floorplan_top FAIL 1 0   (its utilization item, pending)
   CHECK scan_shift PASS 8 8                  CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 3.0ps 0ps   CHECK flat_timing_func_ss PASS 13.1ps 0ps
   CHECK flat_timing_shift_ff PASS 6.8ps 0ps  CHECK flat_timing_shift_ss PASS 21.7ps 0ps
   CHECK four_state PASS 0 0
   long runs 22 passed, 0 failed

The sign-off bench of this run had the twelve runs of release 2.0, since the two new runs joined its list in commit
7c2df88. The four-state bench script runs both new runs (1.7 s and 1.0 s).

Crosstalk screen
----------------

``scripts/crosstalk_screen.tcl`` on the routed top in both modes, slacks in ps, ends that fail only under coupling.
The tile's database is release 2.0's, so its rows of run 051 stand.

.. list-table::
   :header-rows: 1

   * - mode
     - factors
     - setup SS at 1 / upper
     - hold FF at 1 / lower
     - failing only under coupling
   * - func
     - 2, 0
     - 64.3 / 17.6
     - 3.2 / 0.7
     - none
   * - shift
     - 2, 0
     - 4156.4 / 3987.5
     - 7.3 / 0.7
     - none
   * - func
     - 3, -1
     - 64.3 / -240.4
     - 3.2 / -11.8
     - 291 setup ends at 3 (worst ``u_spine/wgt_data[2]``, -240.4), 14 hold ends at -1 (worst
       ``u_config/u_crossing/held_data[28]/SI``, -11.8)
   * - shift
     - 3, -1
     - 4156.4 / 3825.9
     - 7.3 / -12.2
     - 5 hold ends at -1 (the same worst end)

Release 2.0 failed 444 setup ends at 3 (worst -168.9 ps) and 30 hold ends at -1 (worst -9.2 ps). These are listed
and not repaired, as before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs 051, 052)
     - release 2.1 (run 054)
   * - top: cells synthesized, placed
     - 23,563, 30,372
     - 23,612, 30,989
   * - top: cell area, utilization of the logic region
     - 6,035.4 um2, 45.8% (pending)
     - 6,087.3 um2, 46.2% (pending)
   * - global route, tracks over
     - 3
     - 75
   * - setup slack at SS, hold slack at FF
     - +61.6 ps, +2.4 ps
     - +74.6 ps, +2.6 ps
   * - flat timing, func SS / FF
     - +6.4 / +3.0 ps
     - +13.1 / +3.0 ps
   * - clock tree cells, clock power
     - 1,329, 3.97 mW
     - 1,473, 4.55 mW
   * - workload power at TT (estimate)
     - 83.46 mW
     - 84.25 mW
   * - SLVT share of the top's cells
     - 2.7%
     - 3.7%

Not checked in this run: the width classes, and the bench with the two new runs under sign-off; ``make signoff``
of run 055 runs both.
