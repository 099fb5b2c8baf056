#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the tile, for a change that must stay on V1 and above."""
import collections
import os
import re
import sys

import klayout.db as db

UPPER_LAYER = re.compile(r"^(M[2-9]|V[1-9])$")
SHOWN = 10


class CannotRun(Exception):
    pass


def layer_names():
    """Names by (layer, datatype) from the platform's layer properties, the layer numbers of V1 and above, and M1's."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CannotRun(f"cannot read the layer map: {error}")
    names = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name
    upper = {layer for (layer, _), name in names.items() if UPPER_LAYER.match(name.split()[0])}
    m1 = {layer for (layer, _), name in names.items() if name.split()[0] == "M1"}
    if not upper or len(m1) != 1:
        raise CannotRun(f"{path} names no metal stack")
    return names, upper, m1.pop()


def instance_key(names, instance):
    key = (names[instance.cell_index], instance.trans.to_s())
    if instance.is_regular_array():
        key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
    return key


def text_counter(texts):
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


class Side:
    """One GDS file: its top cell, layers, instances and flattened shape counts."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun(f"{path}: no such file")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path}: {len(tops)} top cells, expected one")
        self.top = tops[0]
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.instances = collections.Counter(instance_key(self.names, instance) for instance in self.top.each_inst())
        self.counts = self._flat_counts()
        self.picked = []

    def _flat_counts(self):
        memo = {}

        def count(cell):
            if cell.cell_index() in memo:
                return memo[cell.cell_index()]
            total = collections.Counter({index: cell.shapes(index).size() for index in self.layout.layer_indexes()})
            copies = collections.Counter()
            for instance in cell.each_inst():
                copies[instance.cell_index] += instance.na * instance.nb if instance.is_regular_array() else 1
            for child, number in copies.items():
                for index, shapes in count(self.layout.cell(child)).items():
                    total[index] += number * shapes
            memo[cell.cell_index()] = total
            return total

        return count(self.top)

    def cell_layers(self, cell):
        return {self.layout.get_info(index).layer for index in self.layout.layer_indexes()
                if not cell.bbox_per_layer(index).empty()}

    def region(self, cell, layer, window=None):
        if layer not in self.layers:
            return db.Region()
        if window is None:
            return db.Region(cell.begin_shapes_rec(self.layers[layer]))
        return db.Region(db.RecursiveShapeIterator(self.layout, cell, self.layers[layer], window))

    def texts(self, cell, layer, window=None):
        if layer not in self.layers:
            return collections.Counter()
        if window is None:
            iterator = cell.begin_shapes_rec(self.layers[layer])
        else:
            iterator = db.RecursiveShapeIterator(self.layout, cell, self.layers[layer], window)
        iterator.shape_flags = db.Shapes.STexts
        return text_counter(db.Texts(iterator))

    def top_shapes(self, layer):
        if layer not in self.layers:
            return db.Region(), collections.Counter()
        shapes = self.top.shapes(self.layers[layer])
        return db.Region(shapes), text_counter(db.Texts(shapes))

    def pick(self, keys, changed):
        """Keeps the top cell's instances with one of the keys or of a changed cell, for the windows."""
        if keys or changed:
            self.picked = [(key, instance) for key, instance in
                           ((instance_key(self.names, instance), instance) for instance in self.top.each_inst())
                           if key in keys or key[0] in changed]

    def boxes(self, layer, keys, changed):
        region = db.Region()
        if layer in self.layers:
            for key, instance in self.picked:
                if key in keys or key[0] in changed:
                    box = instance.bbox_per_layer(self.layers[layer])
                    if not box.empty():
                        region.insert(box)
        return region


def changed_cells(side_a, side_b, layers):
    """Cells of the same name whose layouts differ, by layer."""
    cells_b = {cell.name: cell for cell in side_b.layout.each_cell() if cell.cell_index() != side_b.top.cell_index()}
    changed = collections.defaultdict(set)
    for cell_a in side_a.layout.each_cell():
        cell_b = cells_b.get(cell_a.name)
        if cell_a.cell_index() == side_a.top.cell_index() or cell_b is None:
            continue
        for layer in layers:
            if not (side_a.region(cell_a, layer) ^ side_b.region(cell_b, layer)).is_empty() or \
                    side_a.texts(cell_a, layer) != side_b.texts(cell_b, layer):
                changed[layer].add(cell_a.name)
    return changed


def compare_layer(side_a, side_b, layer, only_a, only_b, changed):
    """Polygons of the flattened XOR and texts in one file only, on one layer."""
    # outside the differing top shapes and instances both files hold the same shapes, so only this window is flattened
    top_a, texts_a = side_a.top_shapes(layer)
    top_b, texts_b = side_b.top_shapes(layer)
    window = top_a ^ top_b
    window += side_a.boxes(layer, only_a, changed)
    window += side_b.boxes(layer, only_b, changed)
    text_window = window.dup()
    for _, x, y in (texts_a - texts_b) + (texts_b - texts_a):
        text_window.insert(db.Box(x - 1, y - 1, x + 1, y + 1))

    polygons = 0
    if not window.is_empty():
        window.merge()
        near_a = side_a.region(side_a.top, layer, window)
        near_b = side_b.region(side_b.top, layer, window)
        polygons = ((near_a ^ near_b) & window).count()
    texts = 0
    if not text_window.is_empty():
        text_window.merge()
        found_a = side_a.texts(side_a.top, layer, text_window)
        found_b = side_b.texts(side_b.top, layer, text_window)
        texts = sum(((found_a - found_b) + (found_b - found_a)).values())
    return polygons, texts


def layers_phrase(found, where):
    count = len(found)
    return f"{count} {'layer' if count == 1 else 'layers'} {where} {'differs' if count == 1 else 'differ'}"


def main():
    if len(sys.argv) != 3:
        print("usage: compare_layers.py A0.gds B1.gds")
        return 2
    try:
        names, upper, m1 = layer_names()
        side_a = Side(sys.argv[1])
        side_b = Side(sys.argv[2])
    except CannotRun as error:
        print(f"layers: cannot compare, {error}")
        return 2
    if abs(side_a.layout.dbu - side_b.layout.dbu) > 1e-12:
        print(f"layers: cannot compare, database units differ ({side_a.layout.dbu} and {side_b.layout.dbu} um)")
        return 2
    for label, side in (("A0", side_a), ("B1", side_b)):
        print(f"{label} {side.path}: top cell {side.top.name}, {sum(side.instances.values())} instances")

    # instances of the top cell
    only_a = side_a.instances - side_b.instances
    only_b = side_b.instances - side_a.instances

    # vias of the router carry only M1 and above, and count through their geometry
    via_cells = set()
    for side in (side_a, side_b):
        for cell in side.layout.each_cell():
            layers = side.cell_layers(cell)
            if layers and layers <= upper | {m1}:
                via_cells.add(cell.name)
    placed_a = {key: count for key, count in only_a.items() if key[0] not in via_cells}
    placed_b = {key: count for key, count in only_b.items() if key[0] not in via_cells}

    # every instance of a cell whose layout differs goes into the window
    layers = sorted(set(side_a.layers) | set(side_b.layers))
    changed = changed_cells(side_a, side_b, layers)
    every_changed = set().union(*changed.values())
    side_a.pick(set(only_a), every_changed)
    side_b.pick(set(only_b), every_changed)

    rows = []
    base_differs = []
    upper_differs = []
    for layer in layers:
        polygons, texts = compare_layer(side_a, side_b, layer, only_a, only_b, changed.get(layer, set()))
        name = names.get(layer, "unknown")
        is_upper = layer[0] in upper
        if polygons or texts:
            (upper_differs if is_upper else base_differs).append(f"{name.split()[0]} {layer[0]}/{layer[1]}")
        status = "same" if not (polygons or texts) else ("differs" if is_upper else "DIFFERS")
        counts = [side.counts[side.layers[layer]] if layer in side.layers else 0 for side in (side_a, side_b)]
        rows.append((*layer, name, "V1 and above" if is_upper else "through M1", *counts, polygons, texts, status))

    print()
    print(f"{'layer':>5} {'type':>4}  {'name':<16} {'class':<13} {'A0 shapes':>10} {'B1 shapes':>10} "
          f"{'xor polygons':>12} {'texts':>6}  status")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>4}  {row[2]:<16} {row[3]:<13} {row[4]:>10} {row[5]:>10} {row[6]:>12} {row[7]:>6}  {row[8]}")

    print()
    vias = sum(count for key, count in (only_a + only_b).items() if key[0] in via_cells)
    print(f"instances: A0 {sum(side_a.instances.values())}, B1 {sum(side_b.instances.values())}; cells other than vias: "
          f"{sum(placed_a.values())} only in A0, {sum(placed_b.values())} only in B1; vias: {vias} in one file only")
    for label, extra in (("only in A0", placed_a), ("only in B1", placed_b)):
        for key in sorted(extra)[:SHOWN]:
            print(f"  {label}: {key[0]} at {key[1]}" + (f" x{extra[key]}" if extra[key] > 1 else ""))
        if len(extra) > SHOWN:
            print(f"  {label}: {len(extra) - SHOWN} more")
    for layer in sorted(changed):
        print(f"cells whose layout differs on {layer[0]}/{layer[1]}: {', '.join(sorted(changed[layer]))}")

    if base_differs or placed_a or placed_b:
        reasons = []
        if base_differs:
            reasons.append(f"{layers_phrase(base_differs, 'through M1')} ({', '.join(base_differs)})")
        if placed_a or placed_b:
            reasons.append(f"cell instances differ ({sum(placed_a.values())} only in A0, {sum(placed_b.values())} only in B1)")
        print(f"layers: FAIL {'; '.join(reasons)}")
        return 1
    print(f"layers: PASS every layer through M1 and every cell instance match, "
          f"{layers_phrase(upper_differs, 'of V1 and above')}"
          + (f" ({', '.join(upper_differs)})" if upper_differs else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, MemoryError) as error:
        print(f"layers: cannot compare, {error}")
        sys.exit(2)
