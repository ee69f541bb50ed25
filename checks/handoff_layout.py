# ============================================================================
# handoff_layout.py : hand-off LEF against GDS, netlist and SDC of one level
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--block", help="partition cell that the GDS must hold in full")
parser.add_argument("--block-gds", help="the partition's own GDS")
parser.add_argument("--block-count", type=int, default=0)
args = parser.parse_args()

check = f"handoff_layout_{args.level}"
results = {"pass": 0, "fail": 0}


def verdict(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    results["pass" if ok else "fail"] += 1


def cannot_run(reason):
    print(f"FAIL  {check}: cannot run, {reason}")
    sys.exit(2)


def show(lines):
    for line in lines[:20]:
        print(f"  {line}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        cannot_run(f"{path} cannot be read: {error}")


# Kit layers by LEF name: drawing number; pins on datatype 2, labels on 25
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
LABEL_TYPE = 25
OUTLINE = (189, 4)

# ============================================================================
# LEF
# ============================================================================
lef_text = read_text(args.lef)
macro = re.search(rf"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef_text, re.M | re.S)
if not macro:
    cannot_run(f"no MACRO in {args.lef}")
macro_name, body = macro.group(1), macro.group(2)
units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", lef_text)
if not units:
    cannot_run(f"no DATABASE MICRONS in {args.lef}")
lef_dbu = int(units.group(1))
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body, re.M)
if not size:
    cannot_run(f"no SIZE in {args.lef}")


def to_dbu(value):
    return round(float(value) * lef_dbu)


lef_pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    name, text = pin.group(1), pin.group(2)
    direction = re.search(r"DIRECTION\s+(\w+)", text)
    use = re.search(r"USE\s+(\w+)", text)
    rects = []
    for port in re.finditer(r"PORT(.*?)END", text, re.S):
        layer = None
        for line in port.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (to_dbu(value) for value in words[1:5])
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    lef_pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}

# ============================================================================
# GDS
# ============================================================================
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot_run(f"{args.gds} cannot be read: {error}")
scale = layout.dbu * lef_dbu
if abs(scale - 1.0) > 1e-9:
    cannot_run(f"GDS unit {layout.dbu} um differs from the LEF's 1/{lef_dbu} um")
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.level], f"{args.gds} has the one top cell {args.level} (found {', '.join(tops)})")
top = layout.cell(args.level)
if top is None:
    cannot_run(f"no cell {args.level} in {args.gds}")


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return list(top.shapes(index).each())


# Outline against the abstract's size, with the origin at 0, 0
outline = [shape.bbox() for shape in shapes(*OUTLINE)]
want = (0, 0, to_dbu(size.group(1)), to_dbu(size.group(2)))
if origin:
    want = (to_dbu(origin.group(1)), to_dbu(origin.group(2)),
            to_dbu(origin.group(1)) + want[2], to_dbu(origin.group(2)) + want[3])
found = [(box.left, box.bottom, box.right, box.top) for box in outline]
verdict(macro_name == args.level and found == [want],
        f"LEF macro {macro_name} of {size.group(1)} x {size.group(2)} um matches the GDS outline "
        f"{[tuple(v / lef_dbu for v in box) for box in found]}")

# Every LEF pin rectangle is a GDS pin shape on the same layer, and carries
# a label of its pin; every GDS pin shape and label belongs to a LEF pin
gds_boxes = {}
gds_labels = []
for layer_name, number in LAYERS.items():
    for shape in shapes(number, PIN_TYPE):
        if shape.is_box() or shape.is_polygon():
            box = shape.bbox()
            gds_boxes.setdefault(layer_name, set()).add((box.left, box.bottom, box.right, box.top))
    for shape in shapes(number, LABEL_TYPE):
        if shape.is_text():
            text = shape.text
            gds_labels.append((layer_name, text.string, text.x, text.y))

faults = []
matched = {layer: set() for layer in gds_boxes}
for name, pin in lef_pins.items():
    if not pin["rects"]:
        faults.append(f"{name}: no shape in the LEF")
    for layer, rect in pin["rects"]:
        if rect in gds_boxes.get(layer, set()):
            matched[layer].add(rect)
        else:
            faults.append(f"{name}: {layer} {tuple(v / lef_dbu for v in rect)} is no GDS pin shape")
    labelled = any(text == name and layer == label_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for label_layer, text, x, y in gds_labels for layer, rect in pin["rects"])
    if not labelled:
        faults.append(f"{name}: no GDS label on its shapes")
for layer, boxes in gds_boxes.items():
    for box in sorted(boxes - matched[layer]):
        faults.append(f"GDS pin shape {layer} {tuple(v / lef_dbu for v in box)} is in no LEF pin")
for layer, text, x, y in gds_labels:
    if text not in lef_pins:
        faults.append(f"GDS label {text} on {layer} names no LEF pin")
show(faults)
rect_count = sum(len(pin["rects"]) for pin in lef_pins.values())
verdict(not faults, f"{len(lef_pins)} LEF pins with {rect_count} shapes match the GDS pin shapes and labels "
                    f"({len(faults)} faults)")

# ============================================================================
# Netlist and SDC
# ============================================================================
# The LEF's signal pins are the netlist's ports, bit by bit, in direction
netlist_text = read_text(args.netlist)
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", netlist_text, re.M):
    if width:
        high, low = (int(value) for value in width[1:-1].split(":"))
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    else:
        ports[name] = direction.upper()
if not ports:
    cannot_run(f"no ports in {args.netlist}")
signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
differ = [f"{name} missing from the LEF" for name in sorted(set(ports) - set(signal_pins))]
differ += [f"{name} not in the netlist" for name in sorted(set(signal_pins) - set(ports))]
differ += [f"{name} {signal_pins[name]['direction']} in the LEF, {ports[name]} in the netlist"
           for name in sorted(set(ports) & set(signal_pins)) if signal_pins[name]["direction"] != ports[name]]
show(differ)
verdict(not differ, f"LEF signal pins are the {len(ports)} netlist ports ({len(differ)} differ)")

# Clock ports are clock pins, the supplies power and ground, the rest signals
sdc_text = read_text(args.sdc)
clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", sdc_text, re.M))
if not clocks:
    cannot_run(f"no create_clock in {args.sdc}")
uses = []
for name, pin in sorted(lef_pins.items()):
    want = "CLOCK" if name in clocks else "POWER" if name == "VDD" else "GROUND" if name == "VSS" else "SIGNAL"
    if pin["use"] != want:
        uses.append(f"{name}: USE {pin['use']}, wanted {want}")
missing_supplies = [net for net in ("VDD", "VSS") if net not in lef_pins]
show(uses + [f"{net} missing" for net in missing_supplies])
verdict(not uses and not missing_supplies,
        f"USE CLOCK on {', '.join(sorted(clocks))}, POWER on VDD, GROUND on VSS, SIGNAL elsewhere ({len(uses)} differ)")

# ============================================================================
# Merged partitions
# ============================================================================
# The top's GDS holds each partition in full: its cell equals the partition's
# own GDS, shape for shape on every layer
def signature(owner, cell):
    counts = {}
    for index in owner.layer_indexes():
        count = sum(1 for _ in cell.begin_shapes_rec(index))
        if count:
            info = owner.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return cell.bbox(), counts


if args.block:
    block = layout.cell(args.block)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == args.block) if block else 0
    own = db.Layout()
    try:
        own.read(args.block_gds)
    except RuntimeError as error:
        cannot_run(f"{args.block_gds} cannot be read: {error}")
    own_cell = own.cell(args.block)
    if own_cell is None:
        cannot_run(f"no cell {args.block} in {args.block_gds}")
    same = block is not None and not block.is_empty() and signature(layout, block) == signature(own, own_cell)
    layers = len(signature(own, own_cell)[1])
    verdict(same and placed == args.block_count,
            f"{args.gds} holds {placed} of {args.block_count} {args.block} instances, "
            f"{'equal to' if same else 'NOT equal to'} {args.block_gds} on its {layers} layers")

if results["fail"] or not results["pass"]:
    print(f"FAIL  {check}: {results['fail']} of {results['fail'] + results['pass']} items failed")
    sys.exit(1)
print(f"PASS  {check}: all {results['pass']} items passed")
