#!/usr/bin/env python3
# ============================================================================
# draw_in_notch.py  Draws one metal rectangle in the PCS notch
# ============================================================================

# deliberate test bug: a 0.5 x 0.024 um rectangle on M4 (40/0) goes into the
# top cell at the middle of the notch, the top-right quarter of the block.
# The abstract check must count it in the notch and find it outside the OBS.

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: draw_in_notch.py GDS")
path = sys.argv[1]

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    sys.exit(f"cannot read {path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{path} has {len(tops)} top cells, not one")
top = tops[0]

block = top.dbbox()
if block.empty() or block.width() <= 0 or block.height() <= 0:
    sys.exit(f"top cell {top.name} of {path} is empty")
x = block.left + 0.75 * block.width()
y = block.bottom + 0.75 * block.height()
rect = db.DBox(x - 0.25, y - 0.012, x + 0.25, y + 0.012)

layer = layout.layer(db.LayerInfo(40, 0))
top.shapes(layer).insert(rect)
layout.write(path)
print(f"M4 40/0 rectangle ({rect.left:.3f} {rect.bottom:.3f} {rect.right:.3f} {rect.top:.3f}) "
      f"added to {top.name} in {path}")
