# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 1.4's routed top, drawn by `make picture` from the build of run 045 (commit e7aa0f7), whose
databases run 046 rebuilt.

## Status

Release 1.4 is a new base at release 1.3's function: ECO 2's frame done bit `STATUS[6]` is part of `rtl/`, and
`ID` reads 0x524D5314, with its revision bits on tie cells that a fix in the metal layers can move
(doc/interface.rst, Identification). It recovers power and area that release 1.3 spent without need (doc/plan.rst,
Power and area recovery): the idle line store memories are no longer clocked, the scan chains follow the clock
tree's leaves, the hold repairs aim at a margin derived in the plan, and the router no longer buffers nets against
crosstalk that the project's own screen finds harmless. Workload power is 84.4 mW against release 1.3's 98.1 mW
(-13.9%), the tile is used to 53.3% against 56.1%, and the top holds 31,069 cells against 48,157.

Release 1.4 is signed off at commit e135a0b. `make signoff` from a clean checkout beside the lock (run 046, 68 min
in one run) gave SIGNOFF PASS at `rms_tile` (28 checks) and `rms_top` (30), with the lock and record checks and the
power goal of 88.3 mW, and `signoff run --release` passed on both (run 047). Every own check passed but the top's
utilization, listed below. The top's LEF equals release 1.3's pin by pin, a clean clone of `v1.3` rebuilt run 042's
databases, and CI passed 10 of 10 steps in 14 minutes. Tag `v1.4`.

Open and known:

- The top's logic region is used to 42.8%, outside its band of 52% +-3 points, because the repair and hold buffers
  went and the outline is fixed by the SoC. `utilization_top` and `floorplan_top` stand in `signoff/pending`; no
  cell is added to fill the region.
- Crosstalk is not timed by the sign-off command. The project's screen (`scripts/crosstalk_screen.tcl`) bounds it
  with every coupling capacitor doubled or removed and no timing windows; every end of the top passes that bound
  (run 045), but the screen was run in mode func only, at SS and FF, on the top only. The tile passes the same bound
  in its last repair.
- Hold slack at FF is +2.2 ps at the top and +2.4 ps in the tile (3 ps margin in the flow), and flat timing gives
  +1.4 ps. The margin is derived in the plan; a later corner or model with more spread needs it reviewed.
- The SRAMs have typical timing views only, so paths through them and the power are estimates. The sign-off
  command counts each SRAM's view power and its fixed figure both.
- The top's clock power rose by 0.9 mW (1,917 tree cells against 1,245, every clock net double-spaced); not
  analysed further.
- The tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates (26,000 and
  16,000); they are listed here and not changed.
- The top's mutant survivors are 2 and 29 and the tile's 8, 91, 94 and 107.
- The bench's checks of a read and a write aimed at the cycle of a frame's last transfer assume that a write takes
  effect in the cycle in which a read sent the same way takes its value (doc/test_plan.rst, Frame done).
- The bench takes 42 to 61 s for its twelve runs by sign-off's count (runs 045 and 046), above the 40 s that it asks for.

Release 1.3 (tag `v1.3`, runs 042 and 043) is release 1.2 with ECO 2 made in the metal layers alone. To rebuild
it, check out `v1.3` and run `make signoff`, which builds release 1.2's tile and top and then the ECO; a clean
clone of `v1.3` rebuilt run 042's three databases (run 046). Release 1.2 (tag `v1.2`, runs 039 and 040), release
1.1 (tag `v1.1`, runs 031 and 032) and release 1.0 (tag `v1.0`, runs 023 and 024) are signed off the same way.

## Targets and results

The figures come from run 046, `make signoff` of commit e135a0b from a clean checkout. Release 1.3's are run 042's.

| target | limit | tile | top | top, release 1.3 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 (long runs pass) | 8.0 |
| MAC lanes | 12 to 16 | 16 | | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 19,910 placed | 23,569 synthesized, 31,069 placed | 23,575, 48,157 |
| hold buffers, crosstalk repair buffers | | 81, 4 | 896, 317 | 10,970, 8,219 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +40.0 ps | +127.9 ps | +52.5 ps |
| hold slack at FF | >= 0 | +2.4 ps | +2.2 ps | +6.9 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +36.4 / +1.4 ps | +25.9 / +10.0 ps |
| crosstalk screen, ends failing under the bound | none (own) | | 0 | 92 |
| register file share of tile cell area | <= 40% | 9.9% | | |
| weight latency | <= 5 cycles | | 4 cycles | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.20% | 1.28% | 1.35% |
| SLVT share of cells | <= 25% | 7.6% | 3.3% | 5.5% |
| utilization | tile at most 54%, top logic region 52% | 53.3% | 42.8% (pending) | 56.1%, 52.2% |
| outline | about 4:3, top at most 98,500 um2 | 83.86 x 86.40 um | 357.70 x 273.51 um, LEF equal to release 1.3's | same |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 | 9 of 9 |
| slow-sink widths with a wait of the sink | none of 26 | | 0 of 26 | 0 of 26 |
| power on the workload at TT (estimate) | top at most 88.3 mW | 5.93 mW | 84.4 mW | 98.1 mW |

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
