# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 2.1's routed top, drawn by `make picture` from the build of run 056 (commit 0d064c5).

## Status

Release 2.1 is release 2.0 with two outcomes of the register path mended. A `CTRL` write in the cycle in which a
parity inject clears now arms a new inject, and a response that the ring side takes within its lag behind a core
reset keeps the status and value that the core computed (doc/config_path.rst). `ID` reads 0x524D5321. The top was
laid out again from its RTL in release 2.0's floorplan: 357.70 x 267.03 um (95,516 um2, 1.340:1), the stream pins
at release 1.4's positions and the west pins in release 1.4's order, and its LEF equals release 2.0's. The tile is
release 1.4's, database and all.

Release 2.1 is signed off at commit 0d064c5. `make signoff` from a clean checkout beside the lock (run 056) gave
SIGNOFF PASS at `rms_tile` and `rms_top`, with the lock and record checks, the die goal of 96,000 um2 and the power
goal of 88.3 mW, and `signoff run --release` passed on both (run 057). Every own check passed but the top's
utilization, listed below. The bench runs `errors` and `core_reset` end with sweeps of the two faults, which fail
on release 2.0's RTL and pass on release 2.1's (runs 054 and 055). A clean clone of `v2.0` rebuilt run 052's
databases, and CI passed. Later commits change documents only. Tag `v2.1`.

Tag `v2.0` rebuilds release 2.0, and tag `v1.4` rebuilds release 1.4 for the SoC that holds release 1.x's outline:
check one out and run `make signoff`.

Open and known:

- The top's logic region is used to 46.2%, below its band of 52% +-3 points. The outline of release 2.0 on is the
  smallest that keeps release 1.4's tiles and south pins, and the attempts to shrink the region further
  overflowed or reached 48.0% at best (runs 048 to 050). `utilization_top` and `floorplan_top` stand in
  `signoff/pending`; no cell is added to fill the region.
- Crosstalk is not timed by the sign-off command. The project's screen (`scripts/crosstalk_screen.tcl`) finds no
  end failing at its bound (coupling doubled at SS, removed at FF) at either level, in either mode. At factors 3
  and -1 the top fails 291 setup ends (worst -240.4 ps, the weight broadcast into the spine) and 14 hold ends
  (worst -11.8 ps, scan inputs of the crossing's held fields), the tile one hold end (-1.2 ps). These are listed and
  not repaired. The timer (OpenSTA 3.1.0) takes no negative capacitance, so -1 is read as ground capacitance less the
  coupling, floored at zero, and its hold figures are optimistic (runs 051 and 054).
- Hold slack at FF is +2.6 ps at the top and +2.4 ps in the tile (3 ps margin in the flow), and flat timing gives
  +3.0 ps.
- Global routing of the top ends with 75 tracks over on 73 gcell edges, each with free tracks, where release 2.0 had
  3. Detailed routing ends with no violation (run 054).
- The clock tree grew with the new placement to 1,473 cells from release 2.0's 1,329, and its power to 4.55 mW from
  3.97 mW, most of the 0.8 mW by which the workload power rose. The tree builder's leaf sizing follows the placement
  unsteadily (doc/plan.rst, Clock tree size).
- The spare grid's origin clears four broadcast fences by 0.23 and 0.37 um only, and the spines where the review
  found the densest routing hold islands that a later fix would route to; no trial fix was routed (doc/design_review.rst,
  V1 and V4).
- The drop figure assumes the SoC's bumps 50 um apart from the die's south-west corner (doc/integration.rst).
- The SRAMs have typical timing views only, so paths through them and the power are estimates. The sign-off
  command counts each SRAM's view power and its fixed figure both.
- The tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates (26,000 and
  16,000); they are listed here and not changed.
- The top's mutant survivors are 2 and 29 and the tile's 8, 91, 94 and 107 (run 057).
- The bench's checks aimed at one core cycle (a read and a write at a frame's last transfer, and the `CTRL` writes of
  the parity inject race in `errors`) assume that a write takes effect in the cycle in which a read sent the same way
  takes its value (doc/test_plan.rst). The core reset lag sweep in `core_reset` takes reads of `ID` and `WADDR` and
  a refused weight write, not an access to an unknown address.
- The bench takes 54 to 77 s for its runs by sign-off's count (runs 055 and 056), above the 40 s that it asks for.
- The review of the derivative's floorplan (doc/design_review.rst, V1 to V10) read release 2.0's first layout
  (run 048), and release 2.1 keeps that floorplan.

Release 2.0 (tag `v2.0`, runs 052 and 053) is release 1.4's function and tiles in that outline. Release 1.4 (tag
`v1.4`, runs 046 and 047) is release 1.3's function in release 1.x's outline with the power and area recovery.
Release 1.3 (tag `v1.3`, runs 042 and 043) is release 1.2 with ECO 2 made in the metal layers alone; check out
`v1.3` and run `make signoff` to rebuild it. Release 1.2 (tag `v1.2`, runs 039 and 040), release 1.1 (tag `v1.1`,
runs 031 and 032) and release 1.0 (tag `v1.0`, runs 023 and 024) are signed off the same way.

## Targets and results

The figures come from run 056, `make signoff` of commit 0d064c5 from a clean checkout. Release 2.0's are run 052's.

| target | limit | tile | top | top, release 2.0 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 (long runs pass) | 8.0 |
| MAC lanes | 12 to 16 | 16 | | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 19,910 placed | 23,612 synthesized, 30,989 placed | 23,563, 30,372 |
| clock tree cells, hold buffers | | | 1,473, 687 | 1,329, 702 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +40.0 ps | +74.6 ps | +61.6 ps |
| hold slack at FF | >= 0 | +2.4 ps | +2.6 ps | +2.4 ps |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | | +13.1 / +3.0 ps | +6.4 / +3.0 ps |
| crosstalk screen at factors 2 and 0, ends failing | none (own) | 0 | 0 | 0 |
| register file share of tile cell area | <= 40% | 9.9% | | |
| weight latency | <= 5 cycles | | 4 cycles | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.20% | 1.21% | 1.19% |
| SLVT share of cells | <= 25% | 7.6% | 3.7% | 2.7% |
| utilization | tile at most 54%, top logic region 52% | 53.3% | 46.2% (pending) | 45.8% (pending) |
| outline | about 4:3 (1.27 to 1.40), top at most 96,000 um2 | 83.86 x 86.40 um | 357.70 x 267.03 um, 95,516 um2, 1.340:1 | the same |
| south pins at release 1.4's positions | all 168 | | 168 | 168 |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 | 9 of 9 |
| slow-sink widths with a wait of the sink | none of 26 | | 0 of 26 | 0 of 26 |
| power on the workload at TT (estimate) | top at most 88.3 mW | 5.93 mW | 84.2 mW | 83.5 mW |

## Spare cells and later fixes

Each level carries islands of 15 spare cells (inverters, NAND, NOR, AND-OR, OR-AND, XOR, the AND-OR as a 2-input
multiplexer, two scan flops and ties) on a 21.5 um grid, named `spare_C_R_KIND_N`, inputs tied low, outputs open. The
spare flops are on the clock tree and on the scan chains, never last in a chain. doc/integration.rst says how a fix
uses them. ECO 2 was the first fix made with them (its scripts are at tag `v1.3`). ECO 1's scripts stay in `eco/` for
a later fix to start from. Make no longer calls them, and they run at tag `v1.1` (commit 11264c3), with the patch
that they need. From release 1.4 on, `ID`'s eight revision bits each hang on a tie cell of their own, so a fix can
change the revision by moving a bit to a spare tie cell.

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
