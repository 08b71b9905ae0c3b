"""Readers for the LEF, DEF, netlist and settings files that the layout checks use."""

import os
import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    x: float
    y: float


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    routed_layers: set = field(default_factory=set)
    tracks: dict = field(default_factory=dict)

    def core(self, row_height):
        """Bounding box of the rows."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1], "", 0.0, 0.0)
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def _unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / layout.units for word in words if _is_number(word)]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    _add_row(layout, words)
                elif words[0] == "TRACKS" and "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    layout.tracks.setdefault((words[1], layer), (float(words[2]) / layout.units, float(words[6]) / layout.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                _add_component(layout, statement)
            elif section == "PINS":
                _add_pin(layout, statement)
            elif section == "NETS":
                _add_net(layout, statement)
            statement = []
    return layout


def _is_number(word):
    return re.fullmatch(r"-?\d+(\.\d+)?", word) is not None


def _add_row(layout, words):
    x, y = float(words[3]), float(words[4])
    count_x, step_x = int(words[7]), float(words[11])
    layout.rows.append((x / layout.units, y / layout.units, (x + count_x * step_x) / layout.units))


def _add_component(layout, words):
    name, master = _unescape(words[1]), words[2]
    status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            status = word
            x = float(words[index + 2]) / layout.units
            y = float(words[index + 3]) / layout.units
            orient = words[index + 5]
    layout.components[name] = Component(name, master, status, x, y, orient)


def _add_pin(layout, words):
    name = _unescape(words[1])
    direction, layer, x, y = "", "", 0.0, 0.0
    shape = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            shape = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]), float(words[index + 8])]
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            x = float(words[index + 2])
            y = float(words[index + 3])
    if shape is not None:
        x += (shape[0] + shape[2]) / 2
        y += (shape[1] + shape[3]) / 2
    layout.pins[name] = Pin(name, direction, layer, x / layout.units, y / layout.units)


def _add_net(layout, words):
    name = _unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((_unescape(words[index + 1]), words[index + 2]))
        index += 4
    for position, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
            layout.routed_layers.add(words[position + 1])
    layout.nets[name] = connections


def read_netlist(path, masters):
    """Instances of a flat Verilog netlist whose cells are in the LEF files."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances[_unescape(match.group(2))] = match.group(1)
    return instances


def read_settings(path):
    """Values of the 'set name value' lines of a Tcl settings file, braces spanning lines."""
    settings = {}
    text = open(path).read()
    index = 0
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        if match.start() < index:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end].split()
            index = end
        else:
            end = text.index("\n", start)
            value = text[start:end].split("#")[0].strip()
            index = end
        settings[match.group(1)] = value
    return settings


def lef_paths(settings):
    """Technology, cell and macro LEF files that the layout settings name."""
    platform = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ[match.group(1)], settings["platform_dir"])
    paths = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    paths += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_tags"]]
    paths += [f"{platform}/lef/{master}.lef" for master in settings["macro_masters"]]
    return paths


def is_physical_only(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def vt_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else None
