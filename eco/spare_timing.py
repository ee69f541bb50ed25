# ============================================================================
# spare_timing.py : delay and transition model of the ECO's nets
# ============================================================================
"""Delay and transition of a cell from its Liberty tables, and of a net from
its pin places, for the spare map of the release 1.2 change.

A cell's delay and output transition are read from the NLDM tables of the
slow corner by bilinear interpolation (linear beyond the table's edge), the
worse of rise and fall over every arc to its output. A net's wire is the
rectilinear spanning tree of its pins, lengthened by the detour that the
routed nets of the change showed, at the capacitance per micron that sign-off
extracted on them at the slow corner. At each load the wire's delay is an
Elmore estimate along the path from the driver, and its transition adds to
the driver's in quadrature.
"""

import bisect
import copy
import math
import re

# Wire per micron of routed length at the slow corner: capacitance in pF
# (0.20 fF nominal, the 90th percentile of the change's routed nets of trial
# E8, times the slow corner's 1.12 and 3.5% for sign-off's extraction) and
# resistance in ohm
WIRE_C = 0.20e-3 * 1.12 * 1.035
WIRE_R = 1.9
# Routed length against the spanning tree, and the wire at each pin
DETOUR = 1.05
PIN_WIRE = 3.0
# Transition that a wire of Elmore delay E adds in quadrature: K * E
WIRE_SLEW = 2.2
# Share of the Elmore delay that reaches the 50% point
WIRE_DELAY = 0.69


def _numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def _body(text, start):
    """Text from start to the brace that closes the block opened just before it."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def _blocks(text, keyword):
    """(argument, body) of each block 'keyword (argument) { body }' at the top
    level of the text."""
    found = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword)
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body = _body(text, match.end())
        found.append((match.group(1), body))
        position = match.end() + len(body) + 1


class Table:
    """An NLDM table over input transition and load, or over load alone,
    with its indices given inline or by its template."""

    def __init__(self, template, body, templates):
        variables, indices = templates.get(template, ([], {}))
        for axis in ("index_1", "index_2"):
            inline = re.search(r"%s\s*\(\s*\"([^\"]*)\"" % axis, body)
            if inline:
                indices = dict(indices)
                indices[axis] = _numbers(inline.group(1))
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        flat = _numbers(values.group(1).replace("\\", " "))
        if not variables:
            variables = ["input_net_transition", "total_output_net_capacitance"][:len(indices)]
        if variables == ["total_output_net_capacitance"]:
            self.slews = [0.0, 1.0]
            self.loads = indices["index_1"]
            self.values = [flat, flat]
        elif variables == ["input_net_transition"]:
            self.slews = indices["index_1"]
            self.loads = [0.0, 1.0]
            self.values = [[value, value] for value in flat]
        elif variables == ["input_net_transition", "total_output_net_capacitance"]:
            self.slews = indices["index_1"]
            self.loads = indices["index_2"]
            width = len(self.loads)
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]
        elif variables == ["total_output_net_capacitance", "input_net_transition"]:
            self.loads = indices["index_1"]
            self.slews = indices["index_2"]
            width = len(self.slews)
            rows = [flat[row * width:(row + 1) * width] for row in range(len(self.loads))]
            self.values = [[rows[j][i] for j in range(len(self.loads))] for i in range(len(self.slews))]
        else:
            raise SystemExit("table template %s: variables %s not read" % (template, variables))
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise SystemExit("table of template %s: %d values do not fill its indices" % (template, len(flat)))

    def __call__(self, slew, load):
        def place(axis, value):
            k = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return k, (value - axis[k]) / (axis[k + 1] - axis[k])
        i, u = place(self.slews, slew)
        j, v = place(self.loads, load)
        row_0 = self.values[i][j] + v * (self.values[i][j + 1] - self.values[i][j])
        row_1 = self.values[i + 1][j] + v * (self.values[i + 1][j + 1] - self.values[i + 1][j])
        return row_0 + u * (row_1 - row_0)


def _templates(text):
    """Variables and indices of each lu_table_template of a library."""
    templates = {}
    for name, body in _blocks(text, "lu_table_template"):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = {axis: _numbers(values) for axis, values in
                   re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = (variables, indices)
    return templates


class Liberty:
    """Input pin capacitances and output arcs of the named cells."""

    def __init__(self, paths, masters):
        self.pin_cap = {}
        self.arcs = {}
        wanted = set(masters)
        for path in paths:
            text = open(path).read()
            self.templates = _templates(text)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name not in wanted or name in self.arcs:
                    continue
                self._read_cell(name, _body(text, match.end()))
        missing = sorted(wanted - set(self.arcs))
        if missing:
            raise SystemExit("not in the Liberty files: %s" % " ".join(missing))

    def _read_cell(self, name, body):
        caps = {}
        arcs = {}
        for pin, pin_body in _blocks(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "input":
                cap = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", pin_body)
                if cap and pin not in caps:
                    caps[pin] = float(cap.group(1))
            for _, timing in _blocks(pin_body, "timing"):
                kinds = {}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    tables = _blocks(timing, kind)
                    if tables:
                        kinds[kind] = Table(tables[0][0], tables[0][1], self.templates)
                if len(kinds) == 4:
                    arcs.setdefault(pin, []).append(kinds)
        if not arcs:
            raise SystemExit("cell %s has no delay arcs" % name)
        self.pin_cap[name] = caps
        self.arcs[name] = {pin: self._merge(pin_arcs) for pin, pin_arcs in arcs.items()}

    @staticmethod
    def _merge(arcs):
        """The arcs of one output as a worst delay and a worst transition
        table, where their tables share one grid (the cells' views); else
        the arcs as they are."""
        tables = [arc[kind] for arc in arcs for kind in arc]
        grid = (tables[0].slews, tables[0].loads)
        if any((table.slews, table.loads) != grid for table in tables):
            return arcs
        merged = {}
        for name, kinds in (("delay", ("cell_rise", "cell_fall")),
                            ("transition", ("rise_transition", "fall_transition"))):
            table = copy.copy(tables[0])
            table.values = [[max(arc[kind].values[i][j] for arc in arcs for kind in kinds)
                             for j in range(len(grid[1]))] for i in range(len(grid[0]))]
            merged[name] = table
        return [{"cell_rise": merged["delay"], "cell_fall": merged["delay"],
                 "rise_transition": merged["transition"], "fall_transition": merged["transition"]}]

    def drive(self, master, slew, load, pin=None):
        """Worst delay and output transition of the master over its arcs to
        the output pin, or to any output if none is named."""
        delay = 0.0
        transition = 0.0
        if pin is None:
            arcs = [arc for pin_arcs in self.arcs[master].values() for arc in pin_arcs]
        elif pin in self.arcs[master]:
            arcs = self.arcs[master][pin]
        else:
            raise SystemExit("cell %s has no delay arcs to %s" % (master, pin))
        for arc in arcs:
            if arc["cell_rise"] is arc["cell_fall"]:
                delay = max(delay, arc["cell_rise"](slew, load))
                transition = max(transition, arc["rise_transition"](slew, load))
                continue
            delay = max(delay, arc["cell_rise"](slew, load), arc["cell_fall"](slew, load))
            transition = max(transition, arc["rise_transition"](slew, load),
                             arc["fall_transition"](slew, load))
        return delay, transition


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Length of the rectilinear minimum spanning tree of the points."""
    if len(points) < 2:
        return 0.0
    best = [distance(points[0], p) for p in points]
    used = [False] * len(points)
    used[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        k = min((d, i) for i, d in enumerate(best) if not used[i])[1]
        used[k] = True
        total += best[k]
        for i, p in enumerate(points):
            if not used[i]:
                best[i] = min(best[i], distance(points[k], p))
    return total


def wire(driver, loads):
    """Wire of a net from the driver's place and its loads' (place, capacitance):
    the total load in pF, and each load's wire delay and added transition in ns."""
    pins = sum(cap for place, cap in loads)
    length = DETOUR * spanning_length([driver] + [place for place, cap in loads]) + PIN_WIRE * len(loads)
    total = WIRE_C * length + pins
    at_loads = []
    for place, cap in loads:
        path = min(length, DETOUR * distance(driver, place) + PIN_WIRE)
        seen = WIRE_C * (path / 2.0 + (length - path) / 2.0) + cap + (pins - cap) / 2.0
        elmore = WIRE_R * path * seen / 1000.0
        at_loads.append((WIRE_DELAY * elmore, WIRE_SLEW * elmore))
    return total, at_loads, length


def load_slew(driver_slew, wire_slew):
    return math.sqrt(driver_slew * driver_slew + wire_slew * wire_slew)
