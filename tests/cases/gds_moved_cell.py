#!/usr/bin/env python3
"""Writes a copy of a GDS file, unchanged or with one change, for the layer comparison's bad inputs."""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_layers import layer_names  # noqa: E402

MODES = ("copy", "move", "m1", "m2")
# one placement site of the platform
SITE = 0.054
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def drawing_layer(layout, name):
    names, _, _ = layer_names()
    for (layer, datatype), text in names.items():
        if text.split() == [name, "drawing"]:
            return layout.layer(layer, datatype)
    raise SystemExit(f"no {name} drawing layer in the layer map")


def move_cell(layout, top):
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if "_ASAP7_" not in cell.name or cell.name.startswith(PHYSICAL):
            continue
        before = instance.dcplx_trans.disp
        instance.transform(db.Trans(int(round(SITE / layout.dbu)), 0))
        return f"{cell.name} at ({before.x:.3f}, {before.y:.3f}) moved by {SITE} um in x"
    raise SystemExit("no standard-cell instance in the top cell")


def add_rectangle(layout, top, name):
    index = drawing_layer(layout, name)
    size = int(round(0.5 / layout.dbu))
    corner = top.bbox().p1
    for step in range(200):
        box = db.Box(corner.x + size * (2 * step + 1), corner.y + size, corner.x + size * (2 * step + 2), corner.y + 2 * size)
        if top.begin_shapes_rec_touching(index, box).at_end():
            top.shapes(index).insert(box)
            return f"{name} rectangle added at {box.to_dtype(layout.dbu)}"
    raise SystemExit(f"no free place for an {name} rectangle")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MODES:
        raise SystemExit(f"usage: gds_moved_cell.py {{{','.join(MODES)}}} IN.gds OUT.gds")
    mode, source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    if mode == "move":
        change = move_cell(layout, top)
    elif mode == "m1":
        change = add_rectangle(layout, top, "M1")
    elif mode == "m2":
        change = add_rectangle(layout, top, "M2")
    else:
        change = "unchanged"

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    print(f"{target}: {change}")


if __name__ == "__main__":
    main()
