#!/usr/bin/env python3
# ============================================================================
# tie_gate_test_enable.py  Ties one clock gate's test enable low
# ============================================================================

# deliberate test bug: the clock gate of read-data prefetch line 3 loses
# its test enable, so the line shifts only when its load enable happens to
# be high. The scan shift check must fail.

import re
import sys

INSTANCE = r"\u_rdata_buf/g_pf[3].u_gate/u_icg"

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

# Gate instance
gates = [match for match in re.finditer(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
         if match.group(2) == INSTANCE]
if len(gates) != 1:
    sys.exit(f"ERROR {path} has {len(gates)} clock gates named {INSTANCE}, not one")
gate = gates[0]

# Test enable pin
pins = list(re.finditer(r"\.SE\(\s*([^()]*?)\s*\)", gate.group(3)))
if len(pins) != 1:
    sys.exit(f"ERROR {INSTANCE} has {len(pins)} SE pins, not one")
pin = pins[0]
net = pin.group(1)
if net in ("1'b0", "1'h0", "0"):
    sys.exit(f"ERROR SE of {INSTANCE} is already tied low")

start = gate.start(3) + pin.start()
end = gate.start(3) + pin.end()
text = text[:start] + ".SE(1'b0)" + text[end:]

with open(path, "w") as stream:
    stream.write(text)
print(f"SE of {INSTANCE} ({gate.group(1)}) tied low, was {net}")
