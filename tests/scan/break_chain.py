#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan input reconnected
# ============================================================================

import argparse
import re
import sys

from scan_chains import NetlistError, Tracer, read_netlists


def as_written(net):
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the scan input of one flop taken from two flops "
                    "up its chain, so that the chain loses one flop.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists([args.netlist])
        tracer = Tracer(modules, "scan_in", "scan_out")
        tracer.trace(args.top)
        order = tracer.orders[args.top][args.chain]
        if not 2 <= args.position < len(order):
            raise NetlistError(f"chain {args.chain} has {len(order)} flops, "
                               f"no position {args.position} to break")

        victim = order[args.position]
        source = order[args.position - 2]
        instances = {instance.name: instance for instance in modules[args.top].instances}
        new_net = as_written(instances[source].pins["Q"][0])

        with open(args.netlist) as handle:
            text = handle.read()
        start = re.search(re.escape(as_written(victim)) + r"\s*\(", text)
        if start is None:
            raise NetlistError(f"{victim} not found in the text")
        end = text.index(";", start.end())
        body = text[start.end():end]
        body, count = re.subn(r"(\.SCD\()\s*(\\\S+\s|[^()\s]+)\s*(\))",
                              lambda match: match.group(1) + new_net + match.group(3), body)
        if count != 1:
            raise NetlistError(f"{victim}: {count} scan inputs found")
        with open(args.output, "w") as handle:
            handle.write(text[:start.end()] + body + text[end:])
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"chain {args.chain}: scan input of {victim} now taken from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
