# ============================================================================
# splice_routes.py : routes of the changed nets joined to the design
# ============================================================================
"""Writes the changed DEF: the connected design, with the wires that the
changed nets got in their own routing session. A net routed anew takes
them in place of none. A tapped net got only its branch in the first
session, drawn to a pin on its own wires, and keeps its old wires with the
branch added; the wire check shows that its old wires are all in it."""

import argparse
import re
import sys

from check_wires import covered, shapes


def net_blocks(text):
    """Spans of each regular net statement of a DEF: name -> (start, end)."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for match in re.finditer(r"\n\s*- (\S+)[^;]*;", text[start:end]):
        blocks[match.group(1)] = (start + match.start(), start + match.end())
    return blocks


def routing(statement):
    """The routing statements of one net, without '+ ROUTED' and ';'."""
    head, marker, tail = statement.partition("+ ROUTED")
    if not marker:
        return ""
    return tail.rstrip().rstrip(";").rstrip()


def branch_only(old, new):
    """The new statements less the wire that lies along old wires of the net,
    where the branch leaves its pin along the old wire: a new segment is cut
    back to the part that the old ones do not cover, or left out if they
    cover all of it."""
    old_wires, old_vias = shapes(old.split("NEW"))
    kept = []
    for statement in [part.strip() for part in re.split(r"\bNEW\b", new) if part.strip()]:
        wires, vias = shapes([statement])
        if len(wires) != 1 or vias or "RECT" in statement:
            kept.append(statement)
            continue
        layer, axis, line, low, high = wires[0]
        spans = sorted((a, b) for l, x, c, a, b in old_wires if (l, x, c) == (layer, axis, line))
        parts = [(low, high)]
        for a, b in spans:
            parts = [piece for start, end in parts
                     for piece in ((start, min(end, a)), (max(start, b), end)) if piece[1] > piece[0]]
        if not parts:
            continue
        if parts == [(low, high)] or len(parts) > 1:
            kept.append(statement)
            continue
        start, end = parts[0]
        if axis == "x":
            kept.append("%s ( %d %d ) ( %d * )" % (layer, start, line, end))
        else:
            kept.append("%s ( %d %d ) ( * %d )" % (layer, line, start, end))
    return "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected", help="DEF with the new connections")
    parser.add_argument("routed", help="DEF of the changed nets' own routing session")
    parser.add_argument("nets", help="changed nets, as 'kind name ...' lines")
    parser.add_argument("--kind", choices=("rerouted", "tapped"), required=True,
                        help="the changed nets whose routes are joined")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            words = line.split()
            kinds[words[1]] = words[0]
    text = open(args.connected).read()
    routed_text = open(args.routed).read()
    blocks = net_blocks(text)
    routed_blocks = net_blocks(routed_text)

    edits = []
    for name, kind in sorted(kinds.items()):
        if kind != args.kind:
            continue
        if name not in blocks or name not in routed_blocks:
            sys.exit("FAIL: changed net %s is missing from a DEF" % name)
        start, end = blocks[name]
        statement = text[start:end]
        new = routing(routed_text[slice(*routed_blocks[name])])
        old = routing(statement)
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.partition("+")[0])
        if not new and kind == "rerouted" and len(pins) < 2:
            continue
        if not new:
            sys.exit("FAIL: changed net %s has no route" % name)
        if kind == "rerouted" and old:
            sys.exit("FAIL: net %s to be routed anew still has wires" % name)
        if kind == "tapped" and not old:
            sys.exit("FAIL: tapped net %s has no wires to keep" % name)
        if kind == "tapped":
            new = old + "\n      NEW " + branch_only(old, new)
        head = statement.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
        joined = head + "\n      + ROUTED " + new + " ;"
        edits.append((start, end, joined))

    pieces = []
    last = 0
    for start, end, joined in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(joined)
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as result:
        result.write("".join(pieces))
    count = sum(1 for kind in kinds.values() if kind == args.kind)
    print("spliced the routes of %d %s nets; %d have one pin and no wire"
          % (len(edits), args.kind, count - len(edits)))


if __name__ == "__main__":
    main()
