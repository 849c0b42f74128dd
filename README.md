# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 1.2's routed top of run 039 (commit b947d6c), drawn by `make picture`. Release 1.3 keeps every
cell and every wire of it but 57 nets on M1 to M5.

## Status

Work on release 1.4 has begun. `rtl/` now holds ECO 2's change, so the next base has release 1.3's function, and
`tb/` is release 1.3's bench. `ID` reads 0x524D5314 from this base on, with its revision bits driven by tie cells
that a fix in the metal layers can move (doc/interface.rst, Identification), and the interface's Resets section now
gives the first ring request that the core takes after a core reset in ring cycles. ECO 2's make target and its CI
steps are retired. Nothing of release 1.4 is signed off yet, and the figures below are release 1.3's.

Release 1.3 is released: tag `v1.3`. It is release 1.2 with ECO 2, which adds the sticky frame done bit `STATUS[6]`
in the metal layers alone on release 1.2's routed top (30 spare cells, 57 nets rerouted on M1 to M5, no cell added,
moved, removed or resized). To rebuild it, check out `v1.3` and run `make signoff`, which builds release 1.2's tile
and top and then `make rms_top_eco2`. `make signoff` from a clean checkout (run 042) gave SIGNOFF PASS at `rms_tile`
(28 checks), `rms_top` (30) and `rms_top_eco2` (31, its `[frozen]` table included), and `signoff run --release`
passed on all three (run 043). The ECO's configuration had to be fixed during run 042, so that run was not one
uninterrupted `make signoff`.

Open and known:

- The SRAMs have typical timing views only, so paths through them and the power are estimates.
- The tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates (26,000 and
  16,000); they are listed here and not changed.
- The tile's unit borders are not kept in synthesis, so a fix inside the tile can spread over its units; that was
  not measured.
- The top's mutant survivors at release 1.3 are 2 and 29 and the tile's 8, 91, 94 and 107.
- The bench's checks of a read and a write aimed at the cycle of a frame's last transfer assume that a write takes
  effect in the cycle in which a read sent the same way takes its value (doc/test_plan.rst, Frame done).
- The bench takes about 58 s for its twelve runs, above the 40 s that sign-off asks for.

Release 1.2 (tag `v1.2`, commit b947d6c, runs 039 and 040), release 1.1 (tag `v1.1`, commit 11264c3, runs 031 and
032) and release 1.0 (tag `v1.0`, commit 77a3e0e, runs 023 and 024) are signed off. To rebuild one, check out its
tag and run `make signoff` (release 1.1's builds ECO 1 on release 1.0's routed top with `eco/line_store.patch`).

## Targets and results

Release 1.3's figures come from run 042, `make signoff` of commit e3bdddb (8afb05d for the ECO's sign-off) from a
clean checkout. The tile and release 1.2's top are the same databases as run 039's, whose figures they repeat.

| target | limit | tile | top, release 1.2 | top, release 1.3 (ECO 2) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, `[frozen]` included |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 (long runs pass) | 8.0 (long runs pass) |
| MAC lanes | 12 to 16 | 16 | | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 22,583 placed | 23,553 synthesized, 48,157 placed | 23,575 synthesized, 48,157 placed |
| cells added, removed, resized, moved by the ECO | 0 | | | 0, 0, 0, 0 |
| spare cells used / left | | 0 / 240 | 0 / 933 | 30 / 903 |
| nets rerouted, layers changed | at most 57 (plan) | | | 57, M1 to M5 and V1 to V4 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +31.0 ps | +61.3 ps | +52.5 ps |
| hold slack at FF | >= 0 | +10.8 ps | +9.3 ps | +6.9 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +25.9 / +10.0 ps | +25.9 / +10.0 ps |
| register file share of tile cell area | <= 40% | 9.4% | | |
| weight latency | <= 5 cycles | | 4 cycles | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.19% | 1.35% (VDD), 1.06% (VSS) | 1.35% / 1.06% |
| SLVT share of cells | <= 25% | 7.2% | 5.5% | 5.5% |
| utilization | 54% tile, 52% top logic region | 56.1% | 52.2% | 52.2% |
| outline | about 4:3, top at most 98,500 um2 | 83.86 x 86.40 um | 357.70 x 273.51 um | same |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 | 9 of 9 |
| slow-sink widths with a wait of the sink | none of 26 | | 0 of 26 | 0 of 26 |
| power on the workload at TT (estimate) | | 5.99 mW | 98.0 mW | 98.1 mW |

## Spare cells and later fixes

Each level carries islands of 15 spare cells (inverters, NAND, NOR, AND-OR, OR-AND, XOR, the AND-OR as a 2-input
multiplexer, two scan flops and ties) on a 21.5 um grid, named `spare_C_R_KIND_N`, inputs tied low, outputs open.
The spare flops are on the clock tree and on the scan chains, never last in a chain. doc/integration.rst says how
a fix uses them. ECO 2 was the first fix made with them (its scripts are at tag `v1.3`); ECO 1's scripts stay in
`eco/` for a later fix to start from, and make no longer calls them.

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
