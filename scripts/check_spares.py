#!/usr/bin/env python3
"""Spare-cell cover of a placed DEF: a group within 25 um of every point of the logic area, and 2 % of the cell area."""
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Layout, lef_sizes  # noqa: E402

REACH = 25.0
AREA_SHARE = 0.02
STEP = 0.5
# rows stop this far from the macros, so no logic can stand there
HALO = 2.0
GROUP = re.compile(r"^spare_(\d+)_")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_spares.py PLACED.def")
    layout = Layout(sys.argv[1])
    sizes = lef_sizes()
    core = layout.core()

    macros = []
    groups = {}
    cell_area = 0.0
    spare_area = 0.0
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
        if match:
            spare_area += area
            groups.setdefault(match.group(1), []).append(box)

    failures = 0
    share = spare_area / cell_area if cell_area else 0.0
    print(f"spares: {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells ({100 * share:.2f} %)")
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
    print(f"spares: largest distance from the logic area to a group {farthest:.1f} um, "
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
    sys.exit(main())
