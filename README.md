# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 2.0's routed top, drawn by `make picture` from the build of run 051 (commit 288c41f), whose
cells and wires run 052 rebuilt.

## Status

Release 2.0 is release 1.4's function and tiles in an outline sized to the block's own cells, for a floorplan
that takes the block at that outline: 357.70 x 267.03 um (95,516 um2, 1.340:1) against release 1.x's 357.70 x
273.51 um (doc/plan.rst, Derivative outline). It drops release 1.x's south strip under the stacks and memories,
keeps the stream pins at release 1.4's positions and the west pins in release 1.4's order, and `ID` reads
0x524D5320. The tile is release 1.4's, database and all. The top's clock tree is back to 1,329 cells from
release 1.4's 1,917, and workload power is 83.5 mW against 84.4 mW.

Release 2.0 is signed off at commit e3f89a7. `make signoff` from a clean checkout beside the lock (run 052, 70 min
in one run) gave SIGNOFF PASS at `rms_tile` (28 checks) and `rms_top` (30), with the lock and record checks, the die
goal of 96,000 um2 and the power goal of 88.3 mW, and `signoff run --release` passed on both (run 053). Every own
check passed but the top's utilization, listed below. The top's LEF differs from release 1.4's in its size, its
supply pins' length and the 42 west pins only (`scripts/compare_lef.py --list`). A clean clone of `v1.4` rebuilt
run 046's databases, and CI passed 10 of 10 steps in 14 minutes. Later commits change documents only. Tag `v2.0`.

Tag `v1.4` rebuilds release 1.4 for the SoC that holds release 1.x's outline: check it out and run `make signoff`.

Open and known:

- The top's logic region is used to 45.8%, below its band of 52% +-3 points. Release 2.0's outline is the
  smallest that keeps release 1.4's tiles and south pins, and the attempts to shrink the region further
  overflowed or reached 48.0% at best (runs 048 to 050). `utilization_top` and `floorplan_top` stand in
  `signoff/pending`; no cell is added to fill the region.
- Crosstalk is not timed by the sign-off command. The project's screen (`scripts/crosstalk_screen.tcl`) finds no
  end failing at its bound (coupling doubled at SS, removed at FF) at either level, in either mode. At factors 3
  and -1 the top fails 444 setup ends (worst -168.9 ps, the window broadcast into the spine and the collector's
  FIFO) and 30 hold ends (worst -9.2 ps, mostly scan inputs), the tile one hold end (-1.2 ps). These are listed and
  not repaired. The timer (OpenSTA 3.1.0) takes no negative capacitance, so -1 is read as ground capacitance less the
  coupling, floored at zero, and its hold figures are optimistic (run 051).
- Hold slack at FF is +2.4 ps at the top and in the tile (3 ps margin in the flow), and flat timing gives +3.0 ps.
- The spare grid's origin clears four broadcast fences by 0.23 and 0.37 um only, and the spines where the review
  found the densest routing hold islands that a later fix would route to; no trial fix was routed (doc/design_review.rst,
  V1 and V4).
- The drop figure assumes the SoC's bumps 50 um apart from the die's south-west corner (doc/integration.rst).
- The tree builder's leaf sizing follows the placement unsteadily (doc/plan.rst, Clock tree size), so a later
  placement can grow the tree again.
- The SRAMs have typical timing views only, so paths through them and the power are estimates. The sign-off
  command counts each SRAM's view power and its fixed figure both.
- The tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates (26,000 and
  16,000); they are listed here and not changed.
- The top's mutant survivors are 2 and 29 and the tile's 8, 91, 94 and 107 (run 053).
- The bench's checks of a read and a write aimed at the cycle of a frame's last transfer assume that a write takes
  effect in the cycle in which a read sent the same way takes its value (doc/test_plan.rst, Frame done).
- The bench takes 42 to 56 s for its runs by sign-off's count (runs 052 and 053), above the 40 s that it asks for.
- The review of the derivative's floorplan (doc/design_review.rst, V1 to V10) read the first layout (run 048), since
  a layout of the top takes minutes, and the released layout follows its rows.

Release 1.4 (tag `v1.4`, runs 046 and 047) is release 1.3's function in release 1.x's outline with the power and
area recovery. Release 1.3 (tag `v1.3`, runs 042 and 043) is release 1.2 with ECO 2 made in the metal layers
alone; check out `v1.3` and run `make signoff` to rebuild it. Release 1.2 (tag `v1.2`, runs 039 and 040), release
1.1 (tag `v1.1`, runs 031 and 032) and release 1.0 (tag `v1.0`, runs 023 and 024) are signed off the same way.

## Targets and results

The figures come from run 052, `make signoff` of commit e3f89a7 from a clean checkout. Release 1.4's are run 046's.

| target | limit | tile | top | top, release 1.4 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 (long runs pass) | 8.0 |
| MAC lanes | 12 to 16 | 16 | | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 19,910 placed | 23,563 synthesized, 30,372 placed | 23,569, 31,069 |
| clock tree cells, hold buffers | | | 1,329, 702 | 1,917, 896 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +40.0 ps | +61.6 ps | +127.9 ps |
| hold slack at FF | >= 0 | +2.4 ps | +2.4 ps | +2.2 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +36.4 / +3.0 ps | +36.4 / +1.4 ps |
| crosstalk screen at factors 2 and 0, ends failing | none (own) | 0 | 0 | 0 |
| register file share of tile cell area | <= 40% | 9.9% | | |
| weight latency | <= 5 cycles | | 4 cycles | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.20% | 1.19% | 1.28% |
| SLVT share of cells | <= 25% | 7.6% | 2.7% | 3.3% |
| utilization | tile at most 54%, top logic region 52% | 53.3% | 45.8% (pending) | 42.8% (pending) |
| outline | about 4:3 (1.27 to 1.40), top at most 96,000 um2 | 83.86 x 86.40 um | 357.70 x 267.03 um, 95,516 um2, 1.340:1 | 357.70 x 273.51 um, 97,833 um2 |
| south pins at release 1.4's positions | all 168 | | 168 | |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 | 9 of 9 |
| slow-sink widths with a wait of the sink | none of 26 | | 0 of 26 | 0 of 26 |
| power on the workload at TT (estimate) | top at most 88.3 mW | 5.93 mW | 83.5 mW | 84.4 mW |

## Spare cells and later fixes

Each level carries islands of 15 spare cells (inverters, NAND, NOR, AND-OR, OR-AND, XOR, the AND-OR as a 2-input
multiplexer, two scan flops and ties) on a 21.5 um grid, named `spare_C_R_KIND_N`, inputs tied low, outputs open.
The spare flops are on the clock tree and on the scan chains, never last in a chain. doc/integration.rst says how
a fix uses them. ECO 2 was the first fix made with them (its scripts are at tag `v1.3`); ECO 1's scripts stay in
`eco/` for a later fix to start from, and make no longer calls them. From release 1.4 on, `ID`'s eight revision bits
each hang on a tie cell of their own, so a fix can change the revision by moving a bit to a spare tie cell.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place and route, simulation, equivalence), the
ASAP7 kit at `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.
Make `build/` a link to a folder with some 20 GB of space before the first run.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the bench, mutants and coverage, the tile through placement, equivalence and the early sign-off |
| `tests/run_bench.sh` | the testbench's runs in Verilator (`--long` adds the wide-line rate runs) |
| `make rms_tile`, `make rms_top` | a level from RTL to GDS and its views |
| `make signoff` | both levels from a clean checkout to GDS and views, then `signoff run` on each and the project's own checks |
| `make check-width-classes` | the slow-sink runs at every width class |
| `tests/probe_select_entry.sh` | the probe of the line store's read decode (survivor 3), one copy of the sources for each map entry |

The specification is in `doc/`: `plan.rst` (architecture, schedules, rates, floorplan), `interface.rst` (ports,
registers, packets), `arithmetic.rst`, `integration.rst`, `design_review.rst` and `test_plan.rst` (what each bench
run covers). Runs are recorded in `runs/`.
