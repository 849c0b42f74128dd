Test plan
=========

The top testbench ``tb/rms_tb.sv`` drives ``rms_top`` only at its ports, as the SoC would, and judges every port
against :doc:`interface` and the bit-exact model. You run it with ``tests/run_bench.sh``, which builds it once in
Verilator and runs each line of ``tb/runs``. Sign-off runs the lines of the design files in ``designs/``, which are the
same, and the tile is tested in place as the eight copies inside the top. Each run passes when its last line is
``BENCH PASS``.

What every run checks
---------------------

The stimulus and the expected quads of each run come from a case in ``tests/cases``, written by the reference model
(``tests/cases/README.rst``). Whatever a run does, the bench keeps these checks on all the time:

- Every output quad, with its ``tuser`` and ``tlast``, equals the model's quad in order, and no quad is missing or
  extra.
- ``m_axis_tvalid`` and the output beat are held until the transfer, and ``s_axis_tready`` stays low while
  ``CTRL.enable`` is low or the core is in reset.
- Idle input cycles carry random data, ``tuser`` and ``tlast``, which must never be taken.
- Every ring packet for another node leaves whole, one to nine ring cycles after it arrived, and every response
  answers the request that the bench sent.
- After each frame, ``STATUS`` holds exactly the sticky bits that the case's input errors raise.

Every run starts with both resets asserted together at their minimum length, from whatever state the simulator gives
the design. A run stops at its watchdog (1 ms by default) or when the streams make no progress.

Runs
----

.. list-table:: Runs of tb/runs, which sign-off also runs
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it covers
   * - ``workload``
     - The sustained workload: two 256 x 32 frames back to back from a source at one beat every 8 cycles. It gives
       ``quad_cycles_W256`` and the window of activity for power (``workload_from_ns`` to ``workload_to_ns``).
   * - ``narrow``
     - The narrowest frame (64 x 16) with stripes, steps and extreme values, from a random source and a random sink.
   * - ``errors``
     - Beats before a start of frame, a short line, a long line and a start of frame inside a frame, each with its
       ``STATUS`` bit, then parity errors injected before and during a frame and counted in ``PARITY_COUNT``. A polling
       driver counts the frame ends on ``STATUS[6]`` meanwhile, the cut frame's included. The run ends with a parity
       inject met by a ``CTRL`` write, on the ring clock at 20 ns and one 64 x 8 frame for each step. Reads of ``CTRL``
       aimed at the frame's start find the core cycle in which ``CTRL[2]`` clears after the frame's first line store
       write. The source offers the frame's first beat a chosen number of core cycles before the request reaches the
       crossing, counted from the times of the edges of both clocks, so the aim holds at any phase between them.
       ``CTRL`` = 5 is then written in each core cycle from 3 before that cycle to 3 after it, each time after a fresh
       inject on the idle block. A write before it keeps the pending inject (``PARITY_COUNT`` 2), and a write in it or
       after it is a new inject that flips the next word too (``PARITY_COUNT`` 4). ``CTRL`` reads 1 after every frame,
       and a fresh inject after the sweep flips exactly one word.
   * - ``ring``
     - The ring protocol: forwarding delay, requests at full packet rate, a request that meets a busy node, packets
       around a due response, register reset values, unlisted bits, unknown addresses, both weight banks and a refused
       write to the bank in use.
   * - ``bankswap``
     - Two frames on banks 0 and 1 back to back under a sink whose ready pulses come every 7 to 127 cycles, so the
       output stall starts at several of the slot cycles 30 to 37, then three frames that change width, height and
       bank back to back (128, 256 and 64 pixels).
   * - ``rewrite``
     - Weight words rewritten with bits going from 1 to 0 between two frames, and row slots reused by the second frame.
       The second frame (64 x 8) is then replayed for the frame done bit: its last quad held at the output, reads
       and writes of ``STATUS`` aimed at the cycle of the last transfer, and six frames back to back counted by a
       polling driver.
   * - ``core_reset``
     - The core reset in mid-traffic, held while ring requests meet it, a beat and a ring access in the first cycle
       after it, the core reset at its minimum length in each ring cycle of a weight write, and at its minimum length
       while a read stands at the crossing. Then the frame done bit across core resets at their minimum length. The run
       ends with a core reset of minimum length at 32 points a quarter ring cycle apart over the eight ring cycles
       after a request's last byte, for a read of ``ID``, a read of ``WADDR`` after 0x23 was written and a ``WCMD`` = 1
       write to the bank in use while ``CTRL.enable`` is high. Each point first restores the registers that the reset
       before it cleared. Every response must carry status 1 with read data 0, or the outcome that the core computed,
       which is status 0 with the value before the reset for a read and status 2 for the refused write. The run prints
       the points of each outcome and fails on any other response, or when a request never gets both kinds of answer.
   * - ``ring_reset``
     - The ring reset in mid-traffic while the stream keeps running, a request cut by it, packets sent during it,
       an access in the first ring cycle after it, and the ring reset at its minimum length in each ring cycle of a
       write.
   * - ``resets``
     - Each reset alone and both together at their minimum length in mid-traffic with the ring clock at 20 ns, both
       from idle, both in each ring cycle of a weight write, and the test-mode bypass of the synchronizers.
   * - ``rate``
     - The sustained rate at the widest line: the 6,144 x 8 case from a source at one beat every 8 cycles. Its
       ``quad_cycles`` is the figure of the throughput goal. The run ends at the first quad of quad row 2, which is
       the last quad that the figure needs.
   * - ``pages``
     - The workload case from a paced source that pauses for 300 cycles before word 64 of row 5 and then sends
       everything left as a burst, so the newest row crosses into its second 64-word page late and every later row
       is written right behind the window's reads, into the start of the second frame.
   * - ``recycle``
     - The 5,968 x 24 case from a bursting source. Its rows of 32 pages start partway into their first page, so a
       read above the split offset takes the map entry after its word page. From row 21 on, map entries 0 and 28 of
       a row can hold pages of different macros, so a wrapped read of word page 27 that also selected entry 0 would
       return the wrong page. The run ends with quad row 0, where every wrapped read must select exactly one entry.
       The change at entry 0 shows only from quad row 9 on, which the long run of this case checks.

The long runs in ``tb/long_runs`` take from 10 seconds to over 2 minutes each, too long for sign-off.
``tests/run_bench.sh --long`` adds them, and ``make check-long-runs`` runs them with the project's own checks.

.. list-table:: Long runs
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it covers
   * - ``wide`` with ``+pattern=burst``
     - A 4,096 x 8 frame with seven row slots from a bursting source.
   * - ``slot4384``, ``slot5104``
     - The widest lines with seven and six row slots, from a paced and then a bursting source.
   * - ``slot5120``, ``slot5632``, ``slot6144`` with ``+pattern=paced``, ``burst`` or ``backpressure``
     - The lines with five row slots, each from a source at one beat every 8 cycles, from a bursting source, and from
       the paced source against a sink that is ready 7 cycles in every 71.
   * - ``slot6144`` with ``+pattern=stallburst``
     - The widest line from a paced source that pauses for 300 cycles before word 64 of row 5, then bursts.
   * - ``tall1920``, ``tall6144``
     - Frames of 1,920 x 32 and 6,144 x 40 from a paced source, so the rate is measured over the quad rows in which
       recycled rows lie in one macro.
   * - ``widechange`` with ``+pattern=frames``
     - Frames of 6,144, 5,120 and 256 pixels back to back from a bursting source.
   * - ``spare64`` with ``+pattern=burst``
     - A 64 x 32 frame from a bursting source, one page a row, with the spare pages taken from quad row 0 on.
   * - ``tail5968`` with ``+pattern=paced``, ``burst`` or ``backpressure``, ``tail6128`` with ``+pattern=backpressure``
     - The narrowest line of 32 pages (last page of 6 words) and one near 6,144 pixels (59 words), 16 rows each, so
       that five quad rows show the tail of row 2k+4 under the slow sink. Release 1.0 lets the sink wait 131 cycles
       at 5,968 pixels, so this run fails on the released RTL and passes on ECO 1's.
   * - ``recycle5968`` with ``+pattern=burst``
     - The whole frame of the ``recycle`` run, all 12 quad rows, which shows a wrong select of map entry 0 from quad
       row 9 on.

The width-class runs (``tests/run_widths.sh``, ``make check-width-classes``) play the slow-sink run at every width
class of the line store from 5,104 to 6,144 pixels: the first, a middle and the last width of each page count from
27 to 31 and every width of 32 pages, 26 in all, 16 rows each. ``python3 model/gen_cases.py --classes --list``
prints the classes, and their cases are written into ``build/widths/cases`` when missing, since they are too large
to commit. A class fails when its run is not bit-exact or the sink waited. With ``BENCH_SOURCES=DIR`` both this check
and ``make check-long-runs`` take ``rtl/`` and ``tb/`` from DIR instead of the checkout.

``tests/probe_select_entry.sh`` probes the line store's read decode, where sign-off's mutant 3 lies. For each map
entry in turn it inverts bit 2 of the entry's wrapped compare constant (``e - 1``) in a copy of ``rtl/`` and ``tb/``
and plays the width-class run at the widths given (5,968 by default), 16 lines a frame unless you give
``--height``. An entry outside 0 to 31 changes nothing and is the probe's control, which must pass. The probe exits 0
only when every change was caught and the control passed. At 16 lines it exits 1, because the change at entry 0
shows only from row 21 on, and at 24 lines it catches entry 0 as well (run 036). The long run ``recycle5968``
catches the change at entry 0, and the sign-off bench run ``recycle`` the change at entry 10, where the draw of ECO
1's sign-off placed mutant 3.

Tile bench
----------

``tb/rms_tile_tb.sv`` drives one ``rms_tile`` at its own ports, which the top's bench cannot do, because the top
freezes every tile input while the stall is high. It runs one schedule three times after a reset: a parameter load,
six batches and four drain slots. The first two passes have no stall, and the third inserts one to three stalled
cycles before about a quarter of the counted cycles, with random values on every other input in each of them. The
six quads of the third pass must equal those of the second. You run it with ``tests/run_tile_bench.sh``, and the
tile's sign-off runs it as an extra bench.

Four of the tile's mutants survive the top's bench, and they are its known weaknesses. Each ignores the stall in
one register: the parameter registers, byte 2 of register file entry 13 (layer 1, channel 10), the holding register
of the fusion stage and the guide result of position 3. At the top a stall can begin only at slot cycles 24 to 37.
The register file and fusion mutants act only in a stall at slot cycles 53 and 21, and what the parameter and
guide mutants store in a stall is stored over in the next counted cycle before any use, so no sequence at the top's
ports tells them from the design. This bench catches the parameter and fusion mutants. Run 025 gives the reasoning.

Rate measurement
----------------

A rate is the number of cycles between the first quads of quad row 1 and quad row H/2-2, divided by the quads
between them. Quad row 0 holds the pipeline's fill and the last quad row needs no new input, so neither shows the
sustained rate. The paced source offers a beat 8 cycles after the previous transfer and never earlier, so a beat
that the engine holds back is not made up later, as for a source at a fixed rate. A long run with a paced or a
bursting source fails when the rate is above 8.0 cycles a quad. Under backpressure the sink sets the rate
(71/7 = 10.14 cycles a quad), so such a run fails when the sink was ready and found no quad between the two quads.
Each run also prints the slowest quad row and the cycles for which the input held a beat.

Frame done
----------

``STATUS[6]`` is set in the cycle after a frame's last quad is transferred and cleared by a write of 1 (section
Frame done of :doc:`interface`). It came with release 1.3, and from release 1.4 on its logic and its checks are in
``rtl/`` and ``tb/``; the runs keep their names. The bench sees the last transfer at ``m_axis`` and counts the frame
ends there, so
every case compares what the bit shows with the transfers. A polling driver reads ``STATUS`` and writes ``0x40``
whenever bit 6 is 1, and it prints a line such as ``frame_done: 6 frames sent, 6 ends seen on STATUS[6], 1 seen on
STATUS[9], 6 on m_axis``. The count on ``STATUS[9]`` is the falls of frame in progress between two of the same reads,
given for information.

To aim an access at the cycle of the last transfer, the sink holds a frame's last quad and releases it a chosen
number of cycles after the request to ``STATUS`` is queued, with the ring clock on the core clock so that the
request reaches the core a fixed number of cycles after its first byte. A read returns 1 when the release is early
and 0 when it is late, and a search over the delays from 0 to 32 cycles finds the smallest delay that reads 0, which
is the read that takes its value in the cycle of the transfer. Writes of 1 are then released with that delay and one
cycle either side. The ports do not show the cycle in which a write takes effect, so the bench takes it to be the
cycle in which a read sent the same way takes its value, and it fails when a read and a write of ``STATUS`` take a
different number of ring cycles from request to response.

.. list-table:: Frame done cases
   :header-rows: 1
   :widths: 26 18 56

   * - case
     - run
     - check
   * - frames back to back
     - ``rewrite``
     - Six 64 x 8 frames from a bursting source, polled on the ring clock at 20 ns. Every frame end is seen exactly
       once on ``STATUS[6]`` and on ``m_axis``.
   * - last quad held under backpressure
     - ``rewrite``
     - The bit reads 0 three times while the quad waits and 1 after its transfer. A write of ``0xFFFFFFBF`` or of 0
       keeps it, and a write of ``0x40`` clears it.
   * - read in the cycle of the last transfer
     - ``rewrite``
     - The read at the searched delay returns 0, and the read one cycle later returns 1.
   * - write of 1 in the cycle of the last transfer
     - ``rewrite``
     - With the last transfer in the write's cycle the bit stays 1, since the set wins. With the transfer one cycle
       earlier the write clears the bit after it is set, and with the transfer one cycle later the bit is set after
       the write, so it reads 0 and 1.
   * - start of frame inside a frame
     - ``errors``
     - The cut frame and the frame that cuts it each give one frame end, as do the other frames of the case.
   * - core reset in mid-frame
     - ``core_reset``
     - With the bit set, a core reset at its minimum length in mid-frame. A read of ``STATUS`` sent in the first
       ring cycle that the core takes after the reset (found from idle, one cycle earlier is answered with status 1)
       reads 0 in bits 6 to 0, and the next whole frame sets the bit once.
   * - core reset with the last quad held
     - ``core_reset``
     - The frame's last quad waits with ``m_axis_tready`` low when the core reset comes. The first read after the
       reset reads bit 6 as 0, and only the next whole frame sets it.
   * - ring reset alone
     - ``resets``
     - The bit set by the frame before reads 1 after a ring reset at its minimum length in mid-frame.
   * - reset value
     - ``ring``
     - ``STATUS[6]`` reads 0 after the start-up reset.

Release 1.2 reads bit 6 as 0 at all times, so the runs ``errors``, ``rewrite``, ``core_reset`` and ``resets`` fail
on its RTL. The four-state run after reset also reads ``STATUS`` once over the ring, and the response must be fully
known, answered with status 0 and have bit 6 clear.

Resets
------

The specification's reset rules are in :doc:`interface` (section Resets). The bench asserts a reset at its minimum
length as the larger of 85 core clock edges and 4 ring clock edges, in the edges of each clock, which is 86 core
edges and 4 ring edges with the ring clock at 20 ns. Where a run only needs the ring to be fast, the ring clock is
the core clock, and both resets then take 85 edges.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 26 18 56

   * - case
     - run
     - check
   * - core reset alone
     - ``resets``
     - It is asserted in mid-traffic at its minimum length. ``s_axis_tready`` and ``m_axis_tvalid`` fall, the
       registers read their reset values, the ring stays up, and the frame sent again afterwards is bit-exact.
   * - ring reset alone
     - ``resets``, ``ring_reset``
     - The core keeps streaming bit-exact through it, ring input during it is ignored, and the registers keep their
       values.
   * - core reset in mid-traffic
     - ``core_reset``, ``resets``
     - While the reset is held, requests are answered with status 1 and other packets pass unchanged. At its
       minimum length it is checked as for the core reset alone.
   * - ring reset in mid-traffic
     - ``ring_reset``, ``resets``
     - A request in flight is cut and gets no response, a response being sent is cut, and the write may or may not
       have taken effect.
   * - access in the first cycle after the core reset
     - ``core_reset``, ``resets``
     - A beat is offered in the cycle that releases the reset and must wait, unaccepted, until the engine is enabled.
       A ring write queued for the first ring cycles after the release is answered with status 0 or 1.
   * - access in the first cycle after the ring reset
     - ``ring_reset``, ``resets``
     - A request whose first byte stands at ``ring_in`` in the first ring cycle after the release is taken and
       answered.
   * - each reset at its minimum length
     - ``resets``, ``core_reset``, ``ring_reset``
     - The cases above, each at the minimum length, with the ring clock at 20 ns in ``resets``.
   * - both resets together at their minimum length
     - every run, ``resets``
     - The start-up reset of every run, and in ``resets`` in mid-traffic and from idle.
   * - from a random start state
     - every run, with a random start
     - The start-up reset at the minimum length must bring every port to its specified value from any state. You run
       the bench from random values with ``tests/run_bench.sh --random-start SEED`` (every variable and memory) and
       ``tests/run_bench_four_state.sh --random-start SEED`` (the design's state in two-state values), and sign-off
       runs it on the netlists from three random starts and from all ones.
   * - core reset in each cycle of a transfer between the clocks
     - ``core_reset``
     - It is asserted in each ring cycle of a weight write. Status 0 means that the word was written and status 1
       that it may have been, and a write performed after the reset (to word 0 with the cleared registers) fails.
   * - ring reset in each cycle of a transfer between the clocks
     - ``ring_reset``
     - It is asserted in each ring cycle of a register write. An answer that leaves before the reset says done and
       the value was written, and without an answer the register holds the new or the old value.
   * - core reset within the ring side's lag
     - ``core_reset``
     - It is asserted at 32 points over the eight ring cycles after a request's last byte. A response with status
       0 or 2 carries what the core computed before the reset, and any other response has status 1.
   * - both resets in each cycle of a transfer between the clocks
     - ``resets``
     - They are asserted together in each ring cycle of a weight write. An answer that leaves before the resets must
       be right, and the write must never be performed after them.

The loops over each cycle of a transfer run the ring clock on the core clock, so that each of their steps meets one
cycle of both domains. With the ring clock at its own period a step would meet one ring cycle and about 21 core
cycles, and the core cycles inside one ring cycle are met only by the single resets in mid-traffic.
