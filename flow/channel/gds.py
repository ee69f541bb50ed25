# ============================================================================
# gds.py : merge the routed DEF with the kit's cell layouts
# ============================================================================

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
lef_files = argument("lef_files").split()
gds_files = argument("gds_files").split()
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

# Cells take their drawn layout from the kit's GDS, never the LEF abstract
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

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

# ============================================================================
# Write
# ============================================================================
# Without the write time in its header the file is the same on every rebuild
# of the same layout
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds.py: wrote {out_file}, {len(list(top.each_child_cell()))} cell masters placed in {top_name}")
