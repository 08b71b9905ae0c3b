"""Formal model steps for mutant_equiv.py, run inside Yosys (yosys -y) with MODEL_STEP set."""

import os

from pyosys import libyosys as ys

GATE = "\\ICGx1_ASAP7_75t_L"


def ident(name):
    return ys.IdString(name)


def sig(wire):
    return ys.SigSpec(wire)


def const(value, width=1):
    return ys.SigSpec(ys.Const(value, width))


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class AliasMap:
    """Bits joined by connections share one representative."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.union(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            if ra[0] == "const":
                ra, rb = rb, ra
            self.parent[ra] = rb

    def __call__(self, signal):
        return self.find(bit_key(signal.to_sigbit_vector()[0]))

    def bit(self, bit):
        return self.find(bit_key(bit))


class Builder:
    count = 0

    def __init__(self, module):
        self.module = module

    def wire(self, width=1):
        Builder.count += 1
        return self.module.addWire(ident(f"$formal_{Builder.count}"), width)

    def name(self):
        Builder.count += 1
        return ident(f"$formal_cell_{Builder.count}")

    def unary(self, method, a):
        y = self.wire()
        getattr(self.module, method)(self.name(), a, sig(y))
        return sig(y)

    def binary(self, method, a, b, width=1):
        y = self.wire(width)
        getattr(self.module, method)(self.name(), a, b, sig(y))
        return sig(y)

    def assume(self, a, enable=None):
        self.module.addAssume(self.name(), a, enable if enable is not None else const(1))

    def check(self, a):
        self.module.addAssert(self.name(), a, const(1))


def single_clock(module):
    """Every register moves on clk. A register behind a clock gate takes the gate's enable
    (ENA or SE), and one on cfg_clk also waits for every second clk edge, because cfg_clk is
    clk divided by two with rising edges aligned."""
    aliases = AliasMap(module)
    build = Builder(module)
    clk = sig(module.wire(ident("\\clk")))

    cfg_tick = module.addWire(ident("\\formal_cfg_tick"), 1)
    module.addDff(build.name(), clk, build.unary("addNot", sig(cfg_tick)), sig(cfg_tick))
    roots = {aliases(clk): None, aliases(sig(module.wire(ident("\\cfg_clk")))): sig(cfg_tick)}

    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE:
            enable = build.binary("addOr", cell.getPort(ident("\\ENA")), cell.getPort(ident("\\SE")))
            gates[aliases(cell.getPort(ident("\\GCLK")))] = (aliases(cell.getPort(ident("\\CLK"))), enable)

    enables = {}

    def clock_enable(key):
        if key not in enables:
            if key in roots:
                enables[key] = roots[key]
            elif key in gates:
                source, enable = gates[key]
                upstream = clock_enable(source)
                enables[key] = enable if upstream is None else build.binary("addAnd", upstream, enable)
            else:
                raise SystemExit(f"a register is clocked by {key[0]}, which comes from no known clock")
        return enables[key]

    counts = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind == GATE or not cell.hasPort(ident("\\CLK")):
            continue
        if kind == "$memrd_v2" and not cell.getParam(ident("\\CLK_ENABLE")).as_bool():
            continue
        if kind not in ("$dff", "$adff", "$aldff", "$memwr_v2"):
            raise SystemExit(f"{cell.name.str()} is a clocked {kind}, which this model does not take")
        if not cell.getParam(ident("\\CLK_POLARITY")).as_bool():
            raise SystemExit(f"{cell.name.str()} is clocked on the falling edge")
        enable = clock_enable(aliases(cell.getPort(ident("\\CLK"))))
        cell.setPort(ident("\\CLK"), clk)
        counts[kind] = counts.get(kind, 0) + 1
        if enable is None:
            continue
        if kind == "$memwr_v2":
            width = cell.getParam(ident("\\WIDTH")).as_int()
            cell.setPort(ident("\\EN"), build.binary("addAnd", cell.getPort(ident("\\EN")), enable.repeat(width), width))
        else:
            cell.type = ident(kind + "e")
            cell.setPort(ident("\\EN"), enable)
            cell.setParam(ident("\\EN_POLARITY"), ys.Const(1, 1))

    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE:
            module.remove(cell)
    summary = ", ".join(f"{count} {kind[1:]}" for kind, count in sorted(counts.items()))
    print(f"single clock: {summary} on clk, {len(gates)} clock gates turned into enables")


def constrain(module, reset_cycles):
    """Functional mode, and both resets held low for the first cycles."""
    build = Builder(module)

    def port(name):
        return sig(module.wire(ident("\\in_" + name)))

    build.assume(build.unary("addLogicNot", port("scan_en")))
    build.assume(build.unary("addLogicNot", port("test_mode")))

    width = max(1, reset_cycles.bit_length())
    count = module.addWire(ident("\\formal_reset_count"), width)
    count.attributes[ident("\\init")] = ys.Const(0, width)
    done = build.binary("addGe", sig(count), const(reset_cycles, width))
    step = build.binary("addAdd", sig(count), const(1, width), width)
    following = build.wire(width)
    module.addMux(build.name(), step, sig(count), done, sig(following))
    module.addDff(build.name(), port("clk"), sig(following), sig(count))
    in_reset = build.unary("addLogicNot", done)
    build.assume(build.unary("addLogicNot", port("rst_n")), in_reset)
    build.assume(build.unary("addLogicNot", port("cfg_rst_n")), in_reset)


def lockstep(module):
    """The mutant's registers and memories are replaced by the golden's, and every one of them
    must get the same next value as its golden twin."""
    build = Builder(module)
    gold, gate = "$flatten\\gold.", "$flatten\\gate."
    cells = {cell.name.str(): cell for cell in module.cells_.values()}

    registers = 0
    for name, cell in cells.items():
        if not name.startswith(gate) or not cell.hasPort(ident("\\Q")):
            continue
        if cell.type.str() != "$dff":
            raise SystemExit(f"register {name[len(gate):]} of the mutant is a {cell.type.str()}, not a plain $dff")
        twin = cells.get(gold + name[len(gate):])
        if twin is None or twin.type.str() != "$dff":
            raise SystemExit(f"register {name[len(gate):]} of the mutant has no golden twin")
        build.check(build.binary("addEq", cell.getPort(ident("\\D")), twin.getPort(ident("\\D"))))
        q_gate = cell.getPort(ident("\\Q"))
        module.remove(cell)
        module.connect(q_gate, twin.getPort(ident("\\Q")))
        registers += 1

    # A write port of the mutant must write what its golden twin writes.
    writes = {}
    for cell in module.cells_.values():
        if cell.type.str() == "$memwr_v2":
            key = (cell.getParam(ident("\\MEMID")).decode_string(), cell.getParam(ident("\\PORTID")).as_int())
            writes[key] = cell
    for (memory, port), cell in writes.items():
        if not memory.startswith("\\gate."):
            continue
        twin = writes.get(("\\gold." + memory[len("\\gate."):], port))
        if twin is None:
            raise SystemExit(f"write port {port} of memory {memory[6:]} of the mutant has no golden twin")
        enable = twin.getPort(ident("\\EN"))
        width = enable.size()
        idle = build.unary("addLogicNot", build.unary("addReduceOr", enable))
        same_enable = build.binary("addEq", cell.getPort(ident("\\EN")), enable)
        same_address = build.binary("addEq", cell.getPort(ident("\\ADDR")), twin.getPort(ident("\\ADDR")))
        same_data = build.binary("addEq", build.binary("addAnd", cell.getPort(ident("\\DATA")), enable, width),
                                 build.binary("addAnd", twin.getPort(ident("\\DATA")), enable, width))
        same_effect = build.binary("addLogicOr", idle, build.binary("addLogicAnd", same_address, same_data))
        build.check(build.binary("addLogicAnd", same_enable, same_effect))
        module.remove(cell)

    reads = 0
    for cell in module.cells_.values():
        if cell.type.str() == "$memrd_v2":
            memory = cell.getParam(ident("\\MEMID")).decode_string()
            if memory.startswith("\\gate."):
                cell.setParam(ident("\\MEMID"), ys.Const("\\gold." + memory[len("\\gate."):]))
                reads += 1
    print(f"lockstep: {registers} registers and {reads} memory read ports of the mutant read the golden state")


def on_line(cell, location):
    name, line = location.rsplit(":", 1)
    for part in cell.get_src_attribute().split("|"):
        path, _, position = part.rpartition(":")
        if (path == name or path.endswith("/" + name)) and position.split(".")[0] == line:
            return True
    return False


def focus(module, location):
    """Keep only the checks that the signals written by the edited line match. Everything else
    of the mutant is the golden's logic on the golden's state, so if these signals match in
    every reachable state, so does every next state and output."""
    build = Builder(module)
    aliases = AliasMap(module)
    gate = "$flatten\\gate."
    edited = [cell for cell in module.cells_.values() if cell.name.str().startswith(gate) and on_line(cell, location)]
    if not edited:
        raise SystemExit(f"no logic of the mutant comes from {location}")
    inside = {cell.name.str() for cell in edited}
    driven = {}
    for cell in edited:
        for port, signal in cell.connections().items():
            if cell.output(port):
                for bit in signal.to_sigbit_vector():
                    driven[aliases.bit(bit)] = bit

    # A bit that leaves the line must belong to a named wire of the mutant.
    leaving = set()
    for cell in module.cells_.values():
        if cell.name.str() in inside or cell.type.str() == "$assert":
            continue
        for port, signal in cell.connections().items():
            if cell.input(port):
                for bit in signal.to_sigbit_vector():
                    key = aliases.bit(bit)
                    if key in driven:
                        leaving.add(key)
    named = {}
    for wire in module.wires_.values():
        label = wire.name.str()
        if not label.startswith("\\gate."):
            continue
        for offset in range(wire.width):
            key = aliases(sig(wire).extract(offset, 1))
            if key in driven:
                named.setdefault(key, (wire, offset))
    unnamed = [key for key in leaving if key not in named]
    if unnamed:
        print(f"focus: {len(unnamed)} bits written by {location} belong to no named wire")
        raise SystemExit(3)

    for cell in list(module.cells_.values()):
        if cell.type.str() == "$assert":
            module.remove(cell)
    checked = set()
    for key in leaving:
        wire, offset = named[key]
        twin = module.wire(ident("\\gold." + wire.name.str()[len("\\gate."):]))
        if twin is None:
            raise SystemExit(f"{wire.name.str()} has no golden twin")
        build.check(build.binary("addEq", sig(wire).extract(offset, 1), sig(twin).extract(offset, 1)))
        checked.add(wire.name.str()[len("\\gate."):])
    print(f"focus: the mutant and the golden must agree on {', '.join(sorted(checked))}")


def clear_memories(module):
    """Every memory word starts at zero, so that both designs start alike."""
    for cell in module.cells_.values():
        if cell.type.str() == "$mem_v2":
            bits = cell.getParam(ident("\\SIZE")).as_int() * cell.getParam(ident("\\WIDTH")).as_int()
            cell.setParam(ident("\\INIT"), ys.Const(0, bits))


def main():
    step = os.environ["MODEL_STEP"]
    design = ys.Design()
    ys.run_pass(f"read_rtlil {os.environ['MODEL_IN']}", design)
    module = design.top_module()
    if step == "clock":
        single_clock(module)
    elif step in ("miter", "lockstep"):
        constrain(module, int(os.environ.get("MODEL_RESET_CYCLES", "4")))
        if step == "lockstep":
            lockstep(module)
            if os.environ.get("MODEL_FOCUS"):
                focus(module, os.environ["MODEL_FOCUS"])
        ys.run_pass("opt_clean", design)
        ys.run_pass("memory_collect", design)
        if step == "miter":
            clear_memories(module)
    else:
        raise SystemExit(f"unknown step {step}")
    ys.run_pass(f"write_rtlil {os.environ['MODEL_OUT']}", design)


main()
