#!/usr/bin/env python3
# ============================================================================
# load_clock_net.py  Loads the clock net of one register in a SPEF
# ============================================================================

# deliberate test bug: the leaf net that clocks the named register gets
# 200 fF more on each grounded node, so its registers see the clock late.
# The link tree skew must fail.

import re
import sys

spef, netlist, register = sys.argv[1:4]

with open(netlist) as stream:
    cell = re.search(r"^\s*\w+\s+\\?" + re.escape(register) + r"\S*\s*\((.*?)\);", stream.read(), re.M | re.S)
if not cell:
    sys.exit(f"register {register} is not in {netlist}")
clock = re.search(r"\.CLK\(([^()]*)\)", cell.group(1))
if not clock:
    sys.exit(f"register {register} has no CLK pin")
net = clock.group(1).strip()

with open(spef) as stream:
    text = stream.read()
if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
    sys.exit(f"{spef} does not give capacitance in pF")
names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text, re.M))
found = None
for match in re.finditer(r"^\*D_NET\s+(\S+)\s+\S+(.*?)^\*END", text, re.M | re.S):
    if names.get(match.group(1).lstrip("*"), match.group(1)) == net:
        found = match
        break
if not found:
    sys.exit(f"net {net} is not in {spef}")

body = found.group(2)
caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES|^\*END)", body, re.M | re.S)
if not caps:
    sys.exit(f"net {net} has no *CAP section")
lines = []
for line in caps.group(1).split("\n"):
    fields = line.split()
    if len(fields) == 3:
        fields[2] = f"{float(fields[2]) + 0.2:.6g}"
        line = " ".join(fields)
    lines.append(line)
body = body[:caps.start(1)] + "\n".join(lines) + body[caps.end(1):]
text = text[:found.start(2)] + body + text[found.end(2):]

with open(spef, "w") as stream:
    stream.write(text)
print(f"{net}, the clock net of {register}, loaded by 200 fF on each grounded node")
