#!/usr/bin/env python3
# ============================================================================
# gen_antenna_case.py : antenna self-test layouts of one gate on a long wire
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
BOUNDARY = (189, 4)

GATE_CELL = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"
DRIVER_CELL = "sg13g2_buf_1"

# Via1 on each cell's pin, in nm from the cell's origin
GATE_VIA = db.Box(372, 1590, 562, 1780)
DIODE_VIA = db.Box(410, 1590, 600, 1780)
DRIVER_VIA = db.Box(1355, 2500, 1545, 2690)

WIRE_WIDTH = 200
WIRE_ENCLOSURE = 5
JUMPER_X = -300

# Cumulative Metal2 ratio of the gate, far above the limit of 200 so that
# its markers are excesses and not findings
TARGET_RATIO = 400.0


def region(cell, layer_index):
    merged = db.Region(cell.begin_shapes_rec(layer_index))
    merged.merge()
    return merged


def main():
    parser = argparse.ArgumentParser(
        description="Write a GDS with three top cells around an inverter of the kit whose "
                    "input runs to a long Metal2 wire: bare with nothing else on the "
                    "net, late_driver with a buffer's output joined to the wire only "
                    "through Metal3, and guarded with the kit's antenna diode joined "
                    "to the wire through Via1. The cells' layout is read from the kit's "
                    "standard-cell GDS.")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--ratio", type=float, default=TARGET_RATIO)
    args = parser.parse_args()

    kit_gds = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    if not os.path.isfile(kit_gds):
        sys.exit(f"gen_antenna_case: no standard-cell GDS at {kit_gds}")

    layout = db.Layout()
    layout.read(kit_gds)
    cells = {name: layout.cell(name) for name in (GATE_CELL, DIODE_CELL, DRIVER_CELL)}
    for name, cell in cells.items():
        if cell is None:
            sys.exit(f"gen_antenna_case: {name} missing from {kit_gds}")
    gate_cell = cells[GATE_CELL]

    layers = {key: layout.layer(*key)
              for key in (METAL1, VIA1, METAL2, VIA2, METAL3, ACTIV, GATPOLY, BOUNDARY)}
    dbu = layout.dbu

    # ------------------------------------------------------------------------
    # Gate and pin areas
    # ------------------------------------------------------------------------
    gate_area = (region(gate_cell, layers[GATPOLY]) & region(gate_cell, layers[ACTIV])).area() * dbu * dbu
    pin_metal1 = region(gate_cell, layers[METAL1]).interacting(db.Region(GATE_VIA))
    if pin_metal1.is_empty():
        sys.exit(f"gen_antenna_case: the via box misses the Metal1 input of {GATE_CELL}")
    pin_area = pin_metal1.area() * dbu * dbu

    # ------------------------------------------------------------------------
    # Wire length for the target ratio
    # ------------------------------------------------------------------------
    # The wire runs west from the gate's pin. The diode sits at its far end,
    # the driver abuts the gate and reaches the wire by a Metal3 jumper.
    metal2_area = args.ratio * gate_area - pin_area
    wire_east = GATE_VIA.right + WIRE_ENCLOSURE
    wire_y = GATE_VIA.center().y
    length = int(round(metal2_area / (WIRE_WIDTH * dbu * dbu) / 10.0)) * 10
    wire = db.Box(wire_east - length, wire_y - WIRE_WIDTH // 2, wire_east, wire_y + WIRE_WIDTH // 2)
    ratio = (pin_area + wire.area() * dbu * dbu) / gate_area

    diode_x = wire.left - WIRE_ENCLOSURE - DIODE_VIA.left
    driver_x = region(gate_cell, layers[BOUNDARY]).bbox().right
    driver_via = DRIVER_VIA.moved(driver_x, 0)
    wire_via = db.Box(JUMPER_X, GATE_VIA.bottom, JUMPER_X + GATE_VIA.width(), GATE_VIA.top)
    driver_pad = driver_via.enlarged(WIRE_ENCLOSURE, WIRE_ENCLOSURE)
    jumper = db.Region(db.Box(wire_via.left - WIRE_ENCLOSURE, wire.bottom, driver_pad.right, wire.top))
    jumper += db.Region(db.Box(driver_pad.left, wire.bottom, driver_pad.right, driver_pad.top))
    jumper.merge()

    # ------------------------------------------------------------------------
    # Top cells
    # ------------------------------------------------------------------------
    tops = []
    for name in ("bare", "late_driver", "guarded"):
        top = layout.create_cell(name)
        top.insert(db.CellInstArray(gate_cell.cell_index(), db.Trans()))
        top.shapes(layers[VIA1]).insert(GATE_VIA)
        top.shapes(layers[METAL2]).insert(wire)
        if name == "guarded":
            top.insert(db.CellInstArray(cells[DIODE_CELL].cell_index(), db.Trans(diode_x, 0)))
            top.shapes(layers[VIA1]).insert(DIODE_VIA.moved(diode_x, 0))
        if name == "late_driver":
            top.insert(db.CellInstArray(cells[DRIVER_CELL].cell_index(), db.Trans(driver_x, 0)))
            top.shapes(layers[VIA1]).insert(driver_via)
            top.shapes(layers[METAL2]).insert(driver_pad)
            top.shapes(layers[VIA2]).insert(driver_via)
            top.shapes(layers[VIA2]).insert(wire_via)
            top.shapes(layers[METAL3]).insert(jumper)
        tops.append(top)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.clear_cells()
    for top in tops:
        options.add_cell(top.cell_index())
    layout.write(args.output, options)

    print(f"gen_antenna_case: wrote {args.output}")
    print(f"  {GATE_CELL} gate area {gate_area:.4f} um2, input Metal1 {pin_area:.4f} um2")
    print(f"  Metal2 wire {length * dbu:.2f} x {WIRE_WIDTH * dbu:.2f} um, "
          f"{wire.area() * dbu * dbu:.2f} um2, cumulative Metal2 ratio {ratio:.1f}")
    print("  bare: nothing else on the net, must fail")
    print(f"  late_driver: {DRIVER_CELL} output joined only through Metal3, must fail")
    print(f"  guarded: {DIODE_CELL} joined through Via1 at the far end, must pass")


if __name__ == "__main__":
    main()
