#!/usr/bin/env python3
"""Standard-cell area of a routed layout by kind of cell, from its DEF and the cells' LEF sizes."""

import argparse
import glob
import os
import re
import sys

from power_groups import classify

KINDS = [
    ("logic", "Combinational logic"),
    ("register", "Registers"),
    ("clock_tree", "Clock tree buffers"),
    ("clock_gate", "Clock gates"),
    ("hold", "Hold cells"),
    ("repair", "Repair and port buffers"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
]
APART = [
    ("tap", "Tap cells"),
    ("fill", "Fill"),
    ("macro", "Macros"),
]


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        sys.exit(f"{path}: unreadable SIZE of {master}: {line.strip()}")
                    sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes, blocks


def read_def_components(path):
    components = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        entry = ""
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                sys.exit(f"{path}: unreadable component: {entry.strip()}")
            components.append((match.group(1).replace("\\", ""), match.group(2)))
            entry = ""
    if len(components) != expected:
        sys.exit(f"{path}: {len(components)} components read, {expected} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the cell and macro LEF files")
    parser.add_argument("--reference-um2", type=float,
                        help="sign-off's cell_area_um2, which the kinds must reproduce within 0.1 um2")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"no LEF files in {args.lef_dir}")
    sizes, blocks = read_lef_sizes(lefs)
    components = read_def_components(args.def_file)

    totals = {}
    unknown = []
    for name, master in components:
        if master not in sizes:
            sys.exit(f"{args.def_file}: no LEF size for {master} ({name})")
        kind = classify(name, master, blocks)
        if kind is None:
            unknown.append((name, master))
            kind = "unclassified"
        count, area = totals.get(kind, (0, 0.0))
        totals[kind] = (count + 1, area + sizes[master])

    cell_count, cell_area = 0, 0.0
    print(f"{'Kind':34s} {'cells':>7s} {'area_um2':>10s} {'share':>7s}")
    standard = sum(totals.get(kind, (0, 0.0))[1] for kind, _ in KINDS + [("unclassified", "")])
    for kind, label in KINDS + [("unclassified", "Unclassified")]:
        if kind not in totals:
            continue
        count, area = totals[kind]
        cell_count += count
        cell_area += area
        print(f"{label:34s} {count:7d} {area:10.1f} {100 * area / standard:6.1f}%")
    print(f"{'Standard cells, taps and fill apart':34s} {cell_count:7d} {cell_area:10.1f}")
    print()
    for kind, label in APART:
        count, area = totals.get(kind, (0, 0.0))
        print(f"{label:34s} {count:7d} {area:10.1f}")

    failed = bool(unknown)
    if args.reference_um2 is not None:
        difference = cell_area - args.reference_um2
        print()
        print(f"Sign-off's cell_area_um2 {args.reference_um2:.1f}, standard cells here {cell_area:.1f}, "
              f"difference {difference:+.2f} um2")
        failed = failed or abs(difference) > 0.1
    if unknown:
        print()
        print(f"{len(unknown)} unclassified instances:")
        for name, master in unknown:
            print(f"  {name} {master}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
