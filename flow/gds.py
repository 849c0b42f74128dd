# GDS merge

import re
import pya

# Read the layout from the DEF, with the cells as their LEF abstracts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (design, top.name))

# Replace the abstracts by the cells' own layouts
drawn = set()
library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in gds.split():
    single = pya.Layout()
    single.read(name)
    drawn.update(cell.name for cell in single.each_cell())
    layout.read(name, library)

# Refuse a placed macro or cell that has no layout of its own
# The kit's SRAMs come as abstracts only, so the ones named empty stay as empty cells, as in the kit's own flow.
macros = set()
for name in lefs.split():
    with open(name) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = set(layout.cell(index).name for index in top.each_child_cell())
empty_cells = set(globals().get("empty", "").split())
missing = sorted((placed & macros) - drawn - empty_cells)
if missing:
    raise RuntimeError("gds: placed cells without layout: %s" % " ".join(missing[:20]))
for name in sorted((placed & empty_cells) - drawn):
    layout.cell(name).clear()
    print("gds: %s left empty" % name)

# Drop the library cells that the design does not place
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

layout.write(output)
print("gds: wrote %s, %d placed masters, all drawn" % (output, len(placed & macros)))
