#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one pin moved to the opposite edge, as a
bad input for the floorplan check: move_pin.py IN.def OUT.def PIN"""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit("no DIEAREA")
width = int(die.group(3))
entry = re.compile(rf"(- {re.escape(pin)} \+ NET .*?\+ FIXED \( )(\d+) (\d+)( \) )(\w+)", re.S)
match = entry.search(text)
if not match:
    sys.exit(f"pin {pin} not found")
moved = f"{match.group(1)}{width - int(match.group(2))} {match.group(3)}{match.group(4)}FS"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"{pin} moved from x = {match.group(2)} to x = {width - int(match.group(2))}")
