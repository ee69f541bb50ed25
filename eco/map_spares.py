# ============================================================================
# map_spares.py : spare cells of the release 1.2 capture logic
# ============================================================================
"""Writes the ECO's spare map from the release 1.1 spare list.

The capture logic is given below as gates and per-bit hold terms. Each is
placed at the mean of the points it connects to, and then takes the nearest
free spare cell (or set, for a hold term) of a kind that can serve it. The
map is written as a Tcl table of instance, master, function and pin
connections, which the ECO script applies.
"""

import argparse
import math
import random
import sys

# ----------------------------------------------------------------------------
# Points of the release 1.1 layout (um)
# ----------------------------------------------------------------------------
# Each tapped signal is joined where its existing net passes nearest the
# logic that reads it. Nets are those of the routed release 1.1 top.
TAPS = {
    "f0":      ("net6937", 1604, 1597),
    "f1":      ("net6939", 1604, 1608),
    "f2":      ("_00116_", 1600, 1608),
    "f3":      ("_00117_", 1602, 1608),
    "f4":      ("_00216_", 1602, 1151),
    "f5":      ("_00217_", 1480, 1045),
    "f6":      ("net6956", 1612, 1050),
    "f7":      ("net6958", 1614, 1050),
    "f8":      ("net1809", 1614, 1000),
    "f9":      ("net1810", 1615, 1022),
    "clr":     ("net6220", 1604, 996),
    "wen_n":   ("net7556", 1504, 1162),
    "a0":      ("net7526", 1466, 928),
    "a1":      ("net1707", 1464, 920),
    "a2":      ("net1717", 1474, 1087),
    "a3":      ("net7390", 1466, 920),
    "a4":      ("net7392", 1466, 951),
    "a5":      ("net7532", 1469, 943),
    "a6":      ("net1739", 1467, 913),
    "a7":      ("net7538", 1469, 917),
    "s1":      ("u_mbist.state[1]", 1575, 2359),
    "s2":      ("u_mbist.state[2]", 1535, 2351),
    "e0_n":    ("_01941_", 1579, 2380),
    "e1":      ("u_mbist.element[1]", 1597, 2378),
    "e2_n":    ("_01942_", 1585, 2376),
}

# Sinks moved behind a spare buffer, so that a tapped net keeps its fanout
MOVED_SINKS = {
    "e1_1": [("_22163_", "A", 1581, 2378)],
}

# Capture register: field bit -> signal loaded into it, and the form of its
# hold term (section 12.3 of the design specification)
FIELD_BITS = {
    27: ("idx3", "aoi"),  26: ("idx2", "aoi"),  25: ("idx1", "aoi"),
    24: ("m0", "mux"),    22: ("e2_2", "mux"),  21: ("e1_2", "mux"),  20: ("e0_2", "mux"),
    16: ("wen_n", "mux"),
    7: ("a7", "aoi"), 6: ("a6", "aoi"), 5: ("a5", "aoi"), 4: ("a4", "nand"),
    3: ("a3", "nand"), 2: ("a2", "nand"), 1: ("a1", "nand"), 0: ("a0", "nand"),
}
VALID_BIT = 31

# Where each group of gates starts before the placement is improved
CONTROLLER  = (1550, 2370)
HALF_WAY    = (1540, 1720)
NORTH_FLAGS = (1650, 1600)
CAPTURE     = (1570, 1080)

# ----------------------------------------------------------------------------
# Gates: name, function, inputs and first place; the output net is the name
# ----------------------------------------------------------------------------
GATES = [
    # arming, from the controller's state, driven again half way
    ("arm_n0", "NOR2",  ["s1", "s2"],               CONTROLLER),
    ("arm_1",  "SINV",  ["arm_n0"],                 CONTROLLER),
    ("arm_2",  "SINV",  ["arm_1"],                  HALF_WAY),
    ("arm_3",  "INV",   ["arm_2"],                  CAPTURE),
    # march element, in complement at the capture
    ("e0_1",   "SINV",  ["e0_n"],                   CONTROLLER),
    ("e0_2",   "SINV",  ["e0_1"],                   HALF_WAY),
    ("e1_1",   "SBUF",  ["e1"],                     CONTROLLER),
    ("e1_2",   "SINV",  ["e1_1"],                   HALF_WAY),
    ("e2_1",   "SINV",  ["e2_n"],                   CONTROLLER),
    ("e2_2",   "SINV",  ["e2_1"],                   HALF_WAY),
    # flags of channels 0 and 1, where they pass the register bus
    ("n01",    "NOR2",  ["f0", "f1"],               NORTH_FLAGS),
    ("n23",    "NOR2",  ["f2", "f3"],               NORTH_FLAGS),
    ("a03",    "NAND2", ["n01", "n23"],             NORTH_FLAGS),
    ("mhi",    "MUX2",  ["f0", "f2", "n01"],        NORTH_FLAGS),
    ("a03_1",  "SBUF",  ["a03"],                    NORTH_FLAGS),
    ("n01_1",  "SINV",  ["n01"],                    NORTH_FLAGS),
    ("mhi_1",  "SINV",  ["mhi"],                    NORTH_FLAGS),
    ("n01_2",  "INV",   ["n01_1"],                  CAPTURE),
    ("mhi_2",  "INV",   ["mhi_1"],                  CAPTURE),
    # lowest flag index
    ("n45",    "NOR2",  ["f4", "f5"],               CAPTURE),
    ("n67",    "NOR2",  ["f6", "f7"],               CAPTURE),
    ("n89",    "NOR2",  ["f8", "f9"],               CAPTURE),
    ("a47",    "NAND2", ["n45", "n67"],             CAPTURE),
    ("z47",    "INV",   ["a47"],                    CAPTURE),
    ("a45",    "INV",   ["n45"],                    CAPTURE),
    ("i1lo",   "NOR2",  ["a45", "n67"],             CAPTURE),
    ("m3",     "MUX2",  ["f6", "f8", "n67"],        CAPTURE),
    ("mlo",    "MUX2",  ["f4", "m3", "n45"],        CAPTURE),
    ("idx3",   "NOR2",  ["a03_1", "a47"],           CAPTURE),
    ("idx2",   "NOR2",  ["a03_1", "z47"],           CAPTURE),
    ("idx1",   "MUX2",  ["i1lo", "n01_2", "a03_1"], CAPTURE),
    ("m0",     "MUX2",  ["mlo", "mhi_2", "a03_1"],  CAPTURE),
    ("any",    "NAND2", ["idx3", "n89"],            CAPTURE),
    # load, hold and valid
    ("trig_n", "NAND2", ["arm_3", "any"],           CAPTURE),
    ("trig",   "INV",   ["trig_n"],                 CAPTURE),
    ("stay_n", "NOR2",  ["q31", "trig"],            CAPTURE),
    ("d31",    "NOR2",  ["clr", "stay_n"],          CAPTURE),
    ("free",   "NOR2",  ["q31", "clr"],             CAPTURE),
    ("taken",  "INV",   ["free"],                   CAPTURE),
    ("load",   "NOR2",  ["trig_n", "taken"],        CAPTURE),
    ("hold",   "NOR2",  ["clr", "load"],            CAPTURE),
    ("load_n", "INV",   ["load"],                   CAPTURE),
    ("sel",    "INV",   ["hold"],                   CAPTURE),
    ("load_a", "SBUF",  ["load"],                   CAPTURE),
    ("load_b", "SBUF",  ["load"],                   CAPTURE),
    ("hold_a", "SBUF",  ["hold"],                   CAPTURE),
    ("hold_b", "SBUF",  ["hold"],                   CAPTURE),
]

# Hold terms, D = hold & Q | load & new. "aoi" and "nand" take the value,
# "mux" its complement: there D = sel ? (load & new) : Q, and sel = load or
# clear.
def hold_terms():
    gates = []
    first = {"aoi": "a", "nand": "b"}
    for bit, (new, form) in sorted(FIELD_BITS.items()):
        q = "q%d" % bit
        d = "d%d" % bit
        side = first.get(form, "a")
        hold, load = "hold_" + side, "load_" + side
        if form == "aoi":
            gates += [("b%d_t" % bit, "AOI22", [hold, q, load, new], CAPTURE),
                      (d, "INV", ["b%d_t" % bit], CAPTURE)]
        elif form == "nand":
            gates += [("b%d_p" % bit, "NAND2", [hold, q], CAPTURE),
                      ("b%d_r" % bit, "NAND2", [load, new], CAPTURE),
                      (d, "NAND2", ["b%d_p" % bit, "b%d_r" % bit], CAPTURE)]
        else:
            gates += [("b%d_w" % bit, "NOR2", ["load_n", new], CAPTURE),
                      (d, "MUX2", [q, "b%d_w" % bit, "sel"], CAPTURE)]
    return gates

# ----------------------------------------------------------------------------
# Spare masters that serve each function, with their pins
# ----------------------------------------------------------------------------
# A pin left out keeps its tie. Joined inputs make a NAND or NOR serve as an
# inverter, and an OAI21 with both OR inputs joined serves as a NAND.
FORMS = {
    "NAND2": [("sg13g2_nand2_1", {"A": 0, "B": 1}, "Y"),
              ("sg13g2_o21ai_1", {"A1": 0, "A2": 0, "B1": 1}, "Y")],
    "NOR2":  [("sg13g2_nor2_1", {"A": 0, "B": 1}, "Y")],
    "INV":   [("sg13g2_inv_2", {"A": 0}, "Y"),
              ("sg13g2_nand2_1", {"A": 0, "B": 0}, "Y"),
              ("sg13g2_nor2_1", {"A": 0, "B": 0}, "Y")],
    "SINV":  [("sg13g2_inv_2", {"A": 0}, "Y")],
    "SBUF":  [("sg13g2_buf_2", {"A": 0}, "X")],
    "MUX2":  [("sg13g2_mux2_1", {"A0": 0, "A1": 1, "S": 2}, "X")],
    "AOI22": [("sg13g2_a22oi_1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, "Y")],
}

# Manhattan wire that each output drives within 0.55 ns at the slow corner,
# from the cells' Liberty tables at 0.2 fF/um of extracted wire, which leaves
# 8% of the specification's 0.6 ns limit
REACH = {
    "sg13g2_inv_2": 880, "sg13g2_buf_2": 880,
    "sg13g2_nand2_1": 430, "sg13g2_mux2_1": 430,
    "sg13g2_nor2_1": 220, "sg13g2_a22oi_1": 220, "sg13g2_o21ai_1": 190,
}
Q_REACH   = 380
TAP_REACH = 500

# Delay and output transition of each master, d0 + k * C in ns with C in pF,
# the larger of rise and fall at a 0.33 ns input transition (slow corner)
DRIVE = {
    "sg13g2_buf_2":   (0.235, 2.17, 0.024, 3.09),
    "sg13g2_inv_2":   (0.170, 2.45, 0.088, 2.69),
    "sg13g2_nand2_1": (0.188, 7.13, 0.088, 8.20),
    "sg13g2_a22oi_1": (0.220, 9.16, 0.103, 12.15),
    "sg13g2_mux2_1":  (0.301, 4.38, 0.046, 6.13),
    "sg13g2_nor2_1":  (0.184, 9.16, 0.095, 12.06),
    "sg13g2_o21ai_1": (0.219, 10.64, 0.077, 14.22),
    "tapped":         (0.0, 2.5, 0.0, 3.0),
    "flop":           (0.434, 4.38, 0.029, 6.11),
}
WIRE_PF_PER_UM = 0.0002
PIN_PF = 0.004

# Arrival of each tapped value at the slow corner, in ns from the clock edge
# at the clock port, read from the release 1.1 top's timing, and the time by
# which a capture flop's data input must be settled
ARRIVAL = {"f0": 3.9, "f1": 3.9, "f2": 3.3, "f3": 3.3, "f4": 3.3, "f5": 3.3,
           "f6": 3.8, "f7": 3.8, "f8": 3.0, "f9": 3.0, "clr": 3.2, "wen_n": 3.3,
           "s1": 2.4, "s2": 2.4, "e0_n": 2.6, "e1": 2.4, "e2_n": 2.6}
ADDRESS_ARRIVAL = 3.6
Q_ARRIVAL = 2.9
REQUIRED = 8.8
SLEW_AIM = 0.5

# Share of a cell's input transition that its delay takes on, fitted to the
# Liberty tables of the spares between 0.17 and 0.64 ns
SLEW_DELAY = 0.4


def read_spares(path):
    """Spare cells of the combinational sets: name -> (master, x, y)."""
    cells = {}
    with open(path) as spare_list:
        for line in spare_list:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y = line.split()[:4]
            if name.startswith("spare_set") and "_tie" not in name:
                cells[name] = (master, float(x), float(y))
    return cells


def read_flops(path):
    """Flops of ECO_SPARE: bit -> (instance, x, y)."""
    flops = {}
    with open(path) as flop_list:
        for line in flop_list:
            bit, instance, x, y = line.split()
            flops[int(bit)] = (instance, float(x), float(y))
    return flops


def net_name(signal):
    if signal in TAPS:
        return TAPS[signal][0]
    if signal.startswith("q") and signal[1:].isdigit():
        return "u_reg_bus.eco_spare_q[%s]" % signal[1:]
    return "eco_" + signal


class Placement:
    """Gates on spare cells, with the cost of every net."""

    def __init__(self, gates, cells, flops):
        self.gates = {name: (function, list(inputs)) for name, function, inputs, start in gates}
        self.cells = cells
        self.flops = flops
        self.cell_of = {}
        self.gate_at = {}
        self.rebuild()

    def rebuild(self):
        cells = self.cells
        flops = self.flops
        self.fixed = {signal: (x, y) for signal, (net, x, y) in TAPS.items()}
        for bit, (instance, x, y) in flops.items():
            self.fixed["q%d" % bit] = (x, y)
        self.loads = {}
        for name, (function, inputs) in self.gates.items():
            for signal in inputs:
                self.loads.setdefault(signal, []).append(name)
        self.extra = {}
        for bit in list(FIELD_BITS) + [VALID_BIT]:
            self.extra["d%d" % bit] = [flops[bit][1:]]
        for signal, moved in MOVED_SINKS.items():
            self.extra[signal] = [(x, y) for instance, pin, x, y in moved]
        self.nets_of = {name: set(inputs) | {name} for name, (function, inputs) in self.gates.items()}
        done = set(self.fixed)
        self.order = []
        waiting = sorted(self.gates)
        while waiting:
            ready = [g for g in waiting if all(i in done for i in self.gates[g][1])]
            if not ready:
                sys.exit("the capture logic has a loop through %s" % waiting[0])
            for g in ready:
                self.order.append(g)
                done.add(g)
            waiting = [g for g in waiting if g not in done]
        self.compatible = {}
        for name, (function, inputs) in self.gates.items():
            masters = [form[0] for form in FORMS[function]]
            self.compatible[name] = [c for c in sorted(cells) if cells[c][0] in masters]

    def point(self, name):
        cell = self.cell_of[name]
        return (self.cells[cell][1], self.cells[cell][2])

    def net_cost(self, signal):
        if signal in self.gates:
            start = self.point(signal)
            limit = REACH[self.cells[self.cell_of[signal]][0]]
        elif signal.startswith("q"):
            start, limit = self.fixed[signal], Q_REACH
        else:
            start, limit = self.fixed[signal], TAP_REACH
        points = [self.point(g) for g in self.loads.get(signal, [])] + self.extra.get(signal, [])
        if not points:
            return 0.0, 0.0
        xs = [start[0]] + [p[0] for p in points]
        ys = [start[1]] + [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if signal in TAPS:
            length = max(abs(p[0] - start[0]) + abs(p[1] - start[1]) for p in points)
        return length, max(0.0, length - limit)

    def timing(self):
        """Slack and transition shortfall over all nets, by the model above."""
        arrival = {}
        for signal in self.fixed:
            if signal in ARRIVAL:
                arrival[signal] = ARRIVAL[signal]
            elif signal.startswith("a") and signal[1:].isdigit():
                arrival[signal] = ADDRESS_ARRIVAL
            else:
                arrival[signal] = Q_ARRIVAL
        slew = {signal: 0.3 for signal in arrival}
        penalty = 0.0
        for name in self.order:
            function, inputs = self.gates[name]
            start = max(arrival[i] + SLEW_DELAY * slew[i] for i in inputs)
            master = self.cells[self.cell_of[name]][0]
            length, over = self.net_cost(name)
            loads = len(self.loads.get(name, [])) + len(self.extra.get(name, []))
            load = WIRE_PF_PER_UM * length + PIN_PF * loads
            d0, kd, t0, kt = DRIVE[master]
            arrival[name] = start + d0 + kd * load
            slew[name] = t0 + kt * load
            penalty += 400.0 * max(0.0, slew[name] - SLEW_AIM)
        for signal in self.fixed:
            if signal in TAPS or signal.startswith("q"):
                length, over = self.net_cost(signal)
                loads = len(self.loads.get(signal, []))
                if loads:
                    d0, kd, t0, kt = DRIVE["tapped" if signal in TAPS else "flop"]
                    penalty += 400.0 * max(0.0, kt * (WIRE_PF_PER_UM * length + PIN_PF * loads) - 0.3)
        for bit in list(FIELD_BITS) + [VALID_BIT]:
            penalty += 100.0 * max(0.0, arrival["d%d" % bit] - REQUIRED)
        return penalty

    def cost_of(self, signals):
        total = 0.0
        for signal in signals:
            length, over = self.net_cost(signal)
            total += length + 30.0 * over
        return total


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="spare list of the routed release 1.1 top")
    parser.add_argument("flops", help="bit, instance and place of each ECO_SPARE flop")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--moves", type=int, default=300000)
    parser.add_argument("--repeater-rounds", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocked", help="spare cells whose pins the router cannot reach")
    args = parser.parse_args()

    cells = read_spares(args.spares)
    if args.blocked:
        with open(args.blocked) as blocked:
            for line in blocked:
                if line.strip() and not line.startswith("#"):
                    cells.pop(line.split()[0], None)
    flops = read_flops(args.flops)
    gates = GATES + hold_terms()
    placement = Placement(gates, cells, flops)

    # Start: each gate on the free compatible cell nearest its first place
    for name, function, inputs, start in gates:
        free = [c for c in placement.compatible[name] if c not in placement.gate_at]
        if not free:
            sys.exit("no spare cell can serve gate %s" % name)
        cell = min(free, key=lambda c: (distance((cells[c][1], cells[c][2]), start), c))
        placement.cell_of[name] = cell
        placement.gate_at[cell] = name

    # Annealing, then a repeater on each net that is still over its reach,
    # until none is or no buffer is left
    chooser = random.Random(args.seed)
    anneal(placement, chooser, args.moves, 300.0, 0.01)
    for round_number in range(args.repeater_rounds):
        added = add_repeaters(placement, round_number)
        if not added:
            break
        anneal(placement, chooser, args.moves // 2, 60.0, 0.005)

    write_map(args.output, placement, flops)
    write_report(args.report, placement)


def anneal(placement, chooser, moves, start_temperature, end_share):
    """Moves to free cells and swaps of compatible gates, from a fixed seed."""
    names = sorted(placement.gates)
    current = placement.timing()
    for move in range(moves):
        temperature = start_temperature * (end_share ** (move / moves))
        name = chooser.choice(names)
        cell = chooser.choice(placement.compatible[name])
        other = placement.gate_at.get(cell)
        if other == name:
            continue
        if other is not None and placement.cell_of[name] not in placement.compatible[other]:
            continue
        touched = placement.nets_of[name] | (placement.nets_of[other] if other else set())
        before = placement.cost_of(touched) + current
        old = placement.cell_of[name]
        placement.cell_of[name] = cell
        placement.gate_at[cell] = name
        if other:
            placement.cell_of[other] = old
            placement.gate_at[old] = other
        else:
            del placement.gate_at[old]
        penalty = placement.timing()
        change = placement.cost_of(touched) + penalty - before
        if change <= 0 or chooser.random() < math.exp(-change / temperature):
            current = penalty
        else:
            placement.cell_of[name] = old
            placement.gate_at[old] = name
            if other:
                placement.cell_of[other] = cell
                placement.gate_at[cell] = other
            else:
                del placement.gate_at[cell]


def add_repeaters(placement, round_number):
    """Puts a buffer before the far loads of every net over its reach."""
    added = 0
    free = [c for c in sorted(placement.cells)
            if c not in placement.gate_at and placement.cells[c][0] == "sg13g2_buf_2"]
    for signal in sorted(set(placement.loads) | set(placement.extra)):
        length, over = placement.net_cost(signal)
        if over <= 0 or not free:
            continue
        if signal in placement.gates:
            start = placement.point(signal)
        else:
            start = placement.fixed[signal]
        sinks = [(distance(placement.point(g), start), g) for g in placement.loads.get(signal, [])]
        far = [g for d, g in sorted(sinks) if d > 150] or [g for d, g in sorted(sinks)[-1:]]
        extra = [p for p in placement.extra.get(signal, []) if distance(p, start) > 150]
        if not far and not extra:
            continue
        points = [placement.point(g) for g in far] + extra
        middle = ((start[0] + sum(p[0] for p in points) / len(points)) / 2,
                  (start[1] + sum(p[1] for p in points) / len(points)) / 2)
        cell = min(free, key=lambda c: (distance((placement.cells[c][1], placement.cells[c][2]), middle), c))
        free.remove(cell)
        name = "%s_r%d" % (signal, round_number)
        placement.gates[name] = ("SBUF", [signal])
        for gate in far:
            function, inputs = placement.gates[gate]
            placement.gates[gate] = (function, [name if i == signal else i for i in inputs])
        if extra:
            placement.extra[name] = extra
            placement.extra[signal] = [p for p in placement.extra[signal] if p not in extra]
        placement.cell_of[name] = cell
        placement.gate_at[cell] = name
        added += 1
    placement.rebuild()
    return added


def write_map(path, placement, flops):
    """Tcl table: gate, function, instance, master, then pin and net pairs."""
    with open(path, "w") as table:
        table.write("# Generated by eco/map_spares.py from the release 1.1 spare list; do not edit\n")
        table.write("set eco_spare_map {\n")
        for name in sorted(placement.gates, key=lambda n: placement.cell_of[n]):
            function, inputs = placement.gates[name]
            cell = placement.cell_of[name]
            master = placement.cells[cell][0]
            pins, output = next((p, o) for m, p, o in FORMS[function] if m == master)
            pairs = [(pin, net_name(inputs[index])) for pin, index in pins.items()]
            pairs.append((output, net_name(name)))
            table.write("    {%-7s %-6s %-24s %-15s {%s}}\n" % (
                name, function, cell, master, " ".join("%s {%s}" % pair for pair in pairs)))
        table.write("}\n\n")
        table.write("set eco_flop_inputs {\n")
        for bit in sorted(list(FIELD_BITS) + [VALID_BIT]):
            table.write("    {%2d {%s} eco_d%d}\n" % (bit, flops[bit][0], bit))
        table.write("}\n\n")
        table.write("set eco_moved_sinks {\n")
        for signal, moved in MOVED_SINKS.items():
            for instance, pin, x, y in moved:
                table.write("    {%s %s %s}\n" % (instance, pin, net_name(signal)))
        table.write("}\n")


def write_report(path, placement):
    """Each changed net with its driver, loads and length against its reach."""
    lines = ["%-28s %-15s %5s %6s %6s" % ("net", "driver", "loads", "um", "reach")]
    signals = sorted(set(placement.loads) | set(placement.extra))
    worst = 0.0
    for signal in signals:
        length, over = placement.net_cost(signal)
        if signal in placement.gates:
            driver = placement.cells[placement.cell_of[signal]][0]
            limit = REACH[driver]
        elif signal.startswith("q"):
            driver, limit = "capture flop", Q_REACH
        else:
            driver, limit = "tapped", TAP_REACH
        loads = len(placement.loads.get(signal, [])) + len(placement.extra.get(signal, []))
        worst = max(worst, length / limit)
        lines.append("%-28s %-15s %5d %6.0f %6d%s" % (net_name(signal), driver, loads, length, limit,
                                                      "  over" if over > 0 else ""))
    sets = sorted({placement.cell_of[n].split("_")[1] for n in placement.gates})
    lines.append("gates %d on %d cells of %d sets: %s" % (len(placement.gates), len(placement.cell_of),
                                                        len(sets), " ".join(sets)))
    lines.append("worst length against reach: %.2f" % worst)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
