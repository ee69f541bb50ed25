#!/usr/bin/env python3
# ============================================================================
# gen_gds_edit.py : copy of a GDS with a few shapes added
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Kit layers that a case may draw on, drawing datatype
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "TopMetal1": (126, 0),
}

# Box edge in nm: the kit's via size for cuts, a small square for the rest
VIA_SIZE = 190
SHAPE_SIZE = 1000
SHAPE_PITCH = 2000


def placed_copies(layout, cell_index, known):
    if cell_index not in known:
        parents = layout.cell(cell_index).each_parent_inst()
        known[cell_index] = sum(placed_copies(layout, parent.parent_cell_index(), known) * parent.inst().size()
                                for parent in parents) or 1
    return known[cell_index]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a GDS and add one box per --add on a kit layer, in the top cell "
                    "or in a named cell. Boxes are stacked from the cell's centre so that "
                    "each lands in a place of its own. With no --add the copy is only "
                    "read and written again, which keeps every shape.")
    parser.add_argument("-i", "--input", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--add", action="append", default=[], metavar="LAYER[:CELL]")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.input)
    except Exception as error:
        sys.exit(f"gen_gds_edit: cannot read {args.input}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gen_gds_edit: {args.input} has {len(tops)} top cells, expected one")
    top = tops[0]

    # ------------------------------------------------------------------------
    # Added boxes
    # ------------------------------------------------------------------------
    placed = {}
    for item in args.add:
        name, _, cell_name = item.partition(":")
        if name not in LAYERS:
            sys.exit(f"gen_gds_edit: unknown layer {name}, known: {', '.join(LAYERS)}")
        cell = layout.cell(cell_name) if cell_name else top
        if cell is None:
            sys.exit(f"gen_gds_edit: no cell {cell_name} in {args.input}")

        size = VIA_SIZE if name.startswith("Via") else SHAPE_SIZE
        step = placed.get(cell.cell_index(), 0)
        placed[cell.cell_index()] = step + 1
        centre = cell.bbox().center()
        left = centre.x + step * SHAPE_PITCH
        box = db.Box(left, centre.y, left + size, centre.y + size)
        cell.shapes(layout.layer(*LAYERS[name])).insert(box)

        copies = placed_copies(layout, cell.cell_index(), {})
        print(f"gen_gds_edit: {name} {box.width()}x{box.height()} nm at ({box.left},{box.bottom}) "
              f"in {cell.name}, {copies} placed copies")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"gen_gds_edit: wrote {args.output}")


if __name__ == "__main__":
    main()
