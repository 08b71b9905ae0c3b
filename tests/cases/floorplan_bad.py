#!/usr/bin/env python3
"""Copy a placed DEF with host_wdata[0] and host_wdata[1] swapped and u_desc_addr turned to MX."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The pin statements run from "- name +" to the next ";".
first = re.search(r"- host_wdata\[0\] \+.*?FIXED \( (\d+) (\d+) \)", text, re.S)
second = re.search(r"- host_wdata\[1\] \+.*?FIXED \( (\d+) (\d+) \)", text, re.S)
if not first or not second:
    sys.exit("host_wdata[0] or host_wdata[1] not found")
edits = [(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))]
for start, end, value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]

text, turned = re.subn(r"(- \S*u_desc_addr\S* fakeram_256x128 .*?\) )N ;", r"\1FS ;", text)
if turned != 1:
    sys.exit("u_desc_addr not found")

open(target, "w").write(text)
