#!/usr/bin/env python3
"""Write the outline and pin table of a routed DEF, or check a DEF against a saved table."""

import argparse
import difflib
import os
import sys

from pin_match import EDGES, Report, edge_order, edges_of, read_def, shape_text


def table_lines(layout):
    report = Report(layout.units, ("", ""))
    lines = [f"die {report.box(layout.die)}", f"core {report.box(layout.core)}"]

    # rank of each pin along its edge
    order = edge_order(layout, sorted(layout.pins))
    rank = {}
    for edge in EDGES:
        for position, name in enumerate(order[edge]):
            rank.setdefault(name, []).append(f"{edge} {position + 1}")

    for name in sorted(layout.pins):
        pin = layout.pins[name]
        attributes = " ".join(f"{key.lower()}={value}" for key, value in sorted(pin.attributes.items()))
        edges = ", ".join(rank.get(name, [])) or "inside"
        shapes = " | ".join(shape_text(report, port.absolute_shapes()) for port in pin.ports)
        lines.append(f"pin {name} {attributes} edge {edges} shapes {shapes}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--check", metavar="TABLE", help="saved table to compare with")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        print(f"PIN TABLE FAIL: {arguments.def_file} does not exist")
        return 1
    layout = read_def(arguments.def_file)
    if not layout.die or not layout.core or not layout.pins:
        print(f"PIN TABLE FAIL: no die, rows or pins read from {arguments.def_file}")
        return 1
    lines = table_lines(layout)

    if not arguments.check:
        print(f"# written by scripts/pin_table.py from {arguments.def_file}")
        print("\n".join(lines))
        return 0

    if not os.path.isfile(arguments.check):
        print(f"PIN TABLE FAIL: {arguments.check} does not exist")
        return 1
    saved = [line for line in open(arguments.check).read().splitlines() if line and not line.startswith("#")]
    if not saved:
        print(f"PIN TABLE FAIL: {arguments.check} holds no table")
        return 1
    differences = [line for line in difflib.unified_diff(saved, lines, arguments.check, arguments.def_file, n=0, lineterm="")
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if differences:
        print("\n".join(differences[:40]))
        print(f"PIN TABLE FAIL: {len(differences)} lines differ between {arguments.check} and {arguments.def_file}")
        return 1
    print(f"PIN TABLE PASS: {arguments.def_file} has the outline and the {len(lines) - 2:,} pins of {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
