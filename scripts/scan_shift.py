#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in the four-state simulator.

The simulator command comes from SCAN_SIMULATOR, in which {files} stands for a file list.
"""

import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def verdict(passed, message):
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {message}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    command = os.environ.get("SCAN_SIMULATOR", "")
    if "{files}" not in command:
        verdict(False, "SCAN_SIMULATOR is not set or has no {files}")
    missing = [path for path in [args.netlist, args.chains, *args.macros] if not os.path.isfile(path)]
    if missing:
        verdict(False, f"missing {' '.join(missing)}")

    # The stages may be rerun meanwhile, so the run works on its own copies.
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist = work / "netlist.v"
    chains = work / "scan_chains.tsv"
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.chains, chains)

    generated = work / "generated"
    setup = subprocess.run([sys.executable, str(ROOT / "tests/scan/generate.py"), "--netlist", str(netlist),
                            "--chains", str(chains), "--kit", args.kit, "--out", str(generated)],
                           capture_output=True, text=True)
    print(setup.stdout.strip())
    if setup.returncode != 0:
        verdict(False, setup.stderr.strip() or "the chain table could not be written")

    kit_files = (generated / "kit_files.txt").read_text().split()
    sources = [ROOT / "tests/scan/scan_shift_tb.sv", netlist, generated / "cells.v", *kit_files, *args.macros]
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{generated.resolve()}\n" + "".join(f"{pathlib.Path(path).resolve()}\n" for path in sources))

    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command.replace("{files}", str(file_list))), stdout=output,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    passes = [line for line in lines if line.startswith("SCAN SHIFT PASS")]
    if status == 0 and passes and not any(line.startswith("SCAN SHIFT FAIL") for line in lines):
        verdict(True, f"{passes[-1].split(': ', 1)[1]} ({seconds:.0f} s, {args.netlist})")
    for line in [line for line in lines if line.startswith("chain ")][:10]:
        print(line)
    failures = [line.split(": ", 1)[1] for line in lines if line.startswith("SCAN SHIFT FAIL")]
    reason = failures[-1] if failures else next((line for line in reversed(lines) if line.strip()), "no output")
    verdict(False, f"{reason} (simulator exit {status}, {seconds:.0f} s, log {log})")


if __name__ == "__main__":
    main()
