#!/usr/bin/env python3
"""Traces the scan chains of a placed abf database and shifts a pattern through each of them.

Usage: python3 scripts/scan_shift.py [--db build/flow/place.odb] [--out build/scan/shift] [--edit FILE.tcl]
                                    [--simulator verilator|icarus]
"""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
SCAN_ENABLE = "scan_en"
SYNC_FIRST_STAGE = re.compile(r"\.meta$")
THREADS = 4
TOOL_TIMEOUT = 900             # s for each tool run

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
LIBERTY = os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = [os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name)
               for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
                            "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
BENCH = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/scan/sg13g2_slgcp_1.sv")

failures = []


def fail(message):
    failures.append(message)
    print(f"SCAN FAIL: {message}", flush=True)


def run(command, log, env=None, cwd=ROOT):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                    timeout=TOOL_TIMEOUT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = "missing tool"
    return status, time.time() - started


# LIBERTY
def read_liberty(path):
    """Pin directions and functions of each cell, and whether it holds a flop or gates a clock."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "ff": False, "clock_gate": False}
            elif kind == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["pins"][name] = {}
            elif kind == "ff" and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["ff"] = True
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
            cells[stack[-2][1]]["pins"][stack[-1][1]][match.group(3)] = match.group(4).strip().strip('"')
        elif stack and stack[-1][0] == "cell" and match.group(3) == "clock_gating_integrated_cell":
            cells[stack[-1][1]]["clock_gate"] = True
    library = {}
    for name, cell in cells.items():
        pins = {pin: attributes.get("direction") for pin, attributes in cell["pins"].items()
                if attributes.get("direction") in ("input", "output", "inout")}
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        kind = None
        if cell["ff"] and {"SCD", "SCE", "CLK"} <= set(inputs):
            kind = "scan_flop"
        elif cell["ff"]:
            kind = "flop"
        elif cell["clock_gate"]:
            kind = "clock_gate"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
            if function == inputs[0]:
                kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                kind = "inverter"
        library[name] = {"pins": {pin: (direction, 1) for pin, direction in pins.items()}, "kind": kind,
                         "inputs": inputs, "outputs": outputs}
    return library


def read_model_ports(path, library):
    """Adds the port directions and widths of the behavioural models in a Verilog file."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        pins = {}
        for port in re.finditer(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", module.group(2)):
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            pins[port.group(4)] = (port.group(1), width)
        library.setdefault(module.group(1), {"pins": pins, "kind": "macro", "inputs": [], "outputs": []})


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Ports and instances of a flat netlist as written by write_verilog, one net name per bit."""
    tokens = TOKEN.findall(open(path).read())
    ports = {}
    buses = {}
    instances = []
    position = tokens.index(";") + 1

    def bits(name):
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            bus = None
            if statement and statement[0] == "[":
                bus = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                if bus:
                    buses[name] = bus
                if word != "wire":
                    for bit in bits(name):
                        ports[bit] = word
            position = end + 1
            continue
        cell, name = word, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the statement at '{cell} {name}'")
        position += 3
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: cannot read the connections of {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while depth or tokens[position] != ")":
                item = tokens[position]
                if item == "{":
                    depth += 1
                elif item == "}":
                    depth -= 1
                elif item != ",":
                    nets.extend(bits(item))
                position += 1
            connections[pin] = nets
            position += 1
        if tokens[position + 1] != ";":
            raise ValueError(f"{path}: {name} does not end with ';'")
        position += 2
        instances.append((cell, name, connections))
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, instances = read_netlist(path)
        self.library = library
        self.cells = {}
        self.connections = {}
        self.drivers = {}
        unknown = set()
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("port", port))
        for cell, name, connections in instances:
            self.cells[name] = cell
            self.connections[name] = connections
            if cell not in library:
                unknown.add(cell)
                continue
            for pin, nets in connections.items():
                direction, width = library[cell]["pins"].get(pin, (None, 0))
                if direction is None:
                    raise ValueError(f"{name} ({cell}) has no pin {pin}")
                if direction == "output":
                    for index, net in enumerate(nets):
                        label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        self.drivers.setdefault(net, []).append((name, label))
        for cell in sorted(unknown):
            fail(f"no model for cell {cell}")

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, drivers
        return drivers[0], drivers

    def kind(self, name):
        return self.library.get(self.cells[name], {}).get("kind")

    def source(self, net):
        """Walks back through buffers and inverters to the first other driver, with the parity."""
        inverted = False
        while True:
            driver, drivers = self.driver(net)
            if driver is None:
                return None, inverted, net, drivers
            name, pin = driver
            if name == "port" or self.kind(name) not in ("buffer", "inverter"):
                return driver, inverted, net, drivers
            inverted ^= self.kind(name) == "inverter"
            net = self.connections[name][self.library[self.cells[name]]["inputs"][0]][0]


def describe(drivers):
    if not drivers:
        return "nothing"
    return ", ".join("port " + pin if name == "port" else f"{name}/{pin}" for name, pin in drivers)


def trace_chain(netlist, chain):
    """Flops from scan_in to scan_out of one chain, in shift order, and whether the chain inverts."""
    flops = []
    inverted = False
    seen = set()
    net = f"scan_out[{chain}]"
    if netlist.ports.get(net) != "output":
        fail(f"chain {chain} has no output port scan_out[{chain}]")
        return None, False
    while True:
        driver, parity, at, drivers = netlist.source(net)
        inverted ^= parity
        if driver is None:
            fail(f"chain {chain} is broken: net {at} is driven by {describe(drivers)}")
            return None, False
        name, pin = driver
        if name == "port":
            if pin != f"scan_in[{chain}]":
                fail(f"chain {chain} starts at port {pin}, not at scan_in[{chain}]")
                return None, False
            return flops[::-1], inverted
        if netlist.kind(name) != "scan_flop" or pin not in ("Q", "Q_N"):
            fail(f"chain {chain} is broken: the chain net {at} is driven by {name}/{pin} ({netlist.cells[name]})")
            return None, False
        if name in seen:
            fail(f"chain {chain} loops at {name}")
            return None, False
        seen.add(name)
        flops.append(name)
        inverted ^= pin == "Q_N"
        net = netlist.connections[name]["SCD"][0]


def clock_of(netlist, net, cache):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    path = []
    while net not in cache:
        path.append(net)
        driver, _, at, drivers = netlist.source(net)
        if driver is None:
            cache[net] = f"no single driver at {at} ({describe(drivers)})"
            break
        name, pin = driver
        if name == "port":
            cache[net] = pin
            break
        if netlist.kind(name) != "clock_gate":
            cache[net] = f"{name}/{pin} ({netlist.cells[name]})"
            break
        net = netlist.connections[name]["CLK"][0]
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def check_chains(netlist):
    lengths = {}
    inversions = {}
    chained = {}
    clocks = {}
    for chain in range(CHAINS):
        flops, inverted = trace_chain(netlist, chain)
        if flops is None:
            continue
        if not flops:
            fail(f"chain {chain} holds no flop")
            continue
        lengths[chain] = len(flops)
        inversions[chain] = inverted
        for flop in flops:
            if flop in chained:
                fail(f"{flop} is on chains {chained[flop]} and {chain}")
            chained[flop] = chain
        foreign = [flop for flop in flops
                   if clock_of(netlist, netlist.connections[flop]["CLK"][0], clocks) != CHAIN_CLOCKS[chain]]
        if foreign:
            clock = clock_of(netlist, netlist.connections[foreign[0]]["CLK"][0], clocks)
            fail(f"chain {chain} is on {CHAIN_CLOCKS[chain]}, but {len(foreign)} of its flops are not, "
                 f"first {foreign[0]} on {clock}")
        for position, flop in enumerate(flops):
            if SYNC_FIRST_STAGE.search(flop):
                following = flops[position + 1] if position + 1 < len(flops) else None
                if following is None:
                    fail(f"chain {chain} ends on the synchronizer first stage {flop}")
                elif netlist.source(netlist.connections[following]["D"][0])[0] != (flop, "Q"):
                    fail(f"chain {chain}: the synchronizer first stage {flop} is followed by {following}, "
                         f"not by its second stage")
        enables = [flop for flop in flops if netlist.source(netlist.connections[flop]["SCE"][0])[0]
                   != ("port", SCAN_ENABLE)]
        if enables:
            fail(f"chain {chain}: {len(enables)} flops take their SCE from elsewhere than {SCAN_ENABLE}, "
                 f"first {enables[0]}")

    scan_flops = [name for name in netlist.cells if netlist.kind(name) == "scan_flop"]
    plain_flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    unchained = [name for name in scan_flops if name not in chained]
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan input, first {plain_flops[0]}")
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    return lengths, inversions, len(scan_flops)


def check_drivers(netlist):
    multiple = sorted(net for net, drivers in netlist.drivers.items() if len(drivers) > 1)
    for net in multiple[:5]:
        fail(f"net {net} has {len(netlist.drivers[net])} drivers: {describe(netlist.drivers[net])}")
    if len(multiple) > 5:
        fail(f"{len(multiple) - 5} more nets have several drivers")


# FLOW
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/place.odb")
    parser.add_argument("--out", default="build/scan/shift")
    parser.add_argument("--edit", default="", help="Tcl script that damages the database copy first")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus is four-state, so it sees unknowns, and takes about three times as long")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    for path in [args.db, LIBERTY, BENCH, CLOCK_GATE_MODEL] + SRAM_MODELS + ([args.edit] if args.edit else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if failures:
        return 1

    # Netlist from the database
    netlist_path = os.path.join(out, "abf.v")
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    env = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_NETLIST=netlist_path,
               SCAN_EDIT=os.path.abspath(args.edit) if args.edit else "", FLOW_DIR=out, THREADS=str(THREADS))
    status, seconds = run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), "scripts/scan_netlist.tcl"],
                          os.path.join(out, "netlist.log"), env)
    if status != 0 or not os.path.isfile(netlist_path):
        fail(f"openroad could not write the netlist ({status}), see {out}/netlist.log")
        return 1
    print(f"netlist: {args.db} written in {seconds:.0f} s")
    for line in open(os.path.join(out, "netlist.log")):
        if line.startswith(("scan_netlist:", "scan fault:")):
            print(line.rstrip())

    # Cell models from Liberty, with the kit's SRAM models beside them
    cell_models = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cell_models}"
    status, _ = run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log"))
    if status != 0:
        fail(f"yosys could not turn {LIBERTY} into models ({status}), see {out}/cells.log")
        return 1

    # Chains from the netlist
    library = read_liberty(LIBERTY)
    for path in SRAM_MODELS:
        read_model_ports(path, library)
    try:
        netlist = Netlist(netlist_path, library)
    except ValueError as error:
        fail(str(error))
        return 1
    check_drivers(netlist)
    lengths, inversions, scan_flops = check_chains(netlist)
    print(f"trace: {scan_flops} scan flops, {sum(lengths.values())} on {len(lengths)} chains")
    for chain in range(CHAINS):
        if chain in lengths:
            polarity = ", inverting" if inversions[chain] else ""
            print(f"  chain {chain}: scan_in[{chain}] -> scan_out[{chain}] on {CHAIN_CLOCKS[chain]}, "
                  f"{lengths[chain]} flops{polarity}")
    for chain in sorted(lengths):
        print(f"FIGURE scan_chain_{chain}_length {lengths[chain]}")

    # Shift simulation
    sources = [BENCH, CLOCK_GATE_MODEL, cell_models, netlist_path] + SRAM_MODELS
    if args.simulator == "verilator":
        binary = os.path.join(out, "obj", "scan_shift")
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                   "--top-module", "scan_shift_tb", "-Mdir", os.path.join(out, "obj"), "-o", "scan_shift",
                   "-CFLAGS", "-O1"] + sources
        simulate = [binary, "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        binary = os.path.join(out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + sources
        simulate = ["vvp", "-n", binary]
    status, seconds = run(command, os.path.join(out, "build.log"))
    if status != 0:
        fail(f"{command[0]} could not build the bench ({status}), see {out}/build.log")
        return 1
    print(f"build: {args.simulator}, {seconds:.0f} s")

    chain_file = os.path.join(out, "chains.txt")
    with open(chain_file, "w") as stream:
        for chain in sorted(lengths):
            stream.write(f"{chain} {lengths[chain]} {int(inversions[chain])}\n")
    log = os.path.join(out, "shift.log")
    status, seconds = run(simulate + [f"+chains={chain_file}"], log)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if status != 0:
        fail(f"the shift simulation ended with {status}, see {log}")
    elif not verdicts:
        fail(f"the shift simulation gave no verdict, see {log}")
    elif verdicts[-1].startswith("SCAN FAIL"):
        failures.append("shift simulation")
    print(f"shift: {seconds:.0f} s")

    print(f"FIGURE scan_shift_seconds {time.time() - started:.0f}")
    if failures:
        print(f"scan shift: FAIL, {len(failures)} findings")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
