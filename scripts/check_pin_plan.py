#!/usr/bin/env python3
"""Holds a DEF to the compact derivative's pin plan, for tiles that abut on the stream edges.

Each interface lies on its edge in one contiguous group, each bus in bit order, the AXI4-Lite channels
in the order aw, w, b, ar, r, the stream pins within the logic band between the macro rows, each
m_axis_ pin at the height and on the layer of its s_axis_ partner, and the die width is a multiple of
1.728 um. Exit 1 when the DEF breaks the plan, 2 when it can't be judged.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Layout, lef_sizes  # noqa: E402

MACRO = "fakeram7_256x32"
HALO = 2.0
DIE_STEP = 1.728
TOLERANCE = 0.0005

# interface: edge, layers, name patterns in the plan's order
INTERFACES = [
    ("stream in", "west", {"M4", "M6"}, [r"s_axis_.*"]),
    ("stream out", "east", {"M4", "M6"}, [r"m_axis_.*"]),
    ("AXI4-Lite", "north", {"M5", "M7"}, [r"s_axil_.*"]),
    ("clock and resets", "north", {"M5", "M7"}, [r"clk", r"rst_n", r"lite_rst_n", r"lite_phase"]),
    ("event", "north", {"M5", "M7"}, [r"evt_.*"]),
    ("command", "north", {"M5", "M7"}, [r"cmd_.*"]),
    ("scan", "south", {"M5", "M7"}, [r"scan_.*"]),
]
AXIL_CHANNELS = ["aw", "w", "b", "ar", "r"]
AXIL_CHANNEL = re.compile(r"s_axil_(aw|w|b|ar|r)[a-z]+")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def interface_of(name):
    base = name.split("[")[0]
    for label, edge, layers, patterns in INTERFACES:
        if any(re.fullmatch(p, base) for p in patterns):
            return label, edge, layers
    return None


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def along(pin, edge):
    """Position along the edge: south to north on the side edges, west to east on the others."""
    return pin["y"] if edge in ("west", "east") else pin["x"]


def runs(labels):
    """The labels of a sequence with each run of equal labels taken once."""
    merged = []
    for label in labels:
        if not merged or merged[-1] != label:
            merged.append(label)
    return merged


def check_die(die):
    width = die[2] - die[0]
    steps = width / DIE_STEP
    print(f"die {width:.3f} x {die[3] - die[1]:.3f} um, width {steps:.3f} steps of {DIE_STEP} um")
    if abs(steps - round(steps)) * DIE_STEP > TOLERANCE:
        fail(f"die width {width:.3f} um is not a multiple of {DIE_STEP} um")


def check_edges(pins, die):
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in pins.items():
        found = interface_of(name)
        if found is None:
            fail(f"pin {name} belongs to no interface of the plan")
            continue
        label, edge, layers = found
        side = edge_of(pin, die)
        if side != edge:
            fail(f"pin {name} ({label}) is on the {side} edge, the plan puts it {edge}")
        if pin["layer"] not in layers:
            fail(f"pin {name} is on {pin['layer']}, the plan puts {label} on {'/'.join(sorted(layers))}")
        edges[side].append((along(pin, side), name, label))
    for side, members in edges.items():
        members.sort()
        order = runs(label for _, _, label in members)
        split = sorted({label for label in order if order.count(label) > 1})
        for label in split:
            fail(f"{side} edge: the {label} pins are not one contiguous group ({order.count(label)} runs)")
        print(f"{side}: {len(members)} pins, groups {' | '.join(order) if len(order) <= 8 else f'{len(order)} runs'}")
    return edges


def check_buses(pins, edges):
    buses = {}
    for side, members in edges.items():
        for position, name, _ in members:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault((side, match.group(1)), []).append((int(match.group(2)), position))
    for (side, bus), bits in sorted(buses.items()):
        bits.sort()
        positions = [p for _, p in bits]
        rising = all(b > a for a, b in zip(positions, positions[1:]))
        falling = all(b < a for a, b in zip(positions, positions[1:]))
        if not (rising or falling):
            fail(f"bus {bus} ({side}) is not in bit order")
        # the bus bits stand together, with no other pin among them; the scan buses share their edge
        # chain by chain, which check_scan_order holds
        if side == "south":
            continue
        members = [name for _, name, _ in edges[side]]
        indices = [members.index(f"{bus}[{bit}]") for bit, _ in bits]
        if max(indices) - min(indices) + 1 != len(indices):
            fail(f"bus {bus} ({side}) has other pins among its bits")
    print(f"buses: {len(buses)} checked for bit order")


def check_axil(edges):
    channels = [AXIL_CHANNEL.fullmatch(name.split("[")[0]).group(1)
                for _, name, label in edges["north"] if label == "AXI4-Lite"
                and AXIL_CHANNEL.fullmatch(name.split("[")[0])]
    order = runs(channels)
    if order != AXIL_CHANNELS:
        fail(f"AXI4-Lite channels run {' '.join(order)}, the plan is {' '.join(AXIL_CHANNELS)}")


def check_scan_order(edges):
    """South: the scan enable, then each chain's input and output, in chain order."""
    names = [name for _, name, label in edges["south"] if label == "scan"]
    chains = sum(1 for name in names if name.startswith("scan_in["))
    wanted = ["scan_en"] + [f"scan_{kind}[{i}]" for i in range(chains) for kind in ("in", "out")]
    if names != wanted and names != wanted[::-1]:
        fail("south edge: the scan pins are not scan_en, then scan_in[i] and scan_out[i] in chain order")
    print(f"scan: {chains} chains in chain order" if names in (wanted, wanted[::-1]) else "scan: out of order")


def check_band(pins, layout, sizes):
    macros = [layout.box(n, sizes) for n, e in layout.components.items() if e["master"] == MACRO and e["x"] is not None]
    if not macros:
        print("FAIL the DEF has no placed macros, so the logic band is unknown")
        sys.exit(2)
    middle = (layout.die[1] + layout.die[3]) / 2
    band_bottom = max(box[3] for box in macros if box[1] < middle) + HALO
    band_top = min(box[1] for box in macros if box[1] >= middle) - HALO
    print(f"logic band {band_bottom:.3f} to {band_top:.3f} um")
    for name, pin in pins.items():
        if name.startswith(("s_axis_", "m_axis_")) and not band_bottom <= pin["y"] <= band_top:
            fail(f"pin {name} at {pin['y']:.3f} um is outside the logic band")


def check_partners(pins):
    pairs = 0
    for name, pin in pins.items():
        if not name.startswith("s_axis_"):
            continue
        partner = "m_axis_" + name[len("s_axis_"):]
        other = pins.get(partner)
        if other is None:
            fail(f"{name} has no partner {partner}")
            continue
        pairs += 1
        if abs(other["y"] - pin["y"]) > TOLERANCE or other["layer"] != pin["layer"]:
            fail(f"{partner} at {other['y']:.3f} um on {other['layer']}, its partner {name} "
                 f"at {pin['y']:.3f} um on {pin['layer']}")
    print(f"stream partners: {pairs}")


def main():
    if len(sys.argv) != 2:
        print("usage: check_pin_plan.py LAYOUT.def")
        return 2
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"FAIL no DEF at {path}")
        return 2
    layout = Layout(path)
    if layout.die is None:
        print(f"FAIL {path} has no DIEAREA")
        return 2
    pins = {n: p for n, p in layout.pins.items() if not p["special"]}
    unplaced = [n for n, p in pins.items() if p["x"] is None or p["layer"] is None]
    if not pins or unplaced:
        print(f"FAIL {len(unplaced)} of {len(pins)} pins have no placed shape, such as {unplaced[:3]}")
        return 2
    check_die(layout.die)
    edges = check_edges(pins, layout.die)
    check_buses(pins, edges)
    check_axil(edges)
    check_scan_order(edges)
    check_band(pins, layout, lef_sizes())
    check_partners(pins)
    if failures:
        print(f"pin plan: {len(failures)} failures")
        return 1
    print("pin plan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
