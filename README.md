# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 1.2's routed top of run 039 (commit b947d6c), drawn by `make picture`.

## Status

Release 1.2 is released: tag `v1.2`. Its tile and top are built from `rtl/`, which holds ECO 1, with the top's
units kept apart in synthesis and spare cells in both levels for later fixes in the metal layers alone (doc/plan.rst,
RTL freeze, Synthesis of the top and Spare cells). `make signoff` of commit b947d6c from a clean checkout (run 039)
gave SIGNOFF PASS at `rms_tile` (27 checks) and `rms_top` (29), every own check passed, and `signoff run --release`
on that build passed at both levels (run 040). The tagged commit differs from b947d6c only in records, documents and
the layout picture, so it rebuilds the same databases. The figures below are run 039's.

Closed in release 1.2: the spare islands stay clear of the placement fences and hold their places from the chain
stage on (run 038), so the top's repair after global routing is kept (it was taken back in run 035) and every spare
cell lies within its grid square; the top's utilization is 52.2%.

Open and known:

- The SRAMs have typical timing views only, so paths through them and the power are estimates.
- The tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates (26,000 and
  16,000); they are listed here and not changed.
- The tile's unit borders are not kept in synthesis, so a fix inside the tile can spread over its units; that was
  not measured.
- At the release bars the top's mutant survivors are 2 and 29 and the tile's 8, 91, 94 and 107 (run 040), all of
  them survivors of release 1.1 too; release 1.1's survivor 3 is caught by the bench run `recycle` (run 036).
- CI (`bash .ci/run`) passed 10 of 10 steps at commit b947d6c and at tag `v1.2` in fresh clones with an empty HOME
  (run 040); a clean clone of `v1.2` rebuilt run 039's databases.

Release 1.1 (tag `v1.1`, commit 11264c3, runs 031 and 032) and release 1.0 (tag `v1.0`, commit 77a3e0e, runs 023
and 024) are signed off. To rebuild one, check out its tag and run `make signoff` (release 1.1's builds ECO 1 on
release 1.0's routed top with `eco/line_store.patch`). A clean clone of `v1.1` rebuilt the same databases twice
(runs 035 and 039), with release 1.1's sign-off figures for cell area, wire length and slack (run 039).

## Targets and results

Release 1.2's figures come from run 039, `make signoff` of commit b947d6c from a clean checkout. Release 1.1's come
from run 031, `make signoff` of commit 11264c3 from a clean checkout.

| target | limit | tile, 1.2 | top, 1.2 | top, release 1.1 (ECO 1) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 (long runs pass) | 8.0 |
| MAC lanes | 12 to 16 | 16 | | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 22,583 placed | 23,553 synthesized, 48,157 placed | 23,519 / 49,742 |
| spare cells, share of the level's own | 1% to 3% usual | 240, 1.1% | 933, 1.9% | none |
| largest register-to-island distance | 25 um (plan) | 21.0 um | 22.0 um | |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +31.0 ps | +61.3 ps | +77.0 ps |
| hold slack at FF | >= 0 | +10.8 ps | +9.3 ps | +13.0 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +25.9 / +10.0 ps | +20.0 / +10.3 ps |
| register file share of tile cell area | <= 40% | 9.4% | | |
| weight latency | <= 5 cycles | | 4 cycles | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.19% | 1.35% (VDD), 1.06% (VSS) | 1.35% / 1.08% |
| SLVT share of cells | <= 25% | 7.2% | 5.5% | 6.5% |
| utilization | 54% tile, 52% top logic region | 56.1% | 52.2% | 53.6% |
| outline | about 4:3, top at most 98,500 um2 | 83.86 x 86.40 um | 357.70 x 273.51 um | same |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 | 9 of 9 |
| slow-sink widths with a wait of the sink | none of 26 | | 0 of 26 | 0 of 26 |
| power on the workload at TT (estimate) | | 5.99 mW | 98.0 mW | 96.5 mW |

## Spare cells and later fixes

Each level carries islands of 15 spare cells (inverters, NAND, NOR, AND-OR, OR-AND, XOR, the AND-OR as a 2-input
multiplexer, two scan flops and ties) on a 21.5 um grid, named `spare_C_R_KIND_N`, inputs tied low, outputs open.
The spare flops are on the clock tree and on the scan chains, never last in a chain. doc/integration.rst says how
a fix uses them. ECO scripts that a later fix can start from stay in `eco/`; make no longer calls them.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place and route, simulation, equivalence), the
ASAP7 kit at `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.
Make `build/` a link to a folder with some 20 GB of space before the first run.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the bench, the tile through placement, equivalence and the early sign-off |
| `tests/run_bench.sh` | the testbench's runs in Verilator (`--long` adds the wide-line rate runs) |
| `make rms_tile`, `make rms_top` | a level from RTL to GDS and its views |
| `make signoff` | both levels from a clean checkout to GDS and views, then `signoff run` on each and the project's own checks |
| `make check-width-classes` | the slow-sink runs at every width class |
| `tests/probe_select_entry.sh` | the probe of the line store's read decode (survivor 3), one copy of the sources for each map entry |

The specification is in `doc/`: `plan.rst` (architecture, schedules, rates, floorplan), `interface.rst` (ports,
registers, packets), `arithmetic.rst`, `integration.rst`, `design_review.rst` and `test_plan.rst` (what each bench
run covers). Runs are recorded in `runs/`.
