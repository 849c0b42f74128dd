# Pocono-RMS

Pocono-RMS is the RGBW remosaic and fusion engine of the camera SoC. It sits between the CSI-2 receiver and the Bayer
front end, takes a raw 4x4 RGBW mosaic on a 64-bit AXI4-Stream, and returns RGGB Bayer quads with their luminance on a
96-bit AXI4-Stream. A small CNN (36-16-16-4, INT8) computes a chroma residual on top of a white-guided colour-difference
interpolation, and the result is blended toward colour-only interpolation where white nears clipping. The block is
hardened on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as eight copies of the tile `rms_tile` and the top
`rms_top` with six SRAM macros.

![Routed top: eight tiles, the line store and weight store at the south-west, the spine between the tile stacks](doc/rms_top.png)

The picture is the routed top of the run that the status below names (`make picture` draws it).

## Targets and results

Figures come from run 016 in `runs/`, a `make signoff` of both levels from a clean checkout of commit f7d4cfb, and from
the project's own checks in `scripts/` on the same build.

| target | limit | tile `rms_tile` | top `rms_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| function, bit-exact to the model | every bench run | 10 of 10 runs pass | 10 of 10 runs pass |
| sustained rate, 16 lanes (`quad_cycles_at_16_lanes`) | 8 cycles a quad | | **11.461 at W = 6,144 (open)**, 8.000 at W = 256, source at 0.5 pixel a cycle |
| rate up to 5,104 pixels | 8 | | 8.000 at 4,384 and 5,104 |
| rate at 5,120 to 6,144 pixels | 8 | | **11.46 (open)**, 8.15 from a bursting source |
| MAC lanes | 12 to 16 | 16 | |
| cells (estimate) | about 26,000 / 16,000 | 18,216 synthesized, 22,024 placed | 17,215 synthesized, 37,835 placed |
| all levels, placed cells | about 224,000 | | 214,027 |
| setup slack at SS, 941 ps, 5% OCV | >= 0 | +33.6 ps | +107.0 ps |
| hold slack at FF | >= 0 | +8.8 ps | +7.1 ps |
| flat timing across the hierarchy, SS setup / FF hold | >= 0 | | +30.5 / +5.0 ps |
| register file share of tile cell area | <= 40% | 9.5% | |
| weight latency, address register to operand register | <= 5 cycles | | 4 cycles |
| static IR drop | 1% tile, 2% top | 0.20% | 1.06% |
| SLVT share of cells | <= 25% | 7.1% | 10.5% |
| utilization | 54% tile, 52% top logic region | 56.0% | **26.3% (open)** |
| channels between tiles | <= 10 um | | 9.99 um |
| outline | about 4:3 | 86.56 x 83.70 um | 378.38 x 284.04 um (1.33:1) |
| south-edge pin order | as `flow/pin_order.txt` | | 168 pins in order |
| coverage, lines / branches | 90% | 100% / 100% | 98.7% / 97.3% |
| mutants, all / control | 85% / 70% | 96.7% / 85% | 90% / 100% |
| scan chains, shift simulation | every chain | 8 of 8 | 9 of 9 |


## Status

Both levels are signed off: `signoff` gave SIGNOFF PASS at `rms_tile` and at `rms_top` in run 016, one `make signoff`
of commit f7d4cfb from a clean checkout, which took 42 minutes on 8 cores. The RTL froze at commit 0cc4095
(doc/plan.rst). Two targets are missed, and each stands in `signoff/pending` with its figure and cause. The sign-off
bench now measures the throughput goal at the widest line (run `test=rate`, 6,144 pixels), so `signoff` judges the
second miss itself and gives SIGNOFF OPEN at the top until that rate reaches 8.

- The top's logic region is used to 26.3% against 52%. Eight tiles and the 166.6 um line store fill a grid of four tile
  places by three at about 4:3, which leaves four times the area that the top's own cells need
  (doc/floorplan.rst compares the arrangements).
- Lines from 5,120 to 6,144 pixels run at 11.46 cycles a quad from a source at 0.5 pixel a cycle (8.15 from a bursting
  source), against 8 (`make check-long-runs`). Five row slots cannot hold a full-rate window over rows that wide (doc/plan.rst, section
  Sustained rate). Lines up to 5,104 pixels, which cover the 3,840 and 4,096 pixel video formats, run at 8.0.

Known weaknesses are listed in the run records: three mutants of the top and four of the tile survive because they change
nothing at the ports, flat timing across the hierarchy keeps only a few ps of FF hold, and the SRAMs have typical
timing views only, so paths through them and their power are estimates.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) are built by `make rms_top` and listed in
doc/integration.rst, with the pin order in `flow/pin_order.txt`. `tools/README.rst` lists the tools and which one runs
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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's own checks |

The specification is in `doc/`: `plan.rst` (architecture, schedules, rates, floorplan), `interface.rst` (ports,
registers, packets), `arithmetic.rst`, `integration.rst`, `design_review.rst` and `test_plan.rst` (what each bench
run covers). Runs are recorded in `runs/`.
