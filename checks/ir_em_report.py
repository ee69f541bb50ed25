#!/usr/bin/env python3
# ============================================================================
# ir_em_report.py : IR drop and current density reports from grid summaries
# ============================================================================

import argparse
import os
import sys

CHECK = "ir_em_report"
DESIGNS = {"channel": "rte_channel", "top": "rte_top"}
BLOCK_DROP_PCT = 2.0

LEVEL_MODEL = {
    "channel": [
        "Model        the partition's routed DEF, cells, rails, stripes and SRAM pins",
        "Feeds        TopVia2 arrays where the top's TopMetal2 straps cross the",
        "             partition's TopMetal1 stripes, read from the top's placed DEF",
        "             for each of the four copies",
        "SRAMs        Liberty power of the kit's SRAM at each corner, drawn at the",
        "             SRAM's LEF supply pins (abstract, its own grid not solved)",
    ],
    "top": [
        "Model        the top's routed DEF, cells, rails, stripes, straps and taps",
        "Feeds        the ten TopMetal2 taps at the die edge",
        "Partitions   abstract (the partition LEF), each copy drawing the current",
        "             of the partition's own run at its TopMetal1 supply pins",
        "SRAMs        Liberty power of the kit's SRAMs at each corner, drawn at the",
        "             SRAMs' LEF supply pins (abstract, their own grid not solved)",
    ],
}

CLASS_ORDER = ["Metal1", "Metal1 rail bound", "Metal1 pin links", "Metal1 links off cell pins",
               "Metal1 cell pin bound",
               "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CLASS_NAMES = {
    "Metal1": "Metal1 rails, solved",
    "Metal1 rail bound": "Metal1 rails, bound",
    "Metal1 pin links": "Metal1 pin links, solved",
    "Metal1 links off cell pins": "Metal1 links off pins",
    "Metal1 cell pin bound": "Metal1 cell pins, bound",
}


# ============================================================================
# Summaries
# ============================================================================
def cannot_run(reason):
    print(f"FAIL  {CHECK}: cannot run, {reason}")
    sys.exit(2)


def read_summary(path):
    summary = {"run": [], "partition_run": [], "resistance": [], "drop": [], "density": [],
               "governing": []}
    if not os.path.isfile(path):
        cannot_run(f"grid summary {path} does not exist")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "check":
                summary["level"], summary["workload"] = fields[2], fields[3]
            elif kind in ("layout", "current", "solve", "bench", "verdict"):
                summary[kind] = fields[1:]
            elif kind in summary and isinstance(summary[kind], list):
                summary[kind].append(fields[1:])
            else:
                cannot_run(f"{path}:{number}: unknown row '{kind}'")
    for key in ("level", "workload", "layout", "current", "solve", "bench", "verdict"):
        if key not in summary:
            cannot_run(f"{path} has no '{key}' row, so the grid check did not finish")
    if not summary["drop"] or not summary["density"] or not summary["run"]:
        cannot_run(f"{path} has no drop, density or run rows")
    return summary


def solve_figures(summary):
    corner, volts, celsius, factor = summary["solve"]
    return corner, float(volts), celsius, float(factor)


def corner_order(summaries):
    supplies = {run[0]: float(run[1]) for summary in summaries for run in summary["run"]}
    return sorted(supplies, key=lambda corner: (-supplies[corner], corner))


def class_key(name):
    return (CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER), name)


# ============================================================================
# Tables
# ============================================================================
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def workload_rows(summaries, corners):
    rows = []
    peak = max(summaries, key=lambda summary: float(summary["current"][0]))
    for summary in summaries:
        factor = solve_figures(summary)[3]
        used = {run[0]: float(run[3]) for run in summary["run"]}
        current = float(summary["current"][0])
        rows.append([summary["workload"], summary["bench"][0]]
                    + [f"{used[corner]:.2f}" if corner in used else "-" for corner in corners]
                    + [f"{current:.2f}", f"{current * factor:.2f}", "peak" if summary is peak else ""])
    return rows, peak


def resistance_rows(summary):
    rows = []
    for name, ohms, tc1, basis, factor, used in summary["resistance"]:
        unit = "ohm/sq" if name.startswith(("Metal", "TopMetal")) else "ohm/cut"
        rows.append([name, f"{float(ohms):g} {unit}", f"{tc1} ppm/K", basis, f"{float(factor):.3f}",
                     f"{float(used):.4g} {unit}"])
    return rows


def drop_rows(summaries):
    rows = []
    for summary in summaries:
        for net, percent, millivolts, limit, verdict, where in summary["drop"]:
            share = 100 * float(percent) / float(limit)
            rows.append([summary["workload"], net, f"{float(percent):.3f} %", f"{float(millivolts):.2f}",
                         f"{float(limit):.2f} %", f"{share:.0f} %", verdict, where])
    return rows


def density_rows(summaries):
    rows = []
    for summary in summaries:
        for name, kind, density, unit, lef_limit, share, verdict, where in \
                sorted(summary["density"], key=lambda row: (class_key(row[0]), row[1])):
            label = CLASS_NAMES.get(name, name)
            if kind != "solver":
                label = f"{label} {kind}"
            rows.append([summary["workload"], label, f"{float(density):.3f} {unit}",
                         f"{float(lef_limit):g}", f"{100 * float(share):.0f} %", verdict, where])
    return rows


# ============================================================================
# Reports
# ============================================================================
def level_report(level, summaries):
    corner, volts, celsius, factor = solve_figures(summaries[0])
    corners = corner_order(summaries)
    verdicts = [summary["verdict"][0] for summary in summaries]
    lines = [f"IR drop and current density of {DESIGNS[level]}",
             "=" * len(f"IR drop and current density of {DESIGNS[level]}"), ""]
    each = ", ".join(f"{summary['workload']} {summary['verdict'][0]}" for summary in summaries)
    lines += [f"Verdict      {'PASS' if set(verdicts) == {'PASS'} else 'FAIL'} ({each})",
              f"Layout       {summaries[0]['layout'][0]}",
              f"             sha256 {summaries[0]['layout'][1]}",
              f"Solved at    {corner}: {volts:.2f} V supply, wires at {celsius} C,"
              f" {factor:.2f} x peak current",
              "Current      each instance at the larger of its corners' power over that",
              f"             corner's supply ({', '.join(corners)})"]
    lines += LEVEL_MODEL[level]
    lines += ["Limits       drop as a share of the supply, current density against",
              "             half of the technology LEF's DCCURRENTDENSITY AVERAGE",
              "Power        measured by the sign-off power check on the final netlist with",
              "             its extracted parasitics, glitches left out", ""]

    rows, peak = workload_rows(summaries, corners)
    lines += ["1 Workloads", "-----------", "",
              "Power used at each corner in mW, and the current solved in mA: the sum over",
              "the instances of the larger of their corners' currents.", ""]
    lines += table(["Workload", "Bench run"] + corners + ["Current", f"At {factor:.2f} x", ""], rows)
    for summary in summaries:
        counts = ", ".join(f"{count} at every corner alike" if name == "equal" else f"{count} at {name}"
                           for name, count in summary["governing"])
        lines.append(f"{summary['workload']}: instances drawing the most {counts}")
        for run in summary["partition_run"]:
            lines.append(f"{summary['workload']}: each {DESIGNS['channel']} at {float(run[2]):.2f} mW"
                         f" at {run[0]} (the top's run counted {float(run[4]):.2f} mW)")
    lines.append("")

    lines += ["2 Resistance", "------------", "",
              f"Technology LEF values taken at 300 K and raised to {celsius} C by TC1 of the SG13G2",
              "Process Specification, section 2.13. The kit gives no coefficient for vias,",
              "which take the largest metal coefficient (assumed).", ""]
    lines += table(["Layer", "LEF", "TC1", "Basis", "Factor", "Used"], resistance_rows(summaries[0]))
    lines.append("")

    lines += ["3 Static drop", "-------------", "",
              f"Worst drop at a cell or macro supply pin, in % of {volts:.2f} V, at {factor:.2f} x peak.", ""]
    lines += table(["Workload", "Net", "Drop", "mV", "Limit", "Share", "Verdict", "Where"],
                   drop_rows(summaries))
    lines.append("")

    lines += ["4 Current density", "-----------------", "",
              f"Worst segment of each layer and via class at {factor:.2f} x peak, wires in mA/um of",
              "width, vias in mA per cut. The share is of half the LEF limit. Solved figures",
              "come from every resistor of the solution. The Metal1 rail bound takes all",
              "current of the cells between two adjacent taps of a rail through that",
              "stretch of rail, and the cell pin bound all current of a cell through its",
              "narrowest Metal1 supply pin shape. Places are in um from the origin of",
              f"{DESIGNS[level]}.", ""]
    lines += table(["Workload", "Layer or class", "Worst", "LEF", "Share", "Verdict", "Where"],
                   density_rows(summaries))
    lines.append("")
    lines.append(f"Peak workload: {peak['workload']} ({peak['bench'][0]})")
    return lines


def block_report(levels):
    channel, top = levels["channel"], levels["top"]
    corner, volts, celsius, factor = solve_figures(top[0])
    corners = corner_order(top)
    lines = ["IR drop and current density of the block", "=" * 40, ""]
    verdicts = [summary["verdict"][0] for summary in channel + top]
    rows = []
    block_ok = True
    for top_summary in top:
        workload = top_summary["workload"]
        matches = [summary for summary in channel if summary["workload"] == workload]
        if not matches:
            cannot_run(f"no partition summary for the {workload} workload")
        for net in ("VDD", "VSS"):
            partition = next(row for row in matches[0]["drop"] if row[0] == net)
            level = next(row for row in top_summary["drop"] if row[0] == net)
            total = float(partition[1]) + float(level[1])
            ok = total <= BLOCK_DROP_PCT
            block_ok &= ok
            rows.append([workload, net, f"{float(partition[1]):.3f} %", f"{float(level[1]):.3f} %",
                         f"{total:.3f} %", f"{total / 100 * volts * 1000:.2f}", f"{BLOCK_DROP_PCT:.2f} %",
                         f"{100 * total / BLOCK_DROP_PCT:.0f} %", "PASS" if ok else "FAIL"])
    verdict = "PASS" if block_ok and set(verdicts) == {"PASS"} else "FAIL"
    lines += [f"Verdict      {verdict}",
              f"Solved at    {corner}: {volts:.2f} V supply, wires at {celsius} C,"
              f" {factor:.2f} x peak current",
              f"Partition    {channel[0]['layout'][0]}, sha256 {channel[0]['layout'][1][:16]}",
              f"Top          {top[0]['layout'][0]}, sha256 {top[0]['layout'][1][:16]}",
              "Model        each level solved on its own: the partition on its full layout",
              "             fed at its TopVia2 arrays, the top with the partition as an",
              "             abstract drawing its current at its TopMetal1 pins", ""]

    power_rows, peak = workload_rows(top, corners)
    lines += ["1 Block power", "-------------", "",
              f"The top's own instances with four {DESIGNS['channel']} copies at the partition's run of",
              "the same workload and corner, in mW, and the block current solved in mA.", ""]
    lines += table(["Workload", "Bench run"] + corners + ["Current", f"At {factor:.2f} x", ""], power_rows)
    lines.append("")

    lines += ["2 Static drop", "-------------", "",
              "The partition's worst drop over its four copies and the top's worst drop,",
              f"added per rail, in % of {volts:.2f} V at {factor:.2f} x peak. The two worst points",
              "need not lie over each other, so the sum is an upper bound.", ""]
    lines += table(["Workload", "Net", "Partition", "Top", "Sum", "mV", "Limit", "Share", "Verdict"], rows)
    lines.append("")

    lines += ["3 Current density", "-----------------", "",
              "The worst share of half the LEF limit on each layer and via class, over both",
              "workloads, with the level that holds it.", ""]
    worst = {}
    for level, summaries in (("channel", channel), ("top", top)):
        for summary in summaries:
            for name, kind, density, unit, lef_limit, share, verdict_text, where in summary["density"]:
                label = CLASS_NAMES.get(name, name)
                if kind != "solver":
                    label = f"{label} {kind}"
                key = (class_key(name), label)
                if key not in worst or float(share) > worst[key][0]:
                    worst[key] = (float(share), [label, f"{float(density):.3f} {unit}", f"{float(lef_limit):g}",
                                                f"{100 * float(share):.0f} %", verdict_text,
                                                f"{level} {summary['workload']}", where])
    lines += table(["Layer or class", "Worst", "LEF", "Share", "Verdict", "Level", "Where"],
                   [worst[key][1] for key in sorted(worst)])
    lines.append("")
    lines.append(f"Peak workload of the block: {peak['workload']} ({peak['bench'][0]})")
    return lines, verdict


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("summaries", nargs="+", help="summary.tsv of each level and workload")
    args = parser.parse_args()

    levels = {}
    for path in args.summaries:
        summary = read_summary(path)
        levels.setdefault(summary["level"], []).append(summary)
    os.makedirs(args.out, exist_ok=True)

    verdicts = []
    for level, summaries in sorted(levels.items()):
        lines = level_report(level, summaries)
        path = os.path.join(args.out, f"ir_em_{level}.txt")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        verdicts.append((path, lines[3].split()[1]))
    if "channel" in levels and "top" in levels:
        lines, verdict = block_report(levels)
        path = os.path.join(args.out, "ir_em_block.txt")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        verdicts.append((path, verdict))

    # A report that fails is still written, and the status says so
    for path, verdict in verdicts:
        print(f"{verdict}  {CHECK}: {path}")
    return 0 if all(verdict == "PASS" for _, verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
