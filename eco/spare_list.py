# ============================================================================
# spare_list.py : spare list that the changed top must match
# ============================================================================
"""Writes the release 1.1 spare list as the change leaves it: each spare of
the map loses, from its tie pins, the pins that the map connects to logic,
and everything else stays as listed. Prints the spares that the change uses."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="spare list of the release 1.1 top")
    parser.add_argument("map", help="the change's spare map")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = {}
    for line in open(args.map):
        match = re.match(r"\s*\{(\S+)\s+\S+\s+(spare_\S+)\s+\S+\s+\{(.*)\}\}\s*$", line)
        if match:
            pins = re.findall(r"(\S+) \{[^}]*\}", match.group(3))
            used.setdefault(match.group(2), set()).update(pins)
    if not used:
        sys.exit("FAIL: no spare in %s" % args.map)

    out = []
    found = set()
    for line in open(args.spares):
        words = line.split()
        if line.startswith("#") or not words or words[0] not in used:
            out.append(line)
            continue
        found.add(words[0])
        ties = words[5].split(",") if len(words) > 5 else []
        kept = [tie for tie in ties if tie.split("=")[0] not in used[words[0]]]
        out.append(" ".join(words[:5] + ([",".join(kept)] if kept else [])) + "\n")
    missing = sorted(set(used) - found)
    if missing:
        sys.exit("FAIL: spares of the map not on the list: %s" % " ".join(missing))
    with open(args.output, "w") as result:
        result.writelines(out)
    print("the change uses %d spares: %s" % (len(used), " ".join(sorted(used))))


if __name__ == "__main__":
    main()
