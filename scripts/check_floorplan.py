#!/usr/bin/env python3
"""Holds a floorplanned or placed abf database to the floorplan's rules.

Usage: python3 scripts/check_floorplan.py DATABASE.odb [--settings flow/settings.tcl]
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

# Ports by interface, in order: the first pattern that matches a port gives its edge.
PIN_EDGES = [
    (r"clk|rst_n", "notch"),
    (r"snap_.*", "notch"),
    (r"beam_.*|phase_.*", "east"),
    (r"ring_.*|scan_.*", "north"),
]
CLOCK_PINS = {"clk", "rst_n"}
CLOCK_PIN_REACH = 100.0      # um from the inner corner along the notch edge
SIGNAL_TOP_LAYER = "Metal5"
SETTINGS = ["pin_channel", "open_channel", "lane_width", "utilization_target", "utilization_band",
            "utilization_ceiling", "notch_share_target", "notch_share_band"]


def reexec_under_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: FAIL, openroad is not on PATH")
    result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode if result.returncode in (0, 1) else 2)


try:
    import odb
except ImportError:
    reexec_under_openroad()


def read_settings(path):
    values = {}
    for line in open(path):
        plain = re.match(r"set (\w+) (-?[\d.]+)\s*(;#.*)?$", line.strip())
        overridable = re.match(r"set (\w+) \[setting (\w+) (-?[\d.]+)\]", line.strip())
        if plain:
            values[plain.group(1)] = float(plain.group(2))
        elif overridable:
            values[overridable.group(1)] = float(os.environ.get(overridable.group(2), overridable.group(3)))
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise SystemExit(f"check_floorplan: FAIL, {path} does not set {', '.join(missing)}")
    return values


class Checker:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.passed = []

    def um(self, value):
        return value / self.dbu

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

    # OUTLINE
    def outline(self):
        points = [(point.getX(), point.getY()) for point in self.block.getDieAreaPolygon().getPoints()]
        if points[0] == points[-1]:
            points = points[:-1]
        points = [point for index, point in enumerate(points) if point != points[index - 1]]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        corners = {(self.die[0], self.die[1]), (self.die[2], self.die[1]), (self.die[0], self.die[3]), (self.die[2], self.die[3])}
        missing = corners - set(points)
        inner = [(x, y) for x, y in points if self.die[0] < x < self.die[2] and self.die[1] < y < self.die[3]]
        if len(points) != 6 or len(missing) != 1 or len(inner) != 1:
            self.expect("outline", [f"die polygon {points}"], "the die is not an L")
            return False
        (mx, my), (ix, iy) = missing.pop(), inner[0]
        if (mx, my) != (self.die[0], self.die[1]):
            self.expect("outline", [f"missing corner at {self.um(mx)}, {self.um(my)}"], "the notch is not the south-west corner")
            return False
        self.notch = (mx, my, ix, iy)
        core = self.block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        self.margin = (self.core[0] - self.die[0], self.core[1] - self.die[1])
        self.core_notch = (self.core[0], self.core[1], ix + self.margin[0], iy + self.margin[1])
        self.expect("outline", [], f"L of {self.um(self.die[2]):.2f} x {self.um(self.die[3]):.2f} um, "
                    f"notch {self.um(ix):.2f} x {self.um(iy):.2f} um")
        return True

    # NOTCH SHARE
    def notch_share(self):
        box = (self.die[2] - self.die[0]) * (self.die[3] - self.die[1])
        value = 100.0 * (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1]) / box
        target, band = self.settings["notch_share_target"], self.settings["notch_share_band"]
        problems = [] if abs(value - target) <= band else [f"{value:.1f}% is outside {target:.0f} +/- {band:.0f}%"]
        self.expect("notch_share", problems, f"notch {value:.2f}% of the {box / self.dbu ** 2:.0f} um2 bounding box")

    def in_notch(self, box, region=None):
        x0, y0, x1, y1 = region or self.notch
        return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0

    # UTILIZATION
    # The outline is sized from the synthesized netlist, so the band holds only before placement.
    # Placement, the trees and repair add buffers, and a placed database is held to the ceiling.
    def utilization(self):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        core_area -= (self.core_notch[2] - self.core_notch[0]) * (self.core_notch[3] - self.core_notch[1])
        # The arms part at the notch's top: the east arm lies below it, the north arm above.
        split = self.core_notch[3]
        arms = {"east": (self.core_notch[2], self.core[1], self.core[2], split),
                "north": (self.core[0], split, self.core[2], self.core[3])}
        arm_used = {arm: 0 for arm in arms}
        cells = macros = placed = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight()
            if master.isBlock():
                macros += area
            elif not master.isFiller():
                cells += area
                placed += inst.isPlaced()
            else:
                continue
            box = inst.getBBox()
            arm = "east" if (box.yMin() + box.yMax()) / 2 < split else "north"
            arm_used[arm] += area
        value = 100.0 * (cells + macros) / core_area
        if placed:
            stage = "placed"
            ceiling = self.settings["utilization_ceiling"]
            problems = [] if value <= ceiling else [f"{value:.1f}% is over the ceiling of {ceiling:.0f}%"]
            shares = []
            for arm, (x0, y0, x1, y1) in arms.items():
                share = 100.0 * arm_used[arm] / ((x1 - x0) * (y1 - y0))
                shares.append(f"{arm} arm {share:.1f}%")
                if share > ceiling:
                    problems.append(f"the {arm} arm is at {share:.1f}%, over the ceiling of {ceiling:.0f}%")
            stage += f" ({', '.join(shares)})"
        else:
            stage = "starting"
            target, band = self.settings["utilization_target"], self.settings["utilization_band"]
            problems = [] if abs(value - target) <= band else [f"{value:.2f}% is outside {target:.1f} +/- {band:.1f}%"]
        self.expect("utilization", problems, f"{stage} {value:.2f}% of the L core ({core_area / self.dbu ** 2:.0f} um2): "
                    f"cells {cells / self.dbu ** 2:.0f} um2, macros {macros / self.dbu ** 2:.0f} um2")

    # NOTCH
    def notch_empty(self):
        problems = []
        for inst in self.block.getInsts():
            box = inst.getBBox()
            if inst.isPlaced() and self.in_notch((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                problems.append(f"instance {inst.getName()} lies in the notch")
        for row in self.block.getRows():
            box = row.getBBox()
            if self.in_notch((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                problems.append(f"row {row.getName()} reaches into the notch")
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if self.in_notch((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                        problems.append(f"pin {bterm.getName()} lies in the notch")
        hard = [b.getBBox() for b in self.block.getBlockages() if not b.isSoft()]
        if not any(b.xMin() <= self.notch[0] and b.yMin() <= self.notch[1] and b.xMax() >= self.notch[2]
                   and b.yMax() >= self.notch[3] for b in hard):
            problems.append("no hard placement blockage covers the notch")
        covered = set()
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if box.xMin() <= self.notch[0] and box.yMin() <= self.notch[1] and box.xMax() >= self.notch[2] and box.yMax() >= self.notch[3]:
                covered.add(box.getTechLayer().getName())
        routing = [layer.getName() for layer in self.block.getTech().getLayers() if layer.getType() == "ROUTING"]
        if set(routing) - covered:
            problems.append(f"no routing obstruction over the notch on {', '.join(sorted(set(routing) - covered))}")
        self.expect("notch", problems, "no cell, row or pin in the notch, hard blockages over it")

    # MACROS AND CHANNELS
    def macros(self):
        found = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                pins_down = inst.getOrient() == "R0"
                found.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), inst.getOrient(), pins_down))
        return found

    def facing_gap(self, macro, macros, downward):
        """Distance from the macro's bottom (downward) or top edge to the next macro or core edge, and what is there."""
        name, box, _, _ = macro
        best, what = None, None
        for other_name, other, _, other_down in macros:
            if other_name == name or other[0] >= box[2] or other[2] <= box[0]:
                continue
            gap = box[1] - other[3] if downward else other[1] - box[3]
            if gap >= 0 and (best is None or gap < best):
                best, what = gap, ("macro", other_name, (not other_down) if downward else other_down)
        if self.in_notch((box[0], self.core[1], box[2], self.core[3]), self.core_notch) and downward:
            edge = self.core_notch[3]
        else:
            edge = self.core[1] if downward else self.core[3]
        gap = box[1] - edge if downward else edge - box[3]
        if best is None or gap < best:
            best, what = gap, ("edge", None, False)
        return best, what

    def channels(self):
        macros = self.macros()
        pin_channel, open_channel = self.settings["pin_channel"], self.settings["open_channel"]
        problems, rows = [], []
        for macro in macros:
            name, box, orient, pins_down = macro
            if orient not in ("R0", "MX"):
                problems.append(f"{name} is turned {orient}, so its pin edge is not horizontal")
                continue
            gap, (kind, other, other_faces) = self.facing_gap(macro, macros, pins_down)
            need = pin_channel if kind == "macro" and other_faces else open_channel
            side = "south" if pins_down else "north"
            rows.append(f"{name} pins {side}: {self.um(gap):.1f} um to {other or 'the core edge'}")
            if kind == "edge" and gap < open_channel * self.dbu:
                problems.append(f"{name} faces its pins {side} onto the core edge")
            elif gap < need * self.dbu:
                problems.append(f"{name} has {self.um(gap):.1f} um before its pins {side}, needs {need:.0f}")
            back, (back_kind, back_other, _) = self.facing_gap(macro, macros, not pins_down)
            if back != 0 and back < open_channel * self.dbu:
                problems.append(f"{name} leaves a {self.um(back):.1f} um sliver behind it to {back_other or 'the core edge'}")
        self.expect("channels", problems, f"{len(macros)} macros, pin edges face channels of {open_channel:.0f} um, "
                    f"{pin_channel:.0f} um between facing pin edges")
        for row in rows:
            print(f"     {row}")

        # A gap narrower than two pin channels between macros that overlap in x is a channel.
        mouths = [b.getBBox() for b in self.block.getBlockages() if b.isSoft()]
        missing, channels = [], 0
        for name, box, _, _ in macros:
            for other_name, other, _, _ in macros:
                x0, x1 = max(box[0], other[0]), min(box[2], other[2])
                gap = other[1] - box[3]
                if x0 >= x1 or gap <= 0 or gap >= 2 * pin_channel * self.dbu:
                    continue
                if any(third[1][1] >= box[3] and third[1][3] <= other[1] and third[1][0] < x1 and third[1][2] > x0
                       for third in macros if third[0] not in (name, other_name)):
                    continue
                channels += 1
                if not [m for m in mouths if m.xMin() < x1 and m.xMax() > x0 and m.yMin() < other[1] and m.yMax() > box[3]]:
                    missing.append(f"the channel between {name} and {other_name} has no soft blockage at its mouth")
        self.expect("channel_mouths", missing, f"{channels} channels, {len(mouths)} soft blockages")

        lane = self.settings["lane_width"] * self.dbu
        east_arm = [m for m in macros if m[1][1] < self.notch[3]]
        narrow = [f"{name} is {self.um(box[0] - self.core_notch[2]):.1f} um from the notch edge"
                  for name, box, _, _ in east_arm if box[0] - self.core_notch[2] < lane]
        self.expect("bus_lane", narrow, f"{self.settings['lane_width']:.0f} um kept free of macros beside the notch edge")

    # PINS
    def edge_of(self, box):
        x0, y0, x1, y1 = box
        if x1 == self.die[2]:
            return "east"
        if y1 == self.die[3]:
            return "north"
        if x0 == self.die[0]:
            return "west"
        if y0 == self.die[1]:
            return "south"
        if x0 == self.notch[2] and y1 <= self.notch[3]:
            return "notch"
        if y0 == self.notch[3] and x1 <= self.notch[2]:
            return "notch_top"
        return None

    def pins(self):
        problems, counts = [], {}
        top = self.block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName().replace("\\", "")
            port = name.split("[")[0]
            wanted = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, port)), None)
            if wanted is None:
                problems.append(f"port {name} belongs to no interface")
                continue
            pins = bterm.getBPins()
            if not pins or not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
                problems.append(f"port {name} is not placed")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    edge = self.edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts[edge] = counts.get(edge, 0) + 1
                    if edge != wanted:
                        problems.append(f"port {name} is on the {edge or 'no'} edge, not the {wanted} edge")
                    if box.getTechLayer().getRoutingLevel() > top:
                        problems.append(f"port {name} is on {box.getTechLayer().getName()}, above {SIGNAL_TOP_LAYER}")
                    if port in CLOCK_PINS and self.um(self.notch[3] - box.yMax()) > CLOCK_PIN_REACH:
                        problems.append(f"port {name} is {self.um(self.notch[3] - box.yMax()):.0f} um from the inner corner")
        summary = ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items()))
        self.expect("pins", problems, summary or "no pins")

    # ROUTING LAYERS
    def layers(self):
        tech = self.block.getTech()
        top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
        low, high = self.block.getMinRoutingLayer(), self.block.getMaxRoutingLayer()
        problems = []
        if not 1 <= low <= high <= top:
            problems.append(f"signal routing spans levels {low} to {high}, beyond Metal1 to {SIGNAL_TOP_LAYER}")
        names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
        self.expect("routing_layers", problems, f"signals on {names.get(low, low)} to {names.get(high, high)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        sys.exit(f"check_floorplan: FAIL, no database at {arguments.database}")
    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    checker = Checker(block, settings)
    if checker.outline():
        checker.notch_share()
        checker.utilization()
        checker.notch_empty()
        checker.channels()
        checker.pins()
        checker.layers()
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"check_floorplan: {verdict}, {len(checker.passed)} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
