#!/usr/bin/env python3
"""Write the chain table and cell models that the scan shift testbench reads for one netlist."""

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 32
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def fail(message):
    sys.exit(f"scan shift setup: {message}")


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            fail(f"{path} has the columns {header}")
        for line in table:
            if not line.strip():
                continue
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), clock, instance))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"chain {chain} has gaps or repeats in its positions")
    return chains


def read_kit(kit_dir):
    modules = {}
    # dff.v restates the plain flops for another simulator and would clash with the kit's own.
    folder = pathlib.Path(kit_dir)
    for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        for match in KIT_MODULE.finditer(path.read_text()):
            name, ports, body = match.groups()
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            modules[name] = (ports, directions, "altos_dff" in body, path)
    return modules


# The kit ships RVT models only. Each LVT or SLVT cell of the netlist becomes a shell around its
# RVT twin. Flop outputs get a delay of a tenth of a nanosecond, because with zero-delay clock
# buffers a flop behind a deeper tree could otherwise take its neighbour's new value.
def write_cells(used, kit, path):
    lines = ["`timescale 1ns/10ps", ""]
    files = set()
    for cell in sorted(used):
        base, vt = CELL_SUFFIX.match(cell).groups()
        twin = f"{base}_ASAP7_75t_R"
        if twin not in kit:
            fail(f"no kit model for {cell}")
        ports, directions, sequential, source = kit[twin]
        files.add(source)
        if vt == "R":
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        outputs = [port for port in ports if directions[port] == "output"]
        connections = []
        for port in ports:
            if sequential and port in outputs:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.1 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {twin} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return sorted(files)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


# One flop per chain position, each probed at its output, and the chain lengths and inversions.
# Every SDFH flop has only QN, so each position inverts the bit it passes on. Links between flops
# hold buffers or pairs of inverters, so the expected parity is the number of flops.
def write_table(chains, cell_of, path):
    lengths = []
    inversions = []
    probes = []
    for chain in range(CHAINS):
        members = chains[chain]
        inverting = 0
        for position, clock, instance in members:
            cell = cell_of.get(instance)
            if cell is None:
                fail(f"{instance} of chain {chain} is not in the netlist")
            if not cell.startswith("SDFH"):
                fail(f"{instance} of chain {chain} is a {cell}, not an SDFH scan flop")
            inverting += 1
            probes.append(f"  assign flop_qn[{chain}][{position}] = dut.{escaped(instance)}.QN;")
        lengths.append(len(members))
        inversions.append(inverting % 2)
    longest = max(lengths)
    lines = [
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(bit) for bit in inversions)}}};",
        "",
        "wire [LONGEST-1:0] flop_qn [CHAINS];",
        "",
    ]
    for chain in range(CHAINS):
        for position in range(lengths[chain], longest):
            lines.append(f"  assign flop_qn[{chain}][{position}] = 1'b0;")
    lines.extend(probes)
    path.write_text("\n".join(lines) + "\n")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not pathlib.Path(path).is_file():
            fail(f"{path} does not exist")
    kit = read_kit(args.kit)
    if not kit:
        fail(f"no cell models in {args.kit}")

    text = pathlib.Path(args.netlist).read_text()
    cell_of = {}
    used = set()
    for cell, instance in INSTANCE.findall(text):
        if CELL_SUFFIX.match(cell):
            used.add(cell)
            cell_of[instance.lstrip("\\")] = cell

    chains = read_chains(args.chains)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = write_table(chains, cell_of, out / "scan_chains.svh")
    kit_files = write_cells(used, kit, out / "cells.v")
    (out / "kit_files.txt").write_text("".join(f"{path}\n" for path in kit_files))
    print(f"{len(used)} cell types, {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
