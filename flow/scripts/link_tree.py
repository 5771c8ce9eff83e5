#!/usr/bin/env python3
# ==============================================================================
# link_tree.py : link tree report of the routed block per rate
# ==============================================================================
"""Usage: link_tree.py OUTPUT TABLE...

Each TABLE is MODE_CORNER.tsv as a session of clock_tree.tcl writes it."""
import os
import re
import statistics
import sys

MODES = ("func32", "func16")
CORNERS = ("slow", "fast")
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
MODE_LIMIT_PS = 25.0


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def read_table(path):
    """Link tree arrivals by clock pin and host port registers by stage."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    arrivals = {}
    host = {}
    trees = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != 3 or not all(fields):
                raise ReportError(f"{where}: not three fields: {line.strip()!r}")
            kind, name, value = fields
            if kind == "host":
                if value not in ("R0", "T3"):
                    raise ReportError(f"{where}: host register {name} has stage {value!r}")
                host[name] = value
            elif kind == "data":
                continue
            elif kind in ("link", "eclk", "rclk"):
                if not re.fullmatch(r"-?\d+(\.\d+)?", value):
                    raise ReportError(f"{where}: arrival {value!r} is no number")
                trees.add(kind)
                if kind == "link":
                    arrivals[name] = float(value)
            else:
                raise ReportError(f"{where}: unknown row kind {kind!r}")
    if trees != {"link", "eclk", "rclk"}:
        raise ReportError(f"{path} holds the trees {sorted(trees)}, not link, eclk and rclk")
    if not arrivals:
        raise ReportError(f"{path} has no link tree clock pin")
    if not host:
        raise ReportError(f"{path} names no host port register")
    return arrivals, host


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def host_arrivals(arrivals, host, where):
    found = {}
    for pin, arrival in arrivals.items():
        if instance_of(pin) in host:
            found[instance_of(pin)] = arrival
    missing = sorted(set(host) - set(found))
    if missing:
        raise ReportError(f"{where}: {len(missing)} host port registers are not on the link tree, such as {missing[0]}")
    return found


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def met(value, limit):
    return "yes" if value <= limit else "no"


def report(tables):
    tree_rows = []
    leaf_rows = []
    host_rows = []
    for corner in CORNERS:
        means = {}
        by_register = {}
        for mode in MODES:
            arrivals, host = tables[mode, corner]
            latest_pin = max(arrivals, key=arrivals.get)
            earliest_pin = min(arrivals, key=arrivals.get)
            latest = arrivals[latest_pin]
            earliest = arrivals[earliest_pin]
            skew = latest - earliest
            within = latest <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
            tree_rows.append([corner, mode, f"{len(arrivals):,}", f"{latest:.1f}", f"{earliest:.1f}",
                              f"{skew:.1f}", "yes" if within else "no"])
            leaf_rows.append([corner, mode, "longest", latest_pin, f"{latest:.1f}"])
            leaf_rows.append([corner, mode, "shortest", earliest_pin, f"{earliest:.1f}"])
            by_register[mode] = host_arrivals(arrivals, host, f"{mode} at the {corner} corner")
            means[mode] = statistics.fmean(by_register[mode].values())

        host32 = tables["func32", corner][1]
        host16 = tables["func16", corner][1]
        if host32 != host16:
            raise ReportError(f"func32 and func16 find different host port registers at the {corner} corner")
        stages = {stage: sorted(name for name, own in host32.items() if own == stage) for stage in ("R0", "T3")}
        worst = max(abs(by_register["func32"][name] - by_register["func16"][name]) for name in host32)
        difference = means["func32"] - means["func16"]
        for stage, names in stages.items():
            if not names:
                raise ReportError(f"no {stage} host port register at the {corner} corner")
            stage_means = [statistics.fmean(by_register[mode][name] for name in names) for mode in MODES]
            host_rows.append([corner, stage, f"{len(names):,}", f"{stage_means[0]:.1f}", f"{stage_means[1]:.1f}",
                              f"{stage_means[0] - stage_means[1]:+.1f}", ""])
        host_rows.append([corner, "all", f"{len(host32):,}", f"{means['func32']:.1f}", f"{means['func16']:.1f}",
                          f"{difference:+.1f}", f"{worst:.1f} ({met(worst, MODE_LIMIT_PS)})"])

    lines = ["Link tree of cxlsa", "=" * 18, "",
             "Arrivals are in ps from the clock port (lclk32 in func32, lclk16 in func16)",
             "to each clock pin of the link tree, late and with the mode's derates,",
             "on the routed block and its extracted parasitics. Limits of the",
             f"specification: insertion at most {INSERTION_LIMIT_PS:.0f} ps and skew at most "
             f"{SKEW_LIMIT_PS:.0f} ps in each rate,",
             f"and at most {MODE_LIMIT_PS:.0f} ps between the rates at each host port register.", "",
             "Insertion and skew", "-" * 18, ""]
    lines += table(["Corner", "Mode", "Clock pins", "Insertion", "Earliest", "Skew", "Within limits"], tree_rows)
    lines += ["", "Leaves", "-" * 6, ""]
    lines += table(["Corner", "Mode", "Leaf", "Clock pin", "Arrival"], leaf_rows)
    lines += ["", "Host port registers", "-" * 19, "",
              "R0 registers take lnk_rx_* and T3 registers drive lnk_tx_*. The last",
              "column is the largest difference between the rates at one register.", ""]
    lines += table(["Corner", "Registers", "Count", "Mean func32", "Mean func16", "Difference",
                    "Worst register"], host_rows)
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    tables = {}
    try:
        for path in argv[2:]:
            match = re.fullmatch(r"(\w+?)_(\w+)\.tsv", os.path.basename(path))
            if not match or match.group(1) not in MODES or match.group(2) not in CORNERS:
                raise ReportError(f"{path} is not named MODE_CORNER.tsv for func32 or func16 at slow or fast")
            tables[match.group(1), match.group(2)] = read_table(path)
        missing = [f"{mode}_{corner}" for corner in CORNERS for mode in MODES if (mode, corner) not in tables]
        if missing:
            raise ReportError(f"no table for {', '.join(missing)}")
        text = report(tables)
    except ReportError as error:
        print(f"link_tree: {error}", file=sys.stderr)
        return 2
    with open(argv[1], "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
