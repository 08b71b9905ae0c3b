#!/usr/bin/env python3
"""Run the four-state reset simulation of the RTL, once for each reset case.

The simulator command comes from RESET_SIMULATOR, in which {files} stands for a file list.
"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--root", default=".", help="folder that the list's paths start from")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", nargs="+", default=["both", "core", "cfg"])
    args = parser.parse_args()

    command = os.environ.get("RESET_SIMULATOR", "")
    if "{files}" not in command:
        print("RESET X FAIL: RESET_SIMULATOR is not set or has no {files}")
        sys.exit(1)
    if not os.path.isfile(args.rtl_list):
        print(f"RESET X FAIL: missing {args.rtl_list}")
        sys.exit(1)
    rtl = []
    for line in open(args.rtl_list):
        line = line.split("#")[0].strip()
        if line:
            rtl.append(pathlib.Path(args.root) / line)
    sources = [*rtl, *map(pathlib.Path, args.models), ROOT / "tests/reset/reset_x_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"RESET X FAIL: missing {' '.join(missing)}")
        sys.exit(1)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in sources))

    failed = []
    for case in args.cases:
        log = work / f"{case}.log"
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(command.replace("{files}", str(file_list))) + [f"+case={case}"],
                                    stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        seconds = time.monotonic() - start
        lines = log.read_text(errors="replace").splitlines()
        results = [line for line in lines if line.startswith("RESET X ")]
        if status == 0 and results and results[-1].startswith("RESET X PASS"):
            print(f"{results[-1]} ({seconds:.1f} s)")
            continue
        failed.append(case)
        for line in lines:
            if " unknown in cycles " in line:
                print(f"  {line}")
        last = results[-1] if results else next((line for line in reversed(lines) if line.strip()), "no output")
        print(f"{last} (simulator exit {status}, {seconds:.1f} s, log {log})")

    if failed:
        print(f"RESET X FAIL: {' '.join(failed)}")
        sys.exit(1)
    print(f"RESET X PASS: {' '.join(args.cases)}")


if __name__ == "__main__":
    main()
