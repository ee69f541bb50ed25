#!/usr/bin/env python3
# ============================================================================
# antenna_report.py : verdicts from the strict antenna deck's report
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each layer's rule compares with its limit
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

RULES = {
    "Ant.a": ["Ant.a"],
    "Ant.b": [f"Ant.b_{layer}" for layer in METAL_RATIOS],
    "Ant.c": ["Ant.c"],
    "Ant.d": [f"Ant.d_{via}" for via in VIA_RATIOS],
    "Ant.e": [f"Ant.e_{layer}" for layer in METAL_RATIOS],
    "Ant.f": [f"Ant.f_{via}" for via in VIA_RATIOS],
    "Ant.g": ["Ant.g"],
    "Ant.h": ["Ant.h"],
    "Ant.i": ["Ant.i"],
}

# A ratio up to this factor over its limit is listed as a finding rather
# than as a plain excess. Both fail: the layout rules give the limits
# without a tolerance.
FINDING_BAND = 1.1

EXIT_TIMEOUT = 124


class ReportError(Exception):
    pass


def ratio_key(category):
    family, _, layer = category.partition("_")
    if family in ("Ant.b", "Ant.e"):
        return METAL_RATIOS.get(layer)
    if family in ("Ant.d", "Ant.f"):
        return VIA_RATIOS.get(layer)
    return None


def unquote(name):
    name = (name or "").strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return name[1:-1]
    return name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Report reading
# ============================================================================

def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"report {path} cannot be read: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")

    generator = (root.findtext("generator") or "").strip()
    top_cell = (root.findtext("top-cell") or "").strip()

    limits = {}
    categories = root.find("categories")
    if categories is None:
        raise ReportError(f"{path} has no categories")
    for category in categories.findall("category"):
        name = unquote(category.findtext("name"))
        description = category.findtext("description") or ""
        match = re.search(r"([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
        limits[name] = float(match.group(1)) if match else None

    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        category = unquote(item.findtext("category"))
        cell = (item.findtext("cell") or "").strip()
        multiplicity = int((item.findtext("multiplicity") or "1").strip())
        box = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.match(r"\[#?([A-Za-z0-9_.]+)\]\s*float:\s*(\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
                continue
            shape = re.match(r"(polygon|box|edge-pair|edge): \((.*)\)$", text)
            if shape and box is None:
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shape.group(2))
                if not points:
                    raise ReportError(f"marker in {category} has an unreadable shape: {text}")
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
                continue
        if box is None:
            raise ReportError(f"marker in {category} has no shape")
        markers.append({"category": category, "cell": cell, "multiplicity": multiplicity,
                        "box": box, "values": values})
    return generator, top_cell, limits, markers


# ============================================================================
# Verdicts
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Read the report of the strict antenna deck and print one verdict "
                    "line for each marker and each rule. Every marker fails.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-sha", default="", help="sha256 of the GDS before the run")
    parser.add_argument("--klayout-status", type=int, required=True)
    parser.add_argument("--klayout-log", required=True)
    parser.add_argument("--timeout", type=int, default=0)
    parser.add_argument("--seconds", type=int, default=-1)
    args = parser.parse_args()
    name = args.name

    def cannot_run(reason):
        print(f"FAIL  {name}: cannot run, {reason}")
        sys.exit(2)

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    if not os.path.isfile(args.gds):
        cannot_run(f"GDS {args.gds} does not exist")
    if args.klayout_status == EXIT_TIMEOUT:
        cannot_run(f"KLayout was stopped at the time-out of {args.timeout} s, see {args.klayout_log}")
    if args.klayout_status != 0:
        cannot_run(f"KLayout ended with status {args.klayout_status}, see {args.klayout_log}")
    try:
        with open(args.klayout_log, errors="replace") as stream:
            errors = [line.rstrip() for line in stream if re.search(r"\bERROR\b|: Error ", line)]
    except OSError as error:
        cannot_run(f"no KLayout log: {error}")
    if errors:
        cannot_run(f"KLayout reported an error ({errors[0]}), see {args.klayout_log}")
    gds_sha = sha256(args.gds)
    if args.gds_sha and args.gds_sha != gds_sha:
        cannot_run(f"{args.gds} changed during the run ({args.gds_sha[:12]} before, {gds_sha[:12]} after)")
    if not os.path.isfile(args.report):
        cannot_run(f"report {args.report} does not exist")

    try:
        generator, top_cell, limits, markers = read_report(args.report)
    except (ReportError, ValueError) as error:
        cannot_run(str(error))
    if os.path.basename(args.deck) not in generator:
        cannot_run(f"report {args.report} was not written by {args.deck} ({generator})")
    if top_cell != args.topcell:
        cannot_run(f"report {args.report} is of cell {top_cell}, not {args.topcell}")
    expected = [category for categories in RULES.values() for category in categories]
    missing = [category for category in expected if category not in limits]
    if missing:
        cannot_run(f"report {args.report} lacks the rules {' '.join(missing)}")

    print(f"GDS {args.gds} sha256 {gds_sha}")
    print(f"deck {args.deck}, KLayout {args.seconds} s")

    # ------------------------------------------------------------------------
    # Markers
    # ------------------------------------------------------------------------
    failures = 0
    over = 0
    findings = 0
    unrated = 0
    places = set()
    markers.sort(key=lambda marker: (marker["category"], marker["box"]))
    for marker in markers:
        category = marker["category"]
        limit = limits.get(category)
        key = ratio_key(category)
        ratio = marker["values"].get(key) if key else None
        x1, y1, x2, y2 = marker["box"]
        place = f"({x1:.3f},{y1:.3f};{x2:.3f},{y2:.3f})"
        if marker["cell"] != args.topcell:
            place += f" in {marker['cell']}"
        if marker["multiplicity"] != 1:
            place += f" x{marker['multiplicity']}"
        places.add(place)

        if ratio is None or limit is None:
            grade = "no ratio in the report"
            unrated += 1
        elif ratio > limit * FINDING_BAND:
            grade = f"ratio {ratio:.1f}, over {limit * FINDING_BAND:g} (limit {limit:g})"
            over += 1
        else:
            grade = f"ratio {ratio:.1f}, finding, not over {limit * FINDING_BAND:g} (limit {limit:g})"
            findings += 1
        print(f"FAIL  {name}: {category} at {place}, {grade}")
        failures += 1

    # ------------------------------------------------------------------------
    # Rules
    # ------------------------------------------------------------------------
    flagged = {marker["category"] for marker in markers}
    unknown = sorted(flagged - set(expected))
    for category in unknown:
        print(f"FAIL  {name}: markers under {category}, a rule this check does not know")
        failures += 1
    passes = 0
    for rule, categories in RULES.items():
        if not flagged & set(categories):
            passes += 1
            layers = f" on any of its {len(categories)} layers" if len(categories) > 1 else ""
            print(f"PASS  {name}: {rule} has no marker{layers}")

    if failures:
        without = f", {unrated} without a ratio" if unrated else ""
        print(f"FAIL  {name}: {len(markers)} markers at {len(places)} places, {over} over the limit "
              f"by more than {round((FINDING_BAND - 1) * 100)}%, {findings} findings within it"
              f"{without}, on {os.path.basename(args.gds)} {gds_sha[:12]}")
        sys.exit(1)
    print(f"PASS  {name}: all {passes} rules without a marker, on {os.path.basename(args.gds)} "
          f"{gds_sha[:12]}, KLayout {args.seconds} s")


if __name__ == "__main__":
    main()
