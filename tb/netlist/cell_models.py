#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Kit cell models in every threshold flavour
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"\bprimitive\s+(\w+).*?\bendprimitive\b", re.S)

# The kit's flops check reset and set removal as $hold of the clock against
# the asynchronous pin, which the SDF's REMOVAL entries annotate. Written as
# $removal, a late release reports as what it is.
ASYNC_HOLD = re.compile(r"\$hold\s*\(\s*(posedge CLK(?:\s*&&&\s*\w+)?)\s*,\s*"
                        r"(posedge (?:RESETN|SETN)(?:\s*&&&\s*\w+)?)\s*,")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models renamed for each flavour")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    parser.add_argument("--list", required=True, help="file list to write")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(args.cells, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        print(f"ERROR cell models missing in {args.cells}: {' '.join(missing)}", file=sys.stderr)
        return 2

    os.makedirs(args.out, exist_ok=True)
    primitives = {}
    written = []

    # Several model files repeat the same UDPs, which are written once
    for source in sources:
        with open(source) as stream:
            text = stream.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        text = ASYNC_HOLD.sub(r"$removal (\2, \1,", text)
        for flavor in FLAVORS:
            target = os.path.join(args.out, f"{flavor}_{os.path.basename(source)}")
            with open(target, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)

    udp_file = os.path.join(args.out, "primitives.v")
    with open(udp_file, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write("\n\n".join(primitives[name] for name in sorted(primitives)) + "\n")

    with open(args.list, "w") as stream:
        for path in [udp_file] + written:
            stream.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
