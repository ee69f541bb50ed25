# ============================================================================
# gds.py : merge the routed top with its cells, SRAMs and partitions
# ============================================================================

import os
import sys

import klayout.db as db

# KLayout drops the text of sys.exit and returns 0 for it, so a failure is
# printed and ends with an explicit code
def fail(message):
    print(f"gds.py: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Arguments come from klayout -rd NAME=VALUE
def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_file = argument("def_file")
out_file = argument("out_file")
# The reader takes relative LEF and GDS paths from the DEF's folder
lef_files = [os.path.abspath(name) for name in argument("lef_files").split()]
gds_files = [os.path.abspath(name) for name in argument("gds_files").split()]
block_files = argument("block_files").split()
top_name = argument("top_cell")

# ============================================================================
# Read the DEF with the kit's layer map
# ============================================================================
technology = db.Technology()
technology.load(argument("lyt_file"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = argument("map_file")
config.lef_files = lef_files
config.read_lef_with_def = False

# Cells and SRAMs take their drawn layout from the kit's GDS, never the
# abstract
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# ============================================================================
# Partitions
# ============================================================================
# A partition's GDS brings its own copies of the kit's cells. Where a name is
# already in the top its copy is skipped, after a check that the two agree;
# the partition's own cell, empty until now, takes the partition's layout.
def signature(cell):
    counts = {}
    owner = cell.layout()
    for layer in owner.layer_indexes():
        count = sum(1 for _ in cell.begin_shapes_rec(layer))
        if count:
            info = owner.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return (cell.bbox().to_s(), counts)

for block_file in block_files:
    block = db.Layout()
    block.read(block_file)
    differ = []
    for cell in block.each_cell():
        known = layout.cell(cell.name)
        if known is None or known.is_empty():
            continue
        if signature(known) != signature(cell):
            differ.append(cell.name)
    if differ:
        fail(f"{len(differ)} cells of {block_file} differ from the top's, first {sorted(differ)[:5]}")

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(block_file, merge)

    # Children of the skipped copies are left without a parent
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)

# ============================================================================
# Checks
# ============================================================================
# Every cell that the top places must have a drawn layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} placed cells have no layout, first {sorted(empty)[:5]}")

if len(layout.top_cells()) != 1:
    names = [cell.name for cell in layout.top_cells()]
    fail(f"{len(names)} top cells {names[:5]}, expected {top_name} alone")

# Two layouts of one cell name would have come apart as NAME$1
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    fail(f"{len(renamed)} cells read twice under new names, first {renamed[:5]}")

# ============================================================================
# Write
# ============================================================================
# Without the write time in its header the file is the same on every rebuild
# of the same layout
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds.py: wrote {out_file}, {len(list(top.each_child_cell()))} cell masters placed in {top_name}")
