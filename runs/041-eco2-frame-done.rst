Run 041: ECO 2, the frame done bit in the metal layers alone, signed off on the working build
=============================================================================================

A driver that waits for the end of a frame polls ``STATUS[9]`` (frame in progress) over the ring. With back-to-back
64 x 8 frames the bit stays high from one frame into the next, or falls and rises between two reads, so ends are
missed. Release 1.3 adds a sticky ``STATUS[6]`` (frame done, the interface's Frame done section) to release 1.2's
routed top with its spare cells alone. The RTL and bench change is ``eco/frame_done.patch`` (commit 8395bdb), the
layout change ``make rms_top_eco2`` (970e8ab, 3818e54), planned in the plan's Frame done fix section.

The layout was built with ``make rms_top_eco2`` in the working tree on 8 pinned cores (0 to 7), after release 1.2's
tile and top were rebuilt from ``rtl/`` with the same ``final.def`` checksums as run 039 (tile 48ce28eb, top
e464d146). It was signed off with ``signoff run signoff/rms_top_eco2.toml --record`` after a whole run of the tile
on that build, and the own checks ran with ``make -k checks-eco2`` on cores 8 to 14. This is not the release run.

The miss on release 1.2
-----------------------

The patched bench was run on release 1.2's RTL and on the patched RTL. On release 1.2 four runs fail, each on a
check of bit 6 alone, and the polling driver shows the misses of ``STATUS[9]``:

.. code-block:: text

   release 1.2  frame_done: 6 frames sent, 0 ends seen on STATUS[6], 1 seen on STATUS[9], 6 on m_axis
   release 1.2  errors: 4 frames sent, 0 ends seen on STATUS[6], 3 seen on STATUS[9], 4 on m_axis
   release 1.3  frame_done: 6 frames sent, 6 ends seen on STATUS[6], 1 seen on STATUS[9], 6 on m_axis
   release 1.3  errors: 4 frames sent, 4 ends seen on STATUS[6], 3 seen on STATUS[9], 4 on m_axis
   release 1.3  frame done: write of 1 released after 11/12/13 cycles leaves bit 6 at 0/1/1

A copy of the patched RTL in which the clear wins over the set fails run ``rewrite`` ("write of 1 to bit 6 in the
cycle of the last transfer leaves it at 0"). The patched bench takes 58 s for its twelve runs on one core against 47 s
for release 1.2's, with the new checks in ``rewrite``, ``core_reset`` and ``errors``.

Steps to the mapping
--------------------

The first mapping put the frame done flop beside the register block and sent the frame end 300 um from the
collector through six spare inverters. ``m_axis_tready`` enters the frame end 425 ps into the cycle, and that path
missed setup by 100.5 ps at the flow's extraction. With both flops beside the collector, the clear and the bit cross
the die from flop to flop instead; the clear then missed by 29.1 ps, since it follows the address decode (380 ps)
through a NOR of the inverted strobe. Taking the write strobe's AND apart, so that the select enters the last gate
(``AO21x1``) and the write access and data bit 6 meet early (``AO22x1``), and ten inverters on the clear in place
of six, gave +36.9 ps at the flow's extraction and +52.5 ps in sign-off.

.. code-block:: text

   edit: status select from u_config/u_regs/_0237_ (true)
   edit: status write strobe from u_config/u_regs/_0238_ (true)
   edit: register island spare_4_6, output island spare_12_0
   edit: clear over 299.8 um, 10 repeaters
   edit: done_n over 299.8 um, 6 repeaters
   edit: 30 spare cells used, 57 nets changed
   route: 48726 nets held as special wires (1004920 shapes), 57 nets to route
   route: 0 router markers left
   splice: 57 nets take their new wiring, 48803 keep theirs

The 57 nets were routed in 6 s, with 1,065 um of wire on M2 to M5 (106, 214, 423 and 320 um) and vias V1 to V4.
None of them had wiring above M5 in release 1.2.

Results
-------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed        (10906 of 10906 registers' next states proved)
   PASS  lvs          7 of 7 items passed        (0 of 48862 nets open)
   PASS  goals        9 of 9 items passed        (cells added, removed, resized, moved 0; nets_rerouted 57 of 57)
   PASS  mutants      2 of 2 items passed        (28 of 30 and 20 of 20; survivors 2 and 29, as in release 1.2)
   SIGNOFF PASS rms_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   floorplan_top: spare_used PASS 30 used spares of 30 names in used_spares.txt, faults: none
   compare_lef: PASS 212 pins equal, in another order, and the rest of the macro equal

Every layer of ``[frozen]`` (V5, M6, V6, M7, V7, M8, V8, M9) reports 0 changes, as do placement, base layers, the
clock tree, ports, pins, pin order and outline. The ECO's LEF has the same pins, shapes and obstructions as release
1.2's, with the supply pins listed first, because the final database is read back from the spliced DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 039)
     - ECO 2 (run 041)
   * - cells placed, spare cells used / left
     - 48,157, 0 / 933
     - 48,157, 30 / 903
   * - nets rerouted, layers changed
     - 
     - 57, M1 to M5 and V1 to V4
   * - setup at SS / hold at FF (ps)
     - +61.3 / +9.3
     - +52.5 / +6.9
   * - flat timing func SS / FF, shift SS / FF (ps)
     - +25.9 / +10.0, +27.6 / +10.0
     - +25.9 / +10.0, +27.6 / +10.0
   * - static drop, VDD / VSS
     - 1.35% / 1.06%
     - 1.35% / 1.06%
   * - power on the workload at TT (estimate)
     - 98.0 mW
     - 98.1 mW
   * - wire length
     - 624,842 um
     - 625,707 um

The worst hold path at FF is now the fix's: ``m_axis_tready`` to the frame done flop, +6.9 ps, through the port
buffer, an inverter, a NOR and the AND-OR. Setup's worst path is unchanged in kind (+52.5 ps against +61.3). The
own checks on the ECO's build and sources all pass: scan shift 8 of 8 and 9 of 9 chains (the used spare flops
among them), flat timing as above, four-state (the ring read of ``STATUS`` after reset is fully known), weight
latency 4 cycles, pin order, utilization 52.2%, the floorplan check with the used spares, the 22 long runs and the
26 width classes. The floorplan check on the ECO's layout fails when ``spare_4_6_OA21x2_0`` is left off the list:

.. code-block:: text

   floorplan_top: spare_ties FAIL ... faults: spare_4_6_OA21x2_0/A1 on u_config/u_regs/_0302_, spare_4_6_OA21x2_0/A2 on eco_frame_done_done_n_6, spare_4_6_OA21x2_0/B on u_config/u_regs/_0339_, spare_4_6_OA21x2_0/Y drives 2 pins
   CHECK floorplan_top FAIL 1 0

Not checked here: the release bars and ``make signoff`` from a clean checkout (release run). The bench checks of a
write and a read aimed at the cycle of the last transfer rest on the assumption that a write takes effect in the
cycle in which a read sent the same way takes its value (test plan, Frame done).
