#!/usr/bin/env python3
"""Power breakdown by kind, unit and threshold voltage"""

import argparse
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    "clock tree and gates",
    "registers",
    "RTL logic",
    "broadcast drivers",
    "repair: slew, crosstalk, length",
    "repair: setup",
    "hold buffers",
    "port buffers",
    "spares",
    "fill and taps",
    "SRAM, Liberty",
    "SRAM, fixed figures",
    "hardened blocks",
]

# Flow-inserted cells by instance name, first match wins
INSERTED = [
    (re.compile(r"spare_"), "spares"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"(load_slew|max_length|wire)\d+$"), "repair: slew, crosstalk, length"),
    (re.compile(r"(rebuffer|remap)\d+$"), "repair: setup"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"(clkbuf|clknet|clkload|clock_macro)_"), "clock tree and gates"),
    (re.compile(r"(FILLER|TAP|PHY_EDGE|DECAP)"), "fill and taps"),
]
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SRAM = re.compile(r"fake(ram|regfile)")
THRESHOLDS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {key}")
    return float(value)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"{path}:1 header is not {' '.join(HEADER)}")
                continue
            if len(fields) != len(HEADER):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(HEADER)}: {line.strip()[:80]}")
            try:
                powers = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} has a power that is not a number: {line.strip()[:80]}")
            if abs(sum(powers[:3]) - powers[3]) > 1e-6:
                fail(f"{path}:{number} total is not the sum of its parts: {line.strip()[:80]}")
            rows.append((fields[0], fields[1], powers))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def read_regions(path):
    """Region of each placed component, by the instance names of instances.tsv"""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    regions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "+ REGION " in line:
                words = line.split()
                regions[words[1].replace("\\", "")] = words[words.index("REGION") + 1]
    return regions


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number} is not an activity line: {line.strip()[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number} has an activity that is not a number: {line.strip()[:80]}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def kind_of(name, cell, blocks, regions):
    leaf = name.rsplit("/", 1)[-1]
    if cell in blocks:
        return "hardened blocks"
    if SRAM.match(cell):
        return "SRAM, Liberty"
    for pattern, kind in INSERTED:
        if pattern.match(leaf):
            return kind
    if PHYSICAL.match(cell):
        return "fill and taps"
    if CLOCK_GATE.match(cell):
        return "clock tree and gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if regions.get(name, "").startswith("broadcast_"):
        return "broadcast drivers"
    return "RTL logic"


def unit_of(name, cell, blocks):
    if cell in blocks:
        return f"{cell} instances"
    if "/" not in name:
        return "(level, no unit)"
    return re.sub(r"^g_\w+\[\d+\]\.", "", name.split("/", 1)[0])


def threshold_of(cell):
    for suffix, name in THRESHOLDS:
        if cell.endswith(suffix):
            return name
    return None


class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.unsized = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, powers, area, count=1):
        self.cells += count
        if area is None:
            self.unsized += count
        else:
            self.area += area * count
        for index in range(4):
            self.power[index] += powers[index]


def print_table(title, rows, total_mw, extra=None):
    print()
    print(title)
    width = max(len(name) for name, _ in rows) + 2
    heading = f"{'':{width}}{'cells':>9}{'area um2':>11}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}{'share':>8}"
    if extra:
        heading += f"{extra[0]:>12}"
    print(heading)
    for name, total in rows:
        area = f"{total.area:.1f}" if total.unsized == 0 else ("-" if total.area == 0 else f"{total.area:.1f}+")
        line = (f"{name:{width}}{total.cells:>9}{area:>11}"
                + "".join(f"{value:>10.3f}" for value in total.power)
                + f"{100 * total.power[3] / total_mw:>7.1f}%")
        if extra:
            line += f"{extra[1](name):>12}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by kind, unit and threshold voltage")
    parser.add_argument("report", help="the level's sign-off report.json")
    parser.add_argument("--instances", help="per-instance power (default: power/instances.tsv beside the report)")
    parser.add_argument("--limits", help="limits file with [power] macro_mw, needed where the level has SRAMs")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and its own sign-off report.json")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the broadcast regions")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell sizes (repeatable)")
    parser.add_argument("--activity", help="activity.tcl of the workload, for the SRAM chip enables")
    arguments = parser.parse_args()

    # Read the report and the instances
    progress(f"reading {arguments.report}")
    report = read_json(arguments.report)
    power_mw = figure(report, arguments.report, "power_mw")
    instances_path = arguments.instances or os.path.join(os.path.dirname(arguments.report), "power", "instances.tsv")
    progress(f"reading {instances_path}")
    rows = read_instances(instances_path)
    progress(f"{len(rows)} instances")

    # Read the figures of the hardened blocks
    blocks = {}
    for entry in arguments.block:
        if "=" not in entry:
            fail(f"--block {entry} is not CELL=REPORT")
        cell, path = entry.split("=", 1)
        progress(f"reading {path} for {cell}")
        blocks[cell] = figure(read_json(path), path, "power_mw")

    # Read the fixed SRAM figures
    macro_mw = {}
    if arguments.limits:
        if not os.path.isfile(arguments.limits):
            fail(f"missing file {arguments.limits}")
        with open(arguments.limits, "rb") as handle:
            try:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
            except tomllib.TOMLDecodeError as error:
                fail(f"{arguments.limits} is not TOML: {error}")
        progress(f"fixed SRAM figures {macro_mw}")

    sizes = read_lef_sizes(arguments.lef)
    if arguments.lef:
        progress(f"{len(sizes)} cell sizes from {len(arguments.lef)} LEF files")
    regions = {}
    if arguments.def_file:
        progress(f"reading {arguments.def_file}")
        regions = read_regions(arguments.def_file)
        progress(f"{len(regions)} components in regions")

    # Sum by kind, unit and threshold voltage
    by_kind = {kind: Sum() for kind in KINDS}
    by_unit = {}
    inserted_by_unit = {}
    by_threshold = {}
    sram_rows = []
    for name, cell, powers in rows:
        kind = kind_of(name, cell, blocks, regions)
        area = sizes.get(cell)
        if cell in blocks:
            by_kind[kind].add([0.0, 0.0, 0.0, blocks[cell]], area)
            continue
        if SRAM.match(cell):
            if cell not in macro_mw:
                fail(f"no fixed figure for {cell} ({name}); give --limits with [power] macro_mw")
            by_kind["SRAM, fixed figures"].add([0.0, 0.0, 0.0, float(macro_mw[cell])], None, 0)
            sram_rows.append((name, cell, powers))
        elif powers[3] > 0 and PHYSICAL.match(cell) is None and threshold_of(cell) is None:
            fail(f"{name} has power but its cell {cell} has no known threshold voltage suffix")
        by_kind[kind].add(powers, area)
        if kind == "fill and taps":
            continue
        unit = unit_of(name, cell, blocks)
        by_unit.setdefault(unit, Sum()).add(powers, area)
        if kind in ("hold buffers", "repair: slew, crosstalk, length", "repair: setup", "port buffers"):
            inserted_by_unit.setdefault(unit, Sum()).add(powers, area)
        threshold = threshold_of(cell)
        if threshold:
            by_threshold.setdefault(threshold, Sum()).add(powers, area)
    progress(f"{len(blocks)} hardened block kinds, {len(sram_rows)} SRAMs")

    # Check the sums against the report
    total = sum(entry.power[3] for entry in by_kind.values())
    instances_total = sum(powers[3] for _, _, powers in rows)
    checks = [("power_mw", total, power_mw)]
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if key in report.get("figures", {}):
            checks.append((key, sum(powers[index] for _, _, powers in rows), figure(report, arguments.report, key)))
    if "macro_power_mw" in report.get("figures", {}):
        macro_total = sum(by_kind[kind].power[3] for kind in ("SRAM, Liberty", "SRAM, fixed figures", "hardened blocks"))
        checks.append(("macro_power_mw", macro_total, figure(report, arguments.report, "macro_power_mw")))
    for key, ours, theirs in checks:
        verdict = "PASS" if abs(ours - theirs) <= TOLERANCE_MW else "FAIL"
        progress(f"sum {key}: {ours:.3f} mW against the report's {theirs:.3f} mW, {verdict}")
        if verdict == "FAIL":
            fail(f"{key} sums to {ours:.3f} mW, the report has {theirs:.3f} mW (tolerance {TOLERANCE_MW} mW)")
    if "clock_power_mw" in report.get("figures", {}):
        progress(f"clock tree and gates {by_kind['clock tree and gates'].power[3]:.3f} mW, "
                 f"the report's clock power {figure(report, arguments.report, 'clock_power_mw'):.3f} mW")

    # Print the tables
    name = report.get("name", "?")
    print_table(f"{name}: by kind, {total:.3f} mW on the workload at TT "
                f"(instances {instances_total:.3f} mW, the rest fixed figures)",
                [(kind, by_kind[kind]) for kind in KINDS if by_kind[kind].cells or by_kind[kind].power[3]], total)
    units = sorted(by_unit, key=lambda unit: -by_unit[unit].power[3])
    print_table(f"{name}: by unit, the level's own instances without fill and taps ({instances_total:.3f} mW)",
                [(unit, by_unit[unit]) for unit in units], total,
                ("inserted mW", lambda unit: f"{inserted_by_unit.get(unit, Sum()).power[3]:.3f}"))
    print_table(f"{name}: by threshold voltage, standard cells without fill and taps",
                [(threshold, by_threshold[threshold]) for _, threshold in THRESHOLDS if threshold in by_threshold], total)

    # Show the chip enables of the SRAMs
    if arguments.activity and sram_rows:
        progress(f"reading {arguments.activity}")
        activity = read_activity(arguments.activity)
        print()
        print(f"{name}: SRAMs, chip enable on the workload")
        print(f"{'':48}{'ce toggles/s':>14}{'ce high':>9}{'clk toggles/s':>15}{'internal mW':>13}")
        for instance, cell, powers in sram_rows:
            prefix = instance.replace("/", ".")
            enable = activity.get(f"{prefix}.ce_in")
            clock = activity.get(f"{prefix}.clk")
            if enable is None or clock is None:
                fail(f"no activity for {prefix}.ce_in or .clk")
            idle = "  idle" if enable == (0.0, 0.0) else ""
            print(f"{instance:48}{enable[0]:>14.3g}{enable[1]:>9.3f}{clock[0]:>15.3g}{powers[0]:>13.3f}{idle}")

    progress(f"PASS {name} {total:.3f} mW")


if __name__ == "__main__":
    main()
