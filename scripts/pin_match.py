#!/usr/bin/env python3
"""Compare the outline and pins of a revision's routed DEF with those of the base."""

import argparse
import os
import sys
from dataclasses import dataclass, field

# Orientation of a pin's shapes about its placement point, as OpenDB transforms them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
EDGES = ("south", "north", "west", "east")


@dataclass
class Port:
    placement: tuple = ()
    shapes: list = field(default_factory=list)
    other: list = field(default_factory=list)

    def absolute_shapes(self):
        if not self.placement:
            return sorted(self.shapes)
        _, x0, y0, orient = self.placement
        turn = ORIENTATIONS[orient]
        placed = []
        for layer, points in self.shapes:
            moved = [turn(x, y) for x, y in points]
            placed.append((layer, tuple(sorted((x0 + x, y0 + y) for x, y in moved))))
        return sorted(placed)


@dataclass
class Pin:
    name: str
    attributes: dict = field(default_factory=dict)
    ports: list = field(default_factory=list)

    def layers(self):
        return sorted({layer for port in self.ports for layer, _ in port.shapes})

    def box(self):
        points = [point for port in self.ports for _, shape in port.absolute_shapes() for point in shape]
        if not points:
            return None
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))


@dataclass
class Layout:
    path: str
    units: int = 1000
    die: tuple = ()
    core: tuple = ()
    pins: dict = field(default_factory=dict)


def statements(lines):
    """Yield the statements of a section as token lists, each ended by ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def points_of(tokens):
    """Coordinates in parentheses at the front of tokens, with '*' repeating the last value."""
    points = []
    position = 0
    while position + 3 < len(tokens) and tokens[position] == "(":
        x, y = tokens[position + 1], tokens[position + 2]
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        position += 4
    return points, position


def parse_pin(tokens):
    pin = Pin(tokens[1])
    port = Port()
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    for group in groups:
        keyword = group[0]
        if keyword == "PORT":
            if port.shapes or port.placement or port.other:
                pin.ports.append(port)
            port = Port()
        elif keyword in ("LAYER", "POLYGON"):
            layer = group[1]
            rest = group[2:]
            while rest and rest[0] != "(":
                port.other.append((keyword, layer, rest[0], rest[1]))
                rest = rest[2:]
            points, _ = points_of(rest)
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            port.shapes.append((layer, tuple(points)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, used = points_of(group[1:])
            port.placement = (keyword, points[0][0], points[0][1], group[1 + used])
        elif keyword == "VIA":
            port.other.append(tuple(group))
        else:
            pin.attributes[keyword] = " ".join(group[1:])
    if port.shapes or port.placement or port.other:
        pin.ports.append(port)
    return pin


def read_def(path):
    """Read the header, rows and pins of a DEF, and stop after its pins."""
    layout = Layout(path)
    rows = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                points, _ = points_of(words[1:])
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                rows.append(words)
            elif keyword == "PINS":
                section = []
                for inner in source:
                    if inner.startswith("END PINS"):
                        break
                    section.append(inner)
                for tokens in statements(section):
                    if tokens and tokens[0] == "-":
                        pin = parse_pin(tokens)
                        layout.pins[pin.name] = pin
                break
            elif keyword in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES"):
                for inner in source:
                    if inner.startswith("END " + keyword):
                        break
    layout.core = core_of(rows)
    return layout


def core_of(rows):
    """Bounding box of the rows, whose sites are as wide as their step and as tall as the row pitch."""
    if not rows:
        return ()
    heights = sorted({int(row[4]) for row in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    row_height = min(pitches) if pitches else 0
    boxes = []
    for row in rows:
        x, y = int(row[3]), int(row[4])
        count_x = int(row[7]) if len(row) > 7 and row[6] == "DO" else 1
        count_y = int(row[9]) if len(row) > 9 and row[6] == "DO" else 1
        step_x = int(row[11]) if len(row) > 12 and row[10] == "STEP" else 0
        step_y = int(row[12]) if len(row) > 12 and row[10] == "STEP" else 0
        boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + row_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def edges_of(pin, die):
    box = pin.box()
    if box is None:
        return ()
    touching = []
    for edge, inside, outside in (("south", box[1], die[1]), ("north", box[3], die[3]),
                                  ("west", box[0], die[0]), ("east", box[2], die[2])):
        if inside == outside:
            touching.append(edge)
    return tuple(touching)


def edge_order(layout, names):
    """Pins of each edge from west to east or from south to north."""
    order = {}
    for edge in EDGES:
        along = []
        for name in names:
            pin = layout.pins[name]
            if edge in edges_of(pin, layout.die):
                box = pin.box()
                centre = box[0] + box[2] if edge in ("south", "north") else box[1] + box[3]
                along.append((centre, name))
        order[edge] = [name for _, name in sorted(along)]
    return order


class Report:
    def __init__(self, units, labels):
        self.units = units
        self.labels = labels
        self.count = 0

    def um(self, value):
        return f"{value / self.units:.3f}"

    def box(self, box):
        if not box:
            return "none"
        return "(" + " ".join(self.um(value) for value in box) + ")"

    def differ(self, topic, first, second):
        self.count += 1
        print(f"{topic}: {self.labels[0]} {first}, {self.labels[1]} {second}")

    def only(self, topic, label):
        self.count += 1
        print(f"{topic}: only in {label}")


def shape_text(report, shapes):
    return "; ".join(f"{layer} " + " ".join(f"({report.um(x)} {report.um(y)})" for x, y in points)
                     for layer, points in shapes)


def compare(first, second, labels):
    if first.units != second.units:
        print(f"units: {labels[0]} {first.units}, {labels[1]} {second.units} per micron")
        return 1
    report = Report(first.units, labels)

    # outline
    if first.die != second.die:
        report.differ("die", report.box(first.die), report.box(second.die))
    if first.core != second.core:
        report.differ("core", report.box(first.core), report.box(second.core))

    # pins of one layout only
    for name in sorted(set(first.pins) - set(second.pins)):
        report.only(f"pin {name}", labels[0])
    for name in sorted(set(second.pins) - set(first.pins)):
        report.only(f"pin {name}", labels[1])
    common = sorted(set(first.pins) & set(second.pins))

    # each pin alone
    for name in common:
        old, new = first.pins[name], second.pins[name]
        for key in sorted(set(old.attributes) | set(new.attributes)):
            if old.attributes.get(key) != new.attributes.get(key):
                report.differ(f"pin {name} {key.lower()}", old.attributes.get(key, "none"),
                              new.attributes.get(key, "none"))
        if old.layers() != new.layers():
            report.differ(f"pin {name} layer", " ".join(old.layers()), " ".join(new.layers()))
        for index in range(max(len(old.ports), len(new.ports))):
            label = f"pin {name} port {index}" if max(len(old.ports), len(new.ports)) > 1 else f"pin {name}"
            if index >= len(new.ports):
                report.only(label, labels[0])
                continue
            if index >= len(old.ports):
                report.only(label, labels[1])
                continue
            old_port, new_port = old.ports[index], new.ports[index]
            if old_port.placement != new_port.placement:
                report.differ(f"{label} position", placement_text(report, old_port.placement),
                              placement_text(report, new_port.placement))
            if sorted(old_port.shapes) != sorted(new_port.shapes):
                report.differ(f"{label} shape", shape_text(report, sorted(old_port.shapes)),
                              shape_text(report, sorted(new_port.shapes)))
            if old_port.other != new_port.other:
                report.differ(f"{label} properties", old_port.other, new_port.other)
        old_edges = edges_of(old, first.die)
        new_edges = edges_of(new, second.die)
        if old_edges != new_edges:
            report.differ(f"pin {name} edge", "+".join(old_edges) or "none", "+".join(new_edges) or "none")

    # order along each edge, among the pins that both layouts have there
    old_order = edge_order(first, common)
    new_order = edge_order(second, common)
    for edge in EDGES:
        on_both = set(old_order[edge]) & set(new_order[edge])
        old_rank = {name: rank for rank, name in enumerate(n for n in old_order[edge] if n in on_both)}
        new_rank = {name: rank for rank, name in enumerate(n for n in new_order[edge] if n in on_both)}
        for name in sorted(on_both, key=old_rank.get):
            if old_rank[name] != new_rank[name]:
                report.differ(f"pin {name} order on the {edge} edge", old_rank[name] + 1, new_rank[name] + 1)
    return report.count


def placement_text(report, placement):
    if not placement:
        return "none"
    status, x, y, orient = placement
    return f"{status} ({report.um(x)} {report.um(y)}) {orient}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("revision", help="DEF of the revision held to it")
    parser.add_argument("--labels", default="base,final", help="names of the two layouts in the report")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")

    for path in (arguments.base, arguments.revision):
        if not os.path.isfile(path):
            print(f"PIN MATCH FAIL: {path} does not exist")
            return 1
    first = read_def(arguments.base)
    second = read_def(arguments.revision)
    for layout in (first, second):
        if not layout.die or not layout.core or not layout.pins:
            print(f"PIN MATCH FAIL: no die, rows or pins read from {layout.path}")
            return 1

    differences = compare(first, second, labels)
    supplies = [name for name, pin in first.pins.items() if pin.attributes.get("USE") in ("POWER", "GROUND")]
    signals = sorted(set(first.pins) - set(supplies))
    order = edge_order(first, signals)
    counts = ", ".join(f"{len(order[edge]):,} {edge}" for edge in EDGES if order[edge])
    width = (first.die[2] - first.die[0]) / first.units
    height = (first.die[3] - first.die[1]) / first.units
    if differences:
        noun = "difference" if differences == 1 else "differences"
        print(f"PIN MATCH FAIL: {differences} {noun} between {first.path} and {second.path}")
        return 1
    print(f"die {width:.3f} x {height:.3f} um, core {Report(first.units, labels).box(first.core)} um")
    print(f"{len(signals):,} signal pins ({counts}) and {len(supplies)} supply pins ({' '.join(sorted(supplies))})"
          " with the same direction, layers, shapes, positions, edges and order")
    print(f"PIN MATCH PASS: {second.path} keeps the outline and every pin of {first.path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
