#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the specification."""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Layout, lef_sizes  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets of each level's specification: the base outline, the compact derivative's, whose die width is
# a multiple of 1.728 um and whose die stays under its goal, and the parity derivative's, which keeps the
# base outline set at the base start of 53 %, so its wider SRAMs and parity logic start at about 56 %
LEVELS = {
    "base": {"settings": "flow/grade.tcl", "start": 0.53, "aspect": 1.5, "placed": (0.50, 0.70),
             "die_step": None, "die_max": 29300.0, "macro": "fakeram7_256x32"},
    "compact": {"settings": "flow/grade_compact.tcl", "start": 0.63, "aspect": 1.5, "placed": (0.60, 0.75),
                "die_step": 1.728, "die_max": 25000.0, "macro": "fakeram7_256x32"},
    "parity": {"settings": "flow/grade.tcl", "start": 0.53, "aspect": 1.5, "placed": (0.50, 0.70),
               "die_step": None, "die_max": 29300.0, "macro": "fakeram7_256x34"},
}
LEVEL = LEVELS["base"]
EDGE_STEP = 2.16
HALO = 2.0
MIN_CHANNEL = 15.0
CHAINS = 16
CHAIN_SPREAD = 0.10
PIN_SIDES = [
    ("s_axis_*", "west", {"M4", "M6"}),
    ("m_axis_*", "east", {"M4", "M6"}),
    ("cmd_*", "north", {"M5", "M7"}),
    ("evt_*", "north", {"M5", "M7"}),
    ("s_axil_*", "north", {"M5", "M7"}),
    ("clk", "north", {"M5", "M7"}),
    ("rst_n", "north", {"M5", "M7"}),
    ("lite_rst_n", "north", {"M5", "M7"}),
    ("lite_phase", "north", {"M5", "M7"}),
    ("scan_*", "south", {"M5", "M7"}),
]
SIGNAL_LAYERS = "M2-M7"
# timing repair may buffer a chain with a clock inverter (CKINVDC), which is an inverter all the same
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def setting(path, name):
    with open(os.path.join(ROOT, path)) as script:
        match = re.search(rf"^\s*set {name} (\S+)", script.read(), re.M)
    return match.group(1) if match else None


def overlap(a, b, margin=0.0):
    return (a[0] < b[2] + margin - 1e-3 and a[2] + margin > b[0] + 1e-3
            and a[1] < b[3] + margin - 1e-3 and a[3] + margin > b[1] + 1e-3)


def check_settings():
    values = {
        (LEVEL["settings"], "start_utilization"): str(LEVEL["start"]),
        ("flow/grade.tcl", "aspect"): str(LEVEL["aspect"]),
        ("flow/floorplan.tcl", "macro_halo"): str(HALO),
        ("flow/settings.tcl", "signal_layers"): SIGNAL_LAYERS,
        ("flow/scan_stitch.tcl", "chains"): str(CHAINS),
    }
    for (path, name), wanted in values.items():
        found = setting(path, name)
        if found is None or (found != wanted and not _same_number(found, wanted)):
            fail(f"settings: {path} sets {name} to {found}, the target is {wanted}")


def _same_number(a, b):
    try:
        return abs(float(a) - float(b)) < 1e-9
    except ValueError:
        return False


def check_outline(layout, sizes):
    core = layout.core()
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    if abs(width / height - LEVEL["aspect"]) > 0.03 * LEVEL["aspect"]:
        fail(f"outline: aspect {width / height:.3f}, the target is {LEVEL['aspect']}")
    die = layout.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2)")
    if die_width * die_height > LEVEL["die_max"]:
        fail(f"outline: die of {die_width * die_height:.0f} um2, the goal is at most {LEVEL['die_max']:.0f}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if any(abs(m - EDGE_STEP) > 1e-3 for m in margins):
        fail(f"outline: die margins {', '.join(f'{m:.3f}' for m in margins)} um, the target is {EDGE_STEP}")
    if abs(height / EDGE_STEP - round(height / EDGE_STEP)) * EDGE_STEP > 1e-3:
        fail(f"outline: core height {height:.3f} um is off the {EDGE_STEP} um step")
    if LEVEL["die_step"]:
        steps = die_width / LEVEL["die_step"]
        if abs(steps - round(steps)) * LEVEL["die_step"] > 1e-3:
            fail(f"outline: die width {die_width:.3f} um is not a multiple of {LEVEL['die_step']} um")
    area = 0.0
    for entry in layout.components.values():
        # fill and decap cells of a routed layout take up the rows and have no function
        if entry["master"] in sizes and not PHYSICAL_ONLY.match(entry["master"]):
            w, h = sizes[entry["master"]]
            area += w * h
    utilization = area / (width * height)
    band = LEVEL["placed"]
    print(f"placed utilization {100 * utilization:.1f} %")
    if not band[0] <= utilization <= band[1]:
        fail(f"utilization: {100 * utilization:.1f} % of the core, outside "
             f"{100 * band[0]:.0f} to {100 * band[1]:.0f} %")
    return core


def check_macros(layout, sizes, core):
    macros = {name: layout.box(name, sizes) for name, entry in layout.components.items()
              if entry["master"] == LEVEL["macro"] and entry["x"] is not None}
    unplaced = [n for n, e in layout.components.items() if e["master"] == LEVEL["macro"] and e["x"] is None]
    for name in unplaced:
        fail(f"macro {name} is not placed")
    twiddle = sorted(n for n in macros if "gen_tw[" in n)
    data = sorted(n for n in macros if "gen_db[" in n)
    if len(data) != 16 or len(twiddle) % 2 or not twiddle:
        fail(f"macros: {len(data)} data and {len(twiddle)} twiddle banks, expected 16 and 2 per lane")
    for name, box in macros.items():
        orient = layout.components[name]["orient"]
        if orient not in ("N", "FN"):
            fail(f"macro {name}: orientation {orient}, only R0 (N) and MY (FN) face the channels")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"macro {name} leaves the core")
        south = abs(box[1] - core[1]) < 1e-3
        north = abs(box[3] - core[3]) < 1e-3
        if not (south or north):
            fail(f"macro {name} is not flush with the south or north core edge")
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        if name in data and south != (index < 8):
            fail(f"macro {name} is in the wrong row")
        if name in twiddle and south != (index < len(twiddle) // 2):
            fail(f"macro {name} is in the wrong row")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(macros[a], macros[b]):
                fail(f"macros {a} and {b} overlap")
    for row in ("south", "north"):
        members = [n for n in names if (abs(macros[n][1] - core[1]) < 1e-3) == (row == "south")]
        members.sort(key=lambda n: macros[n][0])
        for left, right in zip(members[0::2], members[1::2]):
            if layout.components[left]["orient"] != "FN" or layout.components[right]["orient"] != "N":
                fail(f"{row} row: {left} and {right} do not turn their pins towards each other")
            gap = macros[right][0] - macros[left][2]
            if gap < MIN_CHANNEL:
                fail(f"{row} row: channel of {gap:.1f} um between {left} and {right}")
        centre = len(members) // 2
        middle = members[centre - 1:centre + 1]
        if members and not all("gen_tw[" in n for n in middle):
            fail(f"{row} row: the centre pair is {middle}, not twiddle banks")
    return macros


def check_keepouts(layout, sizes, macros):
    crowded = 0
    for name, entry in layout.components.items():
        if entry["master"] == LEVEL["macro"] or entry["x"] is None or entry["master"] not in sizes:
            continue
        box = layout.box(name, sizes)
        for macro_box in macros.values():
            if overlap(box, macro_box, HALO):
                crowded += 1
                if crowded <= 5:
                    fail(f"keep-out: {name} lies within {HALO} um of a macro")
                break
    if crowded > 5:
        fail(f"keep-out: {crowded} cells in all lie within {HALO} um of a macro")


def pin_side(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def check_pins(layout):
    die = layout.die
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        rule = next((r for r in PIN_SIDES if re.fullmatch(r[0].replace("*", ".*"), base)), None)
        if rule is None:
            fail(f"pin {name} belongs to no interface")
            continue
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        side = pin_side(pin, die)
        if side != rule[1]:
            fail(f"pin {name} is on the {side} edge, its interface is on the {rule[1]}")
        if pin["layer"] not in rule[2]:
            fail(f"pin {name} is on {pin['layer']}, not on {'/'.join(sorted(rule[2]))}")


def check_layers(layout):
    top = int(SIGNAL_LAYERS.split("-M")[1])
    for name, pin in layout.pins.items():
        if not pin["special"] and pin["layer"] and int(pin["layer"][1:]) > top:
            fail(f"pin {name} is above M{top}")
    if not {"M8", "M9"} <= layout.special_layers:
        fail(f"supply mesh: layers {sorted(layout.special_layers)} lack M8 or M9")


def check_chains(layout):
    masters = {name: entry["master"] for name, entry in layout.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    loads = {}
    drivers = {}
    for net, members in layout.nets.items():
        loads[net] = members
        for inst, pin in members:
            if pin in ("QN", "Y"):
                drivers[(inst, pin)] = net
    pin_nets = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_nets[pin.replace("\\", "")] = net
    seen = Counter()
    lengths = []

    def follow(net, chain):
        """The next flop of the chain, or 'end' at the scan output, through buffers and inverters."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            members = loads.get(current, [])
            for inst, pin in members:
                if inst == "PIN" and pin.replace("\\", "") == f"scan_out[{chain}]":
                    return "end"
                if pin == "SI" and inst in scan_flops:
                    return inst
            for inst, pin in members:
                if inst != "PIN" and pin == "A" and PASS_THROUGH.match(masters.get(inst, "")):
                    queue.append(drivers.get((inst, "Y")))
        return None

    for chain in range(CHAINS):
        net = pin_nets.get(f"scan_in[{chain}]")
        count = 0
        ended = False
        while net is not None and count <= len(scan_flops):
            step = follow(net, chain)
            if step == "end":
                ended = True
                break
            if step is None:
                break
            seen[step] += 1
            count += 1
            net = drivers.get((step, "QN"))
        if not ended:
            fail(f"chain {chain}: does not reach scan_out[{chain}] from scan_in[{chain}] ({count} flops traced)")
        lengths.append(count)
    print(f"chains: {len(lengths)}, lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    if lengths and max(lengths) and (max(lengths) - min(lengths)) / max(lengths) > CHAIN_SPREAD:
        fail(f"chains differ by {100 * (max(lengths) - min(lengths)) / max(lengths):.1f} %, more than 10 %")
    missing = scan_flops - set(seen)
    if missing:
        fail(f"chains: {len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    doubled = [name for name, times in seen.items() if times > 1]
    if doubled:
        fail(f"chains: {len(doubled)} flops are on several chains")
    plain = [name for name, master in masters.items() if re.match(r"^DFF", master)]
    if plain:
        fail(f"scan: {len(plain)} flops were not swapped, such as {plain[:3]}")


def main():
    global LEVEL
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "--level" and args[1] in LEVELS:
        LEVEL = LEVELS[args[1]]
        args = args[2:]
    if len(args) != 1:
        raise SystemExit(f"usage: check_floorplan.py [--level {'|'.join(LEVELS)}] PLACED.def")
    layout = Layout(args[0])
    sizes = lef_sizes()
    check_settings()
    core = check_outline(layout, sizes)
    macros = check_macros(layout, sizes, core)
    check_keepouts(layout, sizes, macros)
    check_pins(layout)
    check_layers(layout)
    check_chains(layout)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
