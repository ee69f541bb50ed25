#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a placed netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False)
INVERTER = (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True)
# Spare flops are left off the chains on purpose
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        spot = self.index + offset
        return self.tokens[spot] if spot < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' "
                               f"near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            module.widths[name] = span
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} are not supported")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b" and re.fullmatch(r"[01]+", digits):
                text = digits.zfill(width)[-width:]
                return [f"1'b{bit}" for bit in text]
            if re.fullmatch(r"[0-9a-fA-F]+", digits):
                number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
                return [f"1'b{bit}" for bit in format(number, f"0{width}b")[-width:]]
            return ["1'bx"] * width
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        span = module.widths.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*`.*$", "", text, flags=re.MULTILINE)
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def port_bits(module, port):
    span = module.widths.get(port)
    if span is None:
        return [port]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def pin_bits(module, modules, instance, pin):
    bits = instance.pins.get(pin, [])
    child = modules.get(instance.cell)
    if child is not None:
        width = len(port_bits(child, pin))
        if len(bits) != width:
            raise NetlistError(f"{module.name}.{instance.name}.{pin}: {len(bits)} bits "
                               f"for a port of {width}")
    return bits


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}
        self.orders = {}

    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]

        # Net aliases from assigns
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)

        loads = defaultdict(list)
        scan_flops = []
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                self.trace(instance.cell)
                for pin in instance.pins:
                    if child.directions.get(pin) == "input":
                        for offset, net in enumerate(reversed(pin_bits(module, self.modules, instance, pin))):
                            loads[find(net)].append((instance, pin, offset))
                continue
            if "SCD" in instance.pins and not instance.name.startswith(SPARE_PREFIX):
                scan_flops.append(instance)
            for pin, bits in instance.pins.items():
                if pin not in CELL_OUTPUTS and not pin.startswith("A_DOUT"):
                    for net in bits:
                        loads[find(net)].append((instance, pin, 0))

        out_bits = {find(net): index for index, net in
                    enumerate(reversed(port_bits(module, self.scan_out)))}
        in_bits = list(reversed(port_bits(module, self.scan_in)))

        chains = {}
        orders = {}
        on_chain = set()
        for index, start in enumerate(in_bits):
            orders[index] = []
            length, end, inverted = self.follow(module, find, loads, out_bits, find(start),
                                                index, on_chain, orders[index])
            if end != index:
                raise NetlistError(f"{name}: chain {index} leaves on {self.scan_out}[{end}]")
            if inverted:
                raise NetlistError(f"{name}: chain {index} inverts its data")
            chains[index] = length

        missed = [flop.name for flop in scan_flops if flop.name not in on_chain]
        if missed:
            raise NetlistError(f"{name}: {len(missed)} scan flops on no chain, "
                               f"first {missed[0]}")
        self.chains[name] = chains
        self.orders[name] = orders
        return chains

    def follow(self, module, find, loads, out_bits, net, index, on_chain, order):
        length = 0
        inverted = False
        while True:
            stops = []
            queue = [(net, inverted)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in out_bits:
                    stops.append(("port", out_bits[current], parity))
                for instance, pin, offset in loads.get(current, []):
                    if instance.cell in self.modules:
                        if pin == self.scan_in:
                            stops.append(("child", (instance, offset), parity))
                        continue
                    if pin == "SCD":
                        stops.append(("flop", instance, parity))
                        continue
                    for pattern, input_pin, output_pin, inverts in (PASS_THROUGH, INVERTER):
                        if pattern.match(instance.cell) and pin == input_pin:
                            for driven in instance.pins.get(output_pin, []):
                                queue.append((find(driven), parity ^ inverts))
            if len(stops) != 1:
                where = "nothing" if not stops else ", ".join(
                    stop[1].name if stop[0] == "flop" else str(stop[1]) for stop in stops)
                raise NetlistError(f"{module.name}: chain {index} after {length} flops "
                                   f"reaches {where} from net {net}")
            kind, target, inverted = stops[0]
            if kind == "port":
                return length, target, inverted
            if kind == "flop":
                if target.name in on_chain:
                    raise NetlistError(f"{module.name}: chain {index} meets "
                                       f"{target.name} a second time")
                on_chain.add(target.name)
                order.append(target.name)
                length += 1
                bits = target.pins.get("Q", [])
                if not bits:
                    raise NetlistError(f"{module.name}: {target.name} has no Q net")
                net = find(bits[0])
                continue
            instance, offset = target
            child_chains = self.chains[instance.cell]
            length += child_chains[offset]
            order.extend(f"{instance.name}/{flop}" for flop in self.orders[instance.cell][offset])
            out = list(reversed(pin_bits(module, self.modules, instance, self.scan_out)))
            net = find(out[offset])


def read_report(path):
    lengths = {}
    pattern = re.compile(r"^\s*chain\s+(\d+)\s+\S+\s+(\d+)\s+flops\b")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise NetlistError(f"{path}: no chains listed")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", action="append", default=[],
                        help="chain report of the layout flow to compare against")
    parser.add_argument("--lengths", help="file of chain lengths for the bench")
    parser.add_argument("--order", help="file of the flops of each chain, scan input first")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} not found")
        tracer = Tracer(modules, args.scan_in, args.scan_out)
        chains = tracer.trace(args.top)

        for index, length in sorted(chains.items()):
            print(f"chain {index:2d}  {length:4d} flops")

        mismatches = []
        for path in args.report:
            listed = read_report(path)
            for index, length in sorted(listed.items()):
                if chains.get(index) != length:
                    mismatches.append(f"chain {index}: {path} lists {length} flops, "
                                      f"the netlist holds {chains.get(index)}")
            print(f"compared {len(listed)} chains with {path}")
        if mismatches:
            raise NetlistError("; ".join(mismatches))
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for index, length in sorted(chains.items()):
                handle.write(f"{index} {length}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for index, flops in sorted(tracer.orders[args.top].items()):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {flop}\n")
    print(f"traced {len(chains)} chains, {sum(chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
