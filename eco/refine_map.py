# ============================================================================
# refine_map.py : spare map moves judged by routing trials
# ============================================================================
"""Improves a spare map by moves that are laid out and measured.

Each round takes the nets that the flow measured over the transition limit
and tries single moves on their gates: a gate to another cell, a gate with
the gates that feed it alone into another set, or a new hold term form.
The model of eco/spare_timing.py, scaled on each net whose pins stay put by
the ratio of its measured to its modelled transition, ranks the moves. The
best few are laid out side by side by the ECO's own make targets, and the
one with the lowest measured excess over the limit (plus one per pin over
it) is kept if it beats the current map. The kept moves are written in the
form that eco/map_spares.py --refinements applies.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import map_spares
import spare_timing

LIMIT = 0.6
MARGIN = 0.03
WINDOW = 900.0
SET_WINDOW = 700.0
LATENESS_ALLOWED = 0.3
NEUTRAL_DELTA = 0.1
RATIO_MOVED = 0.8


# ----------------------------------------------------------------------------
# Model of a map
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, args):
        self.cells = map_spares.read_spares(args.spares)
        with open(args.blocked) as blocked:
            for line in blocked:
                if line.strip() and not line.startswith("#"):
                    self.cells.pop(line.split()[0], None)
        self.flops = map_spares.read_flops(args.flops)
        instances = {instance for moved in map_spares.MOVED_SINKS.values() for instance, pin in moved}
        self.layout = map_spares.read_layout(args.layout, map_spares.tap_net_names(), instances)
        self.tap_nets = map_spares.read_tap_loads(args.tap_loads)
        masters = {form[0] for forms in map_spares.FORMS.values() for form in forms}
        masters |= {info["master"] for info in self.tap_nets.values()}
        self.liberty = spare_timing.Liberty(args.liberty, masters)

    def load(self, path):
        text = open(path).read()
        block = re.search(r"set eco_hold_terms \{(.*?)\n\}", text, re.S)
        terms = {int(bit): (form, valid, valid_n) for bit, form, valid, valid_n in
                 re.findall(r"\{\s*(\d+)\s+(\w+)\s+(\w+)\s+(\w+)\s*\}", block.group(1))}
        wires, net_loads, places = self.layout
        placement = map_spares.Placement(map_spares.all_gates(terms), self.cells, self.flops, wires,
                                         net_loads, places, self.tap_nets, self.liberty)
        placement.terms = terms
        for line in text.splitlines():
            words = line.replace("{", " ").split()
            if len(words) > 3 and words[0] in placement.gates:
                placement.cell_of[words[0]] = words[2]
                placement.gate_at[words[2]] = words[0]
        missing = sorted(gate for gate in placement.gates if gate not in placement.cell_of)
        if missing:
            sys.exit("%s: no cell for %s" % (path, " ".join(missing)))
        placement.evaluate()
        return placement


def apply_moves(placement, moves):
    for move in moves:
        if move[0] == "term":
            if map_spares.change_term(placement, move[1], tuple(move[2:])) is None:
                sys.exit("no free cells for %s" % (move,))
    for move in moves:
        if move[0] == "move":
            gate, cell = move[1:]
            old = placement.cell_of[gate]
            other = placement.gate_at.get(cell)
            if other != gate:
                map_spares.swap(placement, gate, cell, other, old)
    placement.rebuild()
    placement.evaluate()


# ----------------------------------------------------------------------------
# Measured figures of a laid-out map
# ----------------------------------------------------------------------------
def measure(folder):
    log = open(os.path.join(folder, "logs", "finish_eco.log")).read()
    checks = re.search(r"ECO checks: \d+ antenna nets mended by bridges, (\d+) router markers, "
                       r"(\d+) antenna nets", log)
    if not checks:
        sys.exit("%s: no ECO checks line" % folder)
    slack = []
    for line in open(os.path.join(folder, "reports", "metal_eco_slack.txt")).read().splitlines()[1:]:
        words = line.split()
        if len(words) != 6:
            sys.exit("%s: unparsed slack line: %s" % (folder, line))
        slack.append((float(words[2]), float(words[4])))
    pins = {}
    others = 0
    section = None
    for line in open(os.path.join(folder, "reports", "metal_eco_electrical.rpt")):
        if line.startswith("max "):
            section = line.strip()
        elif "VIOLATED" in line and section == "max slew":
            words = line.split()
            pins[words[0]] = max(pins.get(words[0], 0.0), float(words[2]))
        elif "VIOLATED" in line:
            others += 1
    nets = {}
    for line in open(os.path.join(folder, "reports", "metal_eco_net_slews.txt")).read().splitlines()[1:]:
        name, slew, count = line.split()
        nets[name] = float(slew)
    result = {"markers": int(checks.group(1)), "antenna": int(checks.group(2)),
              "setup": min(s for s, h in slack), "hold": min(h for s, h in slack),
              "pins": len(pins), "excess": sum(slew - LIMIT for slew in pins.values()),
              "worst": max(pins.values(), default=0.0), "nets": nets}
    clean = result["markers"] == 0 and result["antenna"] == 0 and result["setup"] > 0 \
        and result["hold"] > 0 and others == 0
    result["score"] = round(result["excess"] + result["pins"], 3) if clean else float("inf")
    return result


def lay_out(folder, map_path, source):
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    for name in ("start.odb", "capture_flops.txt", "spare_blocked.txt", "tap_loads.txt"):
        if not os.path.exists(os.path.join(folder, name)):
            shutil.copy2(os.path.join(source, name), os.path.join(folder, name))
    shutil.copy(map_path, os.path.join(folder, "map.tcl"))
    command = ["make", "ECO_DIR=" + folder, "ECO_MAP=" + os.path.join(folder, "map.tcl"), "eco-layout"]
    return subprocess.Popen(command, stdout=open(os.path.join(folder, "logs", "refine.log"), "w"),
                            stderr=subprocess.STDOUT)


# ----------------------------------------------------------------------------
# Candidate moves
# ----------------------------------------------------------------------------
def ends(placement, signal):
    found = {placement.cell_of[gate] for gate in placement.loads.get(signal, [])}
    if signal in placement.gates:
        found.add(placement.cell_of[signal])
    return found


class Judge:
    """Predicted transition excess: the model, scaled by the measured ratio
    on nets whose pins did not move."""

    def __init__(self, placement, measured):
        self.placement = placement
        net_of = {placement.result[s][3][0]: s for s in placement.result}
        self.ratio = {}
        for net, slew in measured["nets"].items():
            signal = net_of.get(net)
            if signal is not None and placement.result[signal][3][5] > 0.05:
                self.ratio[signal] = slew / placement.result[signal][3][5]
        self.ends = {s: ends(placement, s) for s in placement.result}
        self.base = {s: self.predict(s) for s in placement.result}
        self.violating = sorted((s for s in placement.result
                                 if measured["nets"].get(placement.result[s][3][0], 0.0) > LIMIT - 0.02),
                                key=lambda s: -measured["nets"][placement.result[s][3][0]])
        self.lateness = placement.summary()["lateness"]

    def predict(self, signal):
        placement = self.placement
        same = signal in self.ends and ends(placement, signal) == self.ends[signal]
        return placement.result[signal][3][5] * (self.ratio.get(signal, RATIO_MOVED) if same else RATIO_MOVED)

    def excess(self, value):
        return max(0.0, value - LIMIT + MARGIN)

    def delta(self, signals):
        total = 0.0
        for signal in signals:
            if signal in self.placement.result:
                total += self.excess(self.predict(signal))
            if signal in self.base:
                total -= self.excess(self.base[signal])
        return total


def try_cells(placement, judge, moves):
    """Predicted change of excess and of the target's own excess for a list
    of gate moves; the placement is left as it was."""
    undo = []
    touched = []
    for gate, cell in moves:
        old = placement.cell_of[gate]
        other = placement.gate_at.get(cell)
        map_spares.swap(placement, gate, cell, other, old)
        undo.append((gate, cell, other, old))
        touched += [gate] + ([other] if other else [])
    cost, saved = placement.update(touched)
    late = placement.summary()["lateness"]
    delta = judge.delta(saved)
    own = {s: judge.predict(s) - judge.base[s] for s in judge.violating if s in saved}
    for gate, cell, other, old in reversed(undo):
        map_spares.swap(placement, gate, old, other, cell)
    placement.undo(saved)
    return delta, own, late


def candidates(placement, measured, tried):
    judge = Judge(placement, measured)
    found = []
    seen = set()

    def consider(key, moves, target):
        if key in seen or key in tried:
            return
        seen.add(key)
        delta, own, late = try_cells(placement, judge, moves)
        if late > judge.lateness + LATENESS_ALLOWED:
            return
        if delta < -1e-4:
            found.append((delta, key, target))
        elif delta < NEUTRAL_DELTA and own.get(target, 0.0) < -0.05:
            found.append((delta + NEUTRAL_DELTA, key, target))

    # Single gates, to a free cell or in a swap
    for target in judge.violating:
        involved = set(placement.loads.get(target, [])) | ({target} if target in placement.gates else set())
        for gate in sorted(involved):
            old = placement.cell_of[gate]
            here = placement.point(gate)
            for cell in placement.compatible[gate]:
                place = (placement.cells[cell][1], placement.cells[cell][2])
                if cell == old or map_spares.distance(here, place) > WINDOW:
                    continue
                other = placement.gate_at.get(cell)
                moves = [(gate, cell)]
                # A swap has one key whichever of its gates it starts from
                key = tuple(("move",) + move for move in sorted(moves + ([(other, old)] if other else [])))
                if other is not None and old not in placement.compatible_set[other]:
                    free = [c for c in placement.compatible[other] if c not in placement.gate_at]
                    if not free:
                        continue
                    home = min(free, key=lambda c: (map_spares.distance(
                        place, (placement.cells[c][1], placement.cells[c][2])), c))
                    moves = [(other, home), (gate, cell)]
                    key = tuple(("move",) + move for move in moves)
                consider(key, moves, target)

    # A gate with the gates that feed it alone, into another set
    groups = map_spares.clusters(placement)
    for target in judge.violating:
        involved = set(placement.loads.get(target, [])) | ({target} if target in placement.gates else set())
        for root, members in sorted(groups.items()):
            if not involved & set(members):
                continue
            here = placement.point(root)
            for name, place in sorted(placement.set_place.items()):
                if map_spares.distance(here, place) > SET_WINDOW:
                    continue
                moves = []
                for gate in members:
                    old = placement.cell_of[gate]
                    free = [c for c in placement.set_cells[name]
                            if c in placement.compatible_set[gate] and c not in [m[1] for m in moves]
                            and placement.gate_at.get(c) not in members
                            and (placement.gate_at.get(c) is None
                                 or old in placement.compatible_set[placement.gate_at[c]])]
                    if not free:
                        break
                    free.sort(key=lambda c: (placement.gate_at.get(c) is not None, c))
                    moves.append((gate, free[0]))
                if len(moves) == len(members) and any(placement.cell_of[g] != c for g, c in moves):
                    consider(tuple(("move",) + move for move in moves), moves, target)

    # Hold term forms of the bits on a violating net
    bits = set()
    for target in judge.violating:
        for gate in set(placement.loads.get(target, [])) | ({target} if target in placement.gates else set()):
            match = re.match(r"[bd](\d+)", gate)
            if match and int(match.group(1)) in map_spares.FIELD_BITS:
                bits.add(int(match.group(1)))
    for bit in sorted(bits):
        for choice in map_spares.term_choices(placement, bit):
            key = (("term", bit) + tuple(choice),)
            if key in tried:
                continue
            before = set(placement.result)
            snapshot = map_spares.change_term(placement, bit, choice)
            if snapshot is None:
                continue
            late = placement.summary()["lateness"]
            delta = judge.delta(before | set(placement.result))
            map_spares.restore_term(placement, snapshot)
            if late <= judge.lateness + LATENESS_ALLOWED and delta < -1e-4:
                found.append((delta, key, "term %d" % bit))

    # One move for each net and gate, most promising first
    found.sort(key=lambda item: (item[0], item[1]))
    chosen = []
    used = set()
    for delta, key, target in found:
        if (target, key[-1][:2]) not in used:
            used.add((target, key[-1][:2]))
            chosen.append((delta, key, target))
    return chosen


# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
def write_moves(path, kept):
    with open(path, "w") as listing:
        listing.write("# Moves kept by eco/refine_map.py, in order\n")
        for move in kept:
            listing.write(" ".join(str(word) for word in move) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares")
    parser.add_argument("flops")
    parser.add_argument("layout")
    parser.add_argument("--blocked", required=True)
    parser.add_argument("--tap-loads", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="map to refine")
    parser.add_argument("--source", required=True, help="ECO folder with the start database")
    parser.add_argument("--work", required=True, help="folder for the trials")
    parser.add_argument("--slots", type=int, default=5)
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    model = Model(args)
    os.makedirs(args.work, exist_ok=True)
    current_map = os.path.join(args.work, "current.tcl")
    shutil.copy(args.start, current_map)
    start = os.path.join(args.work, "slot0")
    if lay_out(start, current_map, args.source).wait() != 0:
        sys.exit("the start map did not lay out")
    current = measure(start)
    print("start: %d pins over the limit, excess %.2f ns, worst %.2f ns"
          % (current["pins"], current["excess"], current["worst"]), flush=True)
    kept = []
    tried = set()
    for round_number in range(1, args.rounds + 1):
        placement = model.load(current_map)
        batch = candidates(placement, current, tried)[:args.slots]
        if not batch:
            break
        runs = []
        for slot, (delta, key, target) in enumerate(batch):
            tried.add(key)
            trial = model.load(current_map)
            apply_moves(trial, key)
            folder = os.path.join(args.work, "slot%d" % slot)
            map_path = os.path.join(args.work, "trial%d.tcl" % slot)
            map_spares.write_map(map_path, trial, model.flops)
            runs.append((slot, key, target, folder, map_path, lay_out(folder, map_path, args.source)))
            # make rewrites shared files of the build at its start
            time.sleep(3)
        results = []
        for slot, key, target, folder, map_path, process in runs:
            if process.wait() != 0:
                print("round %d: %s did not lay out" % (round_number, key), flush=True)
                continue
            figures = measure(folder)
            results.append((figures["score"], slot, key, figures, map_path))
            print("round %d: %-60s %3d pins, excess %6.2f, worst %.2f, setup %+.3f, hold %+.3f"
                  % (round_number, " ".join(" ".join(map(str, move)) for move in key), figures["pins"],
                     figures["excess"], figures["worst"], figures["setup"], figures["hold"]), flush=True)
        results.sort(key=lambda item: item[:2])
        if results and results[0][0] < current["score"]:
            score, slot, key, figures, map_path = results[0]
            shutil.copy(map_path, current_map)
            current = figures
            kept += [move for move in key if move[0] == "term"] + [move for move in key if move[0] == "move"]
            tried = set()
            write_moves(args.output, kept)
            print("round %d: kept, %d pins, excess %.2f ns" % (round_number, figures["pins"], figures["excess"]),
                  flush=True)
    write_moves(args.output, kept)


if __name__ == "__main__":
    main()
