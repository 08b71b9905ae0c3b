#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

from layout_db import is_physical_only, lef_paths, read_def, read_lefs, read_settings

# Neighbours' order, west to east, each bus LSB first
SOUTH_ORDER = """
host_arvalid host_arready host_arid host_araddr host_arlen host_arsize host_arburst
host_rvalid host_rready host_rid host_rdata host_rresp host_rlast
host_awvalid host_awready host_awid host_awaddr host_awlen host_awsize host_awburst
host_wvalid host_wready host_wdata host_wstrb host_wlast
host_bvalid host_bready host_bid host_bresp
req_valid req_flit req_credit
rsp_valid rsp_flit rsp_credit
""".split()
NORTH_CONFIG = """
cfg_axi_awvalid cfg_axi_awready cfg_axi_awaddr cfg_axi_wvalid cfg_axi_wready cfg_axi_wdata
cfg_axi_wstrb cfg_axi_bvalid cfg_axi_bready cfg_axi_bresp cfg_axi_arvalid cfg_axi_arready
cfg_axi_araddr cfg_axi_rvalid cfg_axi_rready cfg_axi_rdata cfg_axi_rresp
""".split()
NORTH_CONTROL = "clk cfg_clk rst_n cfg_rst_n test_mode scan_en".split()
SOUTH_PINS = 1990
NORTH_PINS = 184
PIN_LAYERS = ("M5", "M7")
TOP_SIGNAL_LAYER = 7
MACRO_COUNT = 15
CLK_CHAINS = 30
CFG_CHAINS = 2
LONGEST_CHAIN = 600
ASPECT = 1.5


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, topic, message):
        if not passed:
            self.failures.append(f"{topic}: {message}")
        return passed

    def note(self, topic, message):
        print(f"{topic}: {message}")


def expand(names, pins):
    """Ports of each name in order, a bus as its bits from bit 0."""
    ordered = []
    for name in names:
        if name in pins:
            ordered.append(name)
            continue
        bits = sorted((int(match.group(1)), pin) for pin in pins
                      for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if match)
        ordered.extend(pin for _, pin in bits)
    return ordered


def north_order(pins):
    scan = lambda first, last: [f"scan_{kind}[{index}]" for index in range(first, last + 1) for kind in ("in", "out")]
    return scan(0, 15) + expand(NORTH_CONFIG, pins) + NORTH_CONTROL + scan(16, 31)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_outline(report, layout, core):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.note("outline", f"die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    report.check(abs(width / height - ASPECT) <= 0.01 * ASPECT, "outline",
                 f"die aspect {width / height:.3f} is not 3:2 with the long edge south")


def check_utilization(report, layout, masters, core, target, tolerance):
    cell_area = 0.0
    macro_area = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif not is_physical_only(component.master) or component.master.startswith("TAPCELL"):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report.note("utilization", f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 of core less macros)")
    report.check(abs(utilization - target) <= tolerance, "utilization",
                 f"{utilization:.1f}% is outside {target} +- {tolerance}")


def macro_box(component, masters):
    master = masters[component.master]
    return component.x, component.y, component.x + master.width, component.y + master.height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(report, layout, masters, core, settings):
    halo = float(settings["macro_halo"])
    band_top = core[1] + float(settings["south_band"])
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    macros = {name: component for name, component in layout.components.items()
              if masters[component.master].kind.startswith("BLOCK")}
    report.check(len(macros) == MACRO_COUNT, "macros", f"{len(macros)} macros, expected {MACRO_COUNT}")
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        report.check(component.orient in ("N", "FN"), "orientation", f"{name} is {component.orient}, only R0 (N) and MY (FN) are allowed")
        report.check(component.status in ("FIXED", "FIRM", "PLACED"), "macros", f"{name} is {component.status}")
        # A macro may sit up to 3 nm off the site grid in x, so that its pin column lies exactly on an
        # M5 track (6 nm is the step that the 54 nm sites take over the 48 nm tracks).
        on_grid = (abs(round((box[0] - core[0]) / site) * site - (box[0] - core[0])) < 0.003 + 1e-6
                   and abs(round((box[1] - core[1]) / row) * row - (box[1] - core[1])) < 1e-4)
        report.check(on_grid, "macros", f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is off the placement grid")
        inside = box[0] >= core[0] - 1e-4 and box[2] <= core[2] + 1e-4 and box[3] <= core[3] + 1e-4
        report.check(inside, "macros", f"{name} lies outside the core")
        report.check(box[1] >= band_top - 1e-4, "keep-out", f"{name} reaches into the south band (y {box[1]:.3f} < {band_top:.3f})")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                report.failures.append(f"macros: {name} overlaps {other}")

    # standard cells in halos
    # A cell may abut a halo, so the halo is shrunk by a nanometre against rounding.
    halo -= 0.001
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in layout.components.items():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        box = (component.x, component.y, component.x + master.width, component.y + master.height)
        if any(overlaps(box, halo_box) for halo_box in halos):
            intruders.append(name)
    report.check(not intruders, "keep-out", f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}")
    return macros, boxes


def lane_of(name):
    head = re.match(r"(.*u_wcb_data[_\[]?\d*)", name).group(1)
    return int(re.findall(r"\d+", head)[-1])


def check_pairs(report, macros, boxes, core, settings):
    """Facing pairs: an MY macro's pins on its east edge face the west edge of the R0 macro east of it."""
    channel = float(settings["pin_channel"]) - 0.5
    site = float(settings["site_width"])
    find = lambda pattern: sorted(name for name in macros if re.search(pattern, name))

    lanes = sorted(find(r"u_wcb_data"), key=lane_of)
    valid = find(r"u_wcb_valid")
    report.check(len(lanes) == 8 and len(valid) == 1, "macros", f"{len(lanes)} buffer lanes and {len(valid)} valid macros")
    row = lanes + valid
    report.check(len({round(boxes[name][1], 3) for name in row}) == 1, "macros", "the buffer row is not one row")
    report.check([boxes[name][0] for name in row] == sorted(boxes[name][0] for name in row), "macros",
                 "the buffer macros are not in lane order from the west")
    expected = ["FN" if index % 2 == 0 else "N" for index in range(len(row))]
    actual = [macros[name].orient for name in row]
    report.check(actual == expected, "orientation", f"buffer row turns {actual}, expected MY and R0 alternating from lane 0")
    for first, second in zip(row[0::2], row[1::2]):
        gap = boxes[second][0] - boxes[first][2]
        report.check(gap >= channel, "macros", f"channel between {first} and {second} is {gap:.2f} um")

    north = find(r"u_tag_table_0") + find(r"u_tag_table_1") + find(r"u_issue_count") + find(r"u_complete_count")
    report.check(len(north) == 4, "macros", f"{len(north)} tag and counter macros, expected 4")
    actual = [macros[name].orient for name in north]
    report.check(actual == ["FN", "N", "FN", "N"], "orientation", f"tag and counter macros turn {actual}, expected MY R0 MY R0")
    for name in north:
        report.check(core[3] - boxes[name][3] < 2.2, "macros", f"{name} is not along the north edge")
    for first, second in zip(north[0::2], north[1::2]):
        gap = boxes[second][0] - boxes[first][2]
        report.check(gap >= channel, "macros", f"channel between {first} and {second} is {gap:.2f} um")

    for pattern, orient, edge in ((r"u_desc_ctrl", "FN", "west"), (r"u_desc_addr", "N", "east")):
        names = find(pattern)
        if not report.check(len(names) == 1, "macros", f"{len(names)} macros match {pattern}"):
            continue
        name = names[0]
        report.check(macros[name].orient == orient, "orientation", f"{name} is {macros[name].orient}, expected {orient} with pins facing the logic")
        distance = boxes[name][0] - core[0] if edge == "west" else core[2] - boxes[name][2]
        report.check(distance < 8 * site, "macros", f"{name} is {distance:.3f} um from the {edge} edge")


def check_pin_tracks(report, layout, macros, boxes, settings):
    """The outer edge of each macro's pin column lies at the set offset from the M5 tracks."""
    origin, pitch = layout.tracks[("X", "M5")]
    target = float(settings["macro_pin_track_offset"])
    for name, component in macros.items():
        edge = boxes[name][0] if component.orient == "N" else boxes[name][2]
        offset = (edge - origin) % pitch
        miss = min(abs(offset - target), pitch - abs(offset - target))
        report.check(miss < 0.0005, "macros", f"{name} has its pins {offset:.4f} um off the M5 tracks, not {target}")


def check_pins(report, layout, settings):
    pins = {name: pin for name, pin in layout.pins.items() if not name.startswith(("VDD", "VSS"))}
    die = layout.die
    south = sorted((pin for pin in pins.values() if pin.y < die[1] + 1.0), key=lambda pin: pin.x)
    north = sorted((pin for pin in pins.values() if pin.y > die[3] - 1.0), key=lambda pin: pin.x)
    others = [name for name, pin in pins.items() if die[1] + 1.0 <= pin.y <= die[3] - 1.0]
    report.check(not others, "pin sides", f"{len(others)} pins on the east or west edge, such as {others[:3]}")
    for edge, placed, expected, count in (("south", south, expand(SOUTH_ORDER, pins), SOUTH_PINS),
                                          ("north", north, north_order(pins), NORTH_PINS)):
        report.note("pins", f"{len(placed)} on the {edge} edge")
        report.check(len(expected) == count, "pin sides", f"{len(expected)} ports for the {edge} edge, expected {count}")
        report.check({pin.name for pin in placed} == set(expected), "pin sides",
                     f"{edge} edge holds {sorted({pin.name for pin in placed} ^ set(expected))[:4]} wrongly")
        order = [pin.name for pin in placed]
        if order != expected and set(order) == set(expected):
            first = next(index for index, (left, right) in enumerate(zip(order, expected)) if left != right)
            report.failures.append(f"pin order: {edge} edge has {order[first]} where {expected[first]} belongs")
        layers = [pin.layer for pin in placed]
        report.check(all(layer in PIN_LAYERS for layer in layers), "pin sides", f"{edge} pins use {sorted(set(layers))}")
        report.check(all(left != right for left, right in zip(layers, layers[1:])), "pin sides",
                     f"{edge} pins do not alternate between {' and '.join(PIN_LAYERS)}")
        for layer in PIN_LAYERS:
            on_layer = [pin for pin in placed if pin.layer == layer]
            gaps = [right.x - left.x for left, right in zip(on_layer, on_layer[1:])]
            if gaps:
                mean = sum(gaps) / len(gaps)
                report.check(max(gaps) <= 1.5 * mean and min(gaps) >= 0.5 * mean, "pin sides",
                             f"{edge} pins on {layer} are not evenly spread (gaps {min(gaps):.3f} to {max(gaps):.3f} um)")
    top = settings["signal_layers"].split("-")[-1]
    report.check(layer_number(top) <= TOP_SIGNAL_LAYER, "routing layers", f"signals may use {top}")
    report.check(all(layer_number(pin.layer) <= TOP_SIGNAL_LAYER for pin in pins.values()), "routing layers",
                 "a signal pin lies above M7")
    report.check(all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in layout.routed_layers), "routing layers",
                 f"signal wires on {sorted(layout.routed_layers)}")


class Netlist:
    def __init__(self, layout, masters):
        self.masters = masters
        self.components = layout.components
        self.net_of = {}
        self.driver = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if layout.pins.get(pin) and layout.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif masters[self.components[inst].master].pins.get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def source(self, inst, pin, through):
        """The first driver back from a pin that is not one of the cells that 'through' names,
        with the number of inverters passed."""
        inversions = 0
        net = self.net_of.get((inst, pin))
        while net in self.driver:
            inst, pin = self.driver[net]
            if inst == "PIN":
                return inst, pin, inversions
            master = self.components[inst].master
            if not re.match(through, master):
                return inst, pin, inversions
            inversions += master.startswith(("INV", "CKINV"))
            net = self.net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None


def check_chains(report, layout, masters, chains_path, settings):
    netlist = Netlist(layout, masters)
    chains = defaultdict(list)
    clocks = {}
    with open(chains_path) as source:
        next(source)
        for line in source:
            chain, position, clock, inst = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), inst))
            clocks[int(chain)] = clock
    report.check(sorted(chains) == list(range(CLK_CHAINS + CFG_CHAINS)), "scan chains",
                 f"chains {sorted(chains)}, expected 0 to {CLK_CHAINS + CFG_CHAINS - 1}")
    flops = {name for name, component in layout.components.items() if component.master.startswith("SDF")}
    seen = defaultdict(int)
    exclude = settings["scan_exclude"].strip("*")
    lengths = defaultdict(list)
    for chain, members in sorted(chains.items()):
        members = [inst for _, inst in sorted(members)]
        expected_clock = "clk" if chain < CLK_CHAINS else "cfg_clk"
        report.check(clocks[chain] == expected_clock, "scan chains", f"chain {chain} is on {clocks[chain]}")
        lengths[expected_clock].append(len(members))
        previous = ("PIN", f"scan_in[{chain}]")
        for inst in members:
            seen[inst] += 1
            if not report.check(inst in flops, "scan chains", f"chain {chain} holds {inst}, which is no scan flop"):
                continue
            report.check(exclude not in inst, "scan chains", f"chain {chain} holds the synchronizer flop {inst}")
            clock = netlist.source(inst, "CLK", r"(BUF|HB|INV|CKINV|ICG)")
            report.check(clock == ("PIN", expected_clock, 0), "scan chains", f"{inst} in chain {chain} is clocked from {clock}")
            origin = netlist.source(inst, "SI", r"(BUF|HB|INV|CKINV)")
            origin = origin and origin[:2] + (origin[2] % 2,)
            expected_origin = (previous if previous[0] == "PIN" else (previous[0], "QN")) + (0,)
            report.check(origin == expected_origin, "scan chains", f"{inst} in chain {chain} shifts from {origin}, not {expected_origin}")
            previous = (inst, "QN")
        port = f"scan_out[{chain}]"
        origin = netlist.source("PIN", port, r"(BUF|HB|INV|CKINV)")
        origin = origin and origin[:2] + (origin[2] % 2,)
        report.check(bool(members) and origin == (members[-1], "QN", 0), "scan chains",
                     f"{port} is driven from {origin}, not from the end of chain {chain}")
    missing = sorted(flops - set(seen))
    twice = sorted(inst for inst, count in seen.items() if count > 1)
    report.check(not missing, "scan chains", f"{len(missing)} scan flops in no chain, such as {missing[:3]}")
    report.check(not twice, "scan chains", f"{len(twice)} flops in more than one chain, such as {twice[:3]}")
    for clock, counts in lengths.items():
        report.note("scan chains", f"{len(counts)} chains on {clock}, {min(counts)} to {max(counts)} flops")
        report.check(max(counts) - min(counts) <= 1, "scan chains", f"chains on {clock} are not balanced ({min(counts)} to {max(counts)})")
        report.check(max(counts) <= LONGEST_CHAIN, "scan chains", f"a chain on {clock} holds {max(counts)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", help="LEF files, by default those of the settings")
    parser.add_argument("--utilization", type=float, default=44.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="in points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef or lef_paths(settings))
    layout = read_def(args.def_file)
    margin = float(settings["core_margin"])
    core = (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)

    report = Report()
    check_outline(report, layout, core)
    check_utilization(report, layout, masters, core, args.utilization, args.tolerance)
    macros, boxes = check_macros(report, layout, masters, core, settings)
    check_pairs(report, macros, boxes, core, settings)
    check_pin_tracks(report, layout, macros, boxes, settings)
    check_pins(report, layout, settings)
    check_chains(report, layout, masters, args.chains, settings)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(report.failures)} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
