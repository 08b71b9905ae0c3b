#!/usr/bin/env python3
"""Compare a mutant of the RTL with the RTL at the block's ports, with Yosys and SymbiYosys."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "contagem_fma"
GATE_STUB = """(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def verdict(status, message):
    print(f"MUTANT {status}: {message}")
    sys.exit({"EQUIVALENT": 0, "DIFFERS": 1}.get(status, 2))


def run(command, log, env=None, timeout=None):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


def read_list(rtl_list, root):
    files = []
    for line in open(rtl_list):
        line = line.split("#")[0].strip()
        if line:
            files.append((root / line).resolve())
    return files


def apply_edit(path, line, original, replacement):
    """Make the edit and return the line it was made on. Where the RTL has moved, a text that
    occurs on exactly one line of the file is taken there."""
    lines = path.read_text().split("\n")
    if not (1 <= line <= len(lines) and lines[line - 1].count(original) == 1):
        places = [number for number, text in enumerate(lines, 1) if original in text]
        if len(places) != 1 or lines[places[0] - 1].count(original) != 1:
            verdict("ERROR", f"'{original}' is not once on line {line} of {path.name}, "
                             f"and occurs on {len(places)} lines of the file")
        print(f"note: '{original}' is on line {places[0]} of {path.name}, not on line {line}")
        line = places[0]
    lines[line - 1] = lines[line - 1].replace(original, replacement)
    path.write_text("\n".join(lines))
    return line


def elaborate(name, sources, models, work, env):
    """Flat RTLIL of one design, with every register on clk."""
    stub = work / "clock_gate_stub.v"
    stub.write_text(GATE_STUB)
    script = work / f"{name}.ys"
    files = " ".join(str(path) for path in [*sources, *models])
    script.write_text(
        f"read_verilog -sv -lib {stub}\n"
        f"read_slang --top {TOP} --single-unit --compat vcs --ignore-timing --ignore-assertions"
        f" --unroll-limit 100000 {files}\n"
        f"hierarchy -top {TOP}\n"
        "proc\n"
        "flatten\n"
        "setundef -zero\n"
        "setundef -undriven -zero\n"
        "opt_clean\n"
        f"write_rtlil {work / name}_flat.il\n")
    status, _ = run(["yosys", "-q", "-s", str(script)], work / f"{name}_read.log")
    if status != 0:
        verdict("ERROR", f"the {name} design could not be read (see {work / name}_read.log)")
    status, _ = run(["yosys", "-q", "-y", str(ROOT / "scripts/mutant_model.py")], work / f"{name}_clock.log",
                    env={**env, "MODEL_STEP": "clock", "MODEL_IN": f"{work / name}_flat.il",
                         "MODEL_OUT": f"{work / name}.il"})
    if status != 0:
        verdict("ERROR", f"the {name} design has a clock that the model does not take (see {work / name}_clock.log)")


def build_miter(work, step, env, reset_cycles, focus=None):
    script = work / "miter.ys"
    script.write_text(
        f"read_rtlil {work / 'gold.il'}\n"
        f"rename {TOP} gold\n"
        f"read_rtlil {work / 'gate.il'}\n"
        f"rename {TOP} gate\n"
        "miter -equiv -flatten -make_assert gold gate miter\n"
        "hierarchy -top miter\n"
        "async2sync\n"
        "dffunmap\n"
        "opt_clean\n"
        f"write_rtlil {work / 'miter_raw.il'}\n")
    status, _ = run(["yosys", "-q", "-s", str(script)], work / "miter.log")
    if status != 0:
        verdict("ERROR", f"the miter could not be built (see {work / 'miter.log'})")
    target = work / f"{step}.il"
    status, _ = run(["yosys", "-q", "-y", str(ROOT / "scripts/mutant_model.py")], work / f"{step}_model.log",
                    env={**env, "MODEL_STEP": step, "MODEL_IN": str(work / "miter_raw.il"), "MODEL_OUT": str(target),
                         "MODEL_RESET_CYCLES": str(reset_cycles), "MODEL_FOCUS": focus or ""})
    if status != 0 and focus and "belong to no named wire" in (work / f"{step}_model.log").read_text():
        return None
    if status != 0:
        verdict("ERROR", f"the {step} model could not be built (see {work / step}_model.log)")
    return target


def solve(work, name, model, mode, engine, depth, seconds):
    """Run one SymbiYosys task and return its status, the cycle of a failure and the time."""
    task = work / f"{name}.sby"
    # Arrays of flops in the RTL become registers, which start at zero. Macros stay memories for
    # an SMT solver, which would take a read-modify-write of a flop array for a logic loop.
    setup = ["read_rtlil model.il", "hierarchy -top miter", "memory_map t:$mem_v2 */*u_macro.memory %d", "zinit -all"]
    options = ""
    if engine.startswith("abc"):
        setup += ["memory_map", "opt -fast"]
        # The trace of an AIG engine is not replayed, because the replay through SMT-LIB
        # fails on a model of this size.
        options = "aigsmt none\n"
    task.write_text(
        "[options]\n"
        f"mode {mode}\n"
        f"depth {depth}\n"
        f"timeout {seconds}\n" + options +
        "\n[engines]\n"
        f"{engine}\n"
        "\n[script]\n" + "\n".join(setup) + "\n"
        f"\n[files]\nmodel.il {model}\n")
    shutil.rmtree(work / name, ignore_errors=True)
    status, elapsed = run(["sby", "-f", str(task)], work / f"{name}.log", timeout=seconds + 600)
    result = work / name / "status"
    answer = result.read_text().split()[0] if result.is_file() else f"ERROR (sby exit {status})"
    frames = re.findall(r"was asserted in frame (\d+)", (work / f"{name}.log").read_text(errors="replace"))
    return answer, (int(frames[0]) if frames else None), elapsed


def first_difference(work, name):
    """The first cycle of the trace at which an output of the two designs differs."""
    traces = sorted((work / name).glob("engine_*/trace*.vcd"))
    if not traces:
        return None, []
    values, names, changes = {}, {}, []
    time_now = 0
    for line in traces[0].read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "$var" and len(parts) >= 5:
            names.setdefault(parts[3], []).append(parts[4])
        elif line.startswith("#"):
            time_now = int(line[1:])
        elif parts[0][0] in "bB" and len(parts) == 2:
            changes.append((time_now, parts[1], parts[0][1:]))
        elif parts[0][0] in "01xz" and len(parts[0]) > 1:
            changes.append((time_now, parts[0][1:], parts[0][0]))
    times = sorted({moment for moment, _, _ in changes})
    ports = {}
    for code, labels in names.items():
        for label in labels:
            match = re.fullmatch(r"(gold|gate)_(\w+)", label)
            if match:
                ports.setdefault(match.group(2), {})[match.group(1)] = code
    # Solver traces have one step every 10 time units.
    for moment in times:
        for when, code, value in changes:
            if when == moment:
                values[code] = value
        parted = [port for port, pair in sorted(ports.items())
                  if len(pair) == 2 and values.get(pair["gold"]) != values.get(pair["gate"])]
        if parted:
            return moment // 10, parted
    return None, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--root", default=".", help="folder that the list's paths start from")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models, clock gate aside")
    parser.add_argument("--table", help="table of named edits (tests/cases/mutants.tsv)")
    parser.add_argument("--name", help="the edit of the table to make")
    parser.add_argument("--revision", help="revision of the RTL list, which the table's edit must name")
    parser.add_argument("--file", help="file of the edit, by name or by path")
    parser.add_argument("--line", type=int)
    parser.add_argument("--original", help="text on that line, which must occur once")
    parser.add_argument("--replacement")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=40, help="cycles of the search for a difference")
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of each solver run")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--no-proof", action="store_true", help="search for a difference only")
    parser.add_argument("--no-search", action="store_true", help="go straight to the proof")
    parser.add_argument("--copy-only", action="store_true", help="write the two copies and their file lists, and stop")
    parser.add_argument("--search-engine", default="smtbmc yices", help="SymbiYosys engine of the search")
    parser.add_argument("--proof-engine", default="abc pdr", help="SymbiYosys engine of the proof")
    args = parser.parse_args()

    if args.table and args.name:
        rows = [line.rstrip("\n").split("\t") for line in open(args.table) if line.strip() and not line.startswith("#")]
        row = next((row for row in rows if row[0] == args.name), None)
        if row is None or len(row) != 6:
            verdict("ERROR", f"{args.table} has no edit named {args.name}")
        if args.revision and row[1] != args.revision:
            verdict("ERROR", f"{args.name} is an edit of the {row[1]} revision, not of {args.revision}")
        args.file, args.line, args.original, args.replacement = row[2], int(row[3]), row[4], row[5]
    if None in (args.file, args.line, args.original, args.replacement):
        verdict("ERROR", "the edit needs a file, a line, the original text and its replacement")

    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = read_list(pathlib.Path(args.rtl_list), pathlib.Path(args.root))
    models = [pathlib.Path(path).resolve() for path in args.models]
    missing = [str(path) for path in [*sources, *models] if not path.is_file()]
    if missing:
        verdict("ERROR", f"missing {' '.join(missing)}")
    targets = [path for path in sources if str(path).endswith("/" + args.file.lstrip("./")) or path.name == args.file]
    if len(targets) != 1:
        verdict("ERROR", f"{args.file} names {len(targets)} files of the list")

    # both designs, each from its own copy
    copies = {}
    for name in ("gold", "gate"):
        folder = work / name
        folder.mkdir()
        copies[name] = []
        for path in sources:
            copy = folder / path.name
            shutil.copyfile(path, copy)
            copies[name].append(copy)
        (folder / "files.f").write_text("".join(f"{copy}\n" for copy in copies[name]))
    args.line = apply_edit(work / "gate" / targets[0].name, args.line, args.original, args.replacement)
    (work / "edit.json").write_text(json.dumps({"file": str(targets[0]), "line": args.line, "original": args.original,
                                                "replacement": args.replacement}, indent=2) + "\n")
    print(f"edit: {targets[0].name}:{args.line}: '{args.original}' -> '{args.replacement}'")
    if args.copy_only:
        return

    env = {**os.environ, "TMPDIR": "/tmp"}
    start = time.monotonic()
    for name in ("gold", "gate"):
        elaborate(name, copies[name], models, work, env)
    print(f"models built in {time.monotonic() - start:.0f} s")

    # Search from reset for an output that parts. Both designs start with every register and
    # memory word at zero.
    model = build_miter(work, "miter", env, args.reset_cycles)
    if args.no_search:
        answer, elapsed = "PASS", 0
        print("search for a difference: not run")
    else:
        answer, frame, elapsed = solve(work, "search", model, "bmc", args.search_engine, args.depth, args.seconds)
        print(f"search for a difference, {args.depth} cycles: {answer} in {elapsed:.0f} s")
    if answer == "FAIL":
        cycle, ports = first_difference(work, "search")
        cycle = cycle if cycle is not None else frame
        where = f"cycle {cycle}" if cycle is not None else "a cycle that the log does not give"
        verdict("DIFFERS", f"{', '.join(ports) or 'an output'} at {where} of the trace in {work / 'search'}")
    if answer != "PASS":
        verdict("UNDECIDED", f"the search ended with {answer} (see {work / 'search.log'})")
    if args.no_proof:
        verdict("UNDECIDED", f"no difference in {args.depth} cycles from reset, and no proof was asked for")

    # Proof: in every state that the RTL reaches after reset, the mutant computes the same next
    # state and outputs. The mutant's registers and memories are the RTL's, and the macros start
    # with any contents. It is enough that the signals written by the edited line match,
    # when they are named wires. Where they can differ, every next state and memory write is
    # compared instead, since the difference may still be masked before it is stored.
    focus = f"{targets[0].name}:{args.line}"
    model = build_miter(work, "lockstep", env, args.reset_cycles, focus)
    notes = []
    if model is None:
        notes.append(f"the signals written by {focus} are not all named wires")
    else:
        signals = next(line for line in (work / "lockstep_model.log").read_text().splitlines() if line.startswith("focus:"))
        answer, frame, elapsed = solve(work, "proof_line", model, "prove", args.proof_engine, args.depth, args.seconds)
        print(f"proof that {signals.split(' agree on ')[-1]} match ({args.proof_engine}): {answer} in {elapsed:.0f} s")
        if answer == "PASS":
            verdict("EQUIVALENT", f"the signals of the edited line match in every reachable state "
                                  f"({args.proof_engine}, {elapsed:.0f} s)")
        if answer == "FAIL":
            notes.append(f"the signals of the edited line differ in a reachable state, at cycle {frame}")
        else:
            notes.append(f"the proof on the edited line ended with {answer}")
    model = build_miter(work, "lockstep", env, args.reset_cycles)
    answer, frame, elapsed = solve(work, "proof_state", model, "prove", args.proof_engine, args.depth, args.seconds)
    print(f"proof that every next state matches ({args.proof_engine}): {answer} in {elapsed:.0f} s")
    if answer == "PASS":
        verdict("EQUIVALENT", f"every next state matches in every reachable state ({args.proof_engine}, {elapsed:.0f} s)")
    if answer == "FAIL":
        notes.append(f"a next state differs in a reachable state, at cycle {frame}, which may still not reach a port")
    else:
        notes.append(f"the proof on every next state ended with {answer}")
    verdict("UNDECIDED", "; ".join(notes))


if __name__ == "__main__":
    main()
