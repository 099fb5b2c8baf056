#!/usr/bin/env python3
"""Spare-cell cover of a placed DEF: a group within 25 um of every point of the logic area, and 2 % of the cell area."""
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Layout, lef_sizes  # noqa: E402
from netlist import Netlist, asap7_outputs  # noqa: E402

REACH = 25.0
AREA_SHARE = 0.02
STEP = 0.5
# rows stop this far from the macros, so no logic can stand there
HALO = 2.0
GROUP = re.compile(r"^spare_(\d+)_")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\d+)_(\w+)$")


def read_netlist(path):
    netlist = Netlist(path)
    netlist.connect(asap7_outputs)
    return netlist


def used_spares(a0, b1):
    """Spares of A0 that B1 uses: an input left the tie net, or an output gained loads."""
    used = set()
    for name, cell in a0.cells.items():
        match = SPARE.match(name)
        if not match or name not in b1.pins:
            continue
        tie = f"spare_{match.group(1)}_low"
        before, after = a0.pins[name], b1.pins[name]
        if any(net == tie and after.get(pin) != tie for pin, net in before.items()):
            used.add(name)
            continue
        for pin in asap7_outputs(cell):
            old_loads = set(a0.loads.get(before.get(pin), [])) if before.get(pin) else set()
            new_loads = set(b1.loads.get(after.get(pin), [])) if after.get(pin) else set()
            if new_loads - old_loads:
                used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(usage="check_spares.py PLACED.def [--used A0.v B1.v]")
    parser.add_argument("placed")
    parser.add_argument("--used", nargs=2, metavar=("A0.v", "B1.v"))
    arguments = parser.parse_args()
    layout = Layout(arguments.placed)

    used = {}
    if arguments.used:
        used = used_spares(read_netlist(arguments.used[0]), read_netlist(arguments.used[1]))
        by_group = collections.defaultdict(collections.Counter)
        for name in used:
            match = SPARE.match(name)
            by_group[int(match.group(1))][match.group(4)] += 1
        print(f"spares used by B1: {len(used)} cells in {len(by_group)} groups")
        for group in sorted(by_group):
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(by_group[group].items()))
            print(f"  group {group}: {cells}")
    sizes = lef_sizes()
    core = layout.core()

    macros = []
    groups = {}
    cell_area = 0.0
    spare_area = 0.0
    spare_cells = 0
    unused_cells = 0
    for name, entry in layout.components.items():
        if entry["x"] is None or entry["master"] not in sizes:
            continue
        box = layout.box(name, sizes)
        if entry["master"].startswith("fakeram"):
            macros.append(box)
            continue
        # taps, fill and decap are no standard-cell logic, and a routed layout has its rows filled
        if entry["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area += area
        match = GROUP.match(name)
        if SPARE.match(name):
            spare_cells += 1
            unused_cells += name not in used
        # after B1 a group counts by its unused gates alone, since its tie cell is no spare
        elif match and arguments.used:
            continue
        if match and name not in used:
            spare_area += area
            groups.setdefault(match.group(1), []).append(box)

    failures = 0
    share = spare_area / cell_area if cell_area else 0.0
    unused = " unused" if arguments.used else ""
    if arguments.used:
        print(f"spares unused: {unused_cells} of {spare_cells} spare cells")
    print(f"spares{unused}: {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells ({100 * share:.2f} %)")
    if share < AREA_SHARE:
        print(f"FAIL spare area is {100 * share:.2f} % of the cell area, under {100 * AREA_SHARE:.0f} %")
        failures += 1

    xs = numpy.arange(core[0], core[2] + 1e-9, STEP)
    ys = numpy.arange(core[1], core[3] + 1e-9, STEP)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    logic = numpy.ones(grid_x.shape, dtype=bool)
    for lx, ly, ux, uy in macros:
        logic &= ~((grid_x > lx - HALO) & (grid_x < ux + HALO) & (grid_y > ly - HALO) & (grid_y < uy + HALO))
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for boxes in groups.values():
        for lx, ly, ux, uy in boxes:
            dx = numpy.maximum(numpy.maximum(lx - grid_x, grid_x - ux), 0.0)
            dy = numpy.maximum(numpy.maximum(ly - grid_y, grid_y - uy), 0.0)
            nearest = numpy.minimum(nearest, numpy.hypot(dx, dy))
    farthest = float(nearest[logic].max()) if logic.any() else 0.0
    where = numpy.unravel_index(numpy.argmax(numpy.where(logic, nearest, -1.0)), nearest.shape)
    print(f"spares{unused}: largest distance from the logic area to a group {farthest:.1f} um, "
          f"at ({grid_x[where]:.1f}, {grid_y[where]:.1f})")
    if farthest > REACH:
        print(f"FAIL a point of the logic area is {farthest:.1f} um from the nearest spare group, over {REACH:.0f} um")
        failures += 1

    if failures:
        print(f"spare check: {failures} failures")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare check: cannot run, {error}")
        sys.exit(2)
