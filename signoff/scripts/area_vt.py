#!/usr/bin/env python3
# ============================================================================
# area_vt.py  Starting utilization of the L core and SLVT share
# ============================================================================

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def read_lef(path, macros, sites):
    kind = None
    name = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind = words[0]
                name = words[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = None
                name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif kind and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                if kind == "MACRO":
                    macros[name]["width"] = width
                    macros[name]["height"] = height
                else:
                    sites[name] = (width, height)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def def_statements(path):
    """Yield DEF statements as word lists, split on ';'."""
    words = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("#"):
                continue
            if stripped.startswith("END ") and not words:
                yield stripped.split()
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


def points_of(words):
    """Coordinates from '( x y )' groups; '*' repeats the previous value."""
    points = []
    i = 0
    while i < len(words):
        if words[i] == "(":
            x, y = words[i + 1], words[i + 2]
            px = points[-1][0] if x == "*" else float(x)
            py = points[-1][1] if y == "*" else float(y)
            points.append((px, py))
            i += 4
        else:
            i += 1
    return points


def read_def(path):
    design = {"units": 1000.0, "die": [], "rows": [], "components": [], "blockages": []}
    section = None
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES"):
            section = None
            continue
        if section == "COMPONENTS" and head == "-":
            placed = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    placed = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
            design["components"].append((words[1], words[2], placed))
            continue
        if section == "BLOCKAGES" and head == "-":
            hard = "SOFT" not in words and "PARTIAL" not in words
            if words[1] == "PLACEMENT" and hard and "RECT" in words:
                points = points_of(words)
                for i in range(0, len(points) - 1, 2):
                    design["blockages"].append(points[i] + points[i + 1])
            continue
        if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            design["die"] = points_of(words)
        elif head == "ROW":
            design["rows"].append(words)
        elif head in ("COMPONENTS", "BLOCKAGES"):
            section = head
    return design


# ----------------------------------------------------------------------------
# Rectangle arithmetic
# ----------------------------------------------------------------------------

def union_area(rects):
    """Area of a union of (x0, y0, x1, y1) rectangles."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def inside_polygon(x, y, polygon):
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def polygon_holes(polygon, box):
    """Rectangles of the bounding box that the rectilinear die leaves out."""
    xs = sorted({p[0] for p in polygon})
    ys = sorted({p[1] for p in polygon})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside_polygon((x0 + x1) / 2, (y0 + y1) / 2, polygon):
                holes.append((x0, y0, x1, y1))
    return holes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--util-target", type=float, default=52.0)
    parser.add_argument("--util-tolerance", type=float, default=2.0)
    parser.add_argument("--slvt-max", type=float, default=28.0)
    args = parser.parse_args()

    macros = {}
    sites = {}
    for path in args.lef:
        try:
            read_lef(path, macros, sites)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
    try:
        design = read_def(args.def_file)
    except OSError as error:
        fail(f"cannot read DEF {args.def_file}: {error.strerror}")

    units = design["units"]
    die = [(x / units, y / units) for x, y in design["die"]]
    if len(die) < 2:
        fail("DEF has no DIEAREA")
    if not design["rows"]:
        fail("DEF has no ROW")
    if not design["components"]:
        fail("DEF has no COMPONENTS")

    # Core box from the rows
    row_rects = []
    for words in design["rows"]:
        site = words[2]
        if site not in sites:
            fail(f"site {site} of row {words[1]} is in no LEF")
        site_width, site_height = sites[site]
        x, y = float(words[3]) / units, float(words[4]) / units
        count_x = int(words[words.index("DO") + 1]) if "DO" in words else 1
        row_rects.append((x, y, x + count_x * site_width, y + site_height))
    core = (min(r[0] for r in row_rects), min(r[1] for r in row_rects),
            max(r[2] for r in row_rects), max(r[3] for r in row_rects))

    # Notch of the L
    # A polygon die gives the notch itself, and the notch is grown by the core
    # margins so that the strip between the die edge and the rows stays out.
    # The rectangular fallback marks the notch with a hard blockage, which is
    # taken as drawn.
    die_box = (min(p[0] for p in die), min(p[1] for p in die),
               max(p[0] for p in die), max(p[1] for p in die))
    if len(die) > 2:
        margin_left = core[0] - die_box[0]
        margin_bottom = core[1] - die_box[1]
        margin_right = die_box[2] - core[2]
        margin_top = die_box[3] - core[3]
        notch = [(x0 - margin_right, y0 - margin_top, x1 + margin_left, y1 + margin_bottom)
                 for x0, y0, x1, y1 in polygon_holes(die, die_box)]
    else:
        die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
        notch = [tuple(v / units for v in b) for b in design["blockages"]]
        notch = [b for b in notch if (b[2] - b[0]) * (b[3] - b[1]) >= 0.1 * die_area]
    notch = [n for n in (clip(b, core) for b in notch) if n]
    if not notch:
        fail("no notch found: the die is no polygon and no hard blockage covers a tenth of it")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(notch)

    # Cells, taps and macros
    placed_area = 0.0
    logic_cells = 0
    slvt_cells = 0
    in_notch = []
    for name, master, placed in design["components"]:
        if master not in macros:
            fail(f"master {master} of {name} is in no LEF")
        cell = macros[master]
        if cell["class"].startswith("CORE SPACER") or master.startswith(("DECAP", "FILLER")):
            continue
        placed_area += cell["width"] * cell["height"]
        if cell["class"].startswith("CORE") and "WELLTAP" not in cell["class"]:
            logic_cells += 1
            if master.endswith("_SL"):
                slvt_cells += 1
        if placed is None:
            continue
        x, y, orient = placed[0] / units, placed[1] / units, placed[2]
        width, height = cell["width"], cell["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if any(clip(box, n) for n in notch):
            in_notch.append(name)
    if logic_cells == 0:
        fail("DEF has no standard cells")

    # Figures
    utilization = 100.0 * placed_area / core_area
    slvt_share = 100.0 * slvt_cells / logic_cells
    low = args.util_target - args.util_tolerance
    high = args.util_target + args.util_tolerance
    print(f"INFO core {core_area:.1f} um2 of the L, cells taps and macros {placed_area:.1f} um2, "
          f"{logic_cells} cells of which {slvt_cells} SLVT")
    for name in in_notch[:10]:
        print(f"INFO in the notch: {name}")

    figures = [
        ("area_start_util_pct", f"{utilization:.2f}", f"{low:g}..{high:g}", low <= utilization <= high),
        ("area_slvt_share_pct", f"{slvt_share:.2f}", f"{args.slvt_max:g}", slvt_share <= args.slvt_max),
        ("area_notch_instances", f"{len(in_notch)}", "0", not in_notch),
    ]
    failed = 0
    for name, value, limit, passed in figures:
        print(f"FIGURE {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
