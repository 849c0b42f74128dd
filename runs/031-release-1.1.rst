Runs 031 and 032: release 1.1
=============================

Release 1.1 is commit 11264c3, release 1.0 (commit 77a3e0e, tag ``v1.0``) with ECO 1 on its routed top. Run 031 is
``make signoff`` in a fresh clone of that commit with an empty build folder, on 8 pinned cores (0 to 7). It built
release 1.0's tile and top from RTL to GDS, views and hand-off views, then ECO 1 from the released routed top
(patched sources, synthesis, edit, incremental route, repair, GDS and views), ran ``signoff run`` on
``rms_tile``, ``rms_top`` and ``rms_top_eco1``, and then every own check on the ECO's build with ``make -k
checks-eco1``, in 97 minutes 29 seconds (exit 0). Run 032 is ``signoff run NAME.toml --release`` on each of the three
configurations of that build, one after the other, each with a folder of its own.

The clone lay outside the working tree, where no locked set lies beside it, so ``lock`` was not applicable in every
run (the sign-off command found no locked set beside the clone, so nothing was compared). ``signoff lock`` in the working tree at the same
commit, with nothing changed, gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Every database of run 031 had the same checksum as the working tree's build of the same files: the tile's, release
1.0's top and ECO 1's ``final.def`` and ECO 1's ``final.v``.

Verdicts
--------

.. code-block:: text

   run 031
   SIGNOFF PASS rms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rms_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   run 032, with the release bars
   SIGNOFF PASS rms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rms_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Run 032 took 13 minutes for the tile, 28 for release 1.0's top and 27 for ECO 1. At a release the tile's extra
bench does not count, so coverage and mutants are judged on the top's testbench alone:

.. list-table::
   :header-rows: 1

   * - item
     - rms_tile
     - rms_top (release 1.0)
     - rms_top_eco1
   * - coverage, lines / branches
     - 100% (343 of 343) / 100% (76 of 76)
     - 99.2% (1,396 of 1,407) / 98.4% (478 of 486)
     - 99.0% (1,407 of 1,421) / 98.0% (482 of 492)
   * - mutants, all
     - 96.7% (29 of 30, at least 85%)
     - 90% (27 of 30, at least 85%)
     - 90% (27 of 30, at least 85%)
   * - mutants, control
     - 85% (17 of 20, at least 70%)
     - 100% (20 of 20, at least 70%)
     - 100% (20 of 20, at least 70%)
   * - record
     - 21 of 21 figures within 2% of ``runs/signoff.csv``
     - 24 of 24
     - 24 of 24, power 96.513 mW among them

The tile's survivors at the release are those of run 025 (8, 91, 94 and 107), which no sequence at the top's ports
tells from the design. The top's survivors are 2, 28 and 29 in release 1.0, and 2, 3 and 29 with ECO 1, where 3 is
in ECO 1's read decode (see the probe below).

Run 031 measured 96.513 mW of power on ECO 1, with the tile's run on the same build, which is the figure that run
030's record had been given by hand; ``record`` passed at 24 of 24 in both runs.

Own checks on ECO 1's build
---------------------------

``make -k checks-eco1`` within run 031; the tile's checks read the released tile, the top's the ECO's layout and
patched sources:

.. code-block:: text

   CHECK rf_share PASS 9.5% 40%
   CHECK slvt_share PASS 6.9% 25%
   CHECK utilization_tile PASS 55.4% 54%+-3
   CHECK floorplan_tile PASS 0 0
   CHECK scan_shift PASS 8 8
   CHECK slvt_share PASS 6.5% 25%
   CHECK utilization_top PASS 53.6% 52%+-3
   floorplan_top: pin_order PASS 168 south pins in the order of pin_order.txt, out of order: none
   floorplan_top: pin_sides PASS 168 pins due south and 42 west, elsewhere: none
   CHECK floorplan_top PASS 0 0
   CHECK scan_shift PASS 9 9
   CHECK flat_timing_func_ff PASS 10.3ps 0ps
   CHECK flat_timing_func_ss PASS 20.0ps 0ps
   CHECK flat_timing_shift_ff PASS 12.4ps 0ps
   CHECK flat_timing_shift_ss PASS 31.4ps 0ps
   CHECK weight_latency PASS 4 5
   CHECK four_state PASS 0 0
   long runs: 21 passed, 0 failed (581 s)
   width classes: 26 passed, 0 failed (309 s)

The long runs on ECO 1's sources, each bit-exact to the model: paced 8.000 cycles a quad at 5,120, 5,632, 5,968 and
6,144 pixels, bursting 7.500 at 5,120 and 5,632, 7.507 at 6,144 and 7.508 at 5,968, and under the slow sink 10.150,
10.136, 10.141 and 10.146 (the sink's pace is 10.14), with ``tail6128`` at 10.145.

ECO 1 before and after
----------------------

Both columns come from the build of run 031: release 1.0's top (``rms_top``) and ECO 1 (``rms_top_eco1``), each
signed off there. The rate before is ``make check-width-classes`` on ``rtl/`` of the same clone (release 1.0's RTL,
unchanged), run beside run 032 on other cores (CPUs 8 to 14, 4 min 47 s); the rate after is the same runs on ECO 1's
patched sources within ``make checks-eco1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - ECO 1
   * - cells added / removed (goals 4,050 / 2,560)
     -
     - 3,688 / 2,330
   * - cells resized / moved
     -
     - 1,376 / 506
   * - nets rerouted
     -
     - 12,662
   * - frozen ports, pins, pin order, outline, placement outside the listed cones
     -
     - 0 changes each
   * - setup slack at SS / hold slack at FF, sign-off (ps)
     - +70.8 / +9.8
     - +77.0 / +13.0
   * - flat timing, SS setup / FF hold, func (ps)
     - +20.0 / +10.1 (run 023)
     - +20.0 / +10.3
   * - synthesized / placed cells of the top
     - 23,121 / 48,384
     - 23,519 / 49,742
   * - cell area (um2)
     - 7,627.9
     - 7,811.4
   * - wire length (um)
     - 651,740
     - 700,996
   * - static drop, VDD / VSS
     - 1.35% / 1.13%
     - 1.35% / 1.08%
   * - power on the workload at TT (mW, estimate)
     - 96.3
     - 96.5
   * - slow-sink widths with a wait of the sink
     - 8 of 26 (5,968 to 6,080)
     - 0 of 26

.. list-table:: Slow sink (source one beat in 8 cycles, sink ready 7 cycles in 71), 16 rows: cycles a quad and the sink's wait
   :header-rows: 1

   * - W
     - N
     - L
     - before
     - wait
     - after
     - wait
   * - 5,104
     - 27
     - 38
     - 10.144
     - 0
     - 10.144
     - 0
   * - 5,184
     - 27
     - 64
     - 10.141
     - 0
     - 10.141
     - 0
   * - 5,200
     - 28
     - 6
     - 10.142
     - 0
     - 10.142
     - 0
   * - 5,280
     - 28
     - 32
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,376
     - 28
     - 64
     - 10.143
     - 0
     - 10.143
     - 0
   * - 5,392
     - 29
     - 6
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,472
     - 29
     - 32
     - 10.146
     - 0
     - 10.146
     - 0
   * - 5,568
     - 29
     - 64
     - 10.145
     - 0
     - 10.145
     - 0
   * - 5,584
     - 30
     - 6
     - 10.146
     - 0
     - 10.146
     - 0
   * - 5,664
     - 30
     - 32
     - 10.144
     - 0
     - 10.144
     - 0
   * - 5,760
     - 30
     - 64
     - 10.142
     - 0
     - 10.142
     - 0
   * - 5,776
     - 31
     - 6
     - 10.139
     - 0
     - 10.139
     - 0
   * - 5,856
     - 31
     - 32
     - 10.141
     - 0
     - 10.141
     - 0
   * - 5,952
     - 31
     - 64
     - 10.140
     - 0
     - 10.140
     - 0
   * - 5,968
     - 32
     - 6
     - 10.231
     - 131
     - 10.141
     - 0
   * - 5,984
     - 32
     - 11
     - 10.228
     - 125
     - 10.142
     - 0
   * - 6,000
     - 32
     - 16
     - 10.200
     - 84
     - 10.143
     - 0
   * - 6,016
     - 32
     - 22
     - 10.197
     - 78
     - 10.145
     - 0
   * - 6,032
     - 32
     - 27
     - 10.174
     - 44
     - 10.146
     - 0
   * - 6,048
     - 32
     - 32
     - 10.166
     - 35
     - 10.143
     - 0
   * - 6,064
     - 32
     - 38
     - 10.144
     - 4
     - 10.140
     - 0
   * - 6,080
     - 32
     - 43
     - 10.141
     - 1
     - 10.141
     - 0
   * - 6,096
     - 32
     - 48
     - 10.142
     - 0
     - 10.142
     - 0
   * - 6,112
     - 32
     - 54
     - 10.143
     - 0
     - 10.143
     - 0
   * - 6,128
     - 32
     - 59
     - 10.145
     - 0
     - 10.145
     - 0
   * - 6,144
     - 32
     - 64
     - 10.146
     - 0
     - 10.146
     - 0

Probe of survivor 3
-------------------

Sign-off's mutant 3 of ECO 1 inverts bit 2 of the wrapped compare constant ``e - 1`` of one map entry in
``select_entry``, and its report does not say which entry. ``tests/probe_select_entry.sh`` makes that change at each
of the 32 entries in turn, in a copy of ECO 1's sources, and plays the width-class run; it was run beside run 032 on
CPUs 8 to 14 from the working tree's build of the same sources.

.. code-block:: text

   tests/probe_select_entry.sh -j 7 --entries "$(seq 0 31) 99"
   e0 survived 1 passed, 0 failed
   e1 caught 0 passed, 1 failed
   ...                                   (e2 to e30 all caught)
   e31 caught 0 passed, 1 failed
   e99 survived 1 passed, 0 failed       (the control, which changes nothing)
   widths: 5968
   tests/probe_select_entry.sh -j 1 --entries 0 5968 5984 6000 6016 6032 6048 6064 6080 6096 6112 6128 6144
   e0 survived 12 passed, 0 failed

The slow-sink run at 5,968 pixels catches the change at 31 of the 32 entries, each by quads that differ from the
model's. At entry 0 the wrapped constant is 31, which only a wrapped read of page 31 would match, and the change
(to 27) passes every width of 32 pages. Whether any input can tell it from the design was not analysed; it stays a
known weakness. The width-class runs are the project's own check (``make check-width-classes``), not part of
sign-off's bench, whose budget holds no line of 32 pages.

Hand-off
--------

Commit 11264c3 builds ECO 1's views into ``build/rms_top_eco1/views`` with the original constraints copied beside
them, and release 1.0's hand-off set in ``build/handoff``. Commit d3661fd, after the release, adds the target
``rms_top_eco1-handoff`` (part of ``make rms_top_eco1``), which reads both modes' constraints on ECO 1's routed
netlist, writes them with resolved clock references and reads them back without the helper: both passed (990
summary lines each), and both files equal release 1.0's hand-off constraints byte for byte. Run 033 later showed
that this equality is only up to the order of the four derate lines of the SRAMs, which ``write_sdc`` varies between
sessions: sorted, the files of both builds are the same. It was run on the
working tree's build, whose databases have the same checksums as run 031's.

CI
--

``.ci/run`` in a fresh clone of 11264c3 with an empty HOME, beside run 032 on CPUs 8 to 14 (``CI_CPUS=8-14
CI_THREADS=7``): 12 passed, 0 failed, in 14 minutes 11 seconds. Its ``lock`` steps were not applicable there, for the
same reason as in run 031.

Not run
-------

No tool outside the flow and sign-off read ECO 1's GDS, LEF or timing models. The flat timing of release 1.0's top
was not run again in run 031, since ``make signoff`` runs the own checks on the ECO's build only; its figures are
run 023's.
