# ============================================================================
# check_wires.py : wires of the metal-only change against its start
# ============================================================================
"""Compares the routed DEF of the change with the release 1.1 one.

Every net that the change did not name keeps its pins and wires exactly. A
tapped net keeps every wire and via it had, and its new ones lie below the
held layers. A net routed anew lies below them too. Exits 1 on any fault.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Regular nets of a DEF: name -> (pins, routing statements)."""
    nets = {}
    section = False
    current = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if stripped.startswith("END NETS"):
                section = False
                continue
            if not section:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and current is not None:
                nets[current] = split_net(" ".join(text))
                current = None
    if not nets:
        sys.exit("FAIL: no regular nets in %s" % path)
    return nets


def split_net(text):
    head, marker, tail = text.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
    routing = tail.rstrip(" ;")
    statements = [s.strip() for s in re.split(r"\bNEW\b", routing) if s.strip()]
    return pins, statements


def shapes(statements):
    """Wire segments (layer, axis, line, low, high) and vias (layer, x, y, name)."""
    wires = []
    vias = []
    for statement in statements:
        layer = statement.split()[0]
        if "RECT" in statement:
            wires.append((layer, "rect", statement, 0, 0))
            continue
        points = []
        for x, y in POINT.findall(statement):
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
        rest = POINT.sub(" ", statement).split()[1:]
        names = [word for word in rest if not word.startswith(("RECT", "MASK", "+"))]
        for start, end in zip(points, points[1:]):
            if start[1] == end[1]:
                wires.append((layer, "x", start[1], min(start[0], end[0]), max(start[0], end[0])))
            else:
                wires.append((layer, "y", start[0], min(start[1], end[1]), max(start[1], end[1])))
        if names and points:
            vias.append((layer, points[-1][0], points[-1][1], names[-1]))
    return wires, vias


def rect_box(statement):
    """Absolute box of a patch 'LAYER ( x y ) RECT ( dx0 dy0 dx1 dy1 )'."""
    numbers = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT")[0].split("(", 1)[1])[:2]]
    offsets = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT")[1])[:4]]
    return (numbers[0] + offsets[0], numbers[1] + offsets[1], numbers[0] + offsets[2], numbers[1] + offsets[3])


def covered(segment, segments):
    """A segment lies within the union of the collinear ones; a patch lies
    on a wire of its layer whose centre line crosses it end to end."""
    layer, axis, line, low, high = segment
    if axis == "rect":
        if segment in segments:
            return True
        x0, y0, x1, y1 = rect_box(line)
        if x1 - x0 >= y1 - y0:
            return any(l == layer and a == "x" and y0 <= c <= y1 and lo <= x0 and hi >= x1
                       for l, a, c, lo, hi in segments)
        return any(l == layer and a == "y" and x0 <= c <= x1 and lo <= y0 and hi >= y1
                   for l, a, c, lo, hi in segments)
    spans = sorted((a, b) for l, x, c, a, b in segments if (l, x, c) == (layer, axis, line))
    reach = low
    for a, b in spans:
        if a <= reach and b >= reach:
            reach = max(reach, b)
        if reach >= high:
            return True
    return reach >= high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF of release 1.1")
    parser.add_argument("change", help="routed DEF after the change")
    parser.add_argument("nets", help="changed nets of the change, as 'kind name' lines")
    parser.add_argument("--held", nargs="+", required=True, help="layers the change may not use")
    args = parser.parse_args()

    start = read_nets(args.start)
    change = read_nets(args.change)
    kinds = {}
    with open(args.nets) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            kind, name = line.split()[:2]
            if kind not in ("tapped", "rerouted"):
                sys.exit("FAIL: unknown kind in %s: %s" % (args.nets, line.strip()))
            kinds[name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name] = kind

    faults = []
    held = set(args.held)
    same = 0
    for name in sorted(set(start) | set(change)):
        kind = kinds.get(name)
        before = start.get(name)
        after = change.get(name)
        if kind is None:
            if before != after:
                faults.append("%s changed but is not a changed net" % name)
            else:
                same += 1
            continue
        if after is None:
            faults.append("%s is missing after the change" % name)
            continue
        wires, vias = shapes(after[1])
        if kind == "tapped":
            old_wires, old_vias = shapes(before[1])
            lost = [w for w in old_wires if not covered(w, wires)]
            lost += [v for v in old_vias if v not in vias]
            if lost:
                faults.append("%s lost %d of its wires or vias, first %s" % (name, len(lost), lost[0]))
            new = [w for w in wires if not covered(w, old_wires)] + [v for v in vias if v not in old_vias]
        else:
            new = wires + vias
        high = [shape for shape in new if shape[0] in held]
        if high:
            faults.append("%s has %d new shapes on a held layer, first %s" % (name, len(high), high[0]))

    for name in kinds:
        if name not in change:
            faults.append("changed net %s is not in %s" % (name, args.change))
    tapped = sum(1 for kind in kinds.values() if kind == "tapped")
    print("nets: %d unchanged, %d tapped, %d routed anew" % (same, tapped, len(kinds) - tapped))
    for fault in faults[:30]:
        print("FAIL: " + fault)
    if faults:
        print("FAIL: %d wire faults" % len(faults))
        sys.exit(1)
    print("every unchanged net keeps its wires, every tapped net keeps its old wires, "
          "and no new wire is on %s" % ", ".join(args.held))


if __name__ == "__main__":
    main()
