#!/usr/bin/env python3
# ==============================================================================
# abstract_outline.py : L-shaped outline for the block's LEF abstract
# ==============================================================================
"""Usage: abstract_outline.py [--tech-lef TECH_LEF] ABSTRACT_LEF ROUTED_DEF OUTPUT_LEF"""
import argparse
import math
import os
import re
import sys


# The layout's die is the bounding box of the L, so the abstract written from
# it covers the PCS notch (top right, half the width by half the height). The
# top level reads the OVERLAP polygon as the block's true outline; the kit's
# technology LEF leaves that layer out, so a reader without it warns and
# keeps the obstructions alone. Those are clipped to the L, and every wire,
# via and fill of the routed DEF that still reaches into the notch is
# obstructed there on its own layer, so the abstract blocks what the layout
# draws.

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY", "BEGINEXT")
LEF_UNNAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
DEF_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                "STYLES", "SLOTS", "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS",
                "NETS", "FILLS")
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "FILLS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
}


class OutlineError(Exception):
    pass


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


def number(word, context):
    try:
        return float(word)
    except ValueError:
        raise OutlineError(f"{context}: cannot read '{word}' as a number")


def bounding_box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def transform(rect, orient, x, y):
    x0, y0, x1, y1 = bounding_box([ORIENTS[orient](rect[0], rect[1]), ORIENTS[orient](rect[2], rect[3])])
    return (x0 + x, y0 + y, x1 + x, y1 + y)


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def read_tech_lef(path, units):
    """Routing and cut layers in stack order, default widths and fixed vias, in DEF units."""
    try:
        text = open(path).read()
    except OSError as error:
        raise OutlineError(f"cannot read the technology LEF {path}: {error.strerror}")
    words = [word for word in LEF_TOKEN.findall(text) if not word.startswith("#")]
    layers, widths, vias = [], {}, {}
    index = 0
    try:
        while index < len(words):
            head = words[index]
            if head == "END" and words[index + 1] == "LIBRARY":
                break
            if head not in LEF_BLOCKS + LEF_UNNAMED_BLOCKS:
                index = words.index(";", index) + 1
                continue

            name = head if head in LEF_UNNAMED_BLOCKS else words[index + 1]
            index += 1 if head in LEF_UNNAMED_BLOCKS else 2
            if head == "VIA" and words[index].upper() in ("DEFAULT", "GENERATED"):
                index += 1
            end = index
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
            body = words[index:end]
            index = end + 2
            if head not in ("LAYER", "VIA"):
                continue

            statements = [[]]
            for word in body:
                if word == ";":
                    statements.append([])
                else:
                    statements[-1].append(word)
            layer = None
            shapes = []
            # The kit's M7 gives its TYPE twice.
            for statement in statements:
                if head == "LAYER" and statement in (["TYPE", "ROUTING"], ["TYPE", "CUT"]) and name not in layers:
                    layers.append(name)
                elif head == "LAYER" and statement[:1] == ["WIDTH"] and len(statement) == 2:
                    widths.setdefault(name, number(statement[1], f"{path} layer {name}") * units)
                elif head == "VIA" and statement[:1] == ["LAYER"]:
                    layer = statement[1]
                elif head == "VIA" and statement[:1] in (["RECT"], ["POLYGON"]):
                    values = statement[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    points = [(number(values[i], f"{path} via {name}") * units,
                               number(values[i + 1], f"{path} via {name}") * units)
                              for i in range(0, len(values) - 1, 2)]
                    if layer is None or len(points) < 2:
                        raise OutlineError(f"{path}: cannot read a shape of via {name}")
                    shapes.append((layer, bounding_box(points)))
                elif head == "VIA" and statement[:1] == ["VIARULE"]:
                    raise OutlineError(f"{path}: via {name} is given by rule parameters, which are not read")
            if head == "VIA":
                vias[name] = shapes
    except (IndexError, ValueError):
        raise OutlineError(f"{path}: file ends inside a statement or block")
    return layers, widths, vias


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

def def_statements(path):
    """Header statements and statements of the sections that are read."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None and words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            if section is None and words[:2] == ["END", "DESIGN"]:
                return
            if section is None and not statement and words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            if section is not None and section not in READ_SECTIONS:
                continue
            for word in words:
                if word == ";":
                    yield section, statement
                    statement = []
                else:
                    statement.append(word)
    raise OutlineError(f"{path} ends inside {section}" if section else f"{path} has no END DESIGN")


def def_point(values, last, context):
    """One DEF point, with '*' taken from the point before."""
    if len(values) < 2:
        raise OutlineError(f"{context}: cannot read a point")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise OutlineError(f"{context}: '*' in the first point")
            point.append(last[axis])
        else:
            point.append(number(value, context))
    return tuple(point)


def points_of(words, context):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        close = words.index(")", index)
        points.append(def_point(words[index + 1:close], points[-1] if points else None, context))
        index = close + 1
    return points


def rule_via(name, options, context):
    """Metal and cut rectangles of a DEF via given by rule parameters."""
    def values(key, count, default=None):
        if key not in options:
            if default is None:
                raise OutlineError(f"{context}: via {name} has no {key}")
            return default
        if len(options[key]) != count:
            raise OutlineError(f"{context}: via {name} has a bad {key}")
        return options[key] if key == "LAYERS" else [number(value, context) for value in options[key]]

    cut_x, cut_y = values("CUTSIZE", 2)
    bottom, cut, top = values("LAYERS", 3)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = (int(value) for value in values("ROWCOL", 2, [1, 1]))
    origin_x, origin_y = values("ORIGIN", 2, [0, 0])
    offset = values("OFFSET", 4, [0, 0, 0, 0])

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [
        (bottom, (-width / 2 - bottom_x + offset[0], -height / 2 - bottom_y + offset[1],
                  width / 2 + bottom_x + offset[0], height / 2 + bottom_y + offset[1])),
        (top, (-width / 2 - top_x + offset[2], -height / 2 - top_y + offset[3],
               width / 2 + top_x + offset[2], height / 2 + top_y + offset[3])),
    ]

    # A PATTERN only leaves cuts out, so the full array is a safe cover.
    for row in range(rows):
        for column in range(columns):
            x = -width / 2 + column * (cut_x + space_x)
            y = -height / 2 + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return [(layer, (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y))
            for layer, rect in shapes]


def read_def_via(words, context):
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    if any(group[:1] == ["VIARULE"] for group in groups):
        return rule_via(words[1], {group[0]: group[1:] for group in groups if group}, context)
    shapes = []
    for group in groups:
        if group[:1] in (["RECT"], ["POLYGON"]):
            points = points_of(group, context)
            if len(points) < 2:
                raise OutlineError(f"{context}: cannot read a shape of via {words[1]}")
            shapes.append((group[1], bounding_box(points)))
    return shapes


class Notch:
    """Shapes of the routed DEF, kept where they reach into the notch."""

    def __init__(self, die, vias, layers, widths, rules):
        self.left = (die[0] + die[2]) / 2
        self.bottom = (die[1] + die[3]) / 2
        self.right, self.top = die[2], die[3]
        self.layers = set(layers)
        self.widths = widths
        self.rules = rules
        self.vias = {}
        for name, shapes in vias.items():
            if shapes:
                corners = [corner for _, rect in shapes for corner in (rect[:2], rect[2:])]
                metals = {layer for layer, _ in shapes if layer in widths}
                reach = max(abs(value) for corner in corners for value in corner)
                self.vias[name] = (shapes, reach, metals)
        self.shapes = {}

    def add(self, layer, rect):
        if rect[2] <= self.left or rect[3] <= self.bottom or rect[0] >= self.right or rect[1] >= self.top:
            return
        if layer not in self.layers:
            raise OutlineError(f"layer {layer} is no routing or cut layer of the technology LEF")
        self.shapes.setdefault(layer, []).append((max(rect[0], self.left), max(rect[1], self.bottom),
                                                  min(rect[2], self.right), min(rect[3], self.top)))

    def via(self, name, orient, x, y, context):
        if name not in self.vias:
            raise OutlineError(f"{context}: via {name} is in neither the DEF nor the technology LEF")
        shapes, reach, metals = self.vias[name]
        if x + reach > self.left and y + reach > self.bottom:
            for layer, rect in shapes:
                self.add(layer, transform(rect, orient, x, y))
        return metals

    def segment(self, layer, width, start, end, start_extension, end_extension):
        half = width / 2
        if start[1] == end[1]:
            low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
            self.add(layer, (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half))
        elif start[0] == end[0]:
            low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
            self.add(layer, (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1]))
        else:
            reach = max(start_extension, end_extension, half)
            x0, y0, x1, y1 = bounding_box([start, end])
            self.add(layer, (x0 - reach, y0 - reach, x1 + reach, y1 + reach))

    def rule_width(self, rule, layer, context):
        # Rule widths below the layer's default are not taken, to keep the cover safe.
        width = self.widths.get(layer, 0)
        if rule is None:
            return width
        if rule not in self.rules:
            raise OutlineError(f"{context}: rule {rule} is not in the NONDEFAULTRULES section")
        return max(width, self.rules[rule].get(layer, 0))

    def start_wire(self, words, index, special, rule, context):
        """Layer, width and next index of a wire that starts at words[index]."""
        layer = words[index]
        if special:
            return layer, number(words[index + 1], context), index + 2
        return layer, self.rule_width(rule, layer, context), index + 1

    def close_shape(self, shape, context):
        if shape is None or shape[0] == "VIA":
            return
        if len(shape[2]) < 2:
            raise OutlineError(f"{context}: {shape[0]} on {shape[1]} needs two points or more")
        self.add(shape[1], bounding_box(shape[2]))

    def net(self, words, special, context):
        """Wires, vias and shapes of one NETS or SPECIALNETS statement."""
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        layer, width = None, 0
        previous, previous_extension = None, None
        wire, shape, pending, last_option = False, None, None, None
        index = 2
        count = len(words)
        while index < count:
            word = words[index]

            # Points
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if shape is not None:
                    shape[2].append(def_point(values, shape[2][-1] if shape[2] else None, context))
                    if shape[0] == "VIA":
                        self.via(shape[1], shape[3], *shape[2][-1], context)
                    continue
                if not wire:
                    continue
                if pending == "RECT":
                    if len(values) != 4 or previous is None:
                        raise OutlineError(f"{context}: cannot read a RECT")
                    dx0, dy0, dx1, dy1 = (number(value, context) for value in values)
                    self.add(layer, (previous[0] + min(dx0, dx1), previous[1] + min(dy0, dy1),
                                     previous[0] + max(dx0, dx1), previous[1] + max(dy0, dy1)))
                    pending = None
                    continue
                point = def_point(values, previous, context)
                extension = number(values[2], context) if len(values) > 2 else None
                if pending == "VIRTUAL":
                    pending = None
                elif previous is not None:
                    default = 0 if special else width / 2
                    self.segment(layer, width, previous, point,
                                 default if previous_extension is None else previous_extension,
                                 default if extension is None else extension)
                previous, previous_extension = point, extension
                continue

            # Net and wire options
            if word == "+":
                option = words[index + 1]
                self.close_shape(shape, context)
                shape = None
                if option in WIRING or option == "SHIELD":
                    start = index + (3 if option == "SHIELD" else 2)
                    layer, width, index = self.start_wire(words, start, special, rule, context)
                    wire, previous, previous_extension, pending = True, None, None, None
                elif option in ("SHAPE", "MASK") and wire:
                    index += 3
                elif option == "STYLE":
                    raise OutlineError(f"{context}: styled wires are not read")
                elif option in ("RECT", "POLYGON") and special:
                    shape = [option, words[index + 2], [], "N"]
                    index += 3
                elif option == "VIA" and special:
                    name = words[index + 2]
                    index += 3
                    if words[index:index + 2] == ["+", "MASK"]:
                        index += 3
                    orient = "N"
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    shape = ["VIA", name, [], orient]
                else:
                    wire = False
                    last_option = option
                    index += 2
                continue
            if word == ";":
                break

            # Wiring keywords
            if not wire:
                if word in WIRING and last_option == "SUBNET":
                    layer, width, index = self.start_wire(words, index + 1, special, rule, context)
                    wire, previous, previous_extension, pending = True, None, None, None
                else:
                    index += 1
                continue
            if word == "NEW":
                layer, width, index = self.start_wire(words, index + 1, special, rule, context)
                previous, previous_extension, pending = None, None, None
                continue
            if word == "MASK":
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                pending = word
                index += 1
                continue
            if word == "TAPER":
                width = self.widths.get(layer, width)
                index += 1
                continue
            if word == "TAPERRULE":
                width = self.rule_width(words[index + 1], layer, context)
                index += 2
                continue
            if word == "STYLE":
                raise OutlineError(f"{context}: styled wires are not read")

            # Vias, and via arrays of special wiring
            if previous is None:
                raise OutlineError(f"{context}: via {word} has no point")
            index += 1
            orient = "N"
            if index < count and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < count and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = number(words[index + 5], context), number(words[index + 6], context)
                index += 7
            for column in range(columns):
                for row in range(rows):
                    metals = self.via(word, orient, previous[0] + column * step_x,
                                      previous[1] + row * step_y, context)

            # The path goes on from a via on its other metal.
            if layer in metals and len(metals) == 2:
                layer = next(iter(metals - {layer}))
                if not special:
                    width = self.rule_width(rule, layer, context)
        self.close_shape(shape, context)

    def fill(self, words, context):
        if words[1:2] == ["LAYER"]:
            group = []
            for word in words[3:] + ["RECT"]:
                if word in ("RECT", "POLYGON", "+"):
                    points = points_of(group, context)
                    if len(points) >= 2:
                        self.add(words[2], bounding_box(points))
                    group = []
                else:
                    group.append(word)
        elif words[1:2] == ["VIA"]:
            for point in points_of(words, context):
                self.via(words[2], "N", *point, context)


def read_notch_shapes(path, tech_lef, die_size):
    """Notch rectangles of the routed DEF by layer, in microns from the die origin."""
    units = die = tech = notch = None
    vias, rules = {}, {}
    context = path
    try:
        for section, words in def_statements(path):
            if not words:
                continue
            context = f"{path} {section or 'header'} {words[1] if len(words) > 1 else words[0]}"
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = number(words[3], context)
                    tech = read_tech_lef(tech_lef, units)
                elif words[0] == "DIEAREA":
                    die = bounding_box(points_of(words, context))
                continue
            if tech is None or die is None:
                raise OutlineError(f"{path}: UNITS and DIEAREA must come before {section}")
            if section == "VIAS":
                vias[words[1]] = read_def_via(words, context)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for group in " ".join(words[2:]).split("+"):
                    fields = group.split()
                    if fields[:1] == ["LAYER"] and "WIDTH" in fields:
                        widths[fields[1]] = number(fields[fields.index("WIDTH") + 1], context)
                rules[words[1]] = widths
            else:
                if notch is None:
                    layers, widths, tech_vias = tech
                    notch = Notch(die, {**tech_vias, **vias}, layers, widths, rules)
                if section == "FILLS":
                    notch.fill(words, context)
                else:
                    notch.net(words, section == "SPECIALNETS", context)
    except OSError as error:
        raise OutlineError(f"cannot read the routed DEF {path}: {error.strerror}")
    except (IndexError, ValueError):
        raise OutlineError(f"{context}: cannot read the statement")
    if units is None or die is None:
        raise OutlineError(f"{path} has no UNITS DISTANCE MICRONS or no DIEAREA")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(width - die_size[0]) > 0.5 / units or abs(height - die_size[1]) > 0.5 / units:
        raise OutlineError(f"the DEF die is {width:g} by {height:g} um and the LEF SIZE is "
                           f"{die_size[0]:g} BY {die_size[1]:g}")
    shapes = {}
    for layer, rects in (notch.shapes.items() if notch else []):
        shapes[layer] = [((rect[0] - die[0]) / units, (rect[1] - die[1]) / units,
                          (rect[2] - die[0]) / units, (rect[3] - die[1]) / units) for rect in rects]
    return shapes, tech[0]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("abstract_lef")
    parser.add_argument("routed_def")
    parser.add_argument("output_lef")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef",
                                                           "asap7_tech_1x_201209.lef")
                        if "FLOW_HOME" in os.environ else None)
    args = parser.parse_args()
    if args.tech_lef is None:
        raise OutlineError("FLOW_HOME is not set, so --tech-lef must be given")

    try:
        text = open(args.abstract_lef).read()
    except OSError as error:
        raise OutlineError(f"cannot read {args.abstract_lef}: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise OutlineError("no SIZE in " + args.abstract_lef)
    width, height = float(size.group(1)), float(size.group(2))
    notch_x, notch_y = width / 2, height / 2
    database = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    grid = int(database.group(1)) if database else 1000
    places = max(3, math.ceil(math.log10(grid)))

    # Pins must stay on the L.
    for name, port in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        for values in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port):
            box = tuple(float(value) for value in values)
            if reaches_notch(box, notch_x, notch_y):
                raise OutlineError(f"pin {name} reaches into the notch")

    # Obstructions
    obstruction = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise OutlineError("no OBS section in " + args.abstract_lef)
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

    # Routing in the notch
    # Rectangles are rounded outwards onto the LEF grid, so that a wire of odd
    # width stays covered.
    shapes, stack = read_notch_shapes(args.routed_def, args.tech_lef, (width, height))
    added = []
    for layer in stack:
        rects = sorted({(math.floor(rect[0] * grid + 1e-6) / grid, math.floor(rect[1] * grid + 1e-6) / grid,
                         math.ceil(rect[2] * grid - 1e-6) / grid, math.ceil(rect[3] * grid - 1e-6) / grid)
                        for rect in shapes.get(layer, [])})
        if rects:
            lines.append(f"{indent}  LAYER {layer} ;")
            lines += [f"{indent}    RECT " + " ".join(f"{value:.{places}f}" for value in rect) + " ;"
                      for rect in rects]
            added.append((layer, len(rects)))

    # Outline
    outline = (0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height)
    lines.append(f"{indent}  LAYER OVERLAP ;")
    lines.append(f"{indent}    POLYGON " + " ".join(f"{value:.3f}" for value in outline) + " ;")
    body = "\n".join(lines) + "\n"
    text = text[:obstruction.start(2)] + body + text[obstruction.end(2):]

    try:
        with open(args.output_lef, "w") as stream:
            stream.write(text)
    except OSError as error:
        raise OutlineError(f"cannot write {args.output_lef}: {error.strerror}")
    print(f"abstract_outline: {clipped} obstructions clipped to the L, OVERLAP outline added")
    if added:
        print(f"abstract_outline: {sum(count for _, count in added)} notch rectangles added from "
              f"{args.routed_def}: " + ", ".join(f"{layer} {count}" for layer, count in added))
    else:
        print(f"abstract_outline: no routing of {args.routed_def} reaches into the notch")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OutlineError as error:
        print(f"ERROR abstract_outline: {error}", file=sys.stderr)
        sys.exit(1)
