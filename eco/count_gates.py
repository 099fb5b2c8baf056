#!/usr/bin/env python3
"""Gates that each B1 change takes from the spare cells, from the difference of the A0 and B1 netlists."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_spares import SPARE, read_netlist, used_spares  # noqa: E402
from netlist import asap7_outputs  # noqa: E402

GATE_LIMIT = 30
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REGISTERS = ("SDF", "DFF", "DHL", "DLL")
CLOCK_GATES = ("ICG",)
SHOWN = 10

# the pins where each change ends, and the register and clock-gate pins that it may move
CHANGES = [
    ("release", "source release at the last read", [
        (re.compile(r"^u_dispatch\.clockgate\$_\d+$"), {"ENA"}),
        (re.compile(r"^u_dispatch\.source_q\[\d+\]\[\d+\]"), {"SI", "CLK"}),
    ]),
    ("sticky", "sticky saturation flag", [
        (re.compile(r"^u_evtq\.error_q\[15\]"), {"D"}),
    ]),
]
PIN_KINDS = {"ENA": "clock gate enable", "CLK": "register clock", "SI": "scan input", "D": "register data"}


class CannotRun(Exception):
    pass


def short(cell):
    return cell.split("_ASAP7")[0]


def is_sequential(cell):
    return cell.startswith(REGISTERS + CLOCK_GATES)


def change_of(instance, pin):
    for name, _, rules in CHANGES:
        for pattern, pins in rules:
            if pattern.match(instance) and pin in pins:
                return name
    return None


def source(netlist, net):
    """What drives a net: a cell pin, an input port or, for an undriven net, its name."""
    if net is None:
        return None
    if net in netlist.drivers:
        return netlist.drivers[net]
    port = netlist.ports.get(net.split("[")[0])
    if port and port[0] == "input":
        return ("port", net)
    return ("net", net)


def logic_cells(a0, b1):
    """Cells of both netlists; fill, decap and taps are left out when one netlist lacks them."""
    physical_a = {name for name, cell in a0.cells.items() if cell.startswith(PHYSICAL)}
    physical_b = {name for name, cell in b1.cells.items() if cell.startswith(PHYSICAL)}
    skipped = set() if physical_a and physical_b else physical_a | physical_b
    if skipped:
        print(f"fill, decap and tap cells: {len(physical_a)} in A0, {len(physical_b)} in B1, "
              "left to the placement comparison")
    return ({name: cell for name, cell in a0.cells.items() if name not in skipped},
            {name: cell for name, cell in b1.cells.items() if name not in skipped})


def instance_changes(cells_a, cells_b):
    added = sorted(set(cells_b) - set(cells_a))
    removed = sorted(set(cells_a) - set(cells_b))
    retyped = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name] != cells_b[name])
    print(f"instances: {len(added)} added, {len(removed)} removed, {len(retyped)} changed cell type")
    details = [("added", name, cells_b[name]) for name in added] + \
        [("removed", name, cells_a[name]) for name in removed] + \
        [("changed cell type", name, f"{cells_a[name]} -> {cells_b[name]}") for name in retyped]
    for label, name, detail in details[:SHOWN]:
        print(f"  {label}: {name} ({detail})")
    if len(details) > SHOWN:
        print(f"  {len(details) - SHOWN} more")
    if details:
        return [f"{len(added)} added, {len(removed)} removed, {len(retyped)} retyped instances"]
    return []


def rewired_pins(a0, b1, cells_a, cells_b, used):
    """Pins of cells other than the used spares whose driver changed, and outputs that were connected or cut."""
    rewired = []
    for name in sorted(set(cells_a) & set(cells_b)):
        if name in used or cells_a[name] != cells_b[name]:
            continue
        outputs = asap7_outputs(cells_a[name])
        before, after = a0.pins[name], b1.pins[name]
        for pin in sorted(set(before) | set(after)):
            if pin in outputs:
                changed = (before.get(pin) is None) != (after.get(pin) is None)
            else:
                changed = source(a0, before.get(pin)) != source(b1, after.get(pin))
            if changed:
                rewired.append((name, pin, before.get(pin), after.get(pin)))
    return rewired


def endpoints(netlist, start, used):
    """Pins reached forward from a used spare, through other used spares, spare flops included."""
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        name = stack.pop()
        for pin in asap7_outputs(netlist.cells[name]):
            net = netlist.pins[name].get(pin)
            for load, load_pin in netlist.loads.get(net, []) if net else []:
                if load not in used:
                    found.add((load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
    return found


def read_components(path):
    """Master, location and orientation of every component of a DEF."""
    components = {}
    units = 1000.0
    statement = ""
    inside = False
    with open(path) as text:
        for raw in text:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif re.match(r"^COMPONENTS\s+\d+", line):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                statement += " " + line
                if line.endswith(";"):
                    words = statement.split()
                    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)) if placed else None
                    components[words[1].replace("\\", "")] = (words[2], location)
                    statement = ""
    raise CannotRun(f"{path}: no COMPONENTS section")


def compare_placements(path_a, path_b):
    components_a = read_components(path_a)
    components_b = read_components(path_b)
    problems = [f"{name}: only in A0" for name in sorted(set(components_a) - set(components_b))]
    problems += [f"{name}: only in B1" for name in sorted(set(components_b) - set(components_a))]
    for name in sorted(set(components_a) & set(components_b)):
        (master_a, place_a), (master_b, place_b) = components_a[name], components_b[name]
        if master_a != master_b:
            problems.append(f"{name}: {master_a} in A0, {master_b} in B1")
        elif place_a != place_b:
            problems.append(f"{name}: at {place_a} in A0, {place_b} in B1")
    print(f"placements: {len(components_a)} components in A0, {len(components_b)} in B1, {len(problems)} differ")
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    if len(problems) > SHOWN:
        print(f"  {len(problems) - SHOWN} more")
    return ["placements differ"] if problems else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="A0 netlist")
    parser.add_argument("--b1", required=True, help="B1 netlist")
    parser.add_argument("--a0-def")
    parser.add_argument("--b1-def")
    arguments = parser.parse_args()
    if bool(arguments.a0_def) != bool(arguments.b1_def):
        raise CannotRun("--a0-def and --b1-def go together")
    for path in (arguments.a0, arguments.b1, arguments.a0_def, arguments.b1_def):
        if path and not os.path.isfile(path):
            raise CannotRun(f"{path}: no such file")

    a0 = read_netlist(arguments.a0)
    b1 = read_netlist(arguments.b1)
    print(f"A0 {arguments.a0}: {len(a0.cells)} cells")
    print(f"B1 {arguments.b1}: {len(b1.cells)} cells")
    cells_a, cells_b = logic_cells(a0, b1)
    failures = instance_changes(cells_a, cells_b)
    if a0.ports != b1.ports:
        print("ports: the port lists differ")
        failures.append("the ports differ")
    for port, (direction, _) in a0.ports.items():
        if direction == "output" and source(a0, port) != source(b1, port):
            print(f"ports: output {port} has a new driver")
            failures.append(f"output {port} has a new driver")

    # each used spare serves the changes whose pins it reaches
    used = used_spares(a0, b1)
    taken = collections.defaultdict(list)
    unserved = []
    for name in sorted(used):
        reached = endpoints(b1, name, used)
        changes = {change_of(instance, pin) for instance, pin in reached} - {None}
        if not changes:
            unserved.append((name, sorted(reached)))
        for change in changes:
            taken[change].append(name)

    print()
    print(f"{'change':<9} {'gates':>5}  {'cells taken':<44} {'spare groups':<13} {'limit':>5}  result")
    for change, title, _ in CHANGES:
        names = taken.get(change, [])
        types = collections.Counter(short(cells_b[name]) for name in names)
        cells = ", ".join(f"{cell} {count}" for cell, count in sorted(types.items())) or "none"
        groups = ", ".join(str(group) for group in sorted({int(SPARE.match(name).group(1)) for name in names})) or "none"
        passed = len(names) <= GATE_LIMIT
        print(f"{change:<9} {len(names):>5}  {cells:<44} {groups:<13} {GATE_LIMIT:>5}  {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"the {title} takes {len(names)} gates, over {GATE_LIMIT}")
    shared = sorted(name for name in used if sum(name in names for names in taken.values()) > 1)
    if shared:
        print(f"spares serving both changes: {', '.join(shared)}")
    for name, reached in unserved:
        where = ", ".join(f"{instance}/{pin}" for instance, pin in reached[:3]) or "nothing"
        print(f"spare {name} serves no change, it reaches {where}")
    if unserved:
        failures.append(f"{len(unserved)} used spares serve no change")

    # rewired pins of registers and clock gates, and of any other logic
    rewired = rewired_pins(a0, b1, cells_a, cells_b, used)
    moved = [entry for entry in rewired if is_sequential(cells_a[entry[0]])]
    logic = [entry for entry in rewired if not is_sequential(cells_a[entry[0]])]
    print()
    print(f"rewired register and clock-gate pins: {len(moved)}")
    kinds = collections.Counter((change_of(name, pin) or "none", PIN_KINDS.get(pin, pin)) for name, pin, _, _ in moved)
    for (change, kind), count in sorted(kinds.items()):
        print(f"  {change:<9} {kind:<18} {count:>3}")
    for name, pin, old, new in moved:
        print(f"  {change_of(name, pin) or 'none':<9} {name}/{pin}: {old} -> {new}")
    stray = [entry for entry in moved if change_of(entry[0], entry[1]) is None]
    if stray:
        failures.append(f"{len(stray)} register or clock-gate pins moved outside both changes")
    print(f"rewired existing logic: {len(logic) or 'none'}")
    for name, pin, old, new in logic:
        print(f"  {name} ({short(cells_a[name])}) /{pin}: {old} -> {new}")
    if logic:
        failures.append(f"{len(logic)} pins of existing logic rewired where a spare gate is needed")

    # logic whose output B1 no longer reads
    idle = sorted(name for name in cells_a if name not in used and not SPARE.match(name)
                  and any(a0.loads.get(a0.pins[name].get(pin)) and not b1.loads.get(b1.pins[name].get(pin))
                          for pin in asap7_outputs(cells_a[name]) if a0.pins[name].get(pin)))
    if idle:
        print(f"A0 cells left without loads: {len(idle)} ({', '.join(idle[:SHOWN])}{', ...' if len(idle) > SHOWN else ''})")

    if arguments.a0_def:
        print()
        failures += compare_placements(arguments.a0_def, arguments.b1_def)

    print()
    if failures:
        print(f"gates: FAIL {'; '.join(failures)}")
        return 1
    counted = sum(len(names) for names in taken.values())
    print(f"gates: PASS {len(used)} spare cells used ({counted} counted over {len(CHANGES)} changes), "
          f"each change within {GATE_LIMIT}, no cell added, removed or retyped"
          + (", placements equal" if arguments.a0_def else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print(f"gates: cannot count, {error}")
        sys.exit(2)
