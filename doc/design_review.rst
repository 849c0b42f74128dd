Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, each working concrete cases through
it. This table keeps each fault they showed, the fix, and the test or run that covers it. Rows R1 to R4 come from a
second reading of the plan, and rows P1 to P7 from the review of the paged line store, which replaced the five row
slots of R4. The two spare pages of each row pair were added after that review, for a failing testbench run under a
slow sink, and rows S1 to S7 come from their own review. The long run of S3 fails on release 1.0. ECO 1 aligns rows
of 32 pages to the end of their last page to remove that miss, and rows E1 to E7 come from the review of the changed
plan, which worked width changes between frames, frame start and end, the last rows and the bottom mirror, first and
last pages of every size, a stalling and bursting source, output backpressure with pages pending and a core reset in
mid-frame through it and found no case of wrong data or deadlock. Rows E8 to E13 come from a second fresh review,
of the staging buffer's deepening to 64 words that followed run 027. ECO 1 then took a buffer of 52 words, because the
ECO's route did not close with 64 (run 028), and the fixes below give the 52-word figures. Rows M1 to M13 come from
the review of release 1.2's changes, given only the requirements and the changed plan: the spare cells and the top's
synthesis with its units in place. It worked through the chain order and the shift simulation with spare flops in
the chains, the clock tree's sinks and skew, hold on tied and spare cells, drop and density of the islands beside
the macros, utilization against the locked outline, and equivalence and LVS with the added cells. Rows F1 to F12
come from the review of release 1.3's frame done fix, given only the requirements, the plan and the changed
interface. It worked the set against the clear, reads in the cycle of a set, resets with the last quad held, the
claim that one TLAST quad is in flight after ``frame_captured``, the long wires and ``m_axis_tready`` at 941 ps, hold
and the chains with used spare flops, and equivalence, LVS, the frozen layers and the rerouted nets, and found
those sound but for the rows below. Rows N1 to N10 come from the review of release 1.4's power and area recovery,
given only the requirements, the plan and the power breakdown of run 044, before the layout changed. It worked
crosstalk on the unprotected nets at 941 ps, hold at FF with fewer hold buffers, the memories' clock gates against
the ring crossing, resets and scan shift, the chain order by clock leaf, the drop at the new power, the SLVT share
and the spares' reach, and found the gate's enable timing, the resets, the ring crossing, shift, the chain lengths,
the SLVT share, the drop and the spares sound but for the rows below. Rows V1 to V10 come from the review of release
2.0's floorplan, given only the requirements, the plan and the derivative's floorplan with its first global route.
It worked the spines and the rows under the memories, the stream port paths against their budgets, the broadcasts
and the stall, the grid and the drop in the smaller die, the spares' reach, the chains by clock leaf, the west pins
and the utilization miss, and found the outline's arithmetic, the west pins, the chains, the port budgets, the
broadcasts, the stall and the spares' reach sound but for the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The kit's models of ``fakeram7_2048x39`` and ``fakeram_256x128`` OR a write into the old word and start unknown,
       so a reused row slot or a reloaded weight bank reads back wrong values.
     - high
     - The project's own models in ``sim/`` overwrite, start unknown and give X on a read with chip enable low. They are
       named as the macro models in sign-off.
     - bench run ``rewrite`` (weight words rewritten from 1 to 0, row slots reused in every frame taller than seven rows)
   * - DR2
     - With five row slots (5,120 to 6,144 pixels) six rows do not fit, and writing the newest row behind the oldest
       never completes a window.
     - high
     - At five slots the newest row is taken live from the input's staging buffer, and the other new row is loaded
       whole between quad rows. The plan states the rate at seven, six and five slots.
     - wide-line tests at 4,384, 5,104, 5,120 and 6,144 pixels with their measured rate
   * - DR3
     - One hold bank cannot take layer 3's sums while layer 1's are still being requantized, which stretches the slot to
       68 cycles.
     - high
     - A separate 4 x 32-bit layer 3 hold register, and the requantizer's order in the tile schedule.
     - bench run ``workload`` (``quad_cycles``) and the tile schedule in the plan
   * - DR4
     - The first floorplan did not add up, and the top's logic region is far below 52% at about 4:3.
     - high
     - The outline is derived from the first synthesis and the LEF sizes, and arrangements are compared in the plan. A
       target that no arrangement meets stays in the pending list with its figure.
     - floorplan section of the plan and the utilization script on the placed top
   * - DR5
     - Sixteen register file entries are all in use in every cycle, so the residual that R2 reads has no entry.
     - medium
     - The residual goes into the spare bytes [63:48] of window entries through W1's byte enables, and the tile
       schedule gives the entry map of every cycle.
     - tile schedule in the plan and the bench's output comparison over every run
   * - DR6
     - The tile's flops alone took half of the earlier area estimate.
     - medium
     - The tile is sized from the first synthesis, recorded in the plan.
     - first synthesis figures in the plan
   * - DR7
     - The last batch of a frame ran into the next frame's parameter load and bank switch.
     - medium
     - Drain slots until the output collector has captured the last batch, then the switch and the load (see R2).
     - bench run ``bankswap`` (two frames on banks 0 and 1, the second followed by no input)
   * - DR8
     - Fewer than 16 lanes with one lane per channel needs two passes, and the rate falls faster than the lane count.
     - medium
     - ``MAC_LANES`` stays 16, and the RTL supports 16 lanes only.
     - ``FIGURE mac_lanes`` of the workload run and the sign-off goal ``quad_cycles_at_16_lanes``
   * - DR9
     - The ring node cannot answer a core access within one ring stage, and a core reset could lose a write reported as
       done.
     - medium
     - Responses leave as separate packets, the ring side keeps a synchronized copy of the core reset state, and an
       access that a core reset meets or interrupts gets status 1.
     - bench runs ``ring`` and ``core_reset`` (a core reset in each of 33 ring cycles of an access)
   * - DR10
     - The far tiles' broadcast, stall and result nets might not fit the channels' tracks.
     - watch
     - Count tracks per channel against the nets that cross it before fixing the tile order and channel widths.
     - global route of the first top placement, with its congestion map
   * - R1
     - A response started while ``ring_in_valid`` is low collides with a packet that arrives three cycles later, and one
       of them is corrupted.
     - high
     - An 8-byte bypass buffer holds packets that arrive during a response, and a response starts only when no packet is
       passing.
     - bench run ``ring`` (packets for other nodes sent while a response is due)
   * - R2
     - Two drain slots end before layer 3's residual of the last batch is requantized, so the last quads could use the
       next frame's parameters.
     - high
     - Drain slots continue until the output collector has captured the last batch's quads.
     - bench run ``bankswap`` with different parameters in the two banks
   * - R3
     - A new frame of another width overwrites rows that the old frame still reads.
     - high
     - Width and height are sampled at the accepted start of frame, and a start of frame is accepted only after the old
       frame's last window read.
     - bench run ``bankswap``, which also plays the case ``widthchange`` (128, 256 and 64 pixels wide, back to back)
   * - R4
     - The five-slot scheme cannot reach one quad in 8 cycles at 6,144 pixels (11.5 with a source at 0.5 pixel a cycle).
     - high
     - None found for five slots (six slots reach 8.0). Five macros hold 30,720 pixels, and full rate at 6,144 pixels needs five whole rows plus the window's
       look-ahead, so the reuse of both oldest rows behind the window does not fit either. The miss stands in the
       pending list with the measured rate.
     - wide-line tests with their measured rate
   * - P1
     - The paged store's plan let the window read words of the newest row beyond its first page from the store without
       checking that they were written. At 256 pixels every page lies in macro 0, the window's reads win over the
       write of word 64 of row 5, and the window reads row 1's old pixels (also with a source stall before that word).
     - high
     - The window reads a word from the store only once the line store reports it written, takes an unwritten word of
       the newest row live when it is the head of the staging buffer, and waits otherwise. A waiting window issues no
       read, so the write goes ahead.
     - bench run ``workload`` (256 pixels, every page in macro 0, bit-exact) and a run at 256 pixels with a source
       stall before word 64 of row 5, asked of the bench
   * - P2
     - The plan did not say when an old word counts as fetched, so a write could reach the macro before the read of the
       word that it overwrites.
     - medium
     - A word counts as fetched once the fetch position has moved past it. The plan gives the read and write stages, and
       the read of an old word reaches the macro at least three cycles before the write of the new word.
     - bench runs ``workload`` and ``narrow`` (one macro, reads and writes of the same words a few cycles apart)
   * - P3
     - The rate and bank figures came from 8-row frames, in which the recycled pages never come back to the window, and
       the plan put six rows in one macro only below 192 pixels.
     - medium
     - The rate table comes from 64-row frames, and the bank count from 8,188-row frames. Every page lies in macro 0 up
       to 1,152 pixels, and six rows in one macro is taken as possible at any width.
     - ``model/line_store_rate.py --height 64`` and ``--banks --height 8188``, and the bench's wide-line runs
   * - P4
     - The staging peak (49) was above the depth (48) and the source model was not stated, so a source with a fixed
       gap after a hold could lose rate.
     - medium
     - The plan states the source model (a fixed 8-cycle gap from the last offer, as in the testbench) and the rate
       model counts the cycles in which the source is held: one cycle in each quad row at 256 pixels, which such a
       source absorbs, and none from 1,920 pixels up.
     - rate model (held cycles) and the bench's wide-line runs at 0.5 pixel a cycle
   * - P5
     - Words taken live from the staging buffer skipped the parity check, so one injected error counted two or three
       times depending on where it landed.
     - medium
     - Parity is checked on live words at the same stage as on macro reads, and the interface gives the count of one
       error by row (two, three or four reads).
     - bench run ``errors`` (parity inject before and in mid-frame)
   * - P6
     - The plan gave no top size with the paged store (about 3,700 new flops).
     - medium
     - The plan estimates the added flops and gates and the top's cells and area against the fixed outline, and the
       synthesis of the top measures them.
     - synthesis of the top (``make rms_top-synth``)
   * - P7
     - A batch was said to read 6 x 7 = 42 words, but the window keeps fetched words, so it reads 5 or 6 words a row.
       The bursting figure at 256 pixels is 7.69, not 7.5.
     - low
     - Corrected to at most 36 reads a slot (32 on average) and the narrow-line burst figure explained.
     - rate model table
   * - S1
     - The plan did not say which spare goes to index 0, and it said that a map entry is written only after the old row
       of the same map is read for the last time. At 64 pixels (N = 1) with a bursting source, entry 0 of row 2k+3 is
       written while the window still reads row 2k-4 through it, and the last page of row 2k-3 in that entry would give
       wrong data.
     - medium
     - The line store gives index 0 the last page of row 2k-4 and index 1 that of row 2k-3, so at N = 1 the write
       leaves the entry unchanged, and at N of 2 or more the window has left page 0 before entry 0 is written. The
       plan now states the order, when an entry is written, and these reasons.
     - long run ``spare64`` with ``+pattern=burst`` (64 x 32, bit-exact, 7.500 cycles a quad)
   * - S2
     - The symbol i stood for both the allocation index and the freed-order index. Read as the allocation index, page
       29 of row 2k+4 at 5,936 pixels gets x = 1,920 + (w mod 64), and its words 59 to 63 of the page would overwrite
       words of row 2k-2 before the window fetched them.
     - medium
     - The line store already uses the page actually taken (m = i - 2 with spares). The plan gives x = 64 x (m/2) +
       (w mod 64) with that example, and says that x reaches P only at N = 32.
     - bench run ``narrow`` and the long runs ``slot5632`` and ``spare64``, bit-exact with spares. No run is made at
       5,936 pixels.
   * - S3
     - No run backed the claim that 6,144 pixels has the smallest margin under a slow sink. At 5,968 pixels (N = 32,
       6 words in the last page) the free words of page 30 of row 2k+4 wait behind words that wait for the window's
       last six words.
     - medium
     - Release 1.0 is unchanged. The plan states the miss and its cause, which a trace of the run confirmed: the
       output stream runs dry between about 190 and 480 cycles into each quad row, while the held-back tail of row
       2k+4 comes from the source. ECO 1 starts a row of 32 pages at the pad slot, so that the window fetches 64 slots
       of the old last pages at every width, as at 6,144 pixels (Row alignment in the plan).
     - long run ``tail5968`` with ``+pattern=backpressure``: 10.231 cycles a quad and 131 cycles of sink wait on
       release 1.0, bit-exact; on ECO 1 the slow-sink run at every width class of run 028, with no wait
   * - S4
     - The plan said that 5,120 pixels takes 135 pages and leaves 25 unused, but with spares it takes 137 and leaves 23.
     - low
     - Corrected.
     - page counts in the plan (5N + 2 with N = 27)
   * - S5
     - The bank text gave up to 46 reads of one macro in 60 cycles, while the rate table gives 48 at 256 pixels, which
       leaves 12 cycles for the 10 writes of a slot.
     - low
     - The text quotes 48 and 12 and names the table row.
     - ``python3 model/line_store_rate.py --height 64 --width 256``
   * - S6
     - Four wordings were unclear: where the spares of the newest row lie at N = 1, whether the first page is written
       at the start of the quad row or after the window takes it, whether "the last two pages" means pages N-2 and
       N-1, and a summary of the spare order that does not match the plan.
     - low
     - The plan now places index 0 and 1 at N = 1 and at N of 2 or more, separates the first page without and with
       spares, and says page N-1. The plan itself was consistent on the last point, so it needed no change.
     - the plan's line store section
   * - S7
     - The staging peak of 2 to 7 words from 256 to 5,952 pixels had no table row at 5,952 pixels, and 64 pixels was
       left out.
     - low
     - The rate table gains rows at 64, 5,952, 5,968 and 6,128 pixels, and the range reads 2 to 8 words from 64 to
       5,952 pixels.
     - ``python3 model/line_store_rate.py --height 64 --width W`` for each row
   * - E1
     - At 5,968 pixels the rate table's rows for 32 pages (staging peak 47, 7.512 from a bursting source, 10.023 with
       output stalls) are release 1.0's figures. With the pad, the first page of row 2k+3 holds 6 words, and a peak
       near 0.875 (L - 8) words is expected, not 47.
     - medium
     - The rate model follows the pad, and the table gives the figures with it and the release 1.0 figures beside them.
     - ``python3 model/line_store_rate.py --height 64`` with and without ``--release``
   * - E2
     - The ECO's target, no sink wait at any width, had no ECO 1 figure, and the plan did not give the output FIFO's
       depth that its count relies on.
     - low
     - The plan gives the measured figures of every width class and the FIFO depth (16 quads).
     - runs 027 and 028: the slow-sink run at every width class on release 1.0 and on ECO 1 (``make check-width-classes``)
   * - E3
     - At N of 31 or less the plan said that words on a last page's unused slots are written at once, while that page
       is a spare of the next pair and its words wait as every spare's do (N = 31, L = 6, words 6 to 63 of row 2k+3).
     - low
     - The clause is limited to N = 32, and spares are named for N of 31 or less.
     - runs 027 and 028 at the first width of each N from 28 to 31 (L = 6)
   * - E4
     - A stalling source holds the window at N = 32 also at a quad row's start, for up to 18 tail words of row 2k+4,
       which is then window row 4 and not the newest row.
     - low
     - The plan states the case.
     - long runs ``slot6144`` with ``+pattern=stallburst`` and ``tail5968`` with a paced and a bursting source on ECO 1
   * - E5
     - With spares, rows 5 and 6 take the fresh pages 5N and 5N+1 and can be written in quad row 0, before the window
       leaves quad row k - 1, against the premise of the first map safety argument.
     - low
     - The plan states the exception and why it is safe (maps 5 and 6 hold no row yet).
     - bench run ``pages`` and long run ``spare64`` (bursting source, 32 rows)
   * - E6
     - The rate's measurement interval, quad row 1 to quad row 30, does not exist in an 8-row frame, and an 8-row frame
       holds one tail of row 2k+4 only.
     - low
     - The interval is quad row 1 to quad row H/2 - 2, and the slow-sink runs use 16-row frames.
     - runs 027 and 028 (16-row frames at every width class)
   * - E7
     - The plan did not say which database ECO 1 applies to or how it is signed off.
     - low
     - The plan names the released routed top, the scripts in ``eco/`` and ``signoff/rms_top_eco1.toml``.
     - the ECO's sign-off run
   * - E8
     - The plan kept figures of the 48-word buffer as ECO 1's (18 words at the source, about 140 cycles of wait, up to
       18 tail words for a stalling source), where 64 words leave 2 words and at most 61 cycles. A source that stalls
       for 5,000 cycles in row 2k+4 leaves hundreds of tail words, not 18.
     - medium
     - The figures are those of the buffer that ECO 1 has (52 words: 14 words at the source, at most 62 cycles), and
       the stalling source's case no longer names a bound.
     - rate model ``--height 16 --source backpressure --rows``; run 028
   * - E9
     - The plan said that ECO 1 changes nothing at N of 31 or less, but at 5,104 pixels under the slow sink the deeper
       buffer holds 63 words of row 2k+5 at a quad row's end instead of 47, and the input is held back later (51 words
       with the 52-word buffer).
     - medium
     - The plan states what the deeper buffer changes there and that the rates do not change.
     - runs 028 and 029 at the 14 classes of 31 pages or less (the same cycles a quad as release 1.0)
   * - E10
     - The plan placed the hold-back in the unpacker, which ECO 1 does not change, so a 48-word limit or a 6-bit fill
       count there would keep the old depth or wrap at 64.
     - medium
     - The line store drives the unpacker's ready from its own fill count, and the plan says so.
     - runs 028 and 029 (staging peak 63 and 51 in the rate model, sink never waiting); bench runs ``pages`` and
       ``slot6144`` with a bursting source
   * - E11
     - The slow-sink counts did not add up by one rule (written, staged and to come give P - 1 in three release 1.0
       rows), and the text said that the buffer gets row 2k+4 written whole, where it only gets it off the source.
     - low
     - One counting rule, with the word in the unpacker's output register named, and the wording corrected.
     - the plan's slow-sink table
   * - E12
     - The flop counts disagreed (6 and 22 flops for the alignment) and ECO 1's total was not given.
     - low
     - 22 flops for the alignment, and 186 flops and 4 clock gates in all with the 52-word buffer that ECO 1 took in the
       end (the review saw 64 words, 647 flops and 16 clock gates).
     - the ECO's cell figures in its sign-off (cells_added)
   * - E13
     - The plan did not say what a core reset in mid-frame does to the line store.
     - low
     - The plan states what is reset and why the rest needs no reset.
     - bench run ``core_reset`` and ``resets`` on ECO 1's sources (runs 028 and 029)
   * - M1
     - The ring clock's domain (the configuration block's ring side) had no spare flop: every spare flop hangs on
       ``clk``, so a fix that adds a state bit there would need a new clock connection.
     - high
     - Two spare flops with their tie for ``ring_clk``, on the row point nearest the centre of its registers, on the
       ring clock's tree and on chain 8.
     - the floorplan check's ``spare_domains`` item on every placed and routed top; scan shift through chain 8 (run
       035, ``check-scan-top``); sign-off's clock and crossing items (run 035)
   * - M2
     - The plan quoted the top's rise in utilization from the spares without a measurement, and its figure did not
       follow from the island count and the logic region's area.
     - medium
     - The plan gives the rise as computed from the cells' area, and run 035 gives the measured utilization of both
       levels.
     - ``check-utilization-tile`` and ``check-utilization-top`` (run 035; 56.1% and 52.2% in run 038)
   * - M3
     - The top's spare share was stated against all the placed cells under it, tiles included, which hides that the
       share of its own cells is twice the tile's, and islands stand where few registers are.
     - medium
     - The plan states the share of the top's own placed cells (1.9% in run 038, 2.2% in run 035), why it is higher
       than the tile's, and that eight islands in the strip under the two stacks cost 120 cells.
     - the floorplan check's ``spare_count`` item (runs 035 and 038)
   * - M4
     - The plan did not say how the equivalence proof and LVS treat cells that no RTL has.
     - medium
     - The plan states it: the synthesized netlist has no spares, the placed and routed netlists carry them, and
       nothing that the ports observe reads them while ``scan_en`` is 0.
     - CI's equivalence proof of the placed tile with its spares (EQUIVALENT); sign-off's equivalence and LVS items on
       both levels (run 035)
   * - M5
     - The plan claimed that a fix inside a unit changes only that unit's cells, but a fix that takes spare cells
       adds cells of no unit, and the layout's netlist is flat.
     - medium
     - The claim is restricted to the synthesized logic, and a fix with spares is proven flat against the changed RTL.
     - the plan's Synthesis of the top; run 034
   * - M6
     - The mix was presented as enough for the fixes seen so far, but ECO 1 (186 flops, four clock gates and adders)
       is far beyond any island.
     - medium
     - The plan states the mix's scope: one added state bit with its logic, or a few changed conditions an island,
       and that a change of ECO 1's size needs new base layers.
     - the plan's Spare cells
   * - M7
     - The plan's three gates for a state bit with enable and reset do not hold in a tile, whose enable also waits for
       the stall.
     - low
     - The plan gives the mapping in each level: three gates and a flop in the top, five gates in a tile.
     - the plan's Spare cells
   * - M8
     - Spare flops were free until the clock tree, so the placement repair could resize or remove them.
     - low
     - The flops are held from the chain stage on, right after they are stitched, freed only while the tree is built,
       then held again.
     - the floorplan check's ``spare_mix`` item on the routed layouts of both levels (run 035)
   * - M9
     - The reason given for not keeping the tile's unit borders did not follow from any measurement.
     - low
     - The plan says that the tile's borders were not measured and that a fix inside the tile can spread over its
       units.
     - none; listed in the README as open
   * - M10
     - The synthesis change had no measured timing cost.
     - low
     - Run 034 builds both ways from the same RTL and compares cells, utilization and setup at placement, after the
       tree and at global route.
     - run 034
   * - M11
     - The grid's origin, an island's size and the reference point of the distance were not stated.
     - low
     - The plan states the origin (the core's lower left corner), an island's footprint (about 4.7 um of two rows) and
       that the distance runs from a register's centre to the centre of the island's cells.
     - the floorplan check's ``spare_place`` and ``spare_reach`` items, and their bad inputs in
       ``tests/cases/check_floorplan``. In run 035 ``spare_reach`` passed (22.3 um) and ``spare_place`` failed on one
       spare flop of the top, 4.18 um outside its square; with the spares firm from the chain stage and clear of
       the fences, both pass at both levels in run 038 (22.0 um in the top, no cell more than 0.13 um out)
   * - M12
     - A spare flop stitched last in a chain drives a scan output, so a fix that uses it loads that output.
     - low
     - The chain stage never puts a spare flop last, and the floorplan check fails a chain that ends on one.
     - the floorplan check on every placed and routed layout (run 035)
   * - M13
     - The plan did not say that the spares need no timing exception, nor from which RTL a later ECO starts.
     - low
     - The plan states that a tie has no timing arc and a spare flop's scan input is an ordinary chain hop, and that a
       later ECO starts from release 1.2's RTL at tag ``v1.2``.
     - sign-off's exceptions item (2 exceptions, as before; run 035)
   * - F1
     - The fix is right only if ``frame_captured`` is a one-cycle pulse, 0 after reset, no later than the cycle before
       the last quad can first be transferred. Held high, it would keep the pending flop set and flag the next
       frame's first quad row; with a FIFO that passes a quad through in its cycle, the last transfer would come
       before the pending flop is set.
     - high
     - The plan states that ``frame_captured`` is a register, 0 after reset, high for the one cycle after the last
       quad is written, and that the FIFO has no path from input to output within a cycle, so the last transfer comes
       a cycle after the pending flop is set at the earliest.
     - bench run ``rewrite``: six 64 x 8 frames back to back from a bursting source into a sink that is always ready
       between the held cases, each end seen once on ``STATUS[6]`` and on ``m_axis`` (run 041); the mutants of the
       patched sources (run 041)
   * - F2
     - Nets held as special wiring lose their parasitics and antenna check if the final layout keeps them so.
     - medium
     - None needed: special wiring lives only in the routing session, and the splice puts every other net's wiring
       back as release 1.2 had it, as regular wiring. The plan says so.
     - sign-off's parasitics item (every loaded net annotated) and routing check (run 041)
   * - F3
     - A changed net that had wiring on M6 or higher would change the frozen layers when it is routed anew.
     - medium
     - None of the 57 had wiring above M5 in release 1.2. The route stage now fails if one has.
     - the route stage's check; sign-off's frozen item, layers V5 to M9 unchanged (run 041)
   * - F4
     - The interface's Resets section says that the core takes a ring access from the next ``clk`` cycle, but the
       ring side's copy of the core reset lags by two ring cycles, so the first request taken is not defined.
     - medium
     - Not changed in release 1.3. From release 1.4 on, the interface's Resets section gives it in ring cycles: a
       request whose last byte is sampled on the third rising edge of ``ring_clk`` after ``rst_n`` rises or later is
       taken, one on the first edge or earlier is answered with status 1. The bench finds the first request taken
       after a core reset of minimum length and checks that one sent ten cycles earlier is answered with status 1.
     - bench run ``core_reset`` (run 041, and on release 1.4's RTL)
   * - F5
     - The start of a core reset is not defined, and ``m_axis_tvalid`` stays high for two or three cycles after
       ``rst_n`` falls, so a quad transferred then ends a frame that never sets the bit.
     - low
     - Not changed: the interface says that the reset clears the bit and that the frame it cuts never sets it.
     - bench run ``core_reset`` (reset with the last quad held, run 041)
   * - F6
     - The plan's spacing of the clear's ten inverters (30 um at most) cannot hold on the islands named.
     - low
     - The plan gives each chain's islands and the longest hop, 43 um, and the measured slack.
     - sign-off's slack item, setup at SS +52.5 ps (run 041)
   * - F7
     - The stored polarity of the two bits and of the reset net was not stated, and one sentence was garbled.
     - low
     - The plan states that both bits are held true, ``QN`` giving the inverse, and that the reset net is high out of
       reset.
     - sign-off's equiv item (run 041)
   * - F8
     - ``ID`` reads the same in releases 1.2 and 1.3, so software cannot tell them apart.
     - low
     - None in release 1.3, whose ``ID`` is made by gates in the base layers. From release 1.4 on, ``ID`` reads
       0x524D5314, and each revision bit is driven by a tie cell of its own, held from repair in the layout, so that a
       fix in the metal layers can change the revision.
     - bench runs that read ``ID`` (``ring``, ``core_reset``) on release 1.4's RTL
   * - F9
     - The new paths into the two spare flops start at the collector's registers and ``m_axis_tready`` through three
       to five gates, and no hold buffer can be added.
     - low
     - Hold at FF is met on them: +6.9 ps from ``m_axis_tready`` to the frame done flop, the design's worst hold
       path. Two spare inverters on the way are left as the repair if a later corner needs it.
     - sign-off's slack item, hold at FF (run 041)
   * - F10
     - The plan did not name the fix's sign-off configuration, its ``[frozen]`` table, or which hand-off views change.
     - low
     - The plan names ``signoff/rms_top_eco2.toml`` and says that the netlist, SPEF, GDS and timing views change and
       the LEF does not.
     - ``make rms_top_eco2-views`` compares the LEF with release 1.2's, pin by pin (run 041)
   * - F11
     - The select is found twice, in the read data's logic and at the write strobe's AND, and the two might differ.
     - low
     - The edit fails unless the write strobe's AND takes the select that the read data's logic gave.
     - the edit stage (run 041)
   * - F12
     - The core cycle in which a ring access takes effect cannot be seen at the ports, so the bench's aimed read and
       write rest on a stated assumption.
     - low
     - The test plan states the assumption; the bench fails if a read and a write of ``STATUS`` take a different
       number of ring cycles. A copy of the patched RTL in which the clear wins fails the aimed write.
     - bench run ``rewrite`` (run 041)
   * - N1
     - The top's logic region held 7,611.7 um2 of cells at 52.2%. Taking out the crosstalk repair's 711 um2 alone
       leaves 47.3%, below the band's floor of 49%, and the hold buffers as well leave about 43%, so the floorplan
       and utilization checks fail.
     - high
     - The outline is fixed by the SoC and no cell is added or kept to fill it, so the miss is listed in
       ``signoff/pending`` with its figure (42.8% in run 046) and cause, as the release's targets allow. The SoC
       sees only the outline and the pins, so a smaller region needs a smaller outline, not fixed tiles or
       memories. Release 2.0 takes that outline without the south strip (47.3% on release 1.4's cells), and the plan
       (Derivative outline) gives why no arrangement with release 1.4's tiles and south pins reaches 49%.
     - ``make check-utilization-top`` and the floorplan check (runs 045, 046 and 048 to 051)
   * - N2
     - The screen bounds hold with every coupling capacitor removed, so double spacing cannot cure a hold end that
       fails the bound.
     - medium
     - Spacing serves the setup ends only. The last repair on extracted wires now also times the layout under the
       bound (coupling doubled at SS, removed at FF) and repairs the ends that miss there with buffers and sizes. On
       release 1.4's top it found setup at -5.3 ps and hold at -13.7 ps and added 14 cells, and the screen then
       found no end failing.
     - the ECO stage's log and the crosstalk screen on release 1.4's top (run 045)
   * - N3
     - Doubling and removing coupling bound the delay only for equal slews. A slow victim beside a fast neighbour
       can see more than twice its coupling, or less than none.
     - medium
     - Not changed. The screen reports the slack left under the bound (the output quads keep 134 ps, the broadcast
       buses 259 ps or more), which covers a larger factor on those nets, and the electrical check still holds every
       slew limit. From release 2.0 the screen also runs at factors 3 and -1 (-1 as ground capacitance less the
       coupling, floored at zero). On release 2.0's top 444 setup ends fail at 3 (worst -168.9 ps) and 30 hold ends
       at -1 (worst -9.2 ps); they are listed, not repaired.
     - crosstalk screen (runs 045 and 051); sign-off's electrical item (run 046)
   * - N4
     - The screen scales clock nets like data, and the plan gave clock nets no spacing rule, so two leaves could
       drift apart under coupling by more than the 3 ps hold margin.
     - medium
     - Every clock net of the top now gets the double-spacing rule. A screen with the clock nets scaled apart from
       the data was not run.
     - the global route stage's log and the crosstalk screen (run 045)
   * - N5
     - The screen's figures for the broadcast buses came from release 1.3's layout, with its 7,654 cures, and the
       new layout has other neighbours.
     - medium
     - The screen was run again on each of release 1.4's layouts: without protection 93 setup ends failed only
       under the bound (none on a broadcast bus), with the spacing rules 5 setup and 5 hold ends, and with the
       repair under the bound none.
     - crosstalk screen on release 1.4's layouts (run 045)
   * - N6
     - The screen covers the top only, and the tile's hold margin also drops to 3 ps without the router's own
       allowance for coupling, eight times over.
     - medium
     - The tile's last repair also times it under the bound: setup +33.4 ps at SS with coupling doubled and hold
       +2.3 ps at FF with it removed, so no cell was needed. The screen itself ran on the tile in both modes from
       release 2.0 on, and no end fails the bound.
     - the tile's ECO stage log (run 045); sign-off's slack item and flat timing (run 046); crosstalk screen (run
       051)
   * - N7
     - Grouping a chain by leaf could move the chain's last flop forward, and a spare flop could become last.
     - low
     - The regrouping keeps each chain's first and last flop in place and groups only the flops between them.
     - the floorplan check's chain items and the shift simulation (run 046)
   * - N8
     - With the gate, a memory that is not accessed holds its last word instead of an unknown, so a lost read
       enable would no longer show as unknown data.
     - low
     - None: the line store takes a macro's data only in the cycle after that macro's read, by a register of the
       read, and the bench compares every output bit-exact with the model.
     - the bench's bit-exact runs (run 046)
   * - N9
     - With the memories clocked ahead at FF, a read path holds only while the memory's clock to output exceeds the
       lead, uncertainty and margin.
     - low
     - The plan gives the memory's clock to output at FF (196 ps, an estimate from the typical view) against about
       80 ps.
     - sign-off's slack item, hold at FF (run 046)
   * - N10
     - The plan credited 2.8 mW to the crosstalk repair, where run 044 gives 2.4 mW, of which 0.7 mW is its own.
     - low
     - The plan quotes 2.4 mW and 0.7 mW.
     - run 044
   * - V1
     - The congestion picture marks about 800 gcells of the west spine above 100%, where the plan quotes the
       router's 3 tracks over, and the white lies beside islands that a fix in the metal layers would use.
     - medium
     - The plan says what each measures: the picture counts guides against the tracks of every layer, pin access
       included, and the router's own overflow is the figure. Detailed routing ends without a marker. The spine
       fences were not narrowed, and no trial fix was routed to an island.
     - global and detailed route of run 051; sign-off's routing and DRC items (run 052)
   * - V2
     - The two free rows under the memories are 85% full while the stream port regions beneath them are 13% full,
       and the strip carries the output data, ``m_axis_tready``'s cone and the port registers' clock and scan.
     - medium
     - Two trials: regions of 8 rows drew the line store's cells into the freed rows (64 tracks over at global
       route), and memories raised 2.16 um into the passage overflowed by 79. Both stay as they are.
     - trials of run 051
   * - V3
     - The south pins' strap clearance test looked for M5 straps below 1 um, where none start, so it could never
       fail, and 15 stream pins lie within two tracks of a strap's span.
     - low
     - The test is removed and ``pins.tcl`` says why a pin under a strap's span is clean: the straps start at the
       core's edge, above the pins. The positions are release 1.4's, a target.
     - sign-off's DRC and routing items (runs 051 and 052)
   * - V4
     - Laid from the core's corner, four squares' centres fall on broadcast fences, and the grid origin clears them
       by only 0.23 and 0.37 um. The plan named one square.
     - low
     - The plan names the four squares and the margin. The origin stays, and its dependence is listed.
     - the floorplan check's ``spare_reach`` (22.3 um, runs 051 and 052)
   * - V5
     - The drop assumes bumps 50 um apart from the die's south-west corner. At that phase VSS has 30 bumps over the
       block and VDD 35, and another phase of the SoC's bump plan may leave fewer.
     - low
     - The integration notes give the bump plan as a condition of the drop figure. The drop at the worst phase was
       not computed.
     - sign-off's IR item (run 052)
   * - V6
     - The utilization check counts the passage over the memories, whose rows are cut, as logic region (427 um2).
     - low
     - The plan says so and gives 48.8% over placeable rows for release 1.4's cells, still below the band. The
       check keeps the specification's definition.
     - ``make check-utilization-top`` (run 051)
   * - V7
     - Run 049 cut the stacks' channel and also lowered the memories, so its overflow came from the four rows it
       took from under them, and no clean alternative was shown.
     - medium
     - Run 049 was made again with the passage cut by the same amount: 9 tracks over, 48.0% on release 1.4's cells,
       still below the band. It was not taken.
     - run 049
   * - V8
     - The pin files name run 046, and the hand-off's pin order should match release 2.0's routed top.
     - low
     - The south positions written again from release 2.0's routed top equal ``flow/pin_order.txt``, and the west
       order equals ``flow/pin_order_west.txt``. The west file holds the order only.
     - ``scripts/edge_pins.py`` on run 051's DEF; the floorplan check's ``pin_positions`` and ``west_order``
   * - V9
     - Input bits 48 to 63 have no register, so two stream port regions had no member, and other cells, spare
       cells among them, filled them.
     - low
     - Groups without a register get no region (19 regions). The global route did not change.
     - run 051
   * - V10
     - The plan's 24 rows under the memories include the 4 rows of the memories' halo.
     - low
     - The plan says so.
     - none needed
