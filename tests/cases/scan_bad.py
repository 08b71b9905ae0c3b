#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two flops of chain 7 swapped."""

import os
import re
import sys

netlist, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
for path in (netlist, chains):
    if not os.path.isfile(path):
        sys.exit(f"{path} does not exist")

members = [line.split("\t")[3].strip() for line in open(chains) if line.startswith("7\t")]
if len(members) < 8:
    sys.exit("chain 7 is missing or too short")
first = members[len(members) // 4]
second = members[3 * len(members) // 4]

text = open(netlist).read()
found = []
for name in (first, second):
    # Names with brackets or dots are escaped in the netlist, plain ones (the spare flops) are not.
    pattern = r"(?:\\" + re.escape(name) + r" |(?<=\s)" + re.escape(name) + r")\s*\(.*?\.SI\((.*?)\)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist}")
    found.append(match)

# The later span is edited first, so the earlier one keeps its offsets.
edits = [(found[0].start(1), found[0].end(1), found[1].group(1)), (found[1].start(1), found[1].end(1), found[0].group(1))]
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]

open(target, "w").write(text)
print(f"chain 7: scan inputs of {first} and {second} swapped")
