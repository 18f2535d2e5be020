#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}   # stdcell nominal V, C
MODES = {"func": 0, "shift": 1}      # scan_en and scan_mode
CLOCKS = ["clk", "ring_clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]


def reexec_under_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_views: FAIL, openroad is not on PATH")
    result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode if result.returncode in (0, 1) else 2)


try:
    import odb
except ImportError:
    reexec_under_openroad()


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, name, problems, summary):
        if problems:
            self.failures.append(name)
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed.append(name)
            print(f"pass {name}: {summary}")


# DATABASE
def database_facts(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    polygon = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    ports, supplies = {}, {}
    for bterm in block.getBTerms():
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for pin in bterm.getBPins() for box in pin.getBoxes())
        entry = (bterm.getIoType(), boxes)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = (bterm.getSigType(), boxes)
        else:
            ports[bterm.getName()] = entry
    return {"dbu": dbu, "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()), "polygon": polygon,
            "ports": ports, "supplies": supplies, "tech": database.getTech()}


def rectangles_area(rectangles):
    """Area covered by axis-aligned rectangles, counted once where they overlap."""
    xs = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rectangles if x0 <= left and x1 >= right)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) // 2


# NETLIST
def netlist_ports(path):
    ports, header = {}, None
    for line in open(path):
        if header is None:
            match = re.match(r"\s*module\s+(\S+)\s*\(", line)
            if match:
                header = match.group(1)
            continue
        if re.match(r"\s*endmodule", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
        if not match:
            continue
        direction = match.group(1).upper()
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return header, ports


# LIBERTY
def liberty_groups(path):
    """Nested (kind, argument, attributes, children) groups of a Liberty file, read line by line."""
    root = ("root", "", {}, [])
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        simple = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$', line)
        if head:
            group = (head.group(1), head.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"line {number}: unbalanced '}}'")
        elif simple:
            stack[-1][2][simple.group(1)] = simple.group(2).strip()
        elif not re.match(r"\w+\s*\(.*\)\s*;$", line):
            raise ValueError(f"line {number}: unparsed: {line}")
    if len(stack) != 1:
        raise ValueError("unbalanced '{'")
    return root


def liberty_facts(path):
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError("expected one library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell"]
    pins, arcs = {}, set()

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child[2]
                for timing in child[3]:
                    if timing[0] == "timing":
                        arcs.add((child[1], timing[2].get("related_pin", ""), timing[2].get("timing_type", "")))
            elif child[0] == "bus":
                walk(child)
    for cell in cells:
        walk(cell)
    return {"library": library[2], "cells": [cell[1] for cell in cells], "pins": pins, "arcs": arcs}


# CHECKS
def check_files(checker, views, expected):
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    checker.expect("files", [f"{name} missing or empty" for name in missing],
                   f"{len(expected) - len(missing)} of {len(expected)} views present")


def check_netlists(checker, views, facts):
    header, ports = netlist_ports(os.path.join(views, "abf.v"))
    problems = [] if header == "abf" else [f"top module is {header}"]
    for name, (direction, _) in facts["ports"].items():
        if name not in ports:
            problems.append(f"{name} missing")
        elif ports[name] != direction:
            problems.append(f"{name} is {ports[name]}, the database has {direction}")
    problems += [f"{name} is not a port of the database" for name in ports if name not in facts["ports"]]
    checker.expect("netlist", problems, f"abf.v has the database's {len(facts['ports'])} ports")

    header, physical = netlist_ports(os.path.join(views, "abf_physical.v"))
    problems = [f"{name} missing" for name in list(ports) + list(SUPPLIES) if name not in physical]
    problems += [f"{name} is not in abf.v" for name in physical if name not in ports and name not in SUPPLIES]
    checker.expect("physical-netlist", problems, "abf_physical.v has the same ports and VDD and VSS")
    return ports


def check_lef(checker, views, facts, ports):
    database = odb.dbDatabase.create()
    tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, os.path.join(views, "abf.lef"))
    master = library.findMaster("abf") if library else None
    if master is None:
        checker.expect("lef", ["no macro abf"], "abf.lef does not read")
        return
    dbu = facts["dbu"]
    scale = dbu / database.getTech().getDbUnitsPerMicron()
    x0, y0, x1, y1 = facts["die"]
    size = (round(master.getWidth() * scale), round(master.getHeight() * scale))
    problems = [] if size == (x1 - x0, y1 - y0) else [
        f"SIZE {size[0] / dbu} x {size[1] / dbu}, die box {(x1 - x0) / dbu} x {(y1 - y0) / dbu}"]
    checker.expect("lef-size", problems, f"SIZE equals the die box, {(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")

    shapes = {}
    for mterm in master.getMTerms():
        boxes = sorted((box.getTechLayer().getName(), round(box.xMin() * scale), round(box.yMin() * scale),
                        round(box.xMax() * scale), round(box.yMax() * scale))
                       for pin in mterm.getMPins() for box in pin.getGeometry())
        shapes[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), boxes)
    problems = []
    for name, direction in ports.items():
        if name not in shapes:
            problems.append(f"{name} missing")
            continue
        if shapes[name][0] != direction:
            problems.append(f"{name} is {shapes[name][0]}, the netlist has {direction}")
        if shapes[name][2] != facts["ports"][name][1]:
            problems.append(f"{name} at {shapes[name][2]}, the database has {facts['ports'][name][1]}")
    problems += [f"{name} is not a port of the netlist" for name in shapes
                 if name not in ports and name not in SUPPLIES]
    checker.expect("lef-pins", problems, f"{len(ports)} signal pins on the database's shapes and layers")

    problems = []
    for name, use in SUPPLIES.items():
        if name not in shapes:
            problems.append(f"{name} missing")
            continue
        direction, kind, boxes = shapes[name]
        if kind != use:
            problems.append(f"{name} is USE {kind}, not {use}")
        layers = sorted({box[0] for box in boxes})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} on {', '.join(layers)}, not {SUPPLY_LAYER} alone")
        if name not in facts["supplies"] or boxes != facts["supplies"][name][1]:
            problems.append(f"{name} has {len(boxes)} shapes, the database's straps differ")
    straps = {name: len(shapes[name][2]) for name in SUPPLIES if name in shapes}
    checker.expect("lef-supplies", problems,
                   "supply pins on " + SUPPLY_LAYER + " straps (" + ", ".join(f"{name} {count}" for name, count in straps.items()) + ")")

    by_layer = {}
    for box in master.getObstructions():
        by_layer.setdefault(box.getTechLayer().getName(), []).append(
            (round(box.xMin() * scale), round(box.yMin() * scale), round(box.xMax() * scale), round(box.yMax() * scale)))
    polygon = facts["polygon"]
    l_area = polygon_area(polygon[:-1] if polygon[0] == polygon[-1] else polygon)
    notch = (0, 0, min(x for x, y in polygon if x > 0 and y == 0), min(y for x, y in polygon if x == 0 and y > 0))
    problems = []
    for layer in ["OVERLAP"] + OBSTRUCTED_LAYERS:
        rectangles = by_layer.get(layer, [])
        if rectangles_area(rectangles) != l_area:
            problems.append(f"{layer} covers {rectangles_area(rectangles) / dbu ** 2:.0f} um2, the L {l_area / dbu ** 2:.0f} um2")
    for layer, rectangles in by_layer.items():
        if layer in CHIP_LAYERS:
            problems.append(f"{layer} is obstructed, and it is left to the chip")
        for rx0, ry0, rx1, ry1 in rectangles:
            if rx0 < notch[2] and ry0 < notch[3] and rx1 > notch[0] and ry1 > notch[1]:
                problems.append(f"{layer} obstruction ({rx0 / dbu}, {ry0 / dbu}, {rx1 / dbu}, {ry1 / dbu}) enters the notch")
    checker.expect("lef-obstructions", problems,
                   f"OVERLAP and {', '.join(OBSTRUCTED_LAYERS)} cover the L, the notch "
                   f"({notch[2] / dbu} x {notch[3] / dbu} um) and {', '.join(CHIP_LAYERS)} are free")


def check_liberty(checker, views, ports, mode, corner):
    name = f"abf_{mode}_{corner}.lib"
    try:
        facts = liberty_facts(os.path.join(views, name))
    except (ValueError, OSError) as error:
        checker.expect(f"liberty-{mode}-{corner}", [f"{name} does not parse: {error}"], name)
        return
    problems = [] if facts["cells"] == ["abf"] else [f"cells {facts['cells']}, expected abf alone"]
    voltage, temperature = CORNERS[corner]
    if (float(facts["library"].get("nom_voltage", "nan")) != voltage
            or float(facts["library"].get("nom_temperature", "nan")) != temperature):
        problems.append(f"written at {facts['library'].get('nom_voltage')} V, {facts['library'].get('nom_temperature')} C, "
                        f"not the {corner} corner's {voltage} V, {temperature} C")
    pins = facts["pins"]
    problems += [f"no pin {port}" for port in ports if port not in pins]
    problems += [f"pin {pin} is not a port of the netlist" for pin in pins if pin not in ports and pin not in SUPPLIES]
    for clock in CLOCKS:
        if clock in pins and pins[clock].get("clock") != "true":
            problems.append(f"{clock} is not a clock pin")
        for kind in ("setup_rising", "hold_rising"):
            if not any(related == clock and timing == kind for _, related, timing in facts["arcs"]):
                problems.append(f"no {kind} arc on {clock}")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, "", kind) not in facts["arcs"]:
                problems.append(f"no {kind} on {clock}")
    arcs = sum(1 for arc in facts["arcs"] if arc[2] in ("setup_rising", "hold_rising"))
    checker.expect(f"liberty-{mode}-{corner}", problems,
                   f"{name}: {len(pins)} pins, {arcs} setup and hold arcs, clock tree paths on {' and '.join(CLOCKS)}")


def check_spef(checker, views, ports, corner):
    name = f"abf_{corner}.spef"
    design, names, listed, nets, section = None, {}, set(), 0, None
    with open(os.path.join(views, name)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif section == "*D_NET":
                    nets += 1
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                listed.add(names.get(words[0], words[0]).replace("\\", ""))
    problems = [] if design == "abf" else [f"*DESIGN is {design}"]
    problems += [f"{port} not in *PORTS" for port in ports if port not in listed]
    if nets == 0:
        problems.append("no *D_NET")
    checker.expect(f"spef-{corner}", problems, f"{name}: {nets} nets, {len(listed)} ports")


def check_sdc(checker, views, mode):
    name = f"abf_{mode}.sdc"
    text = open(os.path.join(views, name)).read()
    problems = [f"no clock {clock}" for clock in CLOCKS
                if not re.search(rf"create_clock -name {clock} .*\[get_ports {{{clock}}}\]", text)]
    if "set_driving_cell" in text:
        problems.append("has set_driving_cell")
    for port in ("scan_en", "scan_mode"):
        if not re.search(rf"set_case_analysis {MODES[mode]} \[get_ports {{{port}}}\]", text):
            problems.append(f"{port} is not held at {MODES[mode]}")
    checker.expect(f"sdc-{mode}", problems, f"{name}: both clocks, {mode} case analysis, no driving cell")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the hand-off views of one abf revision to each other and to their database.")
    parser.add_argument("views")
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args()

    checker = Checker()
    expected = ["abf.gds", "abf.lef", "abf.v", "abf_physical.v"]
    expected += [f"abf_{corner}.spef" for corner in CORNERS] + [f"abf_{mode}.sdc" for mode in MODES]
    expected += [f"abf_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    if not os.path.isfile(arguments.database):
        print(f"FAIL database: {arguments.database} is missing")
        sys.exit(1)
    check_files(checker, arguments.views, expected)

    def present(name):
        path = os.path.join(arguments.views, name)
        return os.path.isfile(path) and os.path.getsize(path) > 0
    facts = database_facts(arguments.database)
    if not (present("abf.v") and present("abf_physical.v")):
        print("check_views: FAIL, no netlist to hold the other views to")
        sys.exit(1)
    ports = check_netlists(checker, arguments.views, facts)
    if present("abf.lef"):
        check_lef(checker, arguments.views, facts, ports)
    for mode in MODES:
        for corner in CORNERS:
            if present(f"abf_{mode}_{corner}.lib"):
                check_liberty(checker, arguments.views, ports, mode, corner)
    for corner in CORNERS:
        if present(f"abf_{corner}.spef"):
            check_spef(checker, arguments.views, ports, corner)
    for mode in MODES:
        if present(f"abf_{mode}.sdc"):
            check_sdc(checker, arguments.views, mode)
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"check_views: {verdict}, {len(checker.passed)} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
