#!/usr/bin/env python3
"""Proves two flat gate netlists of abf equal register by register.

Usage: python3 scripts/netlist_equiv.py --gold SYNTH.v --gate LAYOUT.v --out DIR
                                        [--hold PORT=0|1 ...] [--skip PATTERN ...]
"""
import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
LIBERTY = os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = [os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", f"{name}.v")
               for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")]
SIMULATION_BITS = 256
CEC_SECONDS = 3600
CEC_CONFLICTS = 1000000


class Failure(Exception):
    pass


# LIBERTY
class Expression:
    """A Liberty function, parsed once and evaluated on integers used as bit vectors."""
    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = [match.groups() for match in self.TOKEN.finditer(text) if match.group(0).strip()]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Failure(f"cannot read the Liberty function {text!r}")
        self.inputs = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def parse_or(self):
        node = self.parse_xor()
        while self.peek()[2] in ("+", "|"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek()[2] == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            name, constant, symbol = self.peek()
            if symbol in ("*", "&"):
                self.position += 1
            elif not (name or constant or symbol in ("(", "!")):
                return node
            node = ("and", node, self.parse_unary())

    def parse_unary(self):
        if self.peek()[2] == "!":
            self.position += 1
            return ("not", self.parse_unary())
        name, constant, symbol = self.peek()
        self.position += 1
        if name:
            node = ("pin", name)
        elif constant:
            node = ("const", int(constant))
        elif symbol == "(":
            node = self.parse_or()
            if self.peek()[2] != ")":
                raise Failure("unbalanced Liberty function")
            self.position += 1
        else:
            raise Failure(f"unexpected {symbol!r} in a Liberty function")
        while self.peek()[2] == "'":
            self.position += 1
            node = ("not", node)
        return node

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~self.evaluate(values, mask, node[1]) & mask
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    def minterms(self):
        rows = []
        for row in range(1 << len(self.inputs)):
            values = {pin: (row >> index) & 1 for index, pin in enumerate(self.inputs)}
            if self.evaluate(values, 1):
                rows.append("".join(str(values[pin]) for pin in self.inputs))
        return rows


def read_liberty(path):
    """Pins of each cell with their direction, and the functions that the check needs."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "functions": {}, "ff": None, "clock_gate": False, "latch": False}
            elif kind == "ff" and stack[-2][0] == "cell":
                cells[stack[-2][1]]["ff"] = {}
            elif kind == "latch" and stack[-2][0] == "cell":
                cells[stack[-2][1]]["latch"] = True
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) >= 2 and stack[0][0] == "library":
            key, value = match.group(3), match.group(4).strip().strip('"')
            owner = stack[-1]
            cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
            if cell is None or any(entry[0] == "test_cell" for entry in stack):
                continue
            if owner[0] == "pin" and stack[-2][0] == "cell":
                if key == "direction":
                    cells[cell]["pins"][owner[1]] = value
                elif key == "function":
                    cells[cell]["functions"][owner[1]] = Expression(value)
            elif owner[0] == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                cells[cell]["ff"][key] = Expression(value)
            elif owner[0] == "cell" and key == "clock_gating_integrated_cell":
                cells[cell]["clock_gate"] = True
    return cells


def read_models(paths, cells):
    """Macros from their Verilog models: every input is compared, every output is free."""
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            widths = {}
            for port in re.finditer(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", module.group(2)):
                pins[port.group(4)] = port.group(1)
                widths[port.group(4)] = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            cells[module.group(1)] = {"pins": pins, "widths": widths, "functions": {}, "ff": None,
                                      "clock_gate": False, "latch": False, "macro": True}


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = {}
        self.tokens = [(kind, value) for kind, value in self.tokenize(open(path).read())]
        self.position = 0
        self.parse()

    @staticmethod
    def tokenize(text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in TOKEN.finditer(text):
            escaped, name, based, number, symbol = match.groups()
            if escaped is not None:
                yield "name", escaped
            elif name is not None:
                yield "name", name
            elif based is not None:
                yield "constant", based
            elif number is not None:
                yield "number", number
            else:
                yield "symbol", symbol

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.next()
        if token != ("symbol", symbol):
            raise Failure(f"{self.path}: expected {symbol!r}, found {token[1]!r}")

    def bits_of(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        """Bits of a connection or assignment, most significant first."""
        kind, value = self.next()
        if (kind, value) == ("symbol", "{"):
            bits = []
            while True:
                bits.extend(self.expression())
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    raise Failure(f"{self.path}: unexpected {value!r} in a concatenation")
        if kind == "constant":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise Failure(f"{self.path}: undefined constant {value}")
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        if kind != "name":
            raise Failure(f"{self.path}: unexpected {value!r} in an expression")
        if self.tokens[self.position] == ("symbol", "["):
            self.position += 1
            high = int(self.next()[1])
            low = high
            if self.tokens[self.position] == ("symbol", ":"):
                self.position += 1
                low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(value)

    def parse(self):
        while self.next() != ("name", "module"):
            pass
        while self.next() != ("symbol", ";"):
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bus = None
                if self.tokens[self.position] == ("symbol", "["):
                    self.position += 1
                    high = int(self.next()[1])
                    self.expect(":")
                    low = int(self.next()[1])
                    self.expect("]")
                    bus = (high, low)
                while True:
                    name = self.next()[1]
                    if bus:
                        self.buses[name] = bus
                    if word != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = word
                    if self.next()[1] == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.instance(word)
            else:
                raise Failure(f"{self.path}: unexpected {word!r}")

    def instance(self, cell):
        name = self.next()[1]
        self.expect("(")
        if cell not in self.cells:
            if self.tokens[self.position] == ("symbol", ")"):
                self.position += 1
                self.expect(";")
                return
            raise Failure(f"{self.path}: no model for cell {cell} ({name})")
        model = self.cells[cell]
        connections = {}
        while self.tokens[self.position] != ("symbol", ")"):
            if self.tokens[self.position] == ("symbol", ","):
                self.position += 1
                continue
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.tokens[self.position] == ("symbol", ")") else self.expression()
            self.expect(")")
            if pin not in model["pins"]:
                raise Failure(f"{self.path}: {name} ({cell}) has no pin {pin}")
            width = model.get("widths", {}).get(pin, 1)
            if bits and len(bits) != width:
                raise Failure(f"{self.path}: {name}/{pin} takes {width} bits, given {len(bits)}")
            for index, bit in enumerate(bits):
                connections[pin if width == 1 else f"{pin}[{width - 1 - index}]"] = bit
        self.position += 1
        self.expect(";")
        self.instances.append((cell, name, connections))


# MODEL
class Model:
    """The combinational logic between registers, ports and macros, with every register output
    as a free input and every register input as a compared output, named alike in both
    netlists."""

    def __init__(self, netlist, holds):
        self.netlist = netlist
        self.gates = {}        # net -> (expression, {pin: net})
        self.inputs = set()
        self.outputs = {}      # compared point -> (expression or None, {pin: net})
        self.undriven = set()
        drivers = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                drivers[bit] = "port"
        cells = netlist.cells
        for cell, name, connections in netlist.instances:
            model = cells[cell]
            pins = {pin: self.net(net) for pin, net in connections.items()}
            outputs = [pin for pin in pins if model["pins"].get(pin.split("[")[0]) == "output"]
            for pin in outputs:
                if pins[pin] in drivers:
                    raise Failure(f"{netlist.path}: net {pins[pin]} has two drivers, one {name}/{pin}")
                drivers[pins[pin]] = name
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if model.get("macro") or model["clock_gate"] or model["latch"]:
                for pin in outputs:
                    self.free(pins[pin], f"{name}/{pin}")
                for pin, net in inputs.items():
                    self.outputs[f"{name}/{pin}"] = (None, {"A": net})
            elif model["ff"] is not None:
                for pin in outputs:
                    self.free(pins[pin], f"{name}/{pin}")
                for key, expression in model["ff"].items():
                    self.outputs[f"{name}/{key}"] = (expression, {pin: inputs.get(pin) for pin in expression.inputs})
            else:
                for pin in outputs:
                    expression = model["functions"].get(pin)
                    if expression is None:
                        raise Failure(f"{netlist.path}: {cell} has no function for {pin}")
                    self.gates[pins[pin]] = (expression, {name: inputs.get(name) for name in expression.inputs})
        for bit, direction in netlist.ports.items():
            if direction == "input":
                if bit in holds:
                    self.gates[bit] = (Expression(str(holds[bit])), {})
                else:
                    self.free(bit, f"port/{bit}")
            elif direction == "output":
                self.outputs[f"port/{bit}"] = (None, {"A": self.net(bit)})
        for point, (expression, pins) in self.outputs.items():
            for pin, net in pins.items():
                if net is None:
                    raise Failure(f"{netlist.path}: {point} has pin {pin} open")
        for net, (expression, pins) in list(self.gates.items()):
            if expression == "input":
                continue
            for pin, source in pins.items():
                if source is None:
                    raise Failure(f"{netlist.path}: the cell driving {net} has pin {pin} open")

    def net(self, bit):
        seen = set()
        while bit in self.netlist.aliases:
            if bit in seen:
                raise Failure(f"{self.netlist.path}: assignments loop at {bit}")
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        return bit

    def free(self, net, name):
        self.gates[net] = ("input", name)
        self.inputs.add(name)

    def order(self, roots):
        """Nets in the fan-in of roots, each after its sources."""
        order = []
        state = {}
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise Failure(f"{self.netlist.path}: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                gate = self.gates.get(net)
                if gate is None:
                    if not net.startswith("1'b"):
                        self.undriven.add(net)
                    continue
                if gate[0] != "input":
                    for source in gate[1].values():
                        if state.get(source) != 2:
                            stack.append((source, False))
        return order

    def roots(self, points):
        return [net for point in points for net in self.outputs[point][1].values()]

    def simulate(self, points, values, mask):
        nets = {"1'b0": 0, "1'b1": mask}
        for net in self.order(self.roots(points)):
            gate = self.gates.get(net)
            if gate is None:
                nets.setdefault(net, values[f"undriven/{net}"])
            elif gate[0] == "input":
                nets[net] = values[gate[1]]
            else:
                nets[net] = gate[0].evaluate({pin: nets[source] for pin, source in gate[1].items()}, mask)
        result = {}
        for point in points:
            expression, pins = self.outputs[point]
            if expression is None:
                result[point] = nets[pins["A"]]
            else:
                result[point] = expression.evaluate({pin: nets[net] for pin, net in pins.items()}, mask)
        return result

    def write_blif(self, path, points, inputs, names):
        identifiers = {}

        def node(net):
            if net not in identifiers:
                identifiers[net] = f"n{len(identifiers)}"
            return identifiers[net]

        with open(path, "w") as stream:
            stream.write(".model top\n.inputs " + " ".join(names[name] for name in inputs) + "\n")
            stream.write(".outputs " + " ".join(names[point] for point in points) + "\n")
            stream.write(".names n_zero\n.names n_one\n1\n")
            identifiers["1'b0"] = "n_zero"
            identifiers["1'b1"] = "n_one"
            for name in inputs:
                identifiers[("input", name)] = names[name]
            for net in self.order(self.roots(points)):
                gate = self.gates.get(net)
                if gate is None:
                    stream.write(f".names {names['undriven/' + net]} {node(net)}\n1 1\n")
                elif gate[0] == "input":
                    stream.write(f".names {names[gate[1]]} {node(net)}\n1 1\n")
                else:
                    self.write_function(stream, gate[0], gate[1], node(net), node)
            for point in points:
                expression, pins = self.outputs[point]
                if expression is None:
                    expression, pins = Expression("A"), pins
                self.write_function(stream, expression, pins, names[point], node)
            stream.write(".end\n")

    @staticmethod
    def write_function(stream, expression, pins, target, node):
        sources = [node(pins[pin]) for pin in expression.inputs]
        stream.write(".names " + " ".join(sources + [target]) + "\n")
        rows = expression.minterms()
        if not expression.inputs:
            stream.write("1\n" if rows else "")
            return
        for row in rows:
            stream.write(f"{row} 1\n")


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="netlist taken as the reference (synthesis)")
    parser.add_argument("--gate", required=True, help="netlist to be proved equal to it (layout)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0 or 1 in both")
    parser.add_argument("--skip", action="append", default=[], help="output ports not compared")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()

    holds = {}
    for entry in arguments.hold:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"--hold {entry}: give PORT=0 or PORT=1")
        holds[port] = int(value)
    for path in [arguments.gold, arguments.gate, LIBERTY] + SRAM_MODELS:
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")

    cells = read_liberty(LIBERTY)
    read_models(SRAM_MODELS, cells)
    gold = Model(Netlist(arguments.gold, cells), holds)
    gate = Model(Netlist(arguments.gate, cells), holds)
    for name, model in (("gold", gold), ("gate", gate)):
        missing = [port for port in holds if port not in model.netlist.ports]
        if missing:
            raise Failure(f"{name} has no port {missing[0]} to hold")
    print(f"equiv: gold {len(gold.netlist.instances)} cells, {len(gold.outputs)} compared points; "
          f"gate {len(gate.netlist.instances)} cells, {len(gate.outputs)} compared points")

    def skipped(point):
        return point.startswith("port/") and any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in arguments.skip)

    only_gold = sorted(point for point in gold.outputs if point not in gate.outputs and not skipped(point))
    only_gate = sorted(point for point in gate.outputs if point not in gold.outputs and not skipped(point))
    findings = []
    for point in only_gold[:10]:
        findings.append(f"{point} is in the gold netlist only")
    for point in only_gate[:10]:
        findings.append(f"{point} is in the gate netlist only")
    if len(only_gold) + len(only_gate) > 20:
        findings.append(f"{len(only_gold) + len(only_gate) - 20} more points are in one netlist only")
    points = sorted(point for point in gold.outputs if point in gate.outputs and not skipped(point))
    print(f"equiv: {len(points)} points in both, {len(only_gold)} in gold only, {len(only_gate)} in gate only")

    # Random vectors first, for a named difference in seconds
    gold.order(gold.roots(points))
    gate.order(gate.roots(points))
    inputs = sorted(gold.inputs | gate.inputs | {f"undriven/{net}" for net in gold.undriven | gate.undriven})
    for name, model in (("gold", gold), ("gate", gate)):
        if model.undriven:
            print(f"equiv: {len(model.undriven)} undriven nets in the {name} netlist, first {sorted(model.undriven)[0]}")
    generator = random.Random(1)
    mask = (1 << SIMULATION_BITS) - 1
    values = {name: generator.getrandbits(SIMULATION_BITS) for name in inputs}
    gold_values = gold.simulate(points, values, mask)
    gate_values = gate.simulate(points, values, mask)
    different = [point for point in points if gold_values[point] != gate_values[point]]
    for point in different[:20]:
        findings.append(f"{point} differs on random vectors")
    if len(different) > 20:
        findings.append(f"{len(different) - 20} more points differ on random vectors")
    print(f"equiv: {len(points)} points simulated on {SIMULATION_BITS} vectors, {len(different)} differ")
    if findings:
        for finding in findings:
            print(f"EQUIV FAIL: {finding}")
        return 1

    # Proof
    names = {}
    used = set()
    for name in inputs + points:
        safe = re.sub(r"[^\w.\[\]$/:-]", "_", name)
        if safe in used:
            raise Failure(f"two points share the name {safe}")
        used.add(safe)
        names[name] = safe
    gold_blif = os.path.join(arguments.out, "gold.blif")
    gate_blif = os.path.join(arguments.out, "gate.blif")
    gold.write_blif(gold_blif, points, inputs, names)
    gate.write_blif(gate_blif, points, inputs, names)
    log = os.path.join(arguments.out, "cec.log")
    command = ["yosys-abc", "-c", f"cec -T {CEC_SECONDS} -C {CEC_CONFLICTS} {gold_blif} {gate_blif}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=CEC_SECONDS + 600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = "missing yosys-abc"
    verdict = [line.split(".")[0] for line in open(log) if line.startswith("Networks are")]
    print(f"equiv: ABC cec of {len(points)} points in {time.time() - started:.0f} s: "
          f"{verdict[-1] if verdict else 'no verdict'} (exit {status}, {log})")
    if status != 0 or not verdict or verdict[-1] != "Networks are equivalent":
        print("EQUIV FAIL: the proof did not end with the networks equivalent")
        return 1
    print("EQUIV PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"EQUIV FAIL: {failure}")
        sys.exit(1)
