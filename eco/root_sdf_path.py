#!/usr/bin/env python3
# ============================================================================
# root_sdf_path.py  Delay of lclk32 through the NAND2 root in an SDF
# ============================================================================
"""Sum the SDF delays from the lclk32 pin to the root output, per edge.

The netlist run annotates every IOPATH and INTERCONNECT value at its time
step of 0.1 ps, so the sums are given both as written and with each value
rounded to that step. The phases at the root output equal half the period
only where the rounded sums of the two edges are equal.
"""

import argparse
import re
import sys

STEP_PS = 0.1
ROOT = "u_clk_root\\/"
STAGES = ["u_gate32", "u_merge", "u_func_gate", "u_test_mux"]


def path_items():
    """Wires and cells from the pin to the root output, with their inversion."""
    items = [("wire", ("lclk32", "clkbuf_0_lclk32/A")),
             ("cell", "clkbuf_0_lclk32", False),
             ("wire", ("clkbuf_0_lclk32/Y", ROOT + "u_gate32/A"))]
    for index, stage in enumerate(STAGES):
        items.append(("cell", ROOT + stage, True))
        if index + 1 < len(STAGES):
            items.append(("wire", (ROOT + stage + "/Y", ROOT + STAGES[index + 1] + "/A")))
    return items


def read_sdf(name, column):
    pick = 0 if column == "min" else 2
    wanted_cells = {item[1] for item in path_items() if item[0] == "cell"}
    wanted_wires = {item[1] for item in path_items() if item[0] == "wire"}
    cells = {}
    wires = {}
    instance = None

    def value(triple):
        return float(triple.strip("()").split(":")[pick])

    with open(name) as sdf:
        for line in sdf:
            if "(INSTANCE" in line:
                match = re.search(r"\(INSTANCE (\S+)\)", line)
                instance = match.group(1) if match else None
            elif "(INTERCONNECT" in line:
                match = re.search(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)", line)
                if match and (match.group(1), match.group(2)) in wanted_wires:
                    wires[(match.group(1), match.group(2))] = (value(match.group(3)), value(match.group(4)))
            elif instance in wanted_cells and "(IOPATH A Y" in line:
                match = re.search(r"\(IOPATH A Y (\([^)]*\)) (\([^)]*\))", line)
                cells[instance] = (value(match.group(1)), value(match.group(2)))
    missing = sorted(wanted_cells - set(cells)) + sorted(str(w) for w in wanted_wires - set(wires))
    if missing:
        sys.exit(f"ERROR {name}: no delay for {', '.join(missing)}")
    return cells, wires


def edge_sum(cells, wires, edge):
    """Delay of one source edge (0 rise, 1 fall), as written and rounded."""
    total = 0.0
    steps = 0
    for item in path_items():
        if item[0] == "wire":
            delay = wires[item[1]][edge]
        else:
            if item[2]:
                edge = 1 - edge
            delay = cells[item[1]][edge]
        total += delay
        steps += round(delay / STEP_PS)
    return total, steps * STEP_PS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("--column", choices=["min", "max"], required=True,
                        help="max for the slow corner's run, min for the fast one's")
    args = parser.parse_args()
    cells, wires = read_sdf(args.sdf, args.column)
    rise, rise_steps = edge_sum(cells, wires, 0)
    fall, fall_steps = edge_sum(cells, wires, 1)
    print(f"rise {rise:.3f} ps ({rise_steps:.1f}), fall {fall:.3f} ps ({fall_steps:.1f}), "
          f"difference {rise - fall:+.3f} ps ({rise_steps - fall_steps:+.1f})")


if __name__ == "__main__":
    main()
