#!/usr/bin/env python3
# Outline and logic region of the top's arrangements

import argparse
import math
import os
import re
import sys

SITE = 0.054
ROW = 0.270
M4_PITCH = 0.048
CORE_MARGIN = 1.08
TILE_CHANNEL = 9.99
PAIR_CHANNEL = 9.99
BLOCK_GAP = 0.072
HALO = 1.08
WIDEST_CHANNEL = 10.5
STRIP = 10.8
WEST_PIN_GAP = 5.4
PASSAGE = 5.2
SOUTH_STRIP = 6.48
TILE_UTILIZATION = 0.54
TILE_GROWTH = 1.08
REGION_TARGET = 0.52
DIE_AREA_LIMIT = 98500.0
ASPECT_LIMITS = (1.27, 1.40)
TILE_AREA_LIMIT = 7450.0


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def lef_size(path, name):
    text = open(path).read()
    found = re.search(r"^MACRO %s\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), text, re.S | re.M)
    if not found:
        sys.exit("arrangements: no SIZE of %s in %s" % (name, path))
    return float(found.group(1)), float(found.group(2))


def tile_outline(cell_area, aspect):
    """Tile die for a core aspect, as flow/floorplan.tcl sizes a level without blocks"""
    core_area = cell_area * TILE_GROWTH / TILE_UTILIZATION
    rows = round(math.sqrt(core_area / aspect) / ROW)
    height = rows * ROW
    width = math.ceil(core_area / height / SITE) * SITE
    return round(width + 2 * CORE_MARGIN, 3), round(height + 2 * CORE_MARGIN, 3)


class Layout:
    def __init__(self, name):
        self.name = name
        self.tiles = []
        self.memories = []
        self.core = None
        self.notes = []
        self.symmetric_halos = True
        self.fits = True

    def tile(self, x, y, width, height, orient):
        self.tiles.append((x, y, x + width, y + height, orient))

    def memory(self, x, y, size, orient):
        self.memories.append((x, y, x + size[0], y + size[1], orient))


# Line store and weight store in three facing pairs from the west core edge, as up to run 016
def paired_store(layout, line, weight, bottom):
    x = CORE_MARGIN
    for west, east in [(line, line), (line, line), (line, weight)]:
        layout.memory(x, bottom, west, "MY")
        x = snap_up(x + west[0] + PAIR_CHANNEL, SITE)
        layout.memory(x, bottom, east, "R0")
        x = snap_up(x + east[0] + BLOCK_GAP, SITE)
    return x


# Arrangements A, B and C on a grid of four tile columns
# B is the floorplan up to run 016: the line store at the south-west, a stack of two tiles, the spine,
# another stack, and four tiles across the north row. A has the spine between the line store and the
# two stacks, and C has all eight tiles in two rows above the line store. All three take the tile
# halos of the floorplan script up to run 016.
def arrangement_grid(name, tile, line, weight):
    width, height = tile
    layout = Layout(name)
    layout.symmetric_halos = False
    pitch_x = snap_down(width + TILE_CHANNEL, SITE)
    pitch_y = snap_down(height + TILE_CHANNEL, M4_PITCH)
    bottom = snap_up(CORE_MARGIN + STRIP, M4_PITCH)
    store_east = paired_store(layout, line, weight, bottom)
    columns = [CORE_MARGIN + index * pitch_x for index in range(4)]
    if name == "B":
        slots = [(store_east, 0, "MY"), (store_east, 1, "MY"), (columns[3], 0, "R0"), (columns[3], 1, "R0")]
        layout.notes.append("spine %.2f um between the stacks" % (columns[3] - store_east - width))
        layout.notes.append("the west stack stands between the memories and the spine")
    elif name == "A":
        slots = [(columns[2], 0, "MY"), (columns[2], 1, "MY"), (columns[3], 0, "R0"), (columns[3], 1, "R0")]
        layout.notes.append("spine %.2f um between the memories and the stacks" % (columns[2] - store_east))
        layout.notes.append("the west stack stands between the spine and the east stack")
    if name in ("A", "B"):
        slots += [(columns[index], 2, ("MY", "R0")[index % 2]) for index in range(4)]
        for x, row, orient in slots:
            layout.tile(x, bottom + row * pitch_y, width, height, orient)
    else:
        row_y = snap_up(bottom + line[1] + HALO, M4_PITCH)
        for row in range(2):
            for index in range(4):
                layout.tile(columns[index], row_y + row * pitch_y, width, height, ("MY", "R0")[index % 2])
        layout.notes.append("no tile between the memories and the tiles' channels")
    top = max(box[3] for box in layout.tiles)
    core_width = snap_up(3 * pitch_x + width, SITE)
    core_height = snap_up(top - CORE_MARGIN, ROW)
    layout.core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    return layout


def arrangement_b(tile, line, weight):
    return arrangement_grid("B", tile, line, weight)


# Arrangements D and E: the memories between the two stacks, with a spine on each side of them
# The north row holds two facing pairs back to back, whose channels open into the two spines. In D,
# line macro 0 turns its pins to the west stack and the weight store to the east stack, and the other
# four line macros face each other in two pairs. E turns the weight store to the west stack and line
# macro 4 to the east one. No tile stands between a spine and the memories.
def arrangement_d(tile, line, weight, weight_west=False, south_strip=0.0):
    width, height = tile
    layout = Layout(("E" if weight_west else "D") + (" with a south strip" if south_strip else ""))
    pair_pitch = snap_down(width + TILE_CHANNEL, SITE)
    back_pitch = snap_up(width + BLOCK_GAP, SITE)
    north_x = [CORE_MARGIN]
    for step in (pair_pitch, back_pitch, pair_pitch):
        north_x.append(north_x[-1] + step)
    core_width = snap_up(north_x[3] + width - CORE_MARGIN, SITE)

    # Stacks near the core's corners, a channel for the west pins between the tiles of each
    bottom = snap_up(CORE_MARGIN + south_strip, M4_PITCH)
    stack_pitch = snap_up(height + WEST_PIN_GAP, M4_PITCH)
    for x, orient in ((north_x[0], "MY"), (north_x[3], "R0")):
        for row in range(2):
            layout.tile(x, bottom + row * stack_pitch, width, height, orient)
    stack_top = bottom + stack_pitch + height

    # North row on the stacks
    north_y = snap_up(stack_top + BLOCK_GAP, M4_PITCH)
    for x, orient in zip(north_x, ("MY", "R0", "MY", "R0")):
        layout.tile(x, north_y, width, height, orient)
    core_height = snap_up(north_y + height - CORE_MARGIN, ROW)
    layout.core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)

    # Memories centred between the stacks, a passage under the north row
    memory_y = snap_down(north_y - PASSAGE - line[1], M4_PITCH)
    sizes = [weight] + [line] * 5 if weight_west else [line] * 5 + [weight]
    offsets = [0.0]
    for index in range(1, len(sizes)):
        gap = BLOCK_GAP if index % 2 else PAIR_CHANNEL
        offsets.append(snap_up(offsets[-1] + sizes[index - 1][0] + gap, SITE))
    block_width = offsets[-1] + sizes[-1][0]
    free_west = north_x[0] + width
    free_east = north_x[3]
    start = snap_down(free_west + (free_east - free_west - block_width) / 2, SITE)
    for index, size in enumerate(sizes):
        y = memory_y if size == line else snap_down(bottom + stack_pitch - size[1] / 2, M4_PITCH)
        layout.memory(start + offsets[index], y, size, ("R0", "MY")[index % 2])
    layout.notes.append("spines %.2f and %.2f um, strip %.2f um under the line store"
                        % (start - free_west, free_east - start - block_width, memory_y - CORE_MARGIN))
    layout.notes.append("no tile between a spine and the memories")
    layout.fits = memory_y - HALO >= CORE_MARGIN
    return layout


def union_area(rectangles, clip):
    clipped = []
    for x0, y0, x1, y1 in rectangles:
        x0, y0, x1, y1 = max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    edges = sorted({edge for box in clipped for edge in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        covered, reach = 0.0, -1e9
        for y0, y1 in sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right):
            if y1 > reach:
                covered += y1 - max(y0, reach)
                reach = y1
        area += (right - left) * covered
    return area


def gaps(box, other):
    overlap_x = min(box[2], other[2]) > max(box[0], other[0])
    overlap_y = min(box[3], other[3]) > max(box[1], other[1])
    return {"west": box[0] - other[2] if overlap_y else -1, "east": other[0] - box[2] if overlap_y else -1,
            "south": box[1] - other[3] if overlap_x else -1, "north": other[1] - box[3] if overlap_x else -1}


def measure(layout):
    """Logic region as scripts/utilization.tcl counts it, with the halos of flow/top/floorplan.tcl"""
    excluded = []
    channels = []
    for box in layout.tiles:
        halo = dict.fromkeys(("west", "east", "south", "north"), HALO)
        for other in layout.tiles:
            if other is box:
                continue
            for side, gap in gaps(box, other).items():
                if 0 < gap <= WIDEST_CHANNEL:
                    halo[side] = max(halo[side], gap)
                    if side == "east":
                        channels.append((box[2], max(box[1], other[1]), other[0], min(box[3], other[3]), gap))
                    if side == "north":
                        channels.append((max(box[0], other[0]), box[3], min(box[2], other[2]), other[1], gap))
        if layout.symmetric_halos:
            # flow/top/floorplan.tcl gives both sides of an axis the wider halo
            west = east = max(halo["west"], halo["east"])
            south = north = max(halo["south"], halo["north"])
        else:
            # Up to run 016 the database sorted each axis, so the smaller gap came on its low side
            west, east = sorted((halo["west"], halo["east"]))
            south, north = sorted((halo["south"], halo["north"]))
        excluded.append((box[0] - west, box[1] - south, box[2] + east, box[3] + north))
    for box in layout.memories:
        excluded.append((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))
    # The check takes the core as the box of the rows and the blocks, and no row runs over the north row
    top = max(box[3] for box in layout.tiles + layout.memories)
    core = (layout.core[0], layout.core[1], layout.core[2], min(layout.core[3], top))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    region = core_area - union_area(excluded + [c[:4] for c in channels], core)
    die_width = layout.core[2] - layout.core[0] + 2 * CORE_MARGIN
    die_height = layout.core[3] - layout.core[1] + 2 * CORE_MARGIN
    widest = max((c[4] for c in channels if c[4] > 1.0), default=0.0)
    return {"die_width": die_width, "die_height": die_height, "die_area": die_width * die_height,
            "aspect": die_width / die_height, "region": region, "widest": widest,
            "tiles": union_area([b[:4] for b in layout.tiles], core)}


def verdict(figures, cell_area, layout):
    tile = layout.tiles[0]
    tile_ok = (tile[2] - tile[0]) * (tile[3] - tile[1]) <= TILE_AREA_LIMIT
    die_ok = figures["die_area"] <= DIE_AREA_LIMIT and layout.fits and tile_ok
    aspect_ok = ASPECT_LIMITS[0] <= figures["aspect"] <= ASPECT_LIMITS[1]
    used = cell_area / figures["region"]
    return die_ok, aspect_ok, used


def main():
    parser = argparse.ArgumentParser(description="outline and logic region of the top's arrangements")
    parser.add_argument("--cell-area", type=float, default=5677.0, help="top's own cell area in um2")
    parser.add_argument("--added", type=float, nargs=2, default=(700.0, 1200.0),
                        help="range of cell area that the top is expected to gain, in um2")
    parser.add_argument("--tile-lef", default="build/rms_top/macros/rms_tile.lef")
    parser.add_argument("--tile-cell-area", type=float, default=3439.7,
                        help="tile cell area with scan flops, as the tile's floorplan log gives it")
    parser.add_argument("--aspects", type=float, nargs="+", default=[0.90, 0.95, 0.97, 1.0, 1.035, 1.10])
    parser.add_argument("--old-aspect", type=float, default=1.035, help="tile core aspect up to run 016")
    parser.add_argument("--chosen", type=float, default=0.97, help="tile core aspect of the arrangement laid out")
    parser.add_argument("--rst", help="write the comparison tables here")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    line = lef_size(os.path.join(platform, "fakeram7_2048x39.lef"), "fakeram7_2048x39")
    weight = lef_size(os.path.join(platform, "fakeram_256x128.lef"), "fakeram_256x128")
    built = lef_size(arguments.tile_lef, "rms_tile")
    cell_areas = [arguments.cell_area] + [arguments.cell_area + added for added in arguments.added]
    print("arrangements: line macro %.3f x %.3f um, weight store %.3f x %.3f um, built tile %.3f x %.3f um"
          % (line + weight + built))
    print("arrangements: top cell area %s um2, region at %.0f%% needs %s um2" % (
        ", ".join("%.0f" % area for area in cell_areas), 100 * REGION_TARGET,
        ", ".join("%.0f" % (area / REGION_TARGET) for area in cell_areas)))

    # Tile aspect lever
    rows = []
    print("arrangements: tile aspect lever")
    for aspect in arguments.aspects:
        tile = tile_outline(arguments.tile_cell_area, aspect)
        for build in (arrangement_b, arrangement_d):
            layout = build(tile, line, weight)
            figures = measure(layout)
            die_ok, aspect_ok, used = verdict(figures, arguments.cell_area, layout)
            rows.append((aspect, tile, layout, figures))
            print("  aspect %.3f tile %.3f x %.3f (%.0f um2) %s: die %.3f x %.3f = %.0f um2, %.3f:1, region %.0f um2, "
                  "used %.1f%%, %s%s" % (
                      aspect, tile[0], tile[1], tile[0] * tile[1], layout.name, figures["die_width"],
                      figures["die_height"], figures["die_area"], figures["aspect"], figures["region"], 100 * used,
                      layout.notes[0], "" if die_ok and aspect_ok else "  (misses the outline)"))

    # Arrangements compared at the tile of run 016 and at the chosen tile
    old_tile = tile_outline(arguments.tile_cell_area, arguments.old_aspect)
    chosen_tile = tile_outline(arguments.tile_cell_area, arguments.chosen)
    if abs(built[0] - chosen_tile[0]) > 1e-3 or abs(built[1] - chosen_tile[1]) > 1e-3:
        print("arrangements: note: the built tile differs from the chosen aspect's %.3f x %.3f um" % chosen_tile)
    compared = [(arrangement_grid("A", old_tile, line, weight), old_tile),
                (arrangement_grid("B", old_tile, line, weight), old_tile),
                (arrangement_grid("C", old_tile, line, weight), old_tile),
                (arrangement_d(old_tile, line, weight), old_tile),
                (arrangement_d(chosen_tile, line, weight), chosen_tile),
                (arrangement_d(chosen_tile, line, weight, weight_west=True), chosen_tile),
                (arrangement_d(chosen_tile, line, weight, south_strip=SOUTH_STRIP), chosen_tile)]
    print("arrangements: compared")
    table = []
    for layout, tile in compared:
        figures = measure(layout)
        die_ok, aspect_ok, _ = verdict(figures, arguments.cell_area, layout)
        uses = [area / figures["region"] for area in cell_areas]
        label = layout.name if tile == chosen_tile or layout.name in ("A", "B", "C") else layout.name + " with the tile of run 016"
        table.append((label, tile, layout, figures, die_ok and aspect_ok, uses))
        print("  %s with tile %.3f x %.3f: die %.3f x %.3f = %.0f um2, %.3f:1, region %.0f um2, used %s, %s" % (
            layout.name, tile[0], tile[1], figures["die_width"], figures["die_height"], figures["die_area"],
            figures["aspect"], figures["region"], " / ".join("%.1f%%" % (100 * use) for use in uses),
            "; ".join(layout.notes)))

    # Die area that meets the region target for each cell area, at the chosen tile
    # Area added to or taken from the spines changes the region one for one.
    layout = arrangement_d(chosen_tile, line, weight)
    figures = measure(layout)
    needed = []
    for area in cell_areas:
        extra = area / REGION_TARGET - figures["region"]
        needed.append((area, area / REGION_TARGET, figures["die_area"] + extra))
        print("arrangements: %.0f um2 of cells at 52%% needs %.0f um2 of region, a die of about %.0f um2 in D"
              % (area, area / REGION_TARGET, figures["die_area"] + extra))

    if arguments.rst:
        write_rst(arguments, cell_areas, rows, table, needed)
        print("arrangements: generated the tables in %s" % arguments.rst)


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [("     - " + cell).rstrip() for cell in row[1:]]
    return lines + [""]


def write_rst(arguments, cell_areas, rows, table, needed):
    command = "scripts/arrangements.py --cell-area %.1f --added %.0f %.0f --old-aspect %.3f --chosen %.3f" % (
        arguments.cell_area, arguments.added[0], arguments.added[1], arguments.old_aspect, arguments.chosen)
    lines = [".. Generated by %s from the LEF sizes. Do not edit." % command, ""]

    header = ["figure", "target"] + [label for label, *_ in table]
    body = [["tile (um)", ""] + ["%.3f x %.3f" % tile for _, tile, *_ in table],
            ["outline (um)", "1.27 to 1.40:1"] + ["%.3f x %.3f (%.3f:1)" % (f["die_width"], f["die_height"], f["aspect"])
                                                 for _, _, _, f, *_ in table],
            ["die area (um2)", "98,500"] + ["{:,.0f}".format(f["die_area"]) for _, _, _, f, *_ in table],
            ["top's logic region (um2)", ""] + ["{:,.0f}".format(f["region"]) for _, _, _, f, *_ in table]]
    for index, area in enumerate(cell_areas):
        body.append(["region used by {:,.0f} um2 of cells".format(area), "52% +-3"]
                    + ["%.1f%%" % (100 * uses[index]) for *_, uses in table])
    body.append(["widest channel between tiles (um)", "10"] + ["%.2f" % f["widest"] for _, _, _, f, *_ in table])
    body.append(["meets the outline", ""] + [("yes" if fits else "no") for *_, fits, _ in table])
    lines += list_table("Outline and logic region of each arrangement", header, body)

    header = ["tile core aspect", "tile (um)", "arrangement", "outline (um)", "die area (um2)",
              "region used by {:,.0f} um2".format(cell_areas[0]), "spines"]
    body = []
    for aspect, tile, layout, figures in rows:
        body.append(["%.3f" % aspect, "%.3f x %.3f" % tile, layout.name,
                     "%.3f x %.3f (%.3f:1)" % (figures["die_width"], figures["die_height"], figures["aspect"]),
                     "{:,.0f}".format(figures["die_area"]), "%.1f%%" % (100 * cell_areas[0] / figures["region"]),
                     layout.notes[0] if layout.fits else "the line store does not fit under the north row"])
    lines += list_table("Tile aspect against the outline", header, body)

    header = ["top's cells (um2)", "region at 52% (um2)", "die area of D (um2)"]
    body = [["{:,.0f}".format(area), "{:,.0f}".format(region), "{:,.0f}".format(die)] for area, region, die in needed]
    lines += list_table("Die area that the region target needs", header, body)
    with open(arguments.rst, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
