# ===========================================================================
# merge_gds.py  Final DEF streamed to GDS with the cell layouts
# ===========================================================================
# klayout -zz -r flow/merge_gds.py -rd design=DEF -rd out=GDS -rd tech=LYT
#         -rd lefs="LEF.." -rd cells="GDS.." -rd black_boxes=REGEX

import re
import sys

import pya

# KLayout ends with status 0 on sys.exit with a message, so a stop writes
# its own message and exits with 1.
def stop(message):
    sys.stderr.write("merge_gds: " + message + "\n")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
names = ("design", "out", "tech", "lefs", "cells", "black_boxes")
missing = [name for name in names if name not in globals()]
if missing:
    stop("set " + ", ".join(missing))

lef_files = lefs.split()
cell_files = cells.split()
black_box = re.compile(black_boxes)

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------
# The LEF paths are given in full, because the technology file names them
# relative to the DEF's folder and a DEF read from elsewhere would lose its
# vias without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# The DEF reader fills each cell with its LEF abstract. Those shapes are
# cleared and the kit's layout read into the same cell by name.
masters = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])

placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        placed[cell.name] = cell

for cell in placed.values():
    cell.clear_shapes()

load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_files:
    layout.read(path, load)

# Cells with no layout: black boxes stay empty, anything else stops the merge
empty = [name for name, cell in placed.items() if cell.is_empty()]
unexpected = [name for name in empty if not black_box.fullmatch(name)]
if unexpected:
    stop("no layout for " + ", ".join(sorted(unexpected)))
for name in sorted(empty):
    print("merge_gds: %s has no layout and stays an empty black box" % name)

# The kit's files carry other top cells, which are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print("merge_gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
