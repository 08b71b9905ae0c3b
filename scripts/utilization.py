#!/usr/bin/env python3
"""Cell counts, areas and utilization of the synthesized netlist and the placed layout."""

import argparse

from layout_db import is_physical_only, lef_paths, read_def, read_lefs, read_netlist, read_settings


def figures(instances, masters, core_area):
    cells = 0
    taps = 0
    cell_area = 0.0
    macro_area = 0.0
    for master_name in instances:
        master = masters[master_name]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master_name.startswith("TAPCELL"):
            taps += 1
            cell_area += area
        elif not is_physical_only(master_name):
            cells += 1
            cell_area += area
    return cells, taps, cell_area, macro_area, 100.0 * cell_area / (core_area - macro_area)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", help="LEF files, by default those of the settings")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout, which also gives the core")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef or lef_paths(settings))
    margin = float(settings["core_margin"])
    layout = read_def(args.def_file)
    die = layout.die
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)

    rows = []
    if args.netlist:
        rows.append(("synthesized", figures(read_netlist(args.netlist, masters).values(), masters, core_area)))
    rows.append(("placed", figures([component.master for component in layout.components.values()], masters, core_area)))

    print(f"core {core_area:.0f} um2, utilization is the area of cells and taps over the core less the macros")
    print(f"{'netlist':<12} {'cells':>8} {'taps':>6} {'cell um2':>10} {'macro um2':>10} {'utilization':>12}")
    for name, (cells, taps, cell_area, macro_area, utilization) in rows:
        print(f"{name:<12} {cells:>8} {taps:>6} {cell_area:>10.0f} {macro_area:>10.0f} {utilization:>11.1f}%")


if __name__ == "__main__":
    main()
