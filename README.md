# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: two tile stacks at the west and east edges, four tiles across the north, the memories between two spines](doc/rms_top.png)

The picture is release 1.0's routed top of run 021, whose figures the release builds repeated (`make picture` draws
it). ECO 1 changes cells and wires inside it and keeps its outline, pins, macros and grid.

## Targets and results

Figures come from release 1.1: run 031 in `runs/`, a `make signoff` from a clean checkout of commit 11264c3 (tag
`v1.1`), which built release 1.0's tile and top and then ECO 1 on the routed top, signed off `rms_tile`, `rms_top`
and `rms_top_eco1` and ran the project's own checks in `scripts/` on the ECO's build, and run 032, `signoff run
--release` on each configuration of that build. The delivered top is `rms_top_eco1`, release 1.0's top with ECO 1;
the tile is release 1.0's, frozen.

| target | limit | tile `rms_tile` | top with ECO 1 `rms_top_eco1` |
|---|---|---|---|
| sign-off verdict, and with the release bars | SIGNOFF PASS | SIGNOFF PASS, PASS | SIGNOFF PASS, PASS |
| sustained rate, 16 lanes, at 6,144 pixels | 8 cycles a quad | | 8.0 |
| rate at 5,120, 5,632 and 6,144 pixels, paced / bursting | 8 | | 8.000 / 7.500 to 7.507 |
| slow sink (7 quads in 71 cycles), 26 width classes from 5,104 to 6,144 pixels | no wait of the sink | | no wait at any class |
| MAC lanes | 12 to 16 | 16 | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 21,991 placed | 23,519 synthesized, 49,742 placed |
| all levels, placed cells | about 224,000 | | 225,670 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +25.7 ps | +77.0 ps |
| hold slack at FF | >= 0 | +10.0 ps | +13.0 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +20.0 / +10.3 ps |
| register file share of tile cell area | <= 40% | 9.5% | |
| weight latency, address register to operand register | <= 5 cycles | | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.23% | 1.35% (VDD), 1.08% (VSS) |
| SLVT share of cells | <= 25% | 6.9% | 6.5% |
| utilization | 54% tile, 52% top logic region | 55.4% | 53.6% |
| outline | about 4:3, top at most 98,500 um2 | 83.86 x 86.40 um | 357.70 x 273.51 um (1.308:1, 97,833 um2) |
| south-edge pin order | as `flow/pin_order.txt` | | 168 pins in order |
| coverage, lines / branches | 90% | 100% / 100% | 99.0% / 98.0% |
| mutants, all / control | 85% / 70% | 100% / 90%; 96.7% / 85% at the release | 90% / 100% |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 |
| power on the workload at TT (estimate) | | 5.71 mW | 96.5 mW |

## ECO 1

ECO 1 is a functional change of the line store, made on the released top as an ECO: rows of 32 pages are aligned to
end on a page boundary, and the staging buffer holds 52 words instead of 48 (doc/plan.rst, Row alignment and
Staging buffer). Its patch is `eco/line_store.patch`, which make applies to a copy of the sources, so `rtl/` and the
flow still rebuild release 1.0 exactly. `make rms_top_eco1` takes the released routed top, rebuilds the changed
cones, places, scans, clocks and routes them incrementally, repairs timing and writes GDS and views into
`build/rms_top_eco1`. Its configuration `signoff/rms_top_eco1.toml` includes the top's locked limits, freezes ports,
pins, pin order, outline and placement outside the changed cones against the released routed top, and holds the
cells added and removed as goals. Before and after, from run 031 (release 1.0's top and ECO 1 on the same build):

| figure | limit or goal | release 1.0 top | ECO 1 |
|---|---|---|---|
| slow sink, 26 width classes from 5,104 to 6,144 pixels | no wait | waits at 5,968 to 6,080 (131 down to 1 cycle) | no wait at any class |
| rate from a paced source at 6,144 pixels | 8 cycles a quad | 8.000 | 8.000 |
| cells added / removed | 4,050 / 2,560 | | 3,688 / 2,330 |
| cells resized / moved, nets rerouted | | | 1,376 / 506, 12,662 |
| frozen ports, pins, pin order, outline, placement outside the changed cones | unchanged | | 0 changes |
| setup slack at SS / hold slack at FF, sign-off | >= 0 | +70.8 / +9.8 ps | +77.0 / +13.0 ps |
| flat timing, SS setup / FF hold | >= 0 | +20.0 / +10.1 ps (run 023) | +20.0 / +10.3 ps |
| static IR drop, VDD / VSS | 2% | 1.35% / 1.13% | 1.35% / 1.08% |
| power, workload at TT (estimate) | | 96.3 mW | 96.5 mW |
| synthesized / placed cells of the top | | 23,121 / 48,384 | 23,519 / 49,742 |
| mutants, all / control | 85% / 70% | 90% / 100% | 90% / 100% |
| utilization of the logic region | 52% | 52.3% (run 023) | 53.6% |

The rate at each width class, before and after, is in run 031.

## Status

Release 1.1, commit 11264c3 (tag `v1.1`), is signed off: `signoff` gave SIGNOFF PASS at `rms_tile`, `rms_top` and
`rms_top_eco1` in run 031, one `make signoff` of that commit from a clean checkout, and again with the release bars
in run 032. Every own check passed on the ECO's build, the 26 width classes with no wait of the sink among them, so
the last open own target of release 1.0 is closed. `signoff/pending` is empty. Release 1.0, commit 77a3e0e (tag
`v1.0`), stays buildable from its commit: a clean clone of it built the same tile and top databases as run 031
(run 033). Run 033, `make signoff` of commit 4853541 after the release, which adds ECO 1's hand-off set and the
probe below, passed again at all three configurations with the same databases.

Known weaknesses are in the run records. At the release bars the top's testbench catches 29 of 30 of the tile's
mutants and 17 of 20 control mutants; the four survivors cannot be told from the design at the top's ports (run
025). The sign-off bench holds no line of 32 pages, because one such run takes 25 to 50 s against the bench's budget
of 40 s for all runs, so the ECO's new read decode survives one mutant there (survivor 3). The project's probe of it
(`tests/probe_select_entry.sh`, run 031) changes that constant at each of the 32 map entries in turn: the
slow-sink run at 5,968 pixels catches 31, and the change at entry 0 passes every width of 32 pages, so it stays a
known weakness. The SRAMs have typical timing views only, so paths through them and their power are estimates. The
tile's locked cell limit (52,000) and the top's (32,000) are twice the specification's estimates.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC written with resolved clock references
and read back without the sign-off command's helper) are built into `build/handoff` by `make rms_top` for release
1.0's top, and into `build/handoff_eco1` by `make rms_top_eco1` for the top with ECO 1, which release 1.1 delivers.
Both are listed in doc/integration.rst, with the pin order in `flow/pin_order.txt` and the west pins in
`flow/pin_order_west.txt`. The ECO's hand-off target came after the release commit (d3661fd); its constraints hold
the same lines as release 1.0's hand-off constraints (runs 031 and 033). `tools/README.rst` lists the tools and which one runs
each step.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place and route, simulation, equivalence), the
ASAP7 kit at `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.
Make `build/` a link to a folder with some 20 GB of space before the first run.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the bench, the tile through placement, equivalence and the early sign-off |
| `tests/run_bench.sh` | the testbench's runs in Verilator (`--long` adds the wide-line rate runs) |
| `make rms_tile`, `make rms_top` | a level from RTL to GDS and its views |
| `make rms_top_eco1` | ECO 1 on the released top, to GDS, views and its hand-off set |
| `make signoff` | both levels and ECO 1 from a clean checkout to GDS, then `signoff run` on each and the project's own checks on the ECO |
| `make check-width-classes` | the slow-sink runs at every width class (`BENCH_SOURCES=build/rms_top_eco1` for the ECO) |
| `tests/probe_select_entry.sh` | the probe of ECO 1's read decode (survivor 3), one copy of the sources for each map entry |

The specification is in `doc/`: `plan.rst` (architecture, schedules, rates, floorplan), `interface.rst` (ports,
registers, packets), `arithmetic.rst`, `integration.rst`, `design_review.rst` and `test_plan.rst` (what each bench
run covers). Runs are recorded in `runs/`.
