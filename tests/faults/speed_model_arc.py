#!/usr/bin/env python3
# ============================================================================
# speed_model_arc.py  Make one clock-to-output arc of a view faster
# ============================================================================
"""Usage: speed_model_arc.py LIB PIN PS

Takes PS ps off the late clock-to-output arc of output PIN in the Liberty
view LIB, in place, so that the view is optimistic at that port.
"""
import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    path, pin, amount = argv[1], argv[2], float(argv[3])
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        print(f"speed_model_arc: no pin {pin} in {path}")
        return 1
    end = text.find("\n    }", start)

    # The late group is the rising_edge group without an sdf_cond
    for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[start:end], re.S):
        group = match.group(1)
        if "timing_type : rising_edge;" not in group or "sdf_cond" in group:
            continue

        def faster(values):
            numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - amount:.6g}",
                             values.group(2))
            return values.group(1) + numbers + values.group(3)

        changed = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()(.*?)(\);)", faster, group, flags=re.S)
        offset = start + match.start(1)
        text = text[:offset] + changed + text[offset + len(group):]
        open(path, "w").write(text)
        print(f"speed_model_arc: late clock-to-output arc of {pin} in {path} made {amount:g} ps faster")
        return 0
    print(f"speed_model_arc: {pin} has no late clock-to-output arc in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
