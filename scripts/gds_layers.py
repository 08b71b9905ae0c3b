#!/usr/bin/env python3
"""List the GDS layers that differ between two layouts of one design."""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
SITE_WIDTH = 0.054
NOT_LOGIC = re.compile(r"VIA|FILLER|TAPCELL|DECAP|fake")


def fail(message):
    print(f"GDS LAYERS FAIL, {message}")
    sys.exit(1)


def read_layer_names(path):
    names = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the layer names: {error}")
    for layer, datatype, words in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", text):
        words = words.split()
        names[int(layer), int(datatype)] = words[0] if words[1:] == ["drawing"] else " ".join(words)
    return names


def allowed_layers(words, names):
    by_name = {name.lower().replace(" ", "."): layer for layer, name in names.items()}
    exact = set()
    every_datatype = set()
    for word in words.replace(",", " ").split():
        if re.fullmatch(r"\d+/\d+", word):
            exact.add(tuple(int(number) for number in word.split("/")))
        elif word.isdigit():
            every_datatype.add(int(word))
        elif word.lower() in by_name:
            exact.add(by_name[word.lower()])
        else:
            fail(f"no layer {word} in the layer names (give M5, M5.pin, 50/251 or 50)")
    return lambda layer: layer in exact or layer[0] in every_datatype


def label(layer, names):
    return f"{layer[0]}/{layer[1]} {names.get(layer, '(no name)')}"


def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path} has top cells {tops}, expected {top} alone")
    if layout.cell(top).is_empty():
        fail(f"{path} has an empty {top}")
    return layout


def shape_key(shape, transform=None):
    key = shape.text if shape.is_text() else shape.polygon
    if key is None:
        fail(f"unexpected shape {shape}")
    return key.transformed(transform) if transform else key


# Shapes are kept as polygons and texts, so the net and instance names that the DEF reader
# attaches to them as properties are left out of the comparison.
class Design:

    def __init__(self, path, top):
        self.layout = read_layout(path, top)
        self.dbu = self.layout.dbu
        design = self.layout.cell(top)
        layers = {index: self.layer(index) for index in self.layout.layer_indexes()}

        # top cell instances, arrays taken apart
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.instances = Counter()
        for instance in design.each_inst():
            if instance.is_regular_array():
                transforms = instance.cell_inst.each_cplx_trans()
            else:
                transforms = [instance.cplx_trans]
            for transform in transforms:
                self.instances[names[instance.cell_index], transform] += 1

        # routing in the top cell
        self.routing = {}
        for index, layer in layers.items():
            shapes = Counter(shape_key(shape) for shape in design.shapes(index).each())
            if shapes:
                self.routing[layer] = shapes

        # cells, standard and via cells alike
        self.cells = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == design.cell_index():
                continue
            content = {}
            for index, layer in layers.items():
                shapes = Counter()
                iterator = cell.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes[shape_key(iterator.shape(), iterator.trans())] += 1
                    iterator.next()
                if shapes:
                    content[layer] = shapes
            self.cells[cell.name] = content

    def layer(self, index):
        info = self.layout.get_info(index)
        return info.layer, info.datatype


def compare(first, second):
    """Shapes only in the first and only in the second design, by layer."""
    changed = {}

    def count(layer, side, shapes):
        changed.setdefault(layer, [0, 0])[side] += shapes

    for layer in set(first.routing) | set(second.routing):
        before = first.routing.get(layer, Counter())
        after = second.routing.get(layer, Counter())
        count(layer, 0, (before - after).total())
        count(layer, 1, (after - before).total())

    # A moved, added or removed instance counts every shape of its cell. The SRAM macros have
    # no layout in the GDS and would count on no layer, so they are listed apart.
    black_boxes = set()
    for side, design, instances in ((0, first, first.instances - second.instances),
                                    (1, second, second.instances - first.instances)):
        for (cell, _), number in instances.items():
            if not design.cells[cell]:
                black_boxes.add(cell)
            for layer, shapes in design.cells[cell].items():
                count(layer, side, number * shapes.total())

    # A cell whose content changed counts its changed shapes once per instance that stayed.
    kept = Counter()
    for (cell, _), number in (first.instances & second.instances).items():
        kept[cell] += number
    changed_cells = []
    for cell, number in kept.items():
        before = first.cells[cell]
        after = second.cells[cell]
        if before == after:
            continue
        changed_cells.append(cell)
        for layer in set(before) | set(after):
            count(layer, 0, number * (before.get(layer, Counter()) - after.get(layer, Counter())).total())
            count(layer, 1, number * (after.get(layer, Counter()) - before.get(layer, Counter())).total())

    differing = {layer: shapes for layer, shapes in changed.items() if any(shapes)}
    return differing, changed_cells, sorted(black_boxes)


def move_one_cell(path, top, output, allowed, names):
    layout = read_layout(path, top)
    design = layout.cell(top)
    for instance in design.each_inst():
        if not NOT_LOGIC.match(instance.cell.name) and not instance.is_regular_array():
            break
    else:
        fail(f"no standard-cell instance in {top}")
    cell = instance.cell
    name = instance.property(1) or "(no name)"
    instance.transform(db.Trans(db.Vector(round(SITE_WIDTH / layout.dbu), 0)))
    layout.write(output)

    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    print(f"moved {name} ({cell.name}) east by one site ({SITE_WIDTH} um) into {output}")
    print("layers of the cell:", ", ".join(label(layer, names) for layer in sorted(layers)))
    print("base layers:", " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers)
                                   if not allowed((layer, datatype))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", nargs="?", help="changed GDS")
    parser.add_argument("top", help="top cell")
    parser.add_argument("--allow", default="", help="layers that may change, such as 'M1 M2 V1 50/251 90'")
    parser.add_argument("--names", default=LAYER_PROPERTIES, help="KLayout layer properties file with the layer names")
    parser.add_argument("--move-one-cell", metavar="OUT",
                        help="write a copy of the first GDS with one standard cell moved by a site, and stop")
    arguments = parser.parse_args()
    names = read_layer_names(arguments.names)
    allowed = allowed_layers(arguments.allow, names)

    if arguments.move_one_cell:
        move_one_cell(arguments.first, arguments.top, arguments.move_one_cell, allowed, names)
        return
    if not arguments.second:
        parser.error("give two GDS files")

    first = Design(arguments.first, arguments.top)
    second = Design(arguments.second, arguments.top)
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")
    differing, changed_cells, black_boxes = compare(first, second)

    # report
    print(f"first   {arguments.first}")
    print(f"second  {arguments.second}")
    print(f"instances of {arguments.top}: {(first.instances - second.instances).total()} only in the first, "
          f"{(second.instances - first.instances).total()} only in the second")
    for cell in sorted(changed_cells):
        print(f"cell {cell} differs")
    if differing:
        print()
        print(f"{'layer':<9}{'name':<14}{'only in first':>15}{'only in second':>16}")
    for layer in sorted(differing):
        only_first, only_second = differing[layer]
        number = f"{layer[0]}/{layer[1]}"
        print(f"{number:<9}{names.get(layer, '-'):<14}{only_first:>15}{only_second:>16}")
    print()

    # verdict
    problems = []
    broken = [layer for layer in sorted(differing) if not allowed(layer)]
    if broken:
        problems.append("changed outside the allowed layers: " + ", ".join(label(layer, names) for layer in broken))
    if black_boxes:
        problems.append("cells without layout moved, added or removed: " + " ".join(black_boxes))
    for problem in problems:
        print(f"GDS LAYERS FAIL, {problem}")
    if problems:
        sys.exit(1)
    if differing:
        print(f"GDS LAYERS PASS, {len(differing)} layers differ, all allowed")
    else:
        print("GDS LAYERS PASS, no layer differs")


if __name__ == "__main__":
    main()
