#!/usr/bin/env python3
"""Picture of the B1 change on its routed DEF: the rerouted nets by layer, the spares taken and the cells rewired."""
import argparse
import importlib.util
import os
import re
import subprocess
import sys
import tempfile

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from draw_floorplan import INK, FONT, Canvas, macro_shapes, quoted, short_macro_name  # noqa: E402
from layout_db import Layout, lef_sizes  # noqa: E402

splice_spec = importlib.util.spec_from_file_location("eco_splice", os.path.join(HERE, "..", "flow", "eco_splice.py"))
eco_splice = importlib.util.module_from_spec(splice_spec)
splice_spec.loader.exec_module(eco_splice)

WIDTH = 800
LAYER_COLOURS = {"M2": "#2f9e44", "M3": "#1f4e9c", "M4": "#d62f4b", "M5": "#f28e2b", "M6": "#7b4fb8", "M7": "#17b0bf"}
TAKEN = "#000000"
REWIRED = "#efc31a"
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
TCL_LIST = re.compile(r"^set (eco_spares|eco_moved_registers|eco_clock_gates) \[list (.*)\]$")


def edit_lists(edit_tcl):
    lists = {}
    with open(edit_tcl) as handle:
        for line in handle:
            match = TCL_LIST.match(line.strip())
            if match:
                lists[match.group(1)] = re.findall(r"\{([^}]*)\}", match.group(2))
    for name in ("eco_spares", "eco_moved_registers", "eco_clock_gates"):
        if not lists.get(name):
            raise SystemExit(f"b1 picture: {edit_tcl} lists no {name}")
    return lists


def segments(entry, units):
    """Wire segments of one net as (layer, x0, y0, x1, y1) in um; vias and patches are left out."""
    found = []
    for layer, statement in eco_splice.routing(entry):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        if len(points) < 2 or "RECT" in statement:
            continue
        x, y = float(points[0][0]), float(points[0][1])
        for next_x, next_y in points[1:]:
            x1 = x if next_x == "*" else float(next_x)
            y1 = y if next_y == "*" else float(next_y)
            found.append((layer, x / units, y / units, x1 / units, y1 / units))
            x, y = x1, y1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("edit_tcl")
    parser.add_argument("png_file")
    args = parser.parse_args()

    lists = edit_lists(args.edit_tcl)
    names = eco_splice.read_names(args.edit_tcl)
    lines = open(args.def_file).readlines()
    nets = eco_splice.entries(lines, *eco_splice.sections(lines)["NETS"])
    layout = Layout(args.def_file)
    sizes = lef_sizes()
    canvas = Canvas(layout.die)
    canvas.scale = (WIDTH - 2 * canvas.left) / (layout.die[2] - layout.die[0])
    canvas.width = int(round((layout.die[2] - layout.die[0]) * canvas.scale))
    canvas.height = int(round((layout.die[3] - layout.die[1]) * canvas.scale))
    canvas.right = canvas.left + canvas.width
    canvas.bottom = canvas.top + canvas.height

    # standard cells as a light grey wash, macros by name on top
    wash = numpy.zeros((canvas.height, canvas.width), dtype=bool)
    macros = []
    for name, entry in layout.components.items():
        if entry["x"] is None or entry["master"].startswith(SKIPPED_MASTERS):
            continue
        lx, ly, ux, uy = layout.box(name, sizes)
        if entry["master"].startswith("fakeram"):
            macros.append((short_macro_name(name), (lx, ly, ux, uy)))
            continue
        x0, x1 = int(canvas.x(lx) - canvas.left), int(canvas.x(ux) - canvas.left) + 1
        y0, y1 = int(canvas.y(uy) - canvas.top), int(canvas.y(ly) - canvas.top) + 1
        wash[max(y0, 0):y1, max(x0, 0):x1] = True
    height = canvas.bottom + 60
    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)
    image[canvas.top:canvas.bottom, canvas.left:canvas.right][wash] = (232, 232, 232)

    draw = [f"fill none stroke '{INK}' stroke-width 1",
            f"rectangle {canvas.left - 0.5},{canvas.top - 0.5} {canvas.right - 0.5},{canvas.bottom - 0.5}"]
    draw += macro_shapes(canvas, macros)

    # rerouted nets, lower layers first
    wires = []
    for name in names:
        if name not in nets:
            raise SystemExit(f"b1 picture: net {name} is not in {args.def_file}")
        wires += segments(nets[name], layout.units)
    if not wires:
        raise SystemExit("b1 picture: the rerouted nets have no wire")
    # routed segments are straight across or up, so they are painted into the picture itself
    for layer, x0, y0, x1, y1 in sorted(wires):
        colour = LAYER_COLOURS.get(layer)
        if colour is None:
            raise SystemExit(f"b1 picture: a rerouted wire lies on {layer}")
        left, right = sorted((canvas.x(x0), canvas.x(x1)))
        top, bottom = sorted((canvas.y(y0), canvas.y(y1)))
        rgb = tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))
        image[int(top) - 1:int(bottom) + 1, int(left) - 1:int(right) + 1] = rgb

    # spares taken and existing cells rewired, as marks a few pixels across
    for cells, colour in ((lists["eco_moved_registers"] + lists["eco_clock_gates"], REWIRED), (lists["eco_spares"], TAKEN)):
        draw.append(f"fill '{colour}' stroke '#ffffff' stroke-width 0.8")
        for name in cells:
            if name not in layout.components:
                raise SystemExit(f"b1 picture: no cell {name}")
            lx, ly, ux, uy = layout.box(name, sizes)
            cx, cy = canvas.x((lx + ux) / 2), canvas.y((ly + uy) / 2)
            draw.append(f"rectangle {cx - 3:.1f},{cy - 3:.1f} {cx + 3:.1f},{cy + 3:.1f}")

    # title and legend
    draw.append(f"fill '{INK}' stroke none font '{FONT}' font-size 13")
    draw.append(f"text {canvas.left},{canvas.top - 14} {quoted('B1 change: rerouted nets by layer, spares taken, cells rewired')}")
    legend = [(f"{layer}", colour) for layer, colour in LAYER_COLOURS.items()]
    legend += [("spare taken", TAKEN), ("register or clock gate rewired", REWIRED)]
    x = canvas.left
    y = canvas.bottom + 24
    for text, colour in legend:
        draw.append(f"fill '{colour}' stroke none")
        draw.append(f"rectangle {x},{y - 9} {x + 10},{y + 1}")
        draw.append(f"fill '{INK}' font '{FONT}' font-size 12")
        draw.append(f"text {x + 14},{y} {quoted(text)}")
        x += 24 + 7 * len(text)

    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, "base.ppm")
        with open(raw, "wb") as stream:
            stream.write(f"P6 {WIDTH} {height} 255\n".encode())
            stream.write(image.tobytes())
        comment = f"generated by scripts/draw_b1_change.py from {os.path.basename(args.def_file)}"
        subprocess.run(["convert", raw, "-draw", "\n".join(draw), "-dither", "None", "-colors", "64",
                        "-set", "comment", comment, "-define", "png:exclude-chunks=bKGD,cHRM,date,time",
                        f"PNG8:{args.png_file}"], check=True)
    print(f"b1 picture: {len(names)} nets, {len(wires)} wire segments, {len(lists['eco_spares'])} spares taken, "
          f"{args.png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
