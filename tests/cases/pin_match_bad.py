#!/usr/bin/env python3
"""Damaged copies of a routed DEF: host_wdata[255] one track east, and the die one site wider."""

import re
import sys

source, pin_moved, die_wider = sys.argv[1:4]
text = open(source).read()

# one pin moved by one track of its own layer
statement = re.search(r"- host_wdata\[255\] \+.*?LAYER (\S+) .*?FIXED \( (\d+) (\d+) \)", text, re.S)
if not statement:
    sys.exit("host_wdata[255] not found")
layer = statement.group(1)
track = re.search(rf"^TRACKS X \d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
if not track:
    sys.exit(f"no vertical tracks on {layer}")
moved_x = int(statement.group(2)) + int(track.group(1))
open(pin_moved, "w").write(text[:statement.start(2)] + str(moved_x) + text[statement.end(2):])

# die one site wider, rows unchanged
site = re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not site or not die:
    sys.exit("no row step or die area")
wider_x = int(die.group(3)) + int(site.group(1))
open(die_wider, "w").write(text[:die.start(3)] + str(wider_x) + text[die.end(3):])
