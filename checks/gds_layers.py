#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : layer-by-layer XOR of two GDS files of one cell
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHECK = "gds_layers"

# Metal and via layers of the interconnect, bottom up. Every other layer of
# the kit, and every layer the kit does not name, must stay as it is.
INTERCONNECT = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

EXIT_FORBIDDEN = 1
EXIT_CANNOT_RUN = 2

# Half edge in DBU of the box that stands for a text's origin
TEXT_MARK = 1
TEXT_PROPERTY = "text"


class CannotRun(Exception):
    pass


def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"layer properties {path} cannot be read: {error}")

    names = {}
    bases = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        base = name.split(".")[0]
        if bases.setdefault(key[0], base) != base:
            raise CannotRun(f"{path} gives layer {key[0]} two names, {bases[key[0]]} and {base}")
        names.setdefault(key, name)
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names, bases


def layer_name(key, names, bases):
    if key in names:
        return names[key]
    if key[0] in bases:
        return f"{bases[key[0]]}.{key[1]}"
    return f"unnamed.{key[1]}"


def read_layout(path, role):
    if not os.path.isfile(path):
        raise CannotRun(f"{role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CannotRun(f"{role} GDS {path} cannot be read: {error}")
    return layout


def top_cell(layout, path, role):
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CannotRun(f"{role} GDS {path} has {len(tops)} top cells ({names}), expected one")
    return tops[0]


def layer_index(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        index = layout.layer(*key)
    return index


# ============================================================================
# Cell contents
# ============================================================================
# Per cell reached from the top: a digest of its own shapes on each layer,
# a digest of its placements of each child, the layers found anywhere below
# it and how often it is placed in the top.
class Contents:
    def __init__(self, top):
        layout = top.layout()
        keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes()}
        reached = {top.cell_index()} | set(top.called_cells())
        self.shapes = {}
        self.children = {}
        self.below = {}
        self.placed = {top.name: 1}

        for cell_index in layout.each_cell_top_down():
            if cell_index not in reached:
                continue
            cell = layout.cell(cell_index)
            own = {}
            for index, key in keys.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                own[key] = (digest(str(shape) for shape in shapes.each()), shapes.size() - texts, texts)
            self.shapes[cell.name] = own

            placements = {}
            for instance in cell.each_inst():
                array = instance.cell_inst
                trans = array.complex_trans() if array.is_complex() else array.trans
                text = str(trans)
                if array.is_regular_array():
                    text += f" {array.a} {array.b} {array.na} {array.nb}"
                child = layout.cell_name(array.cell_index)
                placements.setdefault(child, []).append(text)
                self.placed[child] = self.placed.get(child, 0) + self.placed[cell.name] * array.size()
            self.children[cell.name] = {child: digest(texts) for child, texts in placements.items()}

        for cell_index in layout.each_cell_bottom_up():
            if cell_index not in reached:
                continue
            name = layout.cell_name(cell_index)
            self.below[name] = set(self.shapes[name]).union(
                *(self.below[child] for child in self.children[name]))

    def counts(self, key):
        shapes = texts = 0
        for name, own in self.shapes.items():
            if key in own:
                shapes += own[key][1] * self.placed[name]
                texts += own[key][2] * self.placed[name]
        return shapes, texts

    def view(self, name, key):
        own = self.shapes[name].get(key, ("", 0, 0))[0]
        children = {child: placements for child, placements in self.children[name].items()
                    if key in self.below[child]}
        return own, children


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


# A layer is equal when every cell that holds it, or places a cell that
# does, has the same shapes on it and the same placements in both files,
# from the top down. Such a layer needs no XOR.
def cells_equal(contents, top, key):
    todo = [top]
    seen = set()
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        if any(name not in side.shapes for side in contents):
            return False
        views = [side.view(name, key) for side in contents]
        if views[0] != views[1]:
            return False
        todo.extend(views[0][1])
    return True


# ============================================================================
# One layer
# ============================================================================
# Both sides are taken as their drawn shapes, unmerged. Each piece of the
# XOR is a shape of one side less every overlapping shape of the other, so
# equal drawings give an empty XOR in any fracturing. Merging the inputs
# first would cost a hierarchical merge of the whole layer, so only the
# XOR is merged, after it is made flat.
def compare_layer(cells, key, dss):
    regions = []
    texts = []
    for cell in cells:
        index = layer_index(cell.layout(), key)
        region = db.Region(cell.begin_shapes_rec(index), dss)
        region.merged_semantics = False
        regions.append(region)
        texts.append(db.Texts(cell.begin_shapes_rec(index), dss))

    xor = regions[0] ^ regions[1]
    flat = xor.dup()
    flat.flatten()
    flat.merged_semantics = True
    flat.merge()

    marks = []
    for collection in texts:
        mark = collection.polygons(TEXT_MARK, TEXT_PROPERTY)
        mark.merged_semantics = False
        marks.append(mark)
    same = db.Region.SamePropertiesConstraint
    text_diff = marks[0].not_(marks[1], same) + marks[1].not_(marks[0], same)

    dbu = cells[0].layout().dbu
    return flat.count(), flat.area() * dbu * dbu, text_diff.count()


# ============================================================================
# Report
# ============================================================================
def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        cells = [str(value).ljust(width) if column < 3 or column == 7 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        cells[-1] = str(row[-1])
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def write_report(path, header, rows, verdicts):
    lines = [f"GDS layer comparison, {CHECK}", ""]
    width = max(len(label) for label, _ in header)
    lines += [f"{label.ljust(width)}  {value}" for label, value in header]
    if rows:
        lines += [""] + table(rows)
    lines += [""] + verdicts
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of the same top cell on every layer and datatype "
                    "by a hierarchical XOR. Only metal and via layers of the interconnect "
                    "that are not held may differ.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--held", nargs="+", required=True, metavar="LAYER",
                        help="kit layer names that must not change, e.g. TopMetal1")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", help="expected top cell")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--xor-all", action="store_true",
                        help="XOR every layer, also those whose cell contents are equal")
    args = parser.parse_args()

    start = time.time()
    held = [name for item in args.held for name in item.split(",") if name]
    header = [("Before", args.before), ("After", args.after), ("Layer names", args.lyp),
              ("Held", " ".join(held))]
    rows = []
    verdicts = []

    try:
        names, bases = kit_layers(args.lyp)
        kit_names = set(bases.values())
        unknown = [name for name in held + INTERCONNECT if name not in kit_names]
        if unknown:
            raise CannotRun(f"{args.lyp} does not name {', '.join(unknown)}")
        if not held:
            raise CannotRun("no held layer given")
        may_change = [name for name in INTERCONNECT if name not in held]
        header.append(("May change", " ".join(may_change)))
        header.append(("Fixed", "every other layer, named by the kit or not"))

        # --------------------------------------------------------------------
        # Files and top cells
        # --------------------------------------------------------------------
        before = read_layout(args.before, "before")
        after = read_layout(args.after, "after")
        cells = [top_cell(before, args.before, "before"), top_cell(after, args.after, "after")]
        if cells[0].name != cells[1].name:
            raise CannotRun(f"top cells differ, {cells[0].name} before and {cells[1].name} after")
        if args.top and cells[0].name != args.top:
            raise CannotRun(f"top cell is {cells[0].name}, expected {args.top}")
        if abs(before.dbu - after.dbu) > 1e-12:
            raise CannotRun(f"database units differ, {before.dbu} before and {after.dbu} after")
        header.insert(0, ("Top cell", cells[0].name))

        keys = sorted({(info.layer, info.datatype)
                       for layout in (before, after)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        if not keys:
            raise CannotRun("neither file holds a layer")
        header.append(("Method", "cell contents by digest, then a deep XOR of shapes and of text "
                                  f"origins with their strings on each layer not proven equal, "
                                  f"{args.threads} threads"))
        header.append(("Not compared", "text size, orientation and font, user properties and cell names"))

        # --------------------------------------------------------------------
        # Layers
        # --------------------------------------------------------------------
        contents = [Contents(cell) for cell in cells]
        print(f"  cell contents read, {time.time() - start:.1f} s", flush=True)
        dss = db.DeepShapeStore()
        dss.threads = args.threads
        rows.append(["Layer", "GDS", "Rule", "Shapes before", "Shapes after", "Texts before",
                     "Texts after", "Compared by", "XOR polygons", "XOR area um2", "Texts differing",
                     "Result"])
        forbidden = []
        changed = []
        failed = []
        for key in keys:
            name = layer_name(key, names, bases)
            base = bases.get(key[0])
            rule = "held" if base in held else "may change" if base in may_change else "fixed"
            gds = f"{key[0]}/{key[1]}"
            (shapes_before, texts_before), (shapes_after, texts_after) = [side.counts(key) for side in contents]
            row = [name, gds, rule, shapes_before, shapes_after, texts_before, texts_after]

            layer_start = time.time()
            if not args.xor_all and cells_equal(contents, cells[0].name, key):
                rows.append(row + ["cells", 0, f"{0:.4f}", 0, "same"])
                continue
            try:
                xor_count, xor_area, text_diff = compare_layer(cells, key, dss)
            except Exception as error:
                failed.append(name)
                rows.append(row + ["XOR", "-", "-", "-", "FAIL cannot compare"])
                verdicts.append(f"FAIL  {CHECK}: {name} ({gds}) cannot be compared: {error}")
                continue
            seconds = time.time() - layer_start

            if xor_count == 0 and text_diff == 0 and texts_before == texts_after:
                outcome = "same" if shapes_before == shapes_after else "same area, shape count differs"
            elif rule == "may change":
                outcome = "changed"
                changed.append(name)
            else:
                outcome = f"FAIL changed on a {rule} layer"
                forbidden.append(name)
                verdicts.append(f"FAIL  {CHECK}: {name} ({gds}) differs on a {rule} layer, "
                                f"{count(xor_count, 'XOR polygon')} of {xor_area:.4f} um2, "
                                f"{count(text_diff, 'text')} differing")
            rows.append(row + ["XOR", xor_count, f"{xor_area:.4f}", text_diff, outcome])
            print(f"  {name:<20} {gds:<7} XOR {outcome}, {seconds:.1f} s", flush=True)

    except CannotRun as error:
        verdicts.append(f"FAIL  {CHECK}: cannot run, {error}")
        header.append(("Time", f"{time.time() - start:.1f} s"))
        write_report(args.report, header, rows, verdicts)
        print(verdicts[-1])
        return EXIT_CANNOT_RUN

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    header.append(("Time", f"{time.time() - start:.1f} s"))
    status = 0
    if failed:
        verdicts.append(f"FAIL  {CHECK}: {count(len(failed), 'layer')} of {len(keys)} could not be compared: "
                        f"{', '.join(failed)}")
        status = EXIT_CANNOT_RUN
    if forbidden:
        verdicts.append(f"FAIL  {CHECK}: {count(len(forbidden), 'layer')} that must not change "
                        f"{'differs' if len(forbidden) == 1 else 'differ'}: "
                        f"{', '.join(forbidden)}")
        status = status or EXIT_FORBIDDEN
    if not status:
        verdicts.append(f"PASS  {CHECK}: all {len(keys)} layers compared, "
                        + (f"changed only where allowed: {', '.join(changed)}" if changed
                           else "no layer differs"))
    write_report(args.report, header, rows, verdicts)
    for line in verdicts:
        print(line)
    print(f"Report {args.report}, {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
