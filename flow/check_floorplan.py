#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed DEF against floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py PLACED_DEF [CONFIG_MK]"""
import glob
import os
import re
import sys

START_UTILIZATION = 52.0
# Taps, repair buffers and the scan_en tree come on top of the netlist's
# area; with the clock tree and hold repair they add up to 16 points.
UTILIZATION_GROWTH = 16.0
EDGE_TOLERANCE_UM = 0.5
CORNER_SPAN_UM = 6.0
SCAN_CHAINS = 16
MACRO_ORIENTATIONS = {"N", "FN"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+|override\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": [], "upper_wires": [],
              "blockages": [], "wire_points": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][words[1]] = {
                "master": words[2],
                "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "box": tuple(int(layer.group(k)) for k in range(2, 6)) if layer else None,
                "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            }
        elif section == "BLOCKAGES":
            kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                design["blockages"].append((kind, tuple(int(value) for value in box)))
        if section in ("NETS", "SPECIALNETS"):
            if section == "NETS":
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                    if layer not in ROUTING_LAYERS:
                        design["upper_wires"].append(words[1])
            for route in re.split(r"\+ (?:ROUTED|FIXED|COVER)|NEW", text)[1:]:
                last = (0, 0)
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    design["wire_points"].append((words[1], last))
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name:<22} {detail}")


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    def_path = argv[1]
    config_path = argv[2] if len(argv) > 2 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    config = read_config(config_path)
    sizes = read_lef_sizes(lef_dir)
    design = read_def(def_path)
    dbu = design["dbu"]
    um = lambda value: value / dbu

    # Outline
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = um(xs[-1] - xs[0]), um(ys[-1] - ys[0])
    notch_x, notch_y = width / 2, height / 2
    # The die is the L itself, or its bounding box with the notch closed by a
    # placement blockage and an obstruction on every metal.
    expected = {(0, 0), (xs[-1], 0), (xs[-1], ys[-1] // 2), (xs[-1] // 2, ys[-1] // 2), (xs[-1] // 2, ys[-1]), (0, ys[-1])}
    polygon = len(die) == 6 and set(die) == expected
    notch_box = (xs[-1] // 2, ys[-1] // 2, xs[-1], ys[-1])
    gap = EDGE_TOLERANCE_UM * dbu

    def covers(box):
        return (box[0] <= notch_box[0] + gap and box[1] <= notch_box[1] + gap
                and box[2] >= notch_box[2] and box[3] >= notch_box[3])

    closed = [kind for kind, box in design["blockages"] if covers(box)]
    missing = [layer for layer in ["PLACEMENT"] + ROUTING_LAYERS + ["M8", "M9"] if layer not in closed]
    outline_ok = abs(width - 2 * height) < 0.01 and (polygon or (len(die) <= 2 and not missing))
    check("outline", outline_ok, f"die {width:.2f} x {height:.2f} um, "
          + ("L polygon" if polygon else "bounding box, notch closed" + (f" except {missing}" if missing else "")))

    # Utilization over the L core
    margin = float(config.get("CORE_MARGIN_UM", "0"))
    core_area = (width - 2 * margin) * (height / 2 - 2 * margin) + (height - 2 * margin) * (height / 2)
    cell_area = macro_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += area
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(config.get("START_UTILIZATION", "0"))
    check("start utilization", target == START_UTILIZATION, f"config START_UTILIZATION {target:g}%")
    check("placed utilization", START_UTILIZATION <= utilization <= START_UTILIZATION + UTILIZATION_GROWTH and not unknown,
          f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f})"
          + (f", no LEF for {sorted(unknown)}" if unknown else ""))

    # Keep-outs
    def in_notch(x0, y0, x1, y1):
        return x1 > notch_x + 1e-6 and y1 > notch_y + 1e-6

    intruders = []
    macros = []
    for name, component in design["components"].items():
        if component["location"] is None:
            intruders.append(name + " (unplaced)")
            continue
        w, h = sizes.get(component["master"], (0.0, 0.0))
        x0, y0 = um(component["location"][0]), um(component["location"][1])
        if in_notch(x0, y0, x0 + w, y0 + h):
            intruders.append(name)
        if component["master"].startswith(("fakeram", "fakeregfile")):
            macros.append((name, component, (x0, y0, x0 + w, y0 + h)))
    rows_in_notch = [row for row in design["rows"] if in_notch(um(row[0]), um(row[1]), um(row[0]) + 0.054 * row[2], um(row[1]) + 0.27)]
    wires_in_notch = sorted({net for net, (x, y) in design["wire_points"]
                             if um(x) > notch_x + EDGE_TOLERANCE_UM and um(y) > notch_y + EDGE_TOLERANCE_UM})
    check("notch keep-out", not intruders and not rows_in_notch and not wires_in_notch,
          f"{len(intruders)} instances, {len(rows_in_notch)} rows and {len(wires_in_notch)} nets in the notch"
          + (f", first {(intruders + wires_in_notch)[:3]}" if intruders or wires_in_notch else ""))

    overlaps = []
    for name, component in design["components"].items():
        if component["location"] is None or component["master"].startswith(("fakeram", "fakeregfile")):
            continue
        w, h = sizes.get(component["master"], (0.0, 0.0))
        x0, y0 = um(component["location"][0]), um(component["location"][1])
        for macro_name, _, (mx0, my0, mx1, my1) in macros:
            if x0 < mx1 - 1e-6 and x0 + w > mx0 + 1e-6 and y0 < my1 - 1e-6 and y0 + h > my0 + 1e-6:
                overlaps.append(name)
    check("macro keep-out", not overlaps, f"{len(overlaps)} cells over macros")

    # Macros
    bad = [f"{name} {component['orient']}" for name, component, _ in macros
           if component["orient"] not in MACRO_ORIENTATIONS]
    check("macro orientation", len(macros) == 14 and not bad, f"{len(macros)} macros, R0 or MY" + (f", wrong: {bad}" if bad else ""))

    # Pin sides
    def side_of(pin):
        if pin["location"] is None or pin["box"] is None:
            return "unplaced"
        x, y = um(pin["location"][0]), um(pin["location"][1])
        x0, y0 = x + um(pin["box"][0]), y + um(pin["box"][1])
        x1, y1 = x + um(pin["box"][2]), y + um(pin["box"][3])
        sides = []
        if abs(y1 - notch_y) < EDGE_TOLERANCE_UM and x0 >= notch_x - EDGE_TOLERANCE_UM:
            sides.append("notch_horizontal")
        if abs(x1 - notch_x) < EDGE_TOLERANCE_UM and y0 >= notch_y - EDGE_TOLERANCE_UM:
            sides.append("notch_vertical")
        if y0 < EDGE_TOLERANCE_UM:
            sides.append("bottom_left" if x < notch_x else "bottom_right")
            sides.append("bottom")
        if x0 < EDGE_TOLERANCE_UM:
            sides.append("left")
        if abs(x - notch_x) < CORNER_SPAN_UM and abs(y - notch_y) < CORNER_SPAN_UM and sides[:1] in (["notch_horizontal"], ["notch_vertical"]):
            sides.append("notch_corner")
        return sides

    rules = [
        (r"lnk_rx_", "notch_horizontal", {"M5", "M7"}),
        (r"lnk_tx_", "notch_vertical", {"M4", "M6"}),
        (r"(lclk32|lclk16|pcs_rate16|rst_lnk_n|lnk_retrain|lnk_rate16_sel)$", "notch_corner", {"M4", "M5"}),
        (r"lnk_", "notch_vertical", {"M4", "M6"}),
        (r"emu_m2s_", "bottom_right", {"M5", "M7"}),
        (r"emu_s2m_", "bottom_left", {"M5", "M7"}),
        (r"(eclk|rst_emu_n)$", "bottom", {"M5", "M7"}),
        (r"(cfg_|rclk$|rst_cfg_n$|scan_|test_mode$|sclk$)", "left", {"M4", "M6"}),
    ]
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            if pin["layer"] != "M9":
                misplaced.append(f"{name} ({pin['layer']})")
            continue
        for pattern, side, layers in rules:
            if re.match(pattern, name):
                sides = side_of(pin)
                if sides == "unplaced" or side not in sides or pin["layer"] not in layers:
                    misplaced.append(f"{name} ({pin['layer']})")
                break
        else:
            misplaced.append(f"{name} (no rule)")
    check("pin sides", not misplaced, f"{len(design['pins'])} pins" + (f", {len(misplaced)} misplaced, first {misplaced[:4]}" if misplaced else ""))

    # Scan chains
    pins_of = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pins_of.setdefault(net, []).append((instance, pin))
            net_of[(instance, pin)] = net
    scan_flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    stitched = [name for name in scan_flops if (name, "SI") in net_of]
    if not stitched:
        check("scan chains", True, f"{len(scan_flops)} scan flops, not stitched yet")
    else:
        masters = {name: component["master"] for name, component in design["components"].items()}

        def reached(net, depth=0):
            """SI pins and ports on a net, looking through the buffers and inverters
            that repair puts on it."""
            found = []
            for instance, pin in pins_of.get(net, []):
                if pin == "SI" or instance == "PIN":
                    found.append((instance, pin))
                elif pin == "A" and depth < 64 and masters.get(instance, "").startswith(("BUF", "HB", "INV", "CKINV")):
                    found += reached(net_of.get((instance, "Y")), depth + 1)
            return found

        lengths = []
        seen = set()
        for index in range(SCAN_CHAINS):
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            length = 0
            reaches_out = False
            while net is not None and length <= len(scan_flops):
                terminals = reached(net)
                loads = [instance for instance, pin in terminals if pin == "SI"]
                if not loads:
                    reaches_out = ("PIN", f"scan_out[{index}]") in terminals
                    break
                seen.add(loads[0])
                length += 1
                net = net_of.get((loads[0], "QN"))
            lengths.append(length if reaches_out else -length)
        complete = [length for length in lengths if length > 0]
        floating_enable = [name for name in scan_flops if (name, "SE") not in net_of]
        check("scan chains", len(complete) == SCAN_CHAINS and len(seen) == len(scan_flops) and not floating_enable,
              f"{len(complete)} of {SCAN_CHAINS} chains complete, {len(seen)} of {len(scan_flops)} flops, "
              f"lengths {min(lengths)}..{max(lengths)}, {len(floating_enable)} open SE")

    # Routing layers
    low, high = config.get("MIN_ROUTING_LAYER", ""), config.get("MAX_ROUTING_LAYER", "")
    layers_ok = low in ROUTING_LAYERS and high == "M7" and not design["upper_wires"]
    check("routing layers", layers_ok, f"signals {low}..{high}, {len(design['upper_wires'])} nets above M7")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
