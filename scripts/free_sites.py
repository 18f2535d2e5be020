#!/usr/bin/env python3
"""Counts the free placement sites beside each unit's term adders, where the late change's gates go.

Usage: python3 scripts/free_sites.py DATABASE.odb [--radius 50] [--minimum SITES]
"""
import argparse
import fnmatch
import math
import os
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("free_sites: FAIL, openroad is not on PATH")
    result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode if result.returncode in (0, 1) else 2)

# Each unit's term flops. The adder is found behind their data pins: the saturation copies,
# then the adder's last levels.
UNITS = [
    ("internal unit", "core.internal_*.storage*.term_*"),
    ("boundary unit", "core.boundary.storage*.term_diagonal*"),
]
LEVELS = 3


def drivers(iterms):
    found = set()
    for iterm in iterms:
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for other in net.getITerms():
            if other.isOutputSignal():
                found.add(other.getInst())
    return found


def adder_cells(block, pattern):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    data_pins = [inst.findITerm("D") for inst in flops]
    level = drivers([pin for pin in data_pins if pin is not None])
    cells = set()
    for _ in range(LEVELS):
        level = {inst for inst in level if not inst.getMaster().isSequential()}
        cells |= level
        level = drivers([iterm for inst in level for iterm in inst.getITerms() if iterm.isInputSignal()])
    return flops, cells


def free_sites(block, centre, radius):
    dbu = block.getDbUnitsPerMicron()
    cx, cy = centre
    reach = radius * dbu
    occupied = []
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        if box.xMax() < cx - reach or box.xMin() > cx + reach or box.yMax() < cy - reach or box.yMin() > cy + reach:
            continue
        occupied.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    count = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.yMax() < cy - reach or box.yMin() > cy + reach:
            continue
        spacing = row.getSpacing()
        x0, y0 = row.getOrigin()
        centre_y = (box.yMin() + box.yMax()) / 2
        blocked = sorted((b[0], b[2]) for b in occupied if b[1] < box.yMax() and b[3] > box.yMin())
        for index in range(row.getSiteCount()):
            left = x0 + index * spacing
            middle = left + spacing / 2
            if math.hypot(middle - cx, centre_y - cy) > reach:
                continue
            if not any(start < left + spacing and end > left for start, end in blocked):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--radius", type=float, default=50.0)
    parser.add_argument("--minimum", type=int, default=100)   # about three times the late change's cells in a unit
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        sys.exit(f"free_sites: FAIL, no database at {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = 0
    for unit, pattern in UNITS:
        flops, cells = adder_cells(block, pattern)
        placed = [inst for inst in cells if inst.isPlaced()]
        if not flops or not placed:
            print(f"FAIL {unit}: {len(flops)} term flops match {pattern}, {len(placed)} of {len(cells)} adder cells placed")
            failures += 1
            continue
        centre = (sum(inst.getLocation()[0] for inst in placed) / len(placed),
                  sum(inst.getLocation()[1] for inst in placed) / len(placed))
        count = free_sites(block, centre, arguments.radius)
        verdict = "pass" if count >= arguments.minimum else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {unit}: {len(flops)} term flops, {len(placed)} adder cells centred at "
              f"({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) um, {count} free sites within {arguments.radius:.0f} um")
    print(f"free_sites: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
