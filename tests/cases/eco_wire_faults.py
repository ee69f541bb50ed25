# ============================================================================
# eco_wire_faults.py : planted wire faults in a copy of the ECO's DEF
# ============================================================================
"""Writes a copy of the changed DEF with three faults: a wire of a net that
the change did not name moved by one site, one wire or via of a tapped net
removed, and a TopMetal1 wire added to a net routed anew."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="routed DEF after the change")
    parser.add_argument("nets", help="changed nets, as 'kind name' lines")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            kind, name = line.split()[:2]
            kinds[name] = kind
    tapped = sorted(n for n, k in kinds.items() if k == "tapped")[0]
    rerouted = sorted(n for n, k in kinds.items() if k == "rerouted" and n.startswith("eco_"))[0]

    text = open(args.change).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    statements = re.split(r"(?<=;)\n", text[start:end])
    planted = {}
    for index, statement in enumerate(statements):
        match = re.search(r"^\s*- (\S+)", statement, re.M)
        if not match:
            continue
        name = match.group(1)
        if "other" not in planted and name not in kinds and "+ ROUTED Metal2 ( " in statement:
            statements[index] = re.sub(r"\+ ROUTED Metal2 \( (\d+) ",
                                       lambda m: "+ ROUTED Metal2 ( %d " % (int(m.group(1)) + 480),
                                       statement, count=1)
            planted["other"] = name
        elif name == tapped and " NEW " in statement:
            statements[index] = re.sub(r" NEW [^;]*?(?= NEW |\s*;)", "", statement, count=1, flags=re.S)
            planted["tapped"] = name
        elif name == rerouted:
            statements[index] = statement.rstrip().rstrip(";") + " NEW TopMetal1 ( 100000 100000 ) ( 120000 * ) ;"
            planted["held"] = name
    if len(planted) != 3:
        sys.exit("could not plant every fault: %s" % planted)
    with open(args.output, "w") as result:
        result.write(text[:start] + "\n".join(statements) + text[end:])
    for kind in ("other", "tapped", "held"):
        print("planted %s fault on %s" % (kind, planted[kind]))


if __name__ == "__main__":
    main()
