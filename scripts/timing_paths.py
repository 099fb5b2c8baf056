#!/usr/bin/env python3
"""Worst setup and hold paths of each mode and corner, read from a sign-off run's timing reports."""
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
UNITS = {
    "u_rxbar": "read crossbar", "u_wxbar": "write crossbar", "u_cmdq": "command queue", "u_dispatch": "dispatcher",
    "u_evtq": "event queue", "u_sin": "stream in", "u_sout": "stream out", "u_cordic": "CORDIC",
    "u_addsub": "add/subtract", "u_codegen": "code generator", "u_regs": "registers",
}


def unit_of(name):
    lane = re.match(r"gen_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    bank = re.match(r"gen_(db|tw)\[(\d+)\]\.", name)
    if bank:
        return f"{'DB' if bank.group(1) == 'db' else 'TW'}{bank.group(2)}"
    head = name.split(".")[0]
    if head in UNITS:
        return UNITS[head]
    if name.startswith("spare_"):
        return "spare flop"
    if "." not in name and "/" not in name and "$" not in name:
        return "port"
    return "top"


def paths(report):
    """(start, end, slack in ps) of every path in an OpenSTA report, in its order."""
    with open(report) as text:
        content = text.read()
    found = []
    for block in content.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise ValueError(f"{report}: a path without endpoint or slack")
        found.append((start, end.group(1), 1000 * float(slack.group(1))))
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, such as build/signoff/vdsp_tile")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()
    rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                for check, name in CHECKS:
                    report = os.path.join(arguments.run, "timing", mode, corner, name)
                    if not os.path.exists(report):
                        raise ValueError(f"{report} is missing")
                    for start, end, slack in sorted(paths(report), key=lambda path: path[2])[:arguments.count]:
                        rows.append((mode, corner, check, start, unit_of(start), end, unit_of(end), slack))
    except ValueError as error:
        print(f"timing_paths: {error}", file=sys.stderr)
        return 2
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - mode\n     - corner\n     - check\n     - start (unit)\n     - end (unit)\n     - slack (ps)")
    for mode, corner, check, start, start_unit, end, end_unit, slack in rows:
        print(f"   * - {mode}\n     - {corner}\n     - {check}\n     - ``{start}`` ({start_unit})\n"
              f"     - ``{end}`` ({end_unit})\n     - {slack:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
