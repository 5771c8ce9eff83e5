#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py  Ties one scan flop's SI low in a netlist
# ============================================================================

# deliberate test bug: the first scan flop of the netlist loses its scan
# input, so the chain through it is cut. The scan shift check must fail.

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

flop = re.search(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"{path} has no scan flop")
pins = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", flop.group(2), count=1)
if pins == flop.group(2):
    sys.exit(f"{flop.group(1)} has no SI pin")
text = text[:flop.start(2)] + pins + text[flop.end(2):]

with open(path, "w") as stream:
    stream.write(text)
print(f"SI of {flop.group(1)} tied low")
