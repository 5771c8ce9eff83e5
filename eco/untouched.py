#!/usr/bin/env python3
# ============================================================================
# untouched.py  What an ECO changed between two routed DEFs
# ============================================================================

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        found[name] = match.group(1)
    return found


def entries(body):
    result = {}
    for entry in body.split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"unparsed entry '{entry[:60]}'")
        name = entry.split()[1]
        result[name] = " ".join(entry.split())
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--new-cells", nargs="*", default=[], help="patterns of cells the ECO adds")
    parser.add_argument("--new-nets", nargs="*", default=[], help="patterns of nets the ECO adds")
    parser.add_argument("--rerouted", nargs="*", default=[], help="nets the ECO routes again")
    parser.add_argument("--fill", nargs="*", default=["FILLER*", "DECAP*", "FILLERxp5*"],
                        help="patterns of fill masters, placed again by the ECO")
    parser.add_argument("--held", nargs="*", default=["u_clk_root/*"],
                        help="cells whose nets must keep their wires")
    parser.add_argument("--moved", nargs="*", default=[],
                        help="cells the ECO moves, with their master kept; their nets are routed again")
    args = parser.parse_args()

    start = sections(args.start)
    eco = sections(args.eco)

    # Components
    def is_fill(entry):
        master = entry.split()[2]
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.fill)

    start_cells = {name: entry for name, entry in entries(start["COMPONENTS"]).items() if not is_fill(entry)}
    eco_cells = {name: entry for name, entry in entries(eco["COMPONENTS"]).items() if not is_fill(entry)}
    removed = sorted(set(start_cells) - set(eco_cells))
    added = sorted(set(eco_cells) - set(start_cells))
    differ = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name] != eco_cells[name])

    def is_moved(name):
        return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in args.moved)

    def without_place(entry):
        return re.sub(r"\( -?\d+ -?\d+ \)", "( )", entry)

    # A listed cell may change its place only, and must have moved
    moved = [name for name in differ
             if is_moved(name) and without_place(start_cells[name]) == without_place(eco_cells[name])]
    changed = [name for name in differ if name not in moved]
    moved_unmatched = [p for p in args.moved
                       if not any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for name in moved)]
    unexpected = [name for name in added if not any(fnmatch.fnmatchcase(name, p) for p in args.new_cells)]
    expected = [p for p in args.new_cells if not any(fnmatch.fnmatchcase(name, p) for name in added)]
    print(f"FIGURE cells_removed {len(removed)} 0 {'PASS' if not removed else 'FAIL'}")
    print(f"FIGURE cells_changed {len(changed)} 0 {'PASS' if not changed else 'FAIL'}")
    print(f"FIGURE cells_added_unlisted {len(unexpected)} 0 {'PASS' if not unexpected else 'FAIL'}")
    print(f"FIGURE cell_patterns_unmatched {len(expected)} 0 {'PASS' if not expected else 'FAIL'}")
    print(f"FIGURE moved_patterns_unmatched {len(moved_unmatched)} 0 {'PASS' if not moved_unmatched else 'FAIL'}")
    for name in moved:
        print(f"INFO moved {start_cells[name]} -> {eco_cells[name]}")
    for name in removed[:20]:
        print(f"INFO removed {name}")
    for name in changed[:20]:
        print(f"INFO changed {start_cells[name]} -> {eco_cells[name]}")
    for name in unexpected[:20]:
        print(f"INFO added {name}")
    print(f"INFO {len(added)} cells added")

    # Nets
    start_nets = entries(start["NETS"])
    eco_nets = entries(eco["NETS"])
    new_nets = sorted(set(eco_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(eco_nets))
    unlisted_nets = [name for name in new_nets if not any(fnmatch.fnmatchcase(name, p) for p in args.new_nets)]
    rerouted = sorted(name for name in set(start_nets) & set(eco_nets) if start_nets[name] != eco_nets[name])
    def on_moved(name):
        return any(cell in moved for cell in re.findall(r"\( (\S+) \S+ \)", start_nets[name]))

    # Nets on a moved cell are routed again by design, and are counted apart
    moved_nets = [name for name in rerouted if on_moved(name)]
    clock_changed = [name for name in rerouted if "+ USE CLOCK" in start_nets[name] and name not in moved_nets]
    held_changed = [name for name in rerouted if name not in moved_nets
                    and any(fnmatch.fnmatchcase(cell.replace("\\", ""), pattern)
                            for cell in re.findall(r"\( (\S+) \S+ \)", start_nets[name]) for pattern in args.held)]
    others = [name for name in rerouted if name not in args.rerouted and name not in moved_nets]
    clock_count = sum(1 for entry in start_nets.values() if "+ USE CLOCK" in entry)
    print(f"FIGURE nets_lost {len(lost_nets)} 0 {'PASS' if not lost_nets else 'FAIL'}")
    print(f"FIGURE nets_added_unlisted {len(unlisted_nets)} 0 {'PASS' if not unlisted_nets else 'FAIL'}")
    print(f"FIGURE clock_nets_changed {len(clock_changed)} 0 {'PASS' if not clock_changed else 'FAIL'} "
          f"of {clock_count}")
    print(f"FIGURE held_cell_nets_changed {len(held_changed)} 0 {'PASS' if not held_changed else 'FAIL'}")
    for name in (clock_changed + held_changed)[:20]:
        print(f"INFO changed net {name}")
    print(f"INFO {len(moved_nets)} nets of moved cells routed again" + (": " + " ".join(moved_nets) if moved_nets else ""))
    missing = [name for name in args.rerouted if name not in rerouted]
    print(f"INFO {len(new_nets)} nets added, {len(rerouted)} nets changed, {len(missing)} listed nets unchanged")
    print(f"INFO {len(others)} nets changed beyond the listed ones" + (": " + " ".join(others[:20]) if others else ""))

    # Supply
    start_supply = entries(start["SPECIALNETS"])
    eco_supply = entries(eco["SPECIALNETS"])
    supply_changed = sorted(name for name in set(start_supply) | set(eco_supply)
                            if start_supply.get(name) != eco_supply.get(name))
    print(f"INFO supply nets changed: {' '.join(supply_changed) if supply_changed else 'none'}")

    failed = (removed or changed or unexpected or expected or moved_unmatched or lost_nets or unlisted_nets
              or clock_changed or held_changed)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
