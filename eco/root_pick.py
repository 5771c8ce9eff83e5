#!/usr/bin/env python3
# ============================================================================
# root_pick.py  Root masters with matched rise and fall arrival
# ============================================================================
"""Join the slow and fast tables of root_sizing.tcl and rank the sets.

The netlist run annotates the delays without derates, so each corner's
rise-fall difference is divided by its derate before the corners are
compared. The sets whose lclk32 rise arrival stays within the given window
of the AND-OR root's are ranked by the larger of the two differences.
"""

import argparse
import glob
import sys

DERATE = {"slow": 1.05, "fast": 0.95}


def read_tables(pattern):
    base = {}
    rows = {}
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"ERROR no table matches {pattern}")
    for name in files:
        with open(name) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "base":
                    base[fields[1]] = (float(fields[2]), float(fields[3]))
                    continue
                if len(fields) != 9:
                    sys.exit(f"ERROR {name}: unreadable line {line!r}")
                rows[tuple(fields[:5])] = tuple(float(value) for value in fields[5:])
    return base, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="glob of the slow corner's tables")
    parser.add_argument("--fast", required=True, help="glob of the fast corner's tables")
    parser.add_argument("--window", type=float, default=5.0,
                        help="allowed change of the slow lclk32 rise arrival, ps")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    base_slow, slow = read_tables(args.slow)
    base_fast, fast = read_tables(args.fast)
    if set(slow) != set(fast):
        sys.exit(f"ERROR the corners hold different sets: {len(slow)} slow, {len(fast)} fast")

    base_rise = base_slow["lclk32"][0]
    scored = []
    for masters in slow:
        rise_slow, fall_slow, sclk_rise_slow, _ = slow[masters]
        rise_fast, fall_fast, sclk_rise_fast, _ = fast[masters]
        if abs(rise_slow - base_rise) > args.window:
            continue
        difference_slow = (rise_slow - fall_slow) / DERATE["slow"]
        difference_fast = (rise_fast - fall_fast) / DERATE["fast"]
        worst = max(abs(difference_slow), abs(difference_fast))
        scored.append((worst, difference_slow, difference_fast, rise_slow, rise_fast, masters))
    if not scored:
        sys.exit("ERROR no set keeps the rise arrival within the window")
    scored.sort()

    print(f"{len(slow)} sets, {len(scored)} within {args.window} ps of the rise arrival of {base_rise} ps")
    print("worst  slow    fast    rise slow  rise fast  masters")
    for worst, difference_slow, difference_fast, rise_slow, rise_fast, masters in scored[:args.top]:
        print(f"{worst:5.3f}  {difference_slow:+6.3f}  {difference_fast:+6.3f}  {rise_slow:8.2f}  "
              f"{rise_fast:8.2f}  {' '.join(masters[:4])}")


if __name__ == "__main__":
    main()
