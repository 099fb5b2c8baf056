#!/usr/bin/env python3
"""Writes a copy of the B1 DEF with one V1 cut that A0 lacks moved 1 um off its pin, a bad input of the landing check."""
import os
import re
import sys

VIA = "VIA12"
NET = re.compile(r"^\s*- (\S+)")
CUT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M1 \( )(-?\d+) (-?\d+)( \) " + VIA + r"\b.*)$")


def cuts_by_net(path):
    places = {}
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = NET.match(line)
                if start:
                    net = start.group(1)
                    places.setdefault(net, set())
                cut = CUT.match(line)
                if cut and net:
                    places[net].add((int(cut.group(2)), int(cut.group(3))))
    return places


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: via_off_pin.py A0.def B1.def OUT.def")
    a0, b1, target = sys.argv[1:]
    before = cuts_by_net(a0)

    net = None
    inside = False
    moved = None
    units = None
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(b1) as source, open(target, "w") as output:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and moved is None:
                start = NET.match(line)
                if start:
                    net = start.group(1)
                cut = CUT.match(line.rstrip("\n"))
                if cut and net and units:
                    x, y = int(cut.group(2)), int(cut.group(3))
                    known = before.get(net, set())
                    if (x, y) not in known and (x + units, y) not in known:
                        line = f"{cut.group(1)}{x + units} {y}{cut.group(4)}\n"
                        moved = f"{net} {VIA} at {x / units:.3f} {y / units:.3f} moved 1 um to x {(x + units) / units:.3f}"
            output.write(line)
    if moved is None:
        os.remove(target)
        raise SystemExit(f"no {VIA} cut of B1 that A0 lacks")
    print(f"{target}: {moved}")


if __name__ == "__main__":
    main()
