#!/usr/bin/env python3
"""Share of each threshold voltage among the cells of a DEF or a netlist; fails above the SLVT limit."""

import argparse
import re
import sys
from collections import Counter

from layout_db import is_physical_only, vt_of

NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def masters_in(path):
    if path.endswith(".def"):
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_[A-Z]+)\b")
    else:
        pattern = re.compile(r"^\s*(\S+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and not is_physical_only(match.group(1)):
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = Counter(vt_of(master) for master in masters_in(args.file))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.file}: no cells found")
    for vt, count in sorted(counts.items()):
        print(f"{NAMES.get(vt, vt):<6} {count:>8} {100.0 * count / total:>6.1f}%")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"SLVT share {share:.1f}% of {total} cells, limit {args.limit}%")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
