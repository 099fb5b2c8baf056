#!/usr/bin/env python3
"""SLVT share of the standard cells and utilization of the core, from a placed or routed DEF; --level
names the specification whose utilization band applies (base or compact)."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LEVELS  # noqa: E402
from checklib import CannotRun, guarded, need, result  # noqa: E402
from layout_db import Layout, lef_sizes  # noqa: E402

SLVT_SHARE = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# fill and decap cells take up the rows once the layout is routed, and take no part in the function
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check(path, band):
    need(path)
    layout = Layout(path)
    sizes = lef_sizes()
    if not layout.components:
        raise CannotRun(f"{path} holds no components")

    counts = {"SL": 0, "L": 0, "R": 0}
    area = 0.0
    for name, entry in layout.components.items():
        master = entry["master"]
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        area += width * height
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif not master.startswith("fakeram"):
            raise CannotRun(f"cell {master} has no Vt flavour")

    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    print(f"cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f} %)")
    code = result("slvt_share", share <= SLVT_SHARE, f"{100 * share:.1f}%", f"<={100 * SLVT_SHARE:.0f}%")

    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells and macros {area:.1f} um2")
    low, high = band
    code |= result("utilization", low <= utilization <= high, f"{100 * utilization:.1f}%",
                   f"{100 * low:.0f}-{100 * high:.0f}%")
    return code


def main():
    args = sys.argv[1:]
    level = "base"
    if len(args) == 3 and args[0] == "--level" and args[1] in LEVELS:
        level = args[1]
        args = args[2:]
    if len(args) != 1:
        raise SystemExit(f"usage: check_vt.py [--level {'|'.join(LEVELS)}] LAYOUT.def")
    guarded("slvt_share", f"<={100 * SLVT_SHARE:.0f}%", lambda: check(args[0], LEVELS[level]["placed"]))


if __name__ == "__main__":
    main()
