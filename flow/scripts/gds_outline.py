#!/usr/bin/env python3
# ==============================================================================
# gds_outline.py : L-shaped die outline for the hand-off GDS
# ==============================================================================
"""Usage: gds_outline.py [--tech LYT] STREAMED_GDS OUTPUT_GDS"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# The stream-out draws the DEF die, the bounding box of the L, on the DIEAREA
# layer of the kit's LEF/DEF layer map, and puts the DEF placement blockage
# over the notch on a layer number of its own choosing, which no kit file
# names. The die rectangle of the top cell is replaced by the L, and every
# layer that neither the map nor the layer properties name is left out.


class OutlineError(Exception):
    pass


def shapes_text(count):
    return f"{count} shape{'' if count == 1 else 's'}"


def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def read_kit_layers(tech):
    """Layer names by (layer, datatype) from the LEF/DEF map and the layer properties."""
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise OutlineError(f"cannot read the technology file {tech}: {error}")
    names = {}
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise OutlineError(f"{tech} has no LEF/DEF layer map")

    properties = root.findtext("layer-properties_file")
    if not properties:
        raise OutlineError(f"{tech} names no layer properties file")
    properties = os.path.join(os.path.dirname(os.path.abspath(tech)), properties)
    try:
        entries = ElementTree.parse(properties).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        raise OutlineError(f"cannot read the layer properties {properties}: {error}")
    for entry in entries:
        source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            names.setdefault(key, " ".join((entry.findtext("name") or "").split()))
    return names, os.path.basename(tech), os.path.basename(properties)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
    parser.add_argument("streamed_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--tech", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout",
                                                       "asap7.lyt") if "FLOW_HOME" in os.environ else None)
    args = parser.parse_args()
    if args.tech is None:
        raise OutlineError("FLOW_HOME is not set, so --tech must be given")
    names, tech_name, properties_name = read_kit_layers(args.tech)
    die_layers = [key for key, name in names.items() if name == "DIEAREA"]
    if len(die_layers) != 1:
        raise OutlineError(f"the layer map of {tech_name} names DIEAREA {len(die_layers)} times")
    die_layer = die_layers[0]
    die_text = f"{die_layer[0]}/{die_layer[1]} (DIEAREA)"

    # Layout
    if not os.path.isfile(args.streamed_gds):
        raise OutlineError(f"no file {args.streamed_gds}")
    layout = db.Layout()
    try:
        layout.read(args.streamed_gds)
    except RuntimeError as error:
        raise OutlineError(f"cannot read {args.streamed_gds}: {error}")
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OutlineError(f"{args.streamed_gds} has {len(tops)} top cells, not one")
    top = tops[0]

    # Die outline
    index = layout.find_layer(db.LayerInfo(*die_layer))
    dies = list(top.shapes(index).each()) if index is not None else []
    if len(dies) != 1:
        raise OutlineError(f"top cell {top.name} has {len(dies)} shapes on {die_text}, not one")
    die = dies[0]
    if not (die.is_box() or (die.is_polygon() and die.polygon.is_box())):
        raise OutlineError(f"the {die_text} shape of {top.name} is no rectangle")
    die_box = die.bbox()
    center = die_box.center()
    notch = db.Box(center.x, center.y, die_box.right, die_box.top)
    outline = list((db.Region(die_box) - db.Region(notch)).each())
    if len(outline) != 1:
        raise OutlineError(f"die {box_text(die_box, dbu)} less the notch is no single polygon")
    top.shapes(index).erase(die)
    top.shapes(index).insert(outline[0])
    points = " ".join(f"({point.x * dbu:.3f} {point.y * dbu:.3f})" for point in outline[0].each_point_hull())
    print(f"gds_outline: top cell {top.name}, notch {box_text(notch, dbu)}")
    print(f"gds_outline: {die_text} rectangle {box_text(die_box, dbu)} replaced by the L {points}")

    # Unnamed layers
    removed = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in names:
            continue
        counts = {}
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                counts[cell.name] = count
        total = sum(counts.values())
        cells = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())[:5])
        cells += " ..." if len(counts) > 5 else ""
        print(f"gds_outline: {info.layer}/{info.datatype} is named in neither {tech_name} nor {properties_name}, "
              f"{shapes_text(total)} within {box_text(top.bbox_per_layer(index), dbu)} removed "
              f"({cells or 'no cell'})")
        layout.delete_layer(index)
        removed += total

    # No time stamp, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamp = False
    try:
        layout.write(args.output_gds, options)
    except RuntimeError as error:
        raise OutlineError(f"cannot write {args.output_gds}: {error}")
    print(f"gds_outline: {shapes_text(removed)} on unnamed layers removed, {args.output_gds} written")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OutlineError as error:
        print(f"ERROR gds_outline: {error}", file=sys.stderr)
        sys.exit(1)
