#!/usr/bin/env python3
"""Power at the workload by group of cells, from sign-off's per-instance power table."""

import argparse
import re
import sys
import tomllib

# Kinds of cell, by master and instance name as the flow leaves them. The first rule that
# matches wins, so hold repair's HB cells count as hold cells even where they kept the name of
# a port or repair buffer.
REPAIR_NAMES = re.compile(
    r"^(rebuffer|split|wire|max_|input|output|port_buffer|scan_enable_|scan_out_buffer|load_slew)")
LOGIC_NAMES = re.compile(r"^(_\d+_(_\d+)?|remap\d+|u_\w.*)$")
BUFFERS = re.compile(r"^(BUF|INV|CKINV)")


def classify(name, master, macros):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master in macros:
        return "macro"
    if master.startswith("ICG"):
        return "clock_gate"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith("HB") or name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf_", "cfg_clk_delay_")):
        return "clock_tree" if BUFFERS.match(master) else None
    if REPAIR_NAMES.match(name):
        return "repair" if BUFFERS.match(master) else None
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if LOGIC_NAMES.match(name):
        return "logic"
    return None


def macro_masters(limits_path):
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)
    try:
        return {master: float(mw) for master, mw in limits["power"]["macro_mw"].items()}
    except KeyError:
        sys.exit(f"{limits_path}: no [power] macro_mw table")


def read_power(path, macros):
    groups = {}
    unknown = []
    macro_counts = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected 6")
            name, master = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable power figures")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"{path}:{number}: parts do not add up to the total")
            kind = classify(name, master, macros)
            if kind is None:
                unknown.append((name, master))
                kind = "unclassified"
            if kind == "macro":
                macro_counts[master] = macro_counts.get(master, 0) + 1
            group = groups.setdefault(kind, [0, 0.0, 0.0])
            group[0] += 1
            group[1] += internal + switching
            group[2] += leakage
    return groups, unknown, macro_counts


ROWS = [
    ("clock_tree", "Clock tree buffers (incl. cfg_clk delay and macro leaf buffers)"),
    ("clock_gate", "Clock gates"),
    ("register", "Registers (with their clock-pin power)"),
    ("logic", "Combinational logic"),
    ("hold", "Hold cells"),
    ("repair", "Repair and port buffers"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
    ("macro", "Macros, Liberty part"),
    ("tap", "Tap cells"),
    ("fill", "Fill"),
    ("unclassified", "Unclassified"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True, help="sign-off limits file with [power] macro_mw")
    parser.add_argument("--reference-mw", type=float,
                        help="sign-off's power_mw, which the table must reproduce within 0.01 mW")
    args = parser.parse_args()

    macros = macro_masters(args.limits)
    groups, unknown, macro_counts = read_power(args.power, macros)
    for master in macros:
        if master not in macro_counts:
            print(f"note: no instance of {master} in the layout")

    print(f"{'Group':66s} {'cells':>7s} {'dynamic_mW':>11s} {'leakage_mW':>11s} {'total_mW':>9s}")
    total = [0, 0.0, 0.0]

    def row(label, count, dynamic, leakage, fixed=0.0):
        print(f"{label:66s} {count:7d} {dynamic:11.3f} {leakage:11.3f} {dynamic + leakage + fixed:9.3f}")

    clock = [0, 0.0, 0.0]
    for kind, label in ROWS:
        if kind not in groups:
            continue
        count, dynamic, leakage = groups[kind]
        row(label, count, dynamic * 1e3, leakage * 1e3)
        for index, value in enumerate((count, dynamic * 1e3, leakage * 1e3)):
            total[index] += value
        if kind in ("clock_tree", "clock_gate"):
            for index, value in enumerate((count, dynamic * 1e3, leakage * 1e3)):
                clock[index] += value
    fixed = sum(macros[master] * count for master, count in macro_counts.items())
    print(f"{'Macros, fixed part of the limits file':66s} {0:7d} {'-':>11s} {'-':>11s} {fixed:9.3f}")
    row("All", *total, fixed)
    print()
    row("Clock network without the registers' clock pins", *clock)
    print("The registers' clock-pin power cannot be separated in the per-instance table, so it stays")
    print("in the register row.")
    if args.reference_mw is not None:
        difference = total[1] + total[2] + fixed - args.reference_mw
        print(f"Sign-off's power_mw {args.reference_mw:.3f}, this table {total[1] + total[2] + fixed:.3f}, "
              f"difference {difference:+.3f} mW")
    if unknown:
        print()
        print(f"{len(unknown)} unclassified instances:")
        for name, master in unknown:
            print(f"  {name} {master}")
    if unknown or (args.reference_mw is not None and abs(difference) > 0.01):
        sys.exit(1)


if __name__ == "__main__":
    main()
