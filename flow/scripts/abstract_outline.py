#!/usr/bin/env python3
# ==============================================================================
# abstract_outline.py : L-shaped outline for the block's LEF abstract
# ==============================================================================
"""Usage: abstract_outline.py ABSTRACT_LEF OUTPUT_LEF"""
import re
import sys


# The layout's die is the bounding box of the L, so the abstract written from
# it covers the PCS notch (top right, half the width by half the height). The
# top level reads the OVERLAP polygon as the block's true outline; the kit's
# technology LEF leaves that layer out, so a reader without it warns and
# keeps the clipped obstructions alone.


def reaches_notch(box, notch_x, notch_y):
    return box[2] > notch_x + 1e-6 and box[3] > notch_y + 1e-6


def clip_to_l(box, notch_x, notch_y):
    """Parts of a rectangle that lie outside the notch."""
    if not reaches_notch(box, notch_x, notch_y):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if y0 < notch_y:
        parts.append((x0, y0, x1, min(y1, notch_y)))
    if y1 > notch_y and x0 < notch_x:
        parts.append((x0, max(y0, notch_y), min(x1, notch_x), y1))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    text = open(argv[1]).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        print("abstract_outline: no SIZE in " + argv[1])
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    notch_x, notch_y = width / 2, height / 2

    # Obstructions
    obstruction = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        print("abstract_outline: no OBS section in " + argv[1])
        return 1
    indent = obstruction.group(1)
    lines = []
    clipped = 0
    for line in obstruction.group(2).splitlines():
        rect = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not rect:
            lines.append(line)
            continue
        box = tuple(float(value) for value in rect.groups()[1:])
        parts = clip_to_l(box, notch_x, notch_y)
        clipped += parts != [box]
        for part in parts:
            lines.append(f"{rect.group(1)}RECT {part[0]:.3f} {part[1]:.3f} {part[2]:.3f} {part[3]:.3f} ;")

    # Outline
    outline = (0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height)
    lines.append(f"{indent}  LAYER OVERLAP ;")
    lines.append(f"{indent}    POLYGON " + " ".join(f"{value:.3f}" for value in outline) + " ;")
    body = "\n".join(lines) + "\n"
    text = text[:obstruction.start(2)] + body + text[obstruction.end(2):]

    # Pins must stay on the L.
    for name, port in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        for values in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port):
            box = tuple(float(value) for value in values)
            if reaches_notch(box, notch_x, notch_y):
                print(f"abstract_outline: pin {name} reaches into the notch")
                return 1

    open(argv[2], "w").write(text)
    print(f"abstract_outline: {clipped} obstructions clipped to the L, OVERLAP outline added")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
