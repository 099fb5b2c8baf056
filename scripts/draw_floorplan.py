#!/usr/bin/env python3
"""Floorplan picture of a routed DEF: the SRAMs by name, the cells coloured by unit, spare groups and pins."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Layout, lef_sizes  # noqa: E402

# legend order, text and colour of each class of cell
CLASSES = [
    ("lane0", "lane 0", "#1f4e9c"),
    ("lane1", "lane 1", "#56a0e0"),
    ("rxbar", "read crossbar", "#f28e2b"),
    ("wxbar", "write crossbar", "#9c5a2e"),
    ("dispatch", "dispatcher and queues", "#7b4fb8"),
    ("sin", "stream in", "#2f9e44"),
    ("sout", "stream out", "#9ed36a"),
    ("cordic", "CORDIC", "#d62f4b"),
    ("addsub", "add/subtract", "#efc31a"),
    ("codegen", "code generator", "#17b0bf"),
    ("regs", "registers (AXI4-Lite)", "#f08cc0"),
    ("top", "top level and links", "#6e6e6e"),
    ("buffer", "clock tree, hold, buffers", "#c4c4c4"),
    ("spare", "spare cell groups", "#000000"),
]
CLASS_INDEX = {key: index + 1 for index, (key, _, _) in enumerate(CLASSES)}
CLASS_COLOUR = {key: colour for key, _, colour in CLASSES}

UNIT_PREFIXES = [
    ("gen_lane[0].", "lane0"),
    ("gen_lane[1].", "lane1"),
    ("u_rxbar.", "rxbar"),
    ("u_wxbar.", "wxbar"),
    ("u_cmdq.", "dispatch"),
    ("u_dispatch.", "dispatch"),
    ("u_evtq.", "dispatch"),
    ("u_sin.", "sin"),
    ("u_sout.", "sout"),
    ("u_cordic.", "cordic"),
    ("u_addsub.", "addsub"),
    ("u_codegen.", "codegen"),
    ("u_regs.", "regs"),
]
BUFFER_PREFIXES = ("clkbuf_", "u_gate_", "u_lite_gate", "macro_clock_", "xbar_register_clock", "hold", "rebuffer", "input", "output",
                   "load_slew", "scan_out_buffer")
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")

# gates rebuilt by timing repair carry no hierarchy, so they take the unit of the cells they connect to
REBUILT = re.compile(r"^remap\d+$")
# nets wider than this are resets, enables and tie nets, which say nothing about a unit
VOTE_FANOUT = 40

INTERFACES = [
    ("command", re.compile(r"^cmd_"), "dispatch"),
    ("events", re.compile(r"^evt_"), "dispatch"),
    ("AXI4-Lite", re.compile(r"^(s_axil_|lite_)"), "regs"),
    ("clk", re.compile(r"^clk$"), None),
    ("rst_n", re.compile(r"^rst_n$"), None),
    ("stream in", re.compile(r"^s_axis_"), "sin"),
    ("stream out", re.compile(r"^m_axis_"), "sout"),
    ("scan", re.compile(r"^scan_"), None),
]

WIDTH = 800
MARGIN_SIDE = 26
MARGIN_TOP = 40
MARGIN_BOTTOM = 30
SUPERSAMPLE = 4
TICK = 6
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"
INK = "#202020"
LEGEND_COLUMNS = 4
LEGEND_ROW = 20
SCALE_BAR = 20.0


class Canvas:
    def __init__(self, die):
        self.die = die
        self.scale = (WIDTH - 2 * MARGIN_SIDE) / (die[2] - die[0])
        self.width = int(round((die[2] - die[0]) * self.scale))
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.left = MARGIN_SIDE
        self.top = MARGIN_TOP
        self.right = self.left + self.width
        self.bottom = self.top + self.height

    def x(self, um):
        return self.left + (um - self.die[0]) * self.scale

    def y(self, um):
        return self.top + (self.die[3] - um) * self.scale


def classify(name):
    if name.startswith("spare_"):
        return "spare"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    if name.startswith(BUFFER_PREFIXES):
        return "buffer"
    if REBUILT.match(name):
        return None
    return "top"


def resolve_by_nets(layout, units):
    """Unit of each rebuilt gate, by majority of its neighbours, in rounds until nothing changes.

    A tie goes to the unit that comes first in the legend, so that the picture does not depend on set order.
    """
    neighbours = defaultdict(set)
    for members in layout.nets.values():
        cells = [inst for inst, _ in members if inst in units]
        if len(cells) > VOTE_FANOUT:
            continue
        for cell in cells:
            neighbours[cell].update(other for other in cells if other != cell)

    # buffers pass a unit on without showing it, so that a gate behind a buffer chain still finds its unit
    vote = {name: unit for name, unit in units.items() if unit not in (None, "buffer", "spare")}
    open_cells = [name for name, unit in units.items() if unit in (None, "buffer")]
    while True:
        found = {}
        for name in open_cells:
            counts = Counter(vote[other] for other in neighbours[name] if other in vote)
            if counts:
                found[name] = max(counts, key=lambda unit: (counts[unit], -CLASS_INDEX[unit]))
        if not found:
            break
        vote.update(found)
        open_cells = [name for name in open_cells if name not in found]

    resolved = dict(units)
    unresolved = 0
    for name, unit in units.items():
        if unit is None:
            resolved[name] = vote.get(name, "top")
            unresolved += name not in vote
    return resolved, unresolved


def short_macro_name(name):
    match = re.match(r"gen_(db|tw)\[(\d+)\]", name)
    if not match:
        raise SystemExit(f"floorplan picture: macro {name} is neither a data nor a twiddle bank")
    return f"{match.group(1).upper()}{match.group(2)}"


def hex_rgb(colour):
    return [int(colour[i:i + 2], 16) for i in (1, 3, 5)]


def quoted(text):
    return "'" + text.replace("'", "\\'") + "'"


def text_width(text, size):
    result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(size), f"label:{text}",
                             "-format", "%w", "info:"], check=True, capture_output=True, text=True)
    return float(result.stdout)


def cell_raster(canvas, boxes):
    """Colour of each pixel of the die: the class that covers most of it, faded where the rows are sparse."""
    scale = canvas.scale * SUPERSAMPLE
    index = numpy.zeros((canvas.height * SUPERSAMPLE, canvas.width * SUPERSAMPLE), dtype=numpy.uint8)
    for (lx, ly, ux, uy), value in boxes:
        x0 = int(round((lx - canvas.die[0]) * scale))
        x1 = max(x0 + 1, int(round((ux - canvas.die[0]) * scale)))
        y0 = int(round((canvas.die[3] - uy) * scale))
        y1 = max(y0 + 1, int(round((canvas.die[3] - ly) * scale)))
        index[y0:y1, x0:x1] = value

    # coverage over a 3 x 3 pixel window, so that single rows do not show as stripes
    blocks = index.reshape(canvas.height, SUPERSAMPLE, canvas.width, SUPERSAMPLE)
    counts = numpy.stack([(blocks == value).sum(axis=(1, 3)) for value in range(1, len(CLASSES) + 1)])
    padded = numpy.pad(counts, ((0, 0), (1, 1), (1, 1)))
    window = sum(padded[:, dy:dy + canvas.height, dx:dx + canvas.width] for dy in range(3) for dx in range(3))
    covered = window.sum(axis=0) / float(9 * SUPERSAMPLE * SUPERSAMPLE)
    dominant = numpy.where(counts.sum(axis=0) > 0, counts.argmax(axis=0), window.argmax(axis=0))

    palette = numpy.array([hex_rgb(colour) for _, _, colour in CLASSES], dtype=float)
    alpha = numpy.clip(covered / 0.45, 0.0, 1.0)[..., None]
    return (palette[dominant] * alpha + 255.0 * (1.0 - alpha)).astype(numpy.uint8)


def macro_shapes(canvas, macros):
    draw = []
    for label, (lx, ly, ux, uy) in sorted(macros):
        x0, x1 = canvas.x(lx), canvas.x(ux)
        y0, y1 = canvas.y(uy), canvas.y(ly)
        fill = "#eef0f8" if label.startswith("TW") else "#f6f6f6"
        draw.append(f"fill '{fill}' stroke '#303030' stroke-width 1.2")
        draw.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
        draw.append("push graphic-context")
        draw.append(f"fill '{INK}' stroke none font '{FONT_BOLD}' font-size 11 text-anchor middle")
        draw.append(f"translate {(x0 + x1) / 2 + 4:.1f},{(y0 + y1) / 2:.1f} rotate -90")
        draw.append(f"text 0,0 {quoted(label)}")
        draw.append("pop graphic-context")
    return draw


def spare_groups(canvas, layout, sizes, units):
    extents = {}
    for name, unit in units.items():
        if unit != "spare":
            continue
        group = re.match(r"spare_(\d+)_", name).group(1)
        lx, ly, ux, uy = layout.box(name, sizes)
        old = extents.get(group, (lx, ly, ux, uy))
        extents[group] = (min(old[0], lx), min(old[1], ly), max(old[2], ux), max(old[3], uy))

    # a white rim keeps the groups apart from the dark lanes
    draw = ["fill '#000000' stroke '#ffffff' stroke-width 1"]
    for lx, ly, ux, uy in extents.values():
        draw.append(f"rectangle {canvas.x(lx) - 1:.1f},{canvas.y(uy) - 1:.1f} "
                    f"{canvas.x(ux) + 1:.1f},{canvas.y(ly) + 1:.1f}")
    return draw, len(extents)


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def spread(centres, widths, gap):
    """Label positions near their centres, moved apart until neighbours keep the gap."""
    positions = list(centres)
    for _ in range(100):
        moved = False
        for i in range(len(positions) - 1):
            overlap = (widths[i] + widths[i + 1]) / 2 + gap - (positions[i + 1] - positions[i])
            if overlap > 0.5:
                positions[i] -= overlap / 2
                positions[i + 1] += overlap / 2
                moved = True
        if not moved:
            break
    return positions


def pin_marks(canvas, layout):
    groups = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        for label, pattern, _ in INTERFACES:
            if pattern.match(name):
                groups[label].append((pin["x"], pin["y"]))
                break
        else:
            raise SystemExit(f"floorplan picture: pin {name} belongs to no interface")

    # ticks on whole pixels stay sharp
    draw = []
    labels = defaultdict(list)
    for label, _, unit in INTERFACES:
        points = groups.get(label)
        if not points:
            continue
        sides = {edge_of(layout.die, x, y) for x, y in points}
        if len(sides) != 1:
            raise SystemExit(f"floorplan picture: {label} pins on more than one edge")
        side = sides.pop()
        along = [math.floor(canvas.x(x) if side in ("north", "south") else canvas.y(y)) + 0.5 for x, y in points]
        draw.append(f"fill none stroke '{CLASS_COLOUR[unit] if unit else INK}' stroke-width 1")
        for position in along:
            if side == "north":
                draw.append(f"line {position},{canvas.top - 1} {position},{canvas.top - 1 - TICK}")
            elif side == "south":
                draw.append(f"line {position},{canvas.bottom} {position},{canvas.bottom + TICK}")
            elif side == "west":
                draw.append(f"line {canvas.left - 1},{position} {canvas.left - 1 - TICK},{position}")
            else:
                draw.append(f"line {canvas.right},{position} {canvas.right + TICK},{position}")
        labels[side].append((label, float(numpy.median(along))))

    # each label at the median pin of its interface, moved aside where labels would touch
    draw.append(f"fill '{INK}' stroke none font '{FONT}' font-size 12 text-anchor middle")
    for side, items in labels.items():
        items.sort(key=lambda item: item[1])
        widths = [text_width(label, 12) for label, _ in items]
        positions = spread([centre for _, centre in items], widths, 8)
        for (label, _), position in zip(items, positions):
            if side == "north":
                draw.append(f"text {position:.1f},{canvas.top - TICK - 6} {quoted(label)}")
            elif side == "south":
                draw.append(f"text {position:.1f},{canvas.bottom + TICK + 14} {quoted(label)}")
            else:
                x = canvas.left - TICK - 5 if side == "west" else canvas.right + TICK + 5
                angle = -90 if side == "west" else 90
                draw.append(f"push graphic-context translate {x:.1f},{position:.1f} rotate {angle}")
                draw.append(f"text 0,0 {quoted(label)}")
                draw.append("pop graphic-context")
    return draw


def legend_rows():
    return (len(CLASSES) + 2 + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS


def legend(canvas, top):
    entries = [(text, colour) for _, text, colour in CLASSES] + [("SRAM macro", "#f6f6f6")]
    column_width = canvas.width / LEGEND_COLUMNS
    rows = legend_rows()
    draw = []
    for position, (text, colour) in enumerate(entries):
        column, row = divmod(position, rows)
        x = canvas.left + column * column_width
        y = top + row * LEGEND_ROW
        stroke = "#303030" if text == "SRAM macro" else "none"
        draw.append(f"fill '{colour}' stroke '{stroke}' stroke-width 1")
        draw.append(f"rectangle {x:.1f},{y:.1f} {x + 14:.1f},{y + 14:.1f}")
        draw.append(f"fill '{INK}' stroke none font '{FONT}' font-size 13 text-anchor start")
        draw.append(f"text {x + 20:.1f},{y + 12:.1f} {quoted(text)}")

    # scale bar in the last slot
    column, row = divmod(len(entries), rows)
    x = canvas.left + column * column_width
    y = top + row * LEGEND_ROW + 7
    length = SCALE_BAR * canvas.scale
    draw.append(f"fill none stroke '{INK}' stroke-width 1.5")
    draw.append(f"line {x:.1f},{y:.1f} {x + length:.1f},{y:.1f}")
    draw.append(f"line {x:.1f},{y - 4:.1f} {x:.1f},{y + 4:.1f}")
    draw.append(f"line {x + length:.1f},{y - 4:.1f} {x + length:.1f},{y + 4:.1f}")
    draw.append(f"fill '{INK}' stroke none font '{FONT}' font-size 13 text-anchor start")
    draw.append(f"text {x + length + 6:.1f},{y + 5:.1f} '{SCALE_BAR:.0f} um'")
    return draw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    sizes = lef_sizes()
    canvas = Canvas(layout.die)

    # cells by unit
    macros = []
    units = {}
    for name, entry in layout.components.items():
        if entry["x"] is None or entry["master"].startswith(SKIPPED_MASTERS):
            continue
        if entry["master"] not in sizes:
            raise SystemExit(f"floorplan picture: no LEF size for {entry['master']}")
        if entry["master"].startswith("fakeram"):
            macros.append((short_macro_name(name), layout.box(name, sizes)))
        else:
            units[name] = classify(name)
    if len(macros) != 20:
        raise SystemExit(f"floorplan picture: {len(macros)} macros, not 20")
    rebuilt = sum(1 for unit in units.values() if unit is None)
    units, unresolved = resolve_by_nets(layout, units)

    counts = Counter(units.values())
    print(f"floorplan picture: {len(units)} cells, {rebuilt} rebuilt gates placed in a unit by their nets, "
          f"{unresolved} of them in none")
    for key, text, _ in CLASSES:
        print(f"  {text:28s} {counts.get(key, 0):7d}")

    # cell raster, then outlines and text on top
    raster = cell_raster(canvas, [(layout.box(name, sizes), CLASS_INDEX[unit]) for name, unit in units.items()])
    legend_top = canvas.bottom + MARGIN_BOTTOM
    height = legend_top + legend_rows() * LEGEND_ROW + 4
    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)
    image[canvas.top:canvas.bottom, canvas.left:canvas.right] = raster

    draw = [f"fill none stroke '{INK}' stroke-width 1",
            f"rectangle {canvas.left - 0.5},{canvas.top - 0.5} {canvas.right - 0.5},{canvas.bottom - 0.5}"]
    draw += macro_shapes(canvas, macros)
    spares, group_count = spare_groups(canvas, layout, sizes, units)
    draw += spares
    draw += pin_marks(canvas, layout)
    draw += legend(canvas, legend_top)
    print(f"floorplan picture: {len(macros)} macros, {group_count} spare groups, {len(layout.pins)} pins")

    # the picture is generated, which its PNG comment says
    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, "cells.ppm")
        with open(raw, "wb") as stream:
            stream.write(f"P6 {WIDTH} {height} 255\n".encode())
            stream.write(image.tobytes())
        comment = f"generated by scripts/draw_floorplan.py from {os.path.basename(args.def_file)}"
        subprocess.run(["convert", raw, "-draw", "\n".join(draw), "-dither", "None", "-colors", "64",
                        "-set", "comment", comment, "-define", "png:exclude-chunks=bKGD,cHRM,date,time",
                        f"PNG8:{args.png_file}"], check=True)
    print(f"floorplan picture: {args.png_file}, {WIDTH} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
