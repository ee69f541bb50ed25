# ============================================================================
# wire_marks.py : pixel marks of the changed nets' wires
# ============================================================================
"""Appends a mark for every wire of the changed nets to the picture's marks,
in the frame that the picture script wrote as their first line."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_wires  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="routed DEF after the change")
    parser.add_argument("nets", help="changed nets, as 'kind name ...' lines")
    parser.add_argument("marks", help="marks file of the picture, appended to")
    args = parser.parse_args()

    with open(args.marks) as marks:
        frame = marks.readline().split()
    if not frame or frame[0] != "frame":
        sys.exit("FAIL: %s does not start with the picture's frame" % args.marks)
    left, top, dbu, resolution = int(frame[1]), int(frame[2]), int(frame[3]), float(frame[4])
    names = [line.split()[1] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    nets = check_wires.read_nets(args.change)
    count = 0
    with open(args.marks, "a") as marks:
        for name in names:
            if name not in nets:
                continue
            wires, vias = check_wires.shapes(nets[name][1])
            for layer, axis, line, low, high in wires:
                if axis == "x":
                    box = (low, line, high, line)
                elif axis == "y":
                    box = (line, low, line, high)
                else:
                    continue
                marks.write("wire %.1f %.1f %.1f %.1f\n" % (
                    (box[0] - left) / dbu / resolution, (top - box[3]) / dbu / resolution,
                    (box[2] - left) / dbu / resolution, (top - box[1]) / dbu / resolution))
                count += 1
    print("%d wire marks of %d changed nets" % (count, len(names)))


if __name__ == "__main__":
    main()
