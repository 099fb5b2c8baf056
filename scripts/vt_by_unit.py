#!/usr/bin/env python3
"""Threshold mix of a routed netlist, by unit and by the kind of cell that layout added."""
import re
import sys
from collections import Counter, defaultdict

from unit_cells import INSTANCE, SKIP, unit_of

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# cells that layout adds, by the names that each stage gives them
ADDED = [
    (re.compile(r"^(rebuffer|remap|split|gate|load_slew|max_cap|max_length|wire)\d+"), "timing and slew repair"),
    (re.compile(r"^hold\d+"), "hold buffers"),
    (re.compile(r"^(clkbuf_|macro_clock_|xbar_register_clock)"), "clock tree"),
    (re.compile(r"^(input|output)\d+$|^scan_out_buffer"), "port buffers"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(u_gate_|u_lite_gate)"), "root clock gates"),
]


def group_of(name):
    bare = name.lstrip("\\")
    for pattern, group in ADDED:
        if pattern.match(bare):
            return group
    return unit_of(name)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: vt_by_unit.py NETLIST.v")
    counts = defaultdict(Counter)
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in SKIP:
                continue
            cell, name = match.groups()
            if PHYSICAL_ONLY.match(cell) or cell.startswith("fakeram"):
                continue
            flavour = FLAVOUR.search(cell)
            if not flavour:
                raise SystemExit(f"vt_by_unit: {cell} ({name}) has no threshold flavour")
            counts[group_of(name)][flavour.group(1)] += 1
    if not counts:
        raise SystemExit(f"vt_by_unit: no cells in {sys.argv[1]}")

    total = Counter()
    print(f"{'unit':24s} {'cells':>7s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    for group, mix in sorted(counts.items(), key=lambda item: -sum(item[1].values())):
        cells = sum(mix.values())
        total.update(mix)
        print(f"{group:24s} {cells:7d} {mix['L']:7d} {mix['R']:7d} {mix['SL']:7d} {100 * mix['SL'] / cells:7.1f}")
    cells = sum(total.values())
    print(f"{'total':24s} {cells:7d} {total['L']:7d} {total['R']:7d} {total['SL']:7d} {100 * total['SL'] / cells:7.1f}")


if __name__ == "__main__":
    main()
