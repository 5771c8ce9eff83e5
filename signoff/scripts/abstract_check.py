#!/usr/bin/env python3
# ============================================================================
# abstract_check.py  Hand-off LEF and GDS against the routed layout
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ROOT / "build" / "views"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" if "FLOW_HOME" in os.environ else None

ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS",
                "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                "PINPROPERTIES", "SCANCHAINS", "SLOTS", "STYLES")
WIRE_LAYER = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW|NOSHIELD|RECT|POLYGON|LAYER)\s+([A-Za-z]\w*)"
                        r"|\bSHIELD\s+\S+\s+([A-Za-z]\w*)")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
DRAWN = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def number(word, where):
    try:
        return float(word)
    except ValueError:
        fail(f"{where}: cannot read '{word}' as a number")


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

class LefTokens:
    def __init__(self, path, what):
        self.path = path
        self.text = read_text(path, what)
        self.words = []
        self.starts = []
        for match in LEF_TOKEN.finditer(self.text):
            if not match.group().startswith("#"):
                self.words.append(match.group())
                self.starts.append(match.start())
        self.index = 0

    def where(self, index=None):
        index = self.index if index is None else index
        start = self.starts[min(index, len(self.starts) - 1)] if self.starts else 0
        return f"{self.path}:{self.text.count(chr(10), 0, start) + 1}"

    def peek(self, offset=0):
        if self.index + offset >= len(self.words):
            fail(f"{self.where()}: file ends inside a block")
        return self.words[self.index + offset]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.index += 1

    def done(self):
        return self.index >= len(self.words)


def read_geometry(tokens, context):
    """LAYER, RECT and POLYGON statements up to a bare END."""
    shapes = []
    layer = None
    while True:
        where = tokens.where()
        head = tokens.peek()
        if head == "END":
            tokens.index += 1
            return shapes
        words = tokens.statement()
        if head == "LAYER":
            if len(words) < 2:
                fail(f"{where}: LAYER without a name in {context}")
            layer = words[1]
            continue
        if head in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [number(value, where) for value in values]
            if layer is None:
                fail(f"{where}: {head} before any LAYER in {context}")
            if head == "RECT" and len(points) != 4:
                fail(f"{where}: RECT needs four numbers in {context}")
            if head == "POLYGON" and (len(points) < 6 or len(points) % 2):
                fail(f"{where}: POLYGON needs three points or more in {context}")
            shapes.append((layer, head, points, where))
            continue
        if head in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            continue
        fail(f"{where}: cannot read '{head}' statement in {context}")


def read_lef_pin(tokens, name):
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        head = tokens.peek()
        if head == "END" and tokens.peek(1) == name:
            tokens.index += 2
            return pin
        if head == "PORT":
            tokens.index += 1
            pin["shapes"] += read_geometry(tokens, f"pin {name}")
            continue
        words = tokens.statement()
        if head == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif head == "USE":
            pin["use"] = " ".join(words[1:])


def read_lef_macro(tokens, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": None}
    while True:
        head = tokens.peek()
        where = tokens.where()
        if head == "END" and tokens.peek(1) == name:
            tokens.index += 2
            return macro
        if head == "PIN":
            pin_name = tokens.peek(1)
            tokens.index += 2
            if pin_name in macro["pins"]:
                fail(f"{where}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(tokens, pin_name)
        elif head == "OBS":
            tokens.index += 1
            macro["obs"] = (macro["obs"] or []) + read_geometry(tokens, "OBS")
        elif head == "DENSITY":
            tokens.index += 1
            while tokens.peek() != "END":
                tokens.statement()
            tokens.index += 1
        else:
            words = tokens.statement()
            if head == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{where}: cannot read SIZE")
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif head == "ORIGIN":
                if len(words) != 3:
                    fail(f"{where}: cannot read ORIGIN")
                macro["origin"] = (number(words[1], where), number(words[2], where))


def read_lef(path):
    tokens = LefTokens(path, "LEF")
    macros = {}
    while not tokens.done():
        head = tokens.peek()
        if head == "MACRO":
            name = tokens.peek(1)
            tokens.index += 2
            macros[name] = read_lef_macro(tokens, name)
        elif head in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.index += 1
            tokens.skip_block(head)
        elif head in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and tokens.peek(2) != ";":
            name = tokens.peek(1)
            tokens.index += 2
            tokens.skip_block(name)
        else:
            tokens.index += 1
    return macros


def read_tech_lef(path):
    """Routing layers in stack order."""
    tokens = LefTokens(path, "technology LEF")
    layers = []
    while not tokens.done():
        head = tokens.peek()
        if head == "LAYER":
            name = tokens.peek(1)
            tokens.index += 2
            routing = False
            while not (tokens.peek() == "END" and tokens.peek(1) == name):
                if tokens.statement() == ["TYPE", "ROUTING"]:
                    routing = True
            tokens.index += 2
            if routing:
                layers.append(name)
        elif head in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.index += 1
            tokens.skip_block(head)
        elif head in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens.peek(1)
            tokens.index += 2
            tokens.skip_block(name)
        elif head == "END":
            tokens.index += 2
        else:
            tokens.statement()
    return layers


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def def_points(words, where):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        if index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"{where}: cannot read a point")
        values = []
        for axis, word in enumerate(words[index + 1:index + 3]):
            if word == "*":
                if not points:
                    fail(f"{where}: '*' in the first point")
                values.append(points[-1][axis])
            else:
                values.append(int(number(word, where)))
        points.append(tuple(values))
        index += 4
    return points


def read_def_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        fail(f"{where}: cannot read pin statement")
    pin = {"direction": "", "use": "SIGNAL", "ports": []}
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            fail(f"{where}: cannot read pin {words[1]}")

    for group in groups:
        if not group:
            fail(f"{where}: empty '+' in pin {words[1]}")
        head = group[0]
        if head == "PORT" or (head in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")
                              and not pin["ports"]):
            pin["ports"].append({"shapes": [], "place": None})
        if head == "DIRECTION":
            pin["direction"] = " ".join(group[1:])
        elif head == "USE":
            pin["use"] = " ".join(group[1:])
        elif head in ("LAYER", "POLYGON"):
            if len(group) < 2:
                fail(f"{where}: {head} without a layer in pin {words[1]}")
            points = def_points(group, where)
            if head == "LAYER" and len(points) != 2:
                fail(f"{where}: LAYER shape needs two points in pin {words[1]}")
            if head == "POLYGON" and len(points) < 3:
                fail(f"{where}: POLYGON needs three points in pin {words[1]}")
            pin["ports"][-1]["shapes"].append((group[1], head, points))
        elif head == "VIA":
            fail(f"{where}: pin {words[1]} has a VIA shape, which this check does not read")
        elif head in ("FIXED", "PLACED", "COVER"):
            points = def_points(group, where)
            orient = group[-1]
            if len(points) != 1 or orient not in ORIENTS:
                fail(f"{where}: cannot read the placement of pin {words[1]}")
            pin["ports"][-1]["place"] = (points[0], orient)
    return words[1], pin


def read_def(path, routing_layers):
    design = {"name": None, "units": None, "die": None, "pins": {}, "declared": None,
              "layers": set()}
    section = None
    statement = []
    start = 0
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with stream:
        for line_number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section and stripped.startswith("END "):
                if stripped.split()[1] == section:
                    section = None
                    continue

            if section in ("NETS", "SPECIALNETS", "FILLS"):
                for match in WIRE_LAYER.finditer(line):
                    layer = match.group(1) or match.group(2)
                    if layer in routing_layers:
                        design["layers"].add(layer)
                continue
            if section and section != "PINS":
                continue

            words = stripped.split()
            if not section and not statement and words[0] == "END":
                continue
            if not section and not statement and words[0] in DEF_SECTIONS:
                section = words[0]
                if section == "PINS":
                    design["declared"] = int(number(words[1], f"{path}:{line_number}"))
                continue
            if not statement:
                start = line_number
            statement += words
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            if statement[-1] == ";":
                statement.pop()
            else:
                statement[-1] = statement[-1][:-1]
            where = f"{path}:{start}"
            head = statement[0] if statement else ""
            if section == "PINS":
                name, pin = read_def_pin(statement, where)
                if name in design["pins"]:
                    fail(f"{where}: pin {name} appears twice")
                design["pins"][name] = pin
                for port in pin["ports"]:
                    design["layers"].update(shape[0] for shape in port["shapes"]
                                            if shape[0] in routing_layers)
            elif head == "DESIGN":
                design["name"] = statement[1]
            elif head == "UNITS":
                if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4:
                    fail(f"{where}: cannot read UNITS")
                design["units"] = number(statement[3], where)
            elif head == "DIEAREA":
                design["die"] = def_points(statement, where)
            statement = []
    if section:
        fail(f"{path}: section {section} has no END")
    return design


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """Layer names to GDS layer and datatype, from a .lyt or a map file."""
    text = read_text(path, "layer map")
    if path.endswith(".lyt"):
        block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
        if not block:
            fail(f"{path} has no LEF/DEF layer map")
        text = block.group(1)
    mapping = {}
    for name, layer, datatype in re.findall(r"([\w.$]+)\s*:\s*(\d+)/(\d+)", text):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        fail(f"cannot read any 'NAME : layer/datatype' entry in {path}")
    return mapping


def mapped(mapping, name, path):
    if name not in mapping:
        fail(f"layer {name} is not in the layer map {path}")
    return mapping[name]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def lef_region(shapes, scale):
    regions = {}
    for layer, kind, values, _ in shapes:
        points = [db.Point(round(values[i] * scale), round(values[i + 1] * scale))
                  for i in range(0, len(values), 2)]
        polygon = db.Polygon(db.Box(points[0], points[1])) if kind == "RECT" else db.Polygon(points)
        regions.setdefault(layer, db.Region()).insert(polygon)
    return regions


def def_region(pin, factor):
    regions = {}
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        (x, y), orient = port["place"]
        rotation, mirror = ORIENTS[orient]
        trans = db.Trans(rotation, mirror, x * factor, y * factor)
        for layer, kind, points in port["shapes"]:
            points = [db.Point(px * factor, py * factor) for px, py in points]
            polygon = db.Polygon(db.Box(points[0], points[1])) if kind == "LAYER" else db.Polygon(points)
            regions.setdefault(layer, db.Region()).insert(polygon.transformed(trans))
    return regions


def um(value, dbu):
    return f"{value * dbu:.3f}"


def box_um(box, dbu):
    return f"({um(box.left, dbu)} {um(box.bottom, dbu)} {um(box.right, dbu)} {um(box.top, dbu)})"


def regions_text(regions, dbu):
    parts = []
    for layer in sorted(regions):
        parts += [f"{layer} {box_um(polygon.bbox(), dbu)}" for polygon in regions[layer].each()]
    return ", ".join(parts[:3]) + (" ..." if len(parts) > 3 else "")


# ----------------------------------------------------------------------------
# LEF against the DEF
# ----------------------------------------------------------------------------

def check_pins(lef_pins, lef_shapes, def_pins, factor, dbu, examples):
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing[:examples]:
        print(f"INFO pin {name} is in the DEF and not in the LEF")
    for name in extra[:examples]:
        print(f"INFO pin {name} is in the LEF and not in the DEF")

    attribute_errors = []
    shape_errors = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        for key in ("direction", "use"):
            ours, theirs = lef_pins[name][key], def_pins[name][key]
            if ours != theirs:
                attribute_errors.append(f"pin {name} {key.upper()} {ours or 'none'} in the LEF, "
                                        f"{theirs or 'none'} in the DEF")
        placed = def_region(def_pins[name], factor)
        if placed is None:
            shape_errors.append(f"pin {name} is not placed in the DEF")
            continue
        ours = lef_shapes[name]
        if set(ours) != set(placed) or any(not (ours[layer] ^ placed[layer]).is_empty() for layer in ours):
            shape_errors.append(f"pin {name} LEF {regions_text(ours, dbu)}, DEF {regions_text(placed, dbu)}")
    for text in attribute_errors[:examples] + shape_errors[:examples]:
        print(f"INFO {text}")

    return [
        ("abstract_pins_missing", len(missing), 0, not missing, f"of {len(def_pins)} DEF pins"),
        ("abstract_pins_extra", len(extra), 0, not extra, f"of {len(lef_pins)} LEF pins"),
        ("abstract_pin_attr_mismatches", len(attribute_errors), 0, not attribute_errors, "DIRECTION and USE"),
        ("abstract_pin_rect_mismatches", len(shape_errors), 0, not shape_errors, "layers and shapes"),
    ]


def check_outline(macro, obstructions, die_box, outline, dbu):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    size_error = max(abs(die_box.left * dbu + origin_x), abs(die_box.bottom * dbu + origin_y),
                     abs(die_box.width() * dbu - width), abs(die_box.height() * dbu - height))
    outline_error = (obstructions["OVERLAP"] ^ outline).area() * dbu * dbu
    return [
        ("abstract_size_error_um", f"{size_error:.3f}", 0, size_error < dbu / 2, f"SIZE {width:g} BY {height:g}"),
        ("abstract_outline_xor_um2", f"{outline_error:.3f}", 0, outline_error == 0,
         "OVERLAP against the die less the notch"),
    ]


# ----------------------------------------------------------------------------
# Obstructions against the GDS
# ----------------------------------------------------------------------------

def used_layers(layout, top, routing, mapping, wired, args):
    """Routing layers drawn in the GDS or wired in the DEF, with their GDS layers."""
    used = []
    drawn_names = []
    for layer in routing:
        if layer not in mapping:
            if layer in wired:
                fail(f"layer {layer} is used in the DEF and not in the layer map {args.layer_map}")
            continue

        # Every datatype of the metal's GDS layer counts, and texts do not.
        number_gds = mapping[layer][0]
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number_gds]
        drawn = False
        for index in indexes:
            iterator = top.begin_shapes_rec(index)
            iterator.shape_flags = DRAWN
            drawn = drawn or not iterator.at_end()
        if drawn:
            drawn_names.append(layer)
            used.append((layer, indexes))
        elif layer in wired:
            fail(f"layer {layer} is wired in the DEF and has no shape on GDS layer {number_gds} in {args.gds}")
    print(f"INFO layers drawn in the GDS: {' '.join(drawn_names) or 'none'}, "
          f"wired in the DEF: {' '.join(layer for layer in routing if layer in wired) or 'none'}")
    return used


def check_obstructions(layout, top, used, obstructions, pin_regions, world, examples):
    dbu = layout.dbu
    print(f"INFO OBS layers: {' '.join(sorted(obstructions))}")
    figures = []
    for layer, indexes in used:
        cover = obstructions.get(layer, db.Region()) + pin_regions.get(layer, db.Region())
        outside = world - cover
        iterator = db.RecursiveShapeIterator(layout, top, indexes, outside, True)
        iterator.shape_flags = DRAWN
        uncovered = db.Region(iterator) & outside
        area = uncovered.area() * dbu * dbu
        for polygon in list(uncovered.each())[:examples]:
            print(f"INFO {layer} not covered by OBS or pins: {box_um(polygon.bbox(), dbu)}")
        detail = f"{uncovered.count()} polygons" if area else ""
        if layer not in obstructions:
            detail = "no OBS on the layer"
        figures.append((f"abstract_obs_uncovered_{layer}_um2", f"{area:.3f}", 0, uncovered.is_empty(), detail))
    return figures


# ----------------------------------------------------------------------------
# Pins and labels in the GDS
# ----------------------------------------------------------------------------

def check_gds_pins(layout, top, mapping, lef_shapes, pin_regions, args):
    dbu = layout.dbu

    # Pins and labels of the block are in the top cell. The kit cells carry
    # pins and labels of their own (VDD and VSS among them), so the cells
    # below are left out.
    gds_pins = {}
    labels = {}
    for layer in sorted(pin_regions):
        pin_layer = mapped(mapping, f"{layer}.PIN", args.layer_map)
        index = layout.find_layer(db.LayerInfo(*pin_layer))
        if index is None:
            fail(f"no pin layer {layer}.PIN ({pin_layer[0]}/{pin_layer[1]}) in {args.gds}")
        gds_pins[layer] = db.Region(top.shapes(index))
        label_layer = mapped(mapping, f"{layer}.LABEL", args.layer_map)
        index = layout.find_layer(db.LayerInfo(*label_layer))
        if index is None:
            print(f"INFO no label layer {layer}.LABEL ({label_layer[0]}/{label_layer[1]}) in the GDS")
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text.trans.disp
            labels.setdefault(shape.text_string, []).append((layer, db.Point(position.x, position.y)))

    # Shapes and labels
    uncovered = []
    unlabelled = []
    short = {layer: pin_regions[layer] - gds_pins[layer] for layer in pin_regions}
    for name in sorted(lef_shapes):
        shapes = lef_shapes[name]
        if any(not (shapes[layer] & short[layer]).is_empty() for layer in shapes):
            uncovered.append(name)
        if not any(layer in shapes and any(polygon.inside(point) for polygon in shapes[layer].each())
                   for layer, point in labels.get(name, [])):
            unlabelled.append(name)
    for name in uncovered[:args.examples]:
        print(f"INFO pin {name} {regions_text(lef_shapes[name], dbu)} has no GDS pin shape over it")
    for name in unlabelled[:args.examples]:
        where = ", ".join(f"{layer} ({um(point.x, dbu)} {um(point.y, dbu)})"
                          for layer, point in labels.get(name, []))
        print(f"INFO pin {name} has no label on its shapes" + (f", labels at {where}" if where else ""))

    # Strays
    strays = []
    for layer in sorted(gds_pins):
        for polygon in (gds_pins[layer] - pin_regions[layer]).each():
            strays.append(f"{layer} pin shape {box_um(polygon.bbox(), dbu)} lies on no LEF pin")
    for text in sorted(set(labels) - set(lef_shapes)):
        layer, point = labels[text][0]
        strays.append(f"{layer} label {text} at ({um(point.x, dbu)} {um(point.y, dbu)}) names no LEF pin")
    for text in strays[:args.examples]:
        print(f"INFO {text}")

    return [
        ("gds_pin_shapes_missing", len(uncovered), 0, not uncovered, "pin datatype in the top cell"),
        ("gds_pin_labels_missing", len(unlabelled), 0, not unlabelled, "label datatype in the top cell"),
        ("gds_pins_extra", len(strays), 0, not strays, "shapes and labels"),
    ]


# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

def check_notch(layout, top, notch_box, mapping, obstructions):
    dbu = layout.dbu
    notch = db.Region(notch_box)
    groups = {}
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec_overlapping(index, notch_box)
        while not iterator.at_end():
            shape = iterator.shape()
            trans = iterator.trans()
            polygon = None
            if shape.is_text():
                point = shape.text.transformed(trans).trans.disp
                box = db.Box(point.x, point.y, point.x, point.y)
                hit = notch_box.left < point.x < notch_box.right and notch_box.bottom < point.y < notch_box.top
            else:
                polygon = shape.polygon
                box = shape.bbox().transformed(trans)
                hit = polygon is not None and not (db.Region(polygon.transformed(trans)) & notch).is_empty()
            if hit:
                key = (info.layer, info.datatype, layout.cell(iterator.cell_index()).name)
                count, first, extent = groups.get(key, (0, box, db.Box()))
                groups[key] = (count + 1, first, extent + box)
                layer = layers.setdefault((info.layer, info.datatype), [0, db.Region()])
                layer[0] += 1
                if polygon is not None:
                    layer[1].insert(polygon.transformed(trans))
            iterator.next()

    names = {value: key for key, value in mapping.items()}
    for (layer, datatype, cell), (count, first, extent) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print(f"INFO in the notch: {layer}/{datatype} ({names.get((layer, datatype), 'unmapped')}) "
              f"from cell {cell}, {count} shapes within {box_um(extent, dbu)}, first {box_um(first, dbu)}")

    # By layer
    # The area is the merged part of the shapes inside the notch, and the OBS
    # column the part of the notch that the LEF obstructs on the same layer.
    counts = []
    areas = []
    if layers:
        print(f"INFO notch by layer: {'layer':<8}{'name':<10}{'shapes':>7}{'area um2':>12}{'OBS um2':>12}")
    for key in sorted(layers):
        count, region = layers[key]
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = (region & notch).area() * dbu * dbu
        covered = f"{(obstructions[name] & notch).area() * dbu * dbu:.3f}" if name in obstructions else "none"
        print(f"INFO notch by layer: {f'{key[0]}/{key[1]}':<8}{name:<10}{count:>7}{area:>12.3f}{covered:>12}")
        counts.append(f"{name} {count}")
        areas.append((name, area))
    count = sum(group[0] for group in groups.values())
    total = sum(area for _, area in areas)
    return [
        ("gds_notch_shapes", count, 0, count == 0, ", ".join(counts)),
        ("gds_notch_area_um2", f"{total:.3f}", 0, total == 0, ", ".join(f"{name} {area:.3f}" for name, area in areas)),
    ]


# Clearance of the block's drawing from the notch edges, for the integration
# notes. Shapes that end on an edge are the pins there and their wires.
CLEARANCE_WINDOW_UM = 10.0


def report_clearance(layout, top, notch_box, mapping):
    dbu = layout.dbu
    window = round(CLEARANCE_WINDOW_UM / dbu)
    edges = (
        ("lower", db.Box(notch_box.left, notch_box.bottom - window, notch_box.right, notch_box.bottom)),
        ("left", db.Box(notch_box.left - window, notch_box.bottom, notch_box.left, notch_box.top)),
    )
    drawn = sorted((value, name) for name, value in mapping.items() if re.fullmatch(r"[MV]\d", name))
    print(f"INFO notch clearance: {'layer':<6}{'edge':<7}{'on edge':>8}{'least gap um':>14}")
    for (layer, datatype), name in drawn:
        index = layout.find_layer(layer, datatype)
        for edge, window_box in edges:
            on_edge = 0
            gap = None
            if index is not None:
                iterator = top.begin_shapes_rec_overlapping(index, window_box)
                while not iterator.at_end():
                    box = iterator.shape().bbox().transformed(iterator.trans())
                    iterator.next()
                    if edge == "lower":
                        if box.right <= notch_box.left:
                            continue
                        distance = notch_box.bottom - box.top
                    else:
                        if box.top <= notch_box.bottom:
                            continue
                        distance = notch_box.left - box.right
                    if distance <= 0:
                        on_edge += 1
                    elif gap is None or distance < gap:
                        gap = distance
            text = f"{gap * dbu:.3f}" if gap is not None else f"over {CLEARANCE_WINDOW_UM:g}"
            print(f"INFO notch clearance: {name:<6}{edge:<7}{on_edge:>8}{text:>14}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=str(VIEWS / "cxlsa.lef"))
    parser.add_argument("--def", dest="def_file", default=str(VIEWS / "cxlsa.def"))
    parser.add_argument("--gds", default=str(VIEWS / "cxlsa.gds"))
    parser.add_argument("--tech-lef", default=PLATFORM and str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=PLATFORM and str(PLATFORM / "KLayout" / "asap7.lyt"))
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()
    if not args.tech_lef or not args.layer_map:
        fail("FLOW_HOME is not set, so --tech-lef and --layer-map must be given")
    for path in (args.lef, args.def_file, args.gds, args.tech_lef, args.layer_map):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Technology and DEF
    routing = read_tech_lef(args.tech_lef)
    if not routing:
        fail(f"{args.tech_lef} has no routing layer")
    mapping = read_layer_map(args.layer_map)
    design = read_def(args.def_file, routing)
    if design["units"] is None:
        fail(f"{args.def_file} has no UNITS DISTANCE MICRONS")
    if not design["die"]:
        fail(f"{args.def_file} has no DIEAREA")
    if design["declared"] is None:
        fail(f"{args.def_file} has no PINS section")
    if len(design["pins"]) != design["declared"]:
        fail(f"{args.def_file} declares {design['declared']} pins and holds {len(design['pins'])}")

    # LEF
    macros = read_lef(args.lef)
    if not macros:
        fail(f"{args.lef} has no MACRO")
    name = design["name"] if design["name"] in macros else None
    if name is None and len(macros) == 1:
        name = next(iter(macros))
    if name is None:
        fail(f"{args.lef} has no MACRO {design['name']}")
    macro = macros[name]
    if not macro["pins"]:
        fail(f"MACRO {name} in {args.lef} has no PIN")
    if macro["size"] is None:
        fail(f"MACRO {name} in {args.lef} has no SIZE")
    if macro["obs"] is None:
        fail(f"MACRO {name} in {args.lef} has no OBS")

    # GDS
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read GDS {args.gds}: {error}")
    top = layout.cell(name)
    if top is None:
        fail(f"{args.gds} has no cell {name}")
    dbu = layout.dbu
    factor = 1.0 / dbu / design["units"]
    if abs(factor - round(factor)) > 1e-9:
        fail(f"DEF units of {design['units']:g} per um are not a whole multiple of the GDS grid")
    factor = round(factor)

    # Die, notch and L
    # The die is the bounding box of the L, so a rectangular die gives the
    # notch as its top-right quarter, as the floorplan and the abstract take it.
    die_points = [db.Point(x * factor, y * factor) for x, y in design["die"]]
    if len(die_points) == 2:
        die_box = db.Box(die_points[0], die_points[1])
        center = die_box.center()
        notch_box = db.Box(center.x, center.y, die_box.right, die_box.top)
        outline = db.Region(die_box) - db.Region(notch_box)
    else:
        outline = db.Region(db.Polygon(die_points))
        die_box = outline.bbox()
        notch_box = (db.Region(die_box) - outline).bbox()
    print(f"INFO die {box_um(die_box, dbu)}, notch {box_um(notch_box, dbu)}, GDS grid {dbu:g} um")

    obstructions = lef_region(macro["obs"], 1.0 / dbu)
    if "OVERLAP" not in obstructions:
        fail(f"MACRO {name} in {args.lef} has no OVERLAP polygon")
    lef_shapes = {pin_name: lef_region(pin["shapes"], 1.0 / dbu) for pin_name, pin in macro["pins"].items()}
    pin_regions = {}
    for shapes in lef_shapes.values():
        for layer, region in shapes.items():
            pin_regions.setdefault(layer, db.Region()).insert(region)
    world = db.Region(top.bbox() + die_box).sized(1)

    # Checks
    figures = check_pins(macro["pins"], lef_shapes, design["pins"], factor, dbu, args.examples)
    figures += check_outline(macro, obstructions, die_box, outline, dbu)
    used = used_layers(layout, top, routing, mapping, design["layers"], args)
    figures += check_obstructions(layout, top, used, obstructions, pin_regions, world, args.examples)
    figures += check_gds_pins(layout, top, mapping, lef_shapes, pin_regions, args)
    figures += check_notch(layout, top, notch_box, mapping, obstructions)
    report_clearance(layout, top, notch_box, mapping)

    failed = 0
    for figure, value, bound, passed, detail in figures:
        print(f"FIGURE {figure} {value} {bound} {'PASS' if passed else 'FAIL'} {detail}".rstrip())
        failed += not passed
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
