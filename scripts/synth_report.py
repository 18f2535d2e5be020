#!/usr/bin/env python3
"""Cell counts and areas of the synthesized netlist, by unit, without buffers."""
import collections
import json
import math
import os
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Modules kept apart in synthesis only so that their copies survive, counted with their unit
FOLDED = {
    "abf_array_register": "abf_internal_unit",
    "abf_array_saturate": "abf_internal_unit",
}


def liberty_areas(path):
    text = open(path).read()
    found = {}
    for header in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        area = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, header.end(), header.end() + 2000)
        if area:
            found.setdefault(header.group(1), float(area.group(1)))
    return found


def read_settings(path):
    values = {}
    for line in open(path):
        plain = re.match(r"set (\w+) (-?[\d.]+)\s*(;#.*)?$", line.strip())
        overridable = re.match(r"set (\w+) \[setting (\w+) (-?[\d.]+)\]", line.strip())
        if plain:
            values[plain.group(1)] = float(plain.group(2))
        elif overridable:
            values[overridable.group(1)] = float(os.environ.get(overridable.group(2), overridable.group(3)))
    return values


def notch_side(settings, area):
    """The side s of a square notch at half the box each way that gives the target utilization on
    the L core: (2s - 2mx)(2s - 2my) - s^2 = area / utilization, rounded to whole sites and rows."""
    mx, my = settings["core_margin_x"], settings["core_margin_y"]
    core = area / (settings["utilization_target"] / 100.0)
    b = 4 * (mx + my)
    side = (b + math.sqrt(b * b - 12 * (4 * mx * my - core))) / 6
    width = round(side / settings["site_width"]) * settings["site_width"]
    height = round(side / settings["row_height"]) * settings["row_height"]
    return side, width, height


def kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if cell.startswith("sg13g2_buf_"):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    return "logic"


def main():
    reports = sys.argv[1]
    stat = json.load(open(os.path.join(reports, "synth_stat.json")))
    lib = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    areas = {}
    for name in ("sg13g2_stdcell", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
        areas.update(liberty_areas(os.path.join(lib, f"{name}_slow_1p08V_125C.lib")))

    units = collections.defaultdict(collections.Counter)
    unit_area = collections.Counter()
    totals = collections.Counter()
    total_area = collections.Counter()
    for name, module in stat["modules"].items():
        path = name.lstrip("\\").split("$", 1)
        base = FOLDED.get(path[0], path[0])
        scope = path[1].split(".") if len(path) > 1 else ["abf"]
        for cell, count in module.get("num_cells_by_type", {}).items():
            if cell.startswith("$") or cell.startswith("\\abf") or cell.startswith("abf"):
                continue
            what = kind(cell)
            area = areas.get(cell, 0.0) * count
            units[base][what] += count
            unit_area[base] += area if what not in ("buffer", "macro") else 0.0
            totals[what] += count
            total_area[what] += area
            if what == "flop":
                twin = SCAN_TWINS.get(cell, cell)
                total_area["scan"] += (areas.get(twin, 0.0) - areas.get(cell, 0.0)) * count

    logic_cells = sum(count for what, count in totals.items() if what not in ("buffer", "macro"))
    standard_area = sum(area for what, area in total_area.items() if what not in ("macro", "scan"))
    print(f"{'module':32} {'cells':>8} {'flops':>7} {'buffers':>8} {'area um2':>11}")
    for base in sorted(units, key=lambda b: -sum(units[b][w] for w in ("logic", "flop", "tie"))):
        counts = units[base]
        cells = counts["logic"] + counts["flop"] + counts["tie"]
        if not cells and not counts["buffer"]:
            continue
        print(f"{base:32} {cells:8d} {counts['flop']:7d} {counts['buffer']:8d} {unit_area[base]:11.0f}")
    print()
    print(f"cells without buffers     {logic_cells}")
    print(f"buffers                   {totals['buffer']}")
    print(f"flops                     {totals['flop']}")
    print(f"macros                    {totals['macro']}")
    print(f"standard-cell area um2    {standard_area:.0f}")
    print(f"  without buffers         {standard_area - total_area['buffer']:.0f}")
    print(f"  with scan flops         {standard_area - total_area['buffer'] + total_area['scan']:.0f}")
    print(f"macro area um2            {total_area['macro']:.0f}")

    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    placed = standard_area - total_area["buffer"] + total_area["scan"] + total_area["macro"]
    side, width, height = notch_side(settings, placed)
    die = 4 * width * height
    core = (2 * width - 2 * settings["core_margin_x"]) * (2 * height - 2 * settings["core_margin_y"]) - width * height
    print(f"L core for {settings['utilization_target']:.0f}%          {placed / (settings['utilization_target'] / 100.0):.0f} um2")
    print(f"notch side                {side:.2f} um, on the grid {width:.2f} x {height:.2f} um "
          f"(set {settings['notch_width']:.2f} x {settings['notch_height']:.2f}, arms "
          f"{settings['east_width']:.2f} and {settings['north_height']:.2f})")
    print(f"box                       {2 * width:.2f} x {2 * height:.2f} um, {die:.0f} um2, "
          f"utilization {100.0 * placed / core:.2f}%")

if __name__ == "__main__":
    main()
