#!/usr/bin/env python3
"""Cell count of each top-level unit in a flat netlist whose instance names carry their path."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SKIP = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    lane = re.match(r"(gen_lane\[\d+\])\.", name)
    if lane:
        return lane.group(1)
    bank = re.match(r"(gen_db|gen_tw)\[\d+\]\.", name)
    if bank:
        return bank.group(1)
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else "top"


def main():
    counts = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in SKIP:
                continue
            counts[unit_of(match.group(2))] += 1
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {count:8d}")
    print(f"{'total':24s} {sum(counts.values()):8d}")


if __name__ == "__main__":
    main()
