# ============================================================================
# map_spares.py : spare cells of the release 1.2 capture logic
# ============================================================================
"""Writes the ECO's spare map from the release 1.1 spare list.

The capture logic is given below as gates and per-bit hold terms. Each gate
starts on the free spare cell of a kind that can serve it nearest its first
place, and the assignment is then improved by annealing against each net's
length, the wire its driver can take and a delay model of the spares'
Liberty tables. A tapped signal joins the existing net that carries it where
that net's wires pass nearest, among the copies that the release 1.1 netlist
has of it. The map is written as a Tcl table of instance, master, function
and pin connections, which the ECO script applies.
"""

import argparse
import math
import random
import re
import sys

# ----------------------------------------------------------------------------
# Tapped signals of the routed release 1.1 top
# ----------------------------------------------------------------------------
# Signal -> arrival at the slow corner (ns from the clock edge at the clock
# port, read from the release 1.1 top's timing) and the nets that carry it
# with the same polarity: buffered copies of a broadcast, or a capture flop's
# output and the read path's buffer of it.
TAPS = {
    "f0":      (3.9, ["net6937"]),
    "f1":      (3.9, ["net6939"]),
    "f2":      (3.3, ["_00116_"]),
    "f3":      (3.3, ["_00117_"]),
    "f4":      (3.3, ["_00216_"]),
    "f5":      (3.3, ["_00217_"]),
    "f6":      (3.8, ["net6956"]),
    "f7":      (3.8, ["net6958"]),
    "f8":      (3.0, ["net1809"]),
    "f9":      (3.0, ["net1810"]),
    "clr":     (3.2, ["net6220", "net1765", "net6221"]),
    "wen":     (3.3, ["net7557", "net7555"]),
    "a0":      (3.6, ["net7526", "net7527"]),
    "a1":      (3.6, ["net1707", "net1708", "net1704"]),
    "a2":      (3.6, ["net1717", "net6159", "net1714"]),
    "a3":      (3.6, ["net7390", "net7388"]),
    "a4":      (3.6, ["net7392", "net1728"]),
    "a5":      (3.6, ["net7532", "net6237"]),
    "a6":      (3.6, ["net1739", "net5193", "net1738", "net1740"]),
    "a7":      (3.6, ["net7538", "net7536"]),
    "s1":      (2.4, ["u_mbist.state[1]"]),
    "s2":      (2.4, ["u_mbist.state[2]"]),
    "e0_n":    (2.6, ["_01941_"]),
    "e1":      (2.4, ["u_mbist.element[1]"]),
    "e2":      (2.4, ["u_mbist.element[2]"]),
    # VALID as the read path's buffer drives it, and the read selects of
    # ECO_SPARE that the gating below joins
    "vb":      (3.2, ["net6501"]),
    "sel":     (5.7, ["net7669"]),
    "rs16":    (6.0, ["net4208"]),
}

# Capture flops: the read path's buffered copy of each flop's output, and
# the flop's output net itself
Q_NETS = {
    0: "net6477", 1: "net6488", 2: "net6499", 3: "net6502", 4: "net6503",
    5: "net6504", 6: "net6505", 7: "net6506", 16: "net6484", 20: "net6489",
    21: "net6490", 22: "net6491", 24: "net6493", 25: "net6494", 26: "net6495",
    27: "net6496",
}
Q_ARRIVAL = 3.0

# Sinks moved onto a new net: the read gates of the fields take a select
# that is also gated by VALID, except those of bits 24, 26 and 27, whose
# select comes too late for a gate: they take the field flop's output gated
# by VALID instead. One load of element[1], whose net has the fanout limit
# already, moves behind the spare buffer that starts its leg.
MOVED_SINKS = {
    "e1_1": [("_22163_", "A")],
    "g1":   [("rebuffer3176", "A"), ("_17267_", "A"), ("remap8207", "B1"),
             ("_17804_", "A1"), ("_17886_", "A1")],
    "g3":   [("_17624_", "B2"), ("_17769_", "B2")],
    "r24":  [("_17869_", "A2")],
    "r26":  [("_17906_", "A2")],
    "r27":  [("_17922_", "A2")],
}

MOVED_PINS = {signal: {(instance, pin) for instance, pin in moved}
              for signal, moved in MOVED_SINKS.items()}

# Capture register: field bit -> signal that it follows while VALID is 0,
# the form of its hold term, and the pair of VALID signals, true and
# complement, that the term reads (section 12.1 of the design
# specification). The forms are spread over the masters, so that each
# term finds a cell of its kind near the nets that it taps.
FIELD_BITS = {
    27: ("idx3", "aoi", "vs", "vsn"),    26: ("idx2", "aoi", "vs", "vsn"),
    25: ("idx1", "nand", "vs", "vsn"),   24: ("idx0", "aoi", "vs", "vsn"),
    22: ("e2_2", "aoi", "vn1", "vnn1"),  21: ("e1_3", "nand", "vn1", "vnn1"),
    20: ("e0_3", "muxn", "vn1", "vnn1"), 16: ("wen", "aoi", "vn1", "vnn1"),
    7: ("a7", "nor", "vn2", "vnn2"),     6: ("a6", "aoi", "vn2", "vnn2"),
    5: ("a5", "nand", "vn2", "vnn2"),    4: ("a4", "nand", "vn2", "vnn2"),
    3: ("a3", "nor", "vn2", "vnn2"),     2: ("a2", "aoi", "vn2", "vnn2"),
    1: ("a1", "muxn", "vn1", "vnn1"),    0: ("a0", "nand", "vn1", "vnn1"),
}
VALID_BIT = 31

# Where each group of gates starts before the placement is improved
CONTROLLER  = (1550, 2370)
HALF_WAY    = (1540, 1720)
NORTH_FLAGS = (1650, 1600)
READ_GATES  = (1600, 1560)
MIDDLE      = (1600, 1350)
CAPTURE     = (1570, 1080)

# ----------------------------------------------------------------------------
# Gates: name, function, inputs and first place; the output net is the name
# ----------------------------------------------------------------------------
# The index takes the lowest flag that is set: with f0 to f9 the flags,
# idx3 = none of f0 to f7, idx2 = none of f0 to f3 and one of f4 to f7, and
# idx1 and idx0 as below. With no flag set it gives 8, which is never read.
GATES = [
    # arming, from the controller's state, driven again half way
    ("arm_n0", "NOR2",  ["s1", "s2"],               CONTROLLER),
    ("arm_1",  "SINV",  ["arm_n0"],                 CONTROLLER),
    ("arm_2",  "SINV",  ["arm_1"],                  HALF_WAY),
    ("arm_3",  "INV",   ["arm_2"],                  CAPTURE),
    # march element, true where the hold terms read it
    ("e0_1",   "SINV",  ["e0_n"],                   CONTROLLER),
    ("e0_2",   "SINV",  ["e0_1"],                   HALF_WAY),
    ("e0_3",   "INV",   ["e0_2"],                   MIDDLE),
    ("e1_1",   "SBUF",  ["e1"],                     CONTROLLER),
    ("e1_2",   "SINV",  ["e1_1"],                   HALF_WAY),
    ("e1_3",   "INV",   ["e1_2"],                   MIDDLE),
    ("e2_1",   "SINV",  ["e2"],                     CONTROLLER),
    ("e2_2",   "SINV",  ["e2_1"],                   HALF_WAY),
    # flags of channels 0 and 1, where they pass the register bus:
    # a03 = any of f0 to f3, mhi = the lowest of f0 and f2 that can be first
    ("n01",    "NOR2",  ["f0", "f1"],               NORTH_FLAGS),
    ("n23",    "NOR2",  ["f2", "f3"],               NORTH_FLAGS),
    ("a03",    "NAND2", ["n01", "n23"],             NORTH_FLAGS),
    ("mhi",    "MUX2",  ["f0", "f2", "n01"],        NORTH_FLAGS),
    ("a03_1",  "SBUF",  ["a03"],                    NORTH_FLAGS),
    ("n01_1",  "SINV",  ["n01"],                    NORTH_FLAGS),
    ("mhi_1",  "SINV",  ["mhi"],                    NORTH_FLAGS),
    # the other flags, where they pass the capture
    ("n45",    "NOR2",  ["f4", "f5"],               CAPTURE),
    ("n67",    "NOR2",  ["f6", "f7"],               CAPTURE),
    ("n89",    "NOR2",  ["f8", "f9"],               CAPTURE),
    ("a47",    "NAND2", ["n45", "n67"],             CAPTURE),
    ("z47",    "INV",   ["a47"],                    CAPTURE),
    ("a45",    "INV",   ["n45"],                    CAPTURE),
    ("idx3",   "NOR2",  ["a03_1", "a47"],           CAPTURE),
    ("idx2",   "NOR2",  ["a03_1", "z47"],           CAPTURE),
    # idx1 = a03 ? n01 : (n45 and not n67)
    ("i1lo",   "NOR2",  ["a45", "n67"],             CAPTURE),
    ("n01_2",  "INV",   ["n01_1"],                  CAPTURE),
    ("idx1",   "MUX2",  ["i1lo", "n01_2", "a03_1"], CAPTURE),
    # idx0 = a03 ? not mhi : not (n45 ? (n67 ? f8 : f6) : f4)
    ("m3",     "MUX2",  ["f6", "f8", "n67"],        CAPTURE),
    ("mlo",    "MUX2",  ["f4", "m3", "n45"],        CAPTURE),
    ("mlo_n",  "INV",   ["mlo"],                    CAPTURE),
    ("idx0",   "MUX2",  ["mlo_n", "mhi_1", "a03_1"], CAPTURE),
    # any flag of f4 to f9
    ("s_any",  "NAND2", ["z47", "n89"],             CAPTURE),
    # valid: D = not clr and (V or (armed and (a03 or s_any)))
    ("take_n", "OAI21", ["a03_1", "s_any", "arm_3"], CAPTURE),
    ("d31",    "AOI22", ["vsn", "take_n", "clr", "clr"], CAPTURE),
    # VALID and its complement for the hold terms
    ("vs",     "SBUF",  ["vb"],                     CAPTURE),
    ("vsn",    "SINV",  ["vs"],                     CAPTURE),
    ("vn1",    "SBUF",  ["vb"],                     MIDDLE),
    ("vnn1",   "SINV",  ["vb"],                     MIDDLE),
    ("vn2",    "SBUF",  ["vb"],                     MIDDLE),
    ("vnn2",   "SINV",  ["vb"],                     MIDDLE),
    # read gates of the fields: select and VALID, from a buffer of VALID of
    # their own, or for bits 24, 26 and 27 the flop's output and VALID
    ("vr",     "SBUF",  ["vb"],                     READ_GATES),
    ("g1n",    "NAND2", ["sel", "vr"],              READ_GATES),
    ("g1",     "SINV",  ["g1n"],                    READ_GATES),
    ("g3",     "NOR2",  ["g1n", "rs16"],            READ_GATES),
    ("r24_n",  "NAND2", ["q24", "vr"],              READ_GATES),
    ("r24",    "SINV",  ["r24_n"],                  READ_GATES),
    ("r26_n",  "NAND2", ["q26", "vr"],              READ_GATES),
    ("r26",    "SINV",  ["r26_n"],                  READ_GATES),
    ("r27_n",  "NAND2", ["q27", "vr"],              READ_GATES),
    ("r27",    "SINV",  ["r27_n"],                  READ_GATES),
]

# Gates held on one cell. VALID's data input is the only one of the capture
# whose AOI22 (220 um of reach) must lie beside its flop, and only the sets
# at 140 and 160 um from that flop have one; its OAI21 sits beside it.
PINNED = {
    "d31":    "spare_set09_a22oi_1_0",
    "take_n": "spare_set09_o21ai_1_0",
}

# Gates put on a cell after the annealing, swapping with the gate there.
# The read gating's NAND2 sits beside the select's driver on a NAND2 of its
# own: on the OAI21 that the annealing gave it, its 290 um net cost the read
# path of ECO_SPARE 0.26 ns more than the path had (trial E8 of the change's
# run record).
FINISH = [
    ("g1n", "spare_set00_nand2_1_0"),
]

# Hold terms, D = V ? Q : new: "aoi" is an AOI22 of V and Q, and of not V
# and new, and an inverter; "muxn" a MUX2 selected by not V; "nand" three
# NAND2 and "nor" three NOR2 of the same terms.
def hold_terms():
    gates = []
    for bit, (new, form, valid, valid_n) in sorted(FIELD_BITS.items()):
        q = "q%d" % bit
        d = "d%d" % bit
        start = CAPTURE if valid == "vs" else MIDDLE
        if form == "aoi":
            gates += [("b%d_t" % bit, "AOI22", [valid, q, valid_n, new], start),
                      (d, "INV", ["b%d_t" % bit], start)]
        elif form == "muxn":
            gates += [(d, "MUX2", [q, new, valid_n], start)]
        elif form == "nand":
            gates += [("b%d_p" % bit, "NAND2", [valid, q], start),
                      ("b%d_r" % bit, "NAND2", [valid_n, new], start),
                      (d, "NAND2", ["b%d_p" % bit, "b%d_r" % bit], start)]
        else:
            gates += [("b%d_p" % bit, "NOR2", [valid_n, q], start),
                      ("b%d_r" % bit, "NOR2", [valid, new], start),
                      (d, "NOR2", ["b%d_p" % bit, "b%d_r" % bit], start)]
    return gates

# ----------------------------------------------------------------------------
# Spare masters that serve each function, with their pins
# ----------------------------------------------------------------------------
# A pin left out keeps its tie. Joined inputs make a NAND or NOR serve as an
# inverter, an OAI21 with both OR inputs joined serves as a NAND, and an
# AOI22 with each pair joined as a NOR.
FORMS = {
    "NAND2": [("sg13g2_nand2_1", {"A": 0, "B": 1}, "Y"),
              ("sg13g2_o21ai_1", {"A1": 0, "A2": 0, "B1": 1}, "Y")],
    "NOR2":  [("sg13g2_nor2_1", {"A": 0, "B": 1}, "Y"),
              ("sg13g2_a22oi_1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, "Y")],
    "INV":   [("sg13g2_inv_2", {"A": 0}, "Y"),
              ("sg13g2_nand2_1", {"A": 0, "B": 0}, "Y"),
              ("sg13g2_nor2_1", {"A": 0, "B": 0}, "Y")],
    "SINV":  [("sg13g2_inv_2", {"A": 0}, "Y")],
    "SBUF":  [("sg13g2_buf_2", {"A": 0}, "X")],
    "MUX2":  [("sg13g2_mux2_1", {"A0": 0, "A1": 1, "S": 2}, "X")],
    "AOI22": [("sg13g2_a22oi_1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, "Y")],
    "OAI21": [("sg13g2_o21ai_1", {"A1": 0, "A2": 1, "B1": 2}, "Y")],
}

# Manhattan wire that each output drives within 0.55 ns at the slow corner,
# from the cells' Liberty tables at 0.2 fF/um of extracted wire, which leaves
# 8% of the specification's 0.6 ns limit
REACH = {
    "sg13g2_inv_2": 880, "sg13g2_buf_2": 880,
    "sg13g2_nand2_1": 430, "sg13g2_mux2_1": 430,
    "sg13g2_nor2_1": 220, "sg13g2_a22oi_1": 220, "sg13g2_o21ai_1": 190,
}
# A branch of a tapped net is held to 300 um, so that its metal stays
# within the antenna ratio of the spare input that it reaches
TAP_REACH = 300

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
}
WIRE_PF_PER_UM = 0.0003
PIN_PF = 0.004
FANOUT_LIMIT = 8

# The time by which a capture flop's data input must be settled, the time
# by which the read gates' new selects must be settled for the read path
# behind them, and the transition that the model aims below
REQUIRED = 9.0
READ_REQUIRED = {"g1": 6.9, "g3": 7.9, "r24": 7.3, "r26": 7.3, "r27": 7.3}
SLEW_AIM = 0.5

# Share of a cell's input transition that its delay takes on, fitted to the
# Liberty tables of the spares between 0.17 and 0.64 ns
SLEW_DELAY = 0.4

# Wires are sampled at this step (um) for the nearest point of a tapped net;
# the top routing layer of the change, and the via up to it
SAMPLE_STEP = 10.0
TOP_LAYER = "Metal5"
TOP_VIA = "Via4"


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


def plain(name):
    return name.replace("\\", "")


def read_layout(path, nets, instances):
    """Sampled wire points and load count of each named net, and the place
    of each named instance, from the routed DEF."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text[start:end]):
        name = plain(match.group(1))
        if name in instances:
            places[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    points = {}
    loads = {}
    moved = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        name = plain(match.group(1))
        head, marker, routing = match.group(2).partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for instance, pin in pins:
            if plain(instance) in instances:
                moved[(plain(instance), pin)] = name
        if name not in nets:
            continue
        loads[name] = len(pins) - 1
        samples = []
        top_samples = []
        for path_text in re.split(r"\bNEW\b", routing):
            previous = None
            on_top = path_text.split()[:1] == [TOP_LAYER] or TOP_VIA in path_text
            for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path_text):
                if previous is None and "*" in (x_text, y_text):
                    continue
                x = previous[0] if x_text == "*" else int(x_text) / 1000.0
                y = previous[1] if y_text == "*" else int(y_text) / 1000.0
                added = []
                if previous is not None:
                    length = abs(x - previous[0]) + abs(y - previous[1])
                    steps = max(1, int(length / SAMPLE_STEP))
                    for k in range(1, steps + 1):
                        added.append((previous[0] + (x - previous[0]) * k / steps,
                                      previous[1] + (y - previous[1]) * k / steps))
                else:
                    added.append((x, y))
                samples += added
                if on_top:
                    top_samples += added
                previous = (x, y)
        # A branch joins a net on its top layer where it has one (section
        # 12.3 of the design specification), so only those points count
        points[name] = top_samples or samples
    missing = sorted(set(nets) - set(points)) + sorted(set(instances) - set(places))
    if missing:
        sys.exit("not in the routed DEF: %s" % " ".join(missing))
    empty = sorted(name for name in nets if not points[name])
    if empty:
        sys.exit("tapped nets without wires: %s" % " ".join(empty))
    for (instance, pin), name in moved.items():
        if name in loads and any((instance, pin) in sinks for sinks in MOVED_PINS.values()):
            loads[name] -= 1
    return points, loads, places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Placement:
    """Gates on spare cells, with the cost of every net."""

    def __init__(self, gates, cells, flops, wires, net_loads, places):
        self.gates = {name: (function, list(inputs)) for name, function, inputs, start in gates}
        self.cells = cells
        self.flops = flops
        self.wires = wires
        self.net_loads = net_loads
        self.places = places
        self.nearest_memo = {}
        self.tap_weight = 3000.0
        self.cell_of = {}
        self.gate_at = {}
        self.rebuild()

    def rebuild(self):
        self.taps = {signal: nets for signal, (arrival, nets) in TAPS.items()}
        self.arrival0 = {signal: arrival for signal, (arrival, nets) in TAPS.items()}
        for bit, net in Q_NETS.items():
            self.taps["q%d" % bit] = [net, "u_reg_bus.eco_spare_q[%d]" % bit]
            self.arrival0["q%d" % bit] = Q_ARRIVAL
        self.loads = {}
        for name, (function, inputs) in self.gates.items():
            for signal in inputs:
                self.loads.setdefault(signal, []).append(name)
        for signal in self.loads:
            if signal not in self.gates and signal not in self.taps:
                sys.exit("gate input %s is neither a gate nor a tapped signal" % signal)
        self.extra = {}
        for bit in list(FIELD_BITS) + [VALID_BIT]:
            self.extra["d%d" % bit] = [self.flops[bit][1:]]
        for signal, moved in MOVED_SINKS.items():
            self.extra[signal] = [self.places[instance] for instance, pin in moved]
        self.nets_of = {name: set(inputs) | {name} for name, (function, inputs) in self.gates.items()}
        done = set(self.taps)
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
            self.compatible[name] = [c for c in sorted(self.cells) if self.cells[c][0] in masters]

    def point(self, name):
        cell = self.cell_of[name]
        return (self.cells[cell][1], self.cells[cell][2])

    def nearest(self, net, point):
        key = (net, point)
        if key not in self.nearest_memo:
            self.nearest_memo[key] = min(distance(point, p) for p in self.wires[net])
        return self.nearest_memo[key]

    def sink_points(self, signal):
        return [self.point(g) for g in self.loads.get(signal, [])] + self.extra.get(signal, [])

    def tap_choice(self, signal):
        """The copy that the signal's loads join, and the wire they add."""
        points = self.sink_points(signal)
        best = None
        for net in self.taps[signal]:
            branches = [self.nearest(net, p) for p in points]
            total = sum(branches)
            if best is None or total < best[1]:
                best = (net, total, max(branches) if branches else 0.0)
        return best

    def net_cost(self, signal):
        """Wire of the net and its length over the driver's reach."""
        points = self.sink_points(signal)
        if not points:
            return 0.0, 0.0
        if signal in self.taps:
            net, total, longest = self.tap_choice(signal)
            return total, max(0.0, longest - TAP_REACH)
        start = self.point(signal)
        limit = REACH[self.cells[self.cell_of[signal]][0]]
        xs = [start[0]] + [p[0] for p in points]
        ys = [start[1]] + [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return length, max(0.0, length - limit)

    def fanout(self, signal):
        count = len(self.loads.get(signal, [])) + len(self.extra.get(signal, []))
        if signal in self.taps:
            net = self.tap_choice(signal)[0]
            count += self.net_loads[net]
        return count

    def timing(self):
        """Penalty of late data inputs, slow transitions and fanout, by the
        model above."""
        arrival = dict(self.arrival0)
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
            penalty += 100.0 * max(0, loads - FANOUT_LIMIT)
        for signal in self.taps:
            if signal in self.loads:
                length, over = self.net_cost(signal)
                d0, kd, t0, kt = DRIVE["tapped"]
                added = kt * (WIRE_PF_PER_UM * length + PIN_PF * len(self.loads[signal]))
                arrival[signal] += kd * (WIRE_PF_PER_UM * length + PIN_PF * len(self.loads[signal]))
                penalty += 400.0 * max(0.0, added - 0.3)
                penalty += 100.0 * max(0, self.fanout(signal) - FANOUT_LIMIT)
        for bit in list(FIELD_BITS) + [VALID_BIT]:
            penalty += 1000.0 * max(0.0, arrival["d%d" % bit] - REQUIRED)
        for signal, required in READ_REQUIRED.items():
            penalty += 1000.0 * max(0.0, arrival[signal] - required)
        self.arrival = arrival
        self.slew = slew
        return penalty

    def cost_of(self, signals):
        total = 0.0
        for signal in signals:
            length, over = self.net_cost(signal)
            total += length + (self.tap_weight if signal in self.taps else 300.0) * over
        return total

    def net_name(self, signal):
        if signal in self.taps:
            return self.tap_choice(signal)[0]
        return "eco_" + signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="spare list of the routed release 1.1 top")
    parser.add_argument("flops", help="bit, instance and place of each ECO_SPARE flop")
    parser.add_argument("layout", help="routed DEF of the release 1.1 top")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--moves", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocked", help="spare cells whose pins the router cannot reach")
    parser.add_argument("--start", help="a map whose gates keep their cells at the start")
    parser.add_argument("--temperature", type=float, default=300.0,
                        help="start temperature of the annealing")
    args = parser.parse_args()

    cells = read_spares(args.spares)
    if args.blocked:
        with open(args.blocked) as blocked:
            for line in blocked:
                if line.strip() and not line.startswith("#"):
                    cells.pop(line.split()[0], None)
    flops = read_flops(args.flops)
    nets = {net for arrival, copies in TAPS.values() for net in copies} | set(Q_NETS.values())
    nets |= {"u_reg_bus.eco_spare_q[%d]" % bit for bit in Q_NETS}
    instances = {instance for moved in MOVED_SINKS.values() for instance, pin in moved}
    wires, net_loads, places = read_layout(args.layout, nets, instances)
    gates = GATES + hold_terms()
    placement = Placement(gates, cells, flops, wires, net_loads, places)

    # Start: the pinned gates on their cells, each other gate on its cell of
    # the start map, if given and free, else on the free compatible cell
    # nearest its first place
    for name, cell in PINNED.items():
        if cell not in placement.compatible[name]:
            sys.exit("pinned cell %s cannot serve gate %s" % (cell, name))
        placement.cell_of[name] = cell
        placement.gate_at[cell] = name
    if args.start:
        with open(args.start) as start_map:
            for line in start_map:
                words = line.replace("{", " ").split()
                if len(words) > 3 and words[0] in placement.gates and words[2] in placement.compatible[words[0]]:
                    if words[2] not in placement.gate_at and words[0] not in placement.cell_of:
                        placement.cell_of[words[0]] = words[2]
                        placement.gate_at[words[2]] = words[0]
    for name, function, inputs, start in gates:
        if name in placement.cell_of:
            continue
        free = [c for c in placement.compatible[name] if c not in placement.gate_at]
        if not free:
            sys.exit("no spare cell can serve gate %s" % name)
        cell = min(free, key=lambda c: (distance((cells[c][1], cells[c][2]), start), c))
        placement.cell_of[name] = cell
        placement.gate_at[cell] = name

    # Annealing, then a greedy pass that shortens each branch of a tapped net
    # past its reach, since its metal would break the antenna ratio of the
    # spare input at its end
    chooser = random.Random(args.seed)
    anneal(placement, chooser, args.moves, args.temperature, 0.01)
    shorten_branches(placement)
    place_read_gates(placement)
    for gate, cell in FINISH:
        other = placement.gate_at.get(cell)
        old = placement.cell_of[gate]
        if cell not in placement.compatible[gate] or (other is not None and old not in placement.compatible[other]):
            sys.exit("finishing cell %s cannot take gate %s" % (cell, gate))
        if other != gate:
            swap(placement, gate, cell, other, old)

    write_map(args.output, placement, flops)
    write_report(args.report, placement)


def anneal(placement, chooser, moves, start_temperature, end_share):
    """Moves to free cells and swaps of compatible gates, from a fixed seed."""
    names = sorted(name for name in placement.gates if name not in PINNED)
    current = placement.timing()
    for move in range(moves):
        temperature = start_temperature * (end_share ** (move / moves))
        name = chooser.choice(names)
        cell = chooser.choice(placement.compatible[name])
        other = placement.gate_at.get(cell)
        if other == name:
            continue
        if other is not None and (other in PINNED or placement.cell_of[name] not in placement.compatible[other]):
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


def shorten_branches(placement):
    """Moves the loads of each tapped signal whose branch is past its reach
    to the free or swappable cell that shortens it most, as long as the
    model's timing penalty grows by no more than 50 (0.05 ns of lateness)."""
    for signal in sorted(placement.taps):
        if signal not in placement.loads:
            continue
        for gate in sorted(placement.loads[signal]):
            if gate in PINNED or placement.net_cost(signal)[1] <= 0:
                continue
            base_over = placement.net_cost(signal)[1]
            base_penalty = placement.timing()
            best = None
            for cell in placement.compatible[gate]:
                other = placement.gate_at.get(cell)
                if other == gate or other in PINNED:
                    continue
                old = placement.cell_of[gate]
                if other is not None and old not in placement.compatible[other]:
                    continue
                swap(placement, gate, cell, other, old)
                over = placement.net_cost(signal)[1]
                penalty = placement.timing()
                worst_other = max((placement.net_cost(s)[1] for s in placement.taps
                                   if s in placement.loads and s != signal), default=0.0)
                swap(placement, gate, old, other, cell)
                if over < base_over and penalty <= base_penalty + 50.0 and worst_other <= \
                        max((placement.net_cost(s)[1] for s in placement.taps
                             if s in placement.loads and s != signal), default=0.0):
                    key = (over, penalty, cell)
                    if best is None or key < best[0]:
                        best = (key, cell, other)
            if best is not None:
                key, cell, other = best
                swap(placement, gate, cell, other, placement.cell_of[gate])


def place_read_gates(placement):
    """Moves each gate of the read gating, twice in turn, to the free cell,
    or swaps it with the gate on the cell, that lowers the model's penalty
    most, since the read path behind the gates has little time left once
    the select is formed."""
    gates = [name for name, function, inputs, start in GATES
             if start == READ_GATES and name not in PINNED]
    for round_number in range(2):
        for gate in gates:
            old = placement.cell_of[gate]
            def score(other):
                nets = placement.nets_of[gate] | (placement.nets_of[other] if other else set())
                return placement.timing() + placement.cost_of(nets)
            best_penalty = None
            best = None
            for cell in placement.compatible[gate]:
                other = placement.gate_at.get(cell)
                if other == gate or other in PINNED:
                    continue
                if other is not None and old not in placement.compatible[other]:
                    continue
                before = score(other)
                swap(placement, gate, cell, other, old)
                after = score(other)
                swap(placement, gate, old, other, cell)
                if after < before and (best_penalty is None or after - before < best_penalty):
                    best_penalty, best = after - before, (cell, other)
            if best is not None:
                cell, other = best
                swap(placement, gate, cell, other, old)


def swap(placement, gate, cell, other, old):
    """Puts gate on cell and the gate that was there, if any, on old."""
    placement.cell_of[gate] = cell
    placement.gate_at[cell] = gate
    if other is not None:
        placement.cell_of[other] = old
        placement.gate_at[old] = other
    else:
        del placement.gate_at[old]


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
            pairs = [(pin, placement.net_name(inputs[index])) for pin, index in pins.items()]
            pairs.append((output, placement.net_name(name)))
            table.write("    {%-7s %-6s %-24s %-15s {%s}}\n" % (
                name, function, cell, master, " ".join("%s {%s}" % pair for pair in pairs)))
        table.write("}\n\n")
        table.write("set eco_flop_inputs {\n")
        for bit in sorted(list(FIELD_BITS) + [VALID_BIT]):
            table.write("    {%2d {%s} eco_d%d}\n" % (bit, flops[bit][0], bit))
        table.write("}\n\n")
        table.write("set eco_moved_sinks {\n")
        for signal, moved in MOVED_SINKS.items():
            for instance, pin in moved:
                table.write("    {%s %s %s}\n" % (instance, pin, placement.net_name(signal)))
        table.write("}\n")


def write_report(path, placement):
    """Each changed net with its driver, loads and length against its reach,
    the model's arrival at each capture flop and its paths to the latest."""
    placement.timing()
    lines = ["%-28s %-15s %5s %6s %6s" % ("net", "driver", "loads", "um", "reach")]
    signals = sorted(set(placement.loads) | set(placement.extra))
    worst = 0.0
    for signal in signals:
        length, over = placement.net_cost(signal)
        if signal in placement.gates:
            driver = placement.cells[placement.cell_of[signal]][0]
            limit = REACH[driver]
            reach_used = length / limit
        else:
            driver, limit = "tapped", TAP_REACH
            reach_used = placement.tap_choice(signal)[2] / limit
        worst = max(worst, reach_used)
        lines.append("%-28s %-15s %5d %6.0f %6d%s" % (placement.net_name(signal), driver,
                                                      placement.fanout(signal), length, limit,
                                                      "  over" if over > 0 else ""))
        if placement.fanout(signal) > FANOUT_LIMIT:
            lines.append("over the fanout limit: %s" % placement.net_name(signal))
    sets = sorted({placement.cell_of[n].split("_")[1] for n in placement.gates})
    lines.append("gates %d on %d cells of %d sets: %s" % (len(placement.gates), len(placement.cell_of),
                                                        len(sets), " ".join(sets)))
    lines.append("worst length against reach: %.2f" % worst)
    for signal, required in sorted(READ_REQUIRED.items()):
        lines.append("model arrival at %-3s %6.2f ns (required %.2f)"
                     % (signal, placement.arrival[signal], required))
    for bit in sorted(list(FIELD_BITS) + [VALID_BIT]):
        lines.append("model arrival at d%-2d %6.2f ns (required %.2f)"
                     % (bit, placement.arrival["d%d" % bit], REQUIRED))
    for bit in sorted(list(FIELD_BITS) + [VALID_BIT],
                      key=lambda b: -placement.arrival["d%d" % b])[:4]:
        steps = []
        signal = "d%d" % bit
        while signal in placement.gates:
            function, inputs = placement.gates[signal]
            x, y = placement.point(signal)
            steps.append("%s(%s %.0f,%.0f %.2f)" % (signal, placement.cell_of[signal].split("_")[1],
                                                    x, y, placement.arrival[signal]))
            signal = max(inputs, key=lambda i: placement.arrival[i] + SLEW_DELAY * placement.slew[i])
        steps.append("%s %.2f" % (signal, placement.arrival[signal]))
        lines.append("model path to d%d: %s" % (bit, " <- ".join(steps)))
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
