#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    # The module body runs from the header to the first endmodule after it.
    body_end = text.index("endmodule", match.end())
    ports = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    missing = set(args.port) - set(ports)
    if missing:
        sys.exit(f"ports not in {args.top}: {', '.join(sorted(missing))}")

    body = text[match.end():body_end]
    for name in args.port:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + found.group(1) + name + ";", body)
        if count != 1:
            sys.exit(f"no single output declaration of {name} in {args.top}")

    new_header = f"module {args.top}({', '.join(kept)});"
    result = text[:match.start()] + new_header + body + text[body_end:]
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
