#!/usr/bin/env python3
# ==============================================================================
# model_derate.py : block derates on a timing view's output arcs
# ==============================================================================
"""Usage: model_derate.py LIB EARLY LATE MARGIN

The timer writes the setup and hold arcs of a timing view with the block's
derates, but its clock-to-output and input-to-output arcs and its clock tree
paths without them. This scales their delay tables in place: the early group
(the one with an sdf_cond, and the minimum clock tree path) by EARLY and the
late one by LATE. Every
setup, hold, recovery and removal arc then gets MARGIN ps more, the late
output arcs MARGIN ps more and the early ones MARGIN ps less. Transition
tables are left as they are, because derates and margin change no slew.
"""
import re
import sys

OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
TREE_ARCS = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECK_ARCS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
              "recovery_falling", "removal_rising", "removal_falling")


def scale_table(text, factor, offset=0.0):
    def scale_number(match):
        return f"{float(match.group(0)) * factor + offset:.6g}"

    def scale_values(match):
        return match.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", scale_number, match.group(2)) + match.group(3)

    return re.sub(r"(values\s*\()(.*?)(\)\s*;)", scale_values, text, flags=re.S)


def timing_groups(text):
    """Yield (start, end) of every timing() group, found by brace depth."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1
                    break
        else:
            raise ValueError(f"unclosed timing group at offset {match.start()}")


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    path, early, late, margin = argv[1], float(argv[2]), float(argv[3]), float(argv[4])
    text = open(path).read()
    if "derated-by: model_derate.py" in text:
        print(f"model_derate: {path} is already derated")
        return 1

    pieces = []
    last = 0
    counts = {"early": 0, "late": 0, "tree": 0, "check": 0}
    delay_tables = r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{)(.*?)(\})"
    check_tables = r"((?:rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{)(.*?)(\})"
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in OUTPUT_ARCS:
            side = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
            factor, offset = (early, -margin) if side == "early" else (late, margin)
            group = re.sub(delay_tables, lambda match: match.group(1) + scale_table(match.group(2), factor, offset)
                           + match.group(3), group, flags=re.S)
            counts[side] += 1
        elif kind in TREE_ARCS:
            factor = early if TREE_ARCS[kind] == "early" else late
            group = re.sub(delay_tables, lambda match: match.group(1) + scale_table(match.group(2), factor)
                           + match.group(3), group, flags=re.S)
            counts["tree"] += 1
        elif kind in CHECK_ARCS:
            group = re.sub(check_tables, lambda match: match.group(1) + scale_table(match.group(2), 1.0, margin)
                           + match.group(3), group, flags=re.S)
            counts["check"] += 1
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    if 0 in counts.values():
        print(f"model_derate: {path} has {counts['early']} early and {counts['late']} late output arcs, "
              f"{counts['tree']} clock tree paths and {counts['check']} checks")
        return 1

    result = "".join(pieces)
    result = result.replace("\n", f"\n/* derated-by: model_derate.py early {early} late {late} margin {margin} ps */\n", 1)
    open(path, "w").write(result)
    print(f"model_derate: {counts['early']} early and {counts['late']} late output arcs, {counts['tree']} clock tree "
          f"paths by {early} and {late}; {counts['check']} checks and the output arcs with {margin} ps margin")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
