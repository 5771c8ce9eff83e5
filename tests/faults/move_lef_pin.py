#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py  Moves one signal pin of a LEF by a track
# ============================================================================

# deliberate test bug: the named signal pin, or the first one in the file,
# moves by its layer's track pitch along the block edge. The LEF no longer
# matches the DEF and the GDS, so the abstract check must fail.

import os
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: move_lef_pin.py LEF [PIN]")
path = sys.argv[1]
wanted = sys.argv[2] if len(sys.argv) == 3 else None
tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef")

try:
    with open(path) as stream:
        text = stream.read()
    with open(tech) as stream:
        tech_text = stream.read()
except OSError as error:
    sys.exit(f"cannot read {error.filename}: {error.strerror}")


def pitch(layer, axis):
    block = re.search(rf"^LAYER\s+{re.escape(layer)}\s*$(.*?)^END\s+{re.escape(layer)}\s*$", tech_text, re.M | re.S)
    values = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", block.group(1), re.M) if block else None
    if not values:
        sys.exit(f"layer {layer} has no PITCH in {tech}")
    return float(values.group(2) if axis == 1 and values.group(2) else values.group(1))


def show(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# Pin
pin = None
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    signal = re.search(r"^\s*USE\s+SIGNAL\s*;", match.group(2), re.M)
    if signal and wanted in (None, match.group(1)):
        pin = match
        break
if not pin:
    sys.exit(f"no signal pin {wanted} in {path}" if wanted else f"no signal pin in {path}")

# Rectangles
body = pin.group(2)
layer = None
axis = None
moved = []
lines = []
for line in body.splitlines(keepends=True):
    layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    rect = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)", line, re.S)
    if layer_match:
        layer = layer_match.group(1)
    if rect and layer:
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:5])
        if axis is None:
            axis = 1 if x1 - x0 > y1 - y0 else 0
        step = pitch(layer, axis)
        new = [x0 + step, y0, x1 + step, y1] if axis == 0 else [x0, y0 + step, x1, y1 + step]
        line = rect.group(1) + " ".join(show(value) for value in new) + rect.group(6)
        moved.append(f"{layer} ({show(x0)} {show(y0)} {show(x1)} {show(y1)}) -> "
                     f"({' '.join(show(value) for value in new)})")
    lines.append(line)
if not moved:
    sys.exit(f"pin {pin.group(1)} has no RECT in {path}")

text = text[:pin.start(2)] + "".join(lines) + text[pin.end(2):]
with open(path, "w") as stream:
    stream.write(text)
print(f"pin {pin.group(1)} moved by {show(step)} um in {'xy'[axis]}: " + ", ".join(moved))
