#!/usr/bin/env python3
# ============================================================================
# netsim_check.py  Verdict of one routed netlist run in poppy
# ============================================================================

import argparse
import re
import sys

REPORT_COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
RESET_WINDOW_PS = 5000
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Tie cells have no delay arc, so the SDF has no entry for them
NO_ARCS = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")


def read_waivers(path):
    waivers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise SystemExit(f"ERROR {path}:{number}: pattern, checks and reason expected")
            pattern = re.compile("^" + re.escape(fields[0]).replace(r"\*", ".*") + "$")
            waivers.append((pattern, set(fields[1].split(",")), fields[0]))
    return waivers


def count_instances(path):
    count = 0
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS and not NO_ARCS.match(match.group(1)):
                count += 1
    return count


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

def check_annotation(log, cells, problems, figures):
    lines = [line for line in log if line.startswith("[sdf] ")]
    if len(lines) != 1:
        problems.append(f"{len(lines)} SDF annotation summaries in the log, 1 expected")
        return
    line = lines[0]
    patterns = {
        "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "iopath": r"IOPATH (\d+) \((\d+) applied\)",
        "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "skipped": r"skipped constructs (\d+)",
        "errors": r"parse errors (\d+)",
        "macros": r"macro shells: (\d+)/(\d+) matched",
        "looser": r"(\d+) looser than their own limit",
        "infeasible": r"(\d+) infeasible",
    }
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, line)
        if not match:
            problems.append(f"annotation summary has no {key} field")
            return
        found[key] = [int(value) for value in match.groups()]

    # The first cell of the SDF is the block itself, which holds the wires
    matched, listed, not_found, mismatched = found["cells"]
    matched -= 1
    listed -= 1
    iopaths, iopaths_applied = found["iopath"]
    wires, wires_applied, unresolved = found["interconnect"]
    checks, checks_applied = found["timingcheck"]
    macros_matched, macros = found["macros"]
    figures.append(f"annotation cells {matched}/{cells} of the netlist less tie cells, IOPATH {iopaths_applied}/{iopaths}, "
                   f"INTERCONNECT {wires_applied}/{wires}, TIMINGCHECK {checks_applied}/{checks}, "
                   f"macros {macros_matched}/{macros}, checks looser than annotated {found['looser'][0]} "
                   f"(negative limits on {found['infeasible'][0]} instances not met by one delayed clock)")
    if matched != cells or listed != cells or not_found or mismatched:
        problems.append(f"{matched} of {cells} cells annotated ({not_found} not found, {mismatched} of another type)")
    if iopaths_applied != iopaths or wires_applied != wires or unresolved or checks_applied != checks:
        problems.append("SDF entries left unapplied")
    if macros_matched != macros or found["skipped"][0] or found["errors"][0]:
        problems.append("SDF macro, construct or parse errors")


# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

def check_timing(log, report_path, waivers, problems, figures):
    start_ps = None
    resets_ps = []
    for line in log:
        match = re.match(r"timing checks counted from ([\d.]+) ns", line)
        if match:
            start_ps = float(match.group(1)) * 1000
        match = re.match(r"link reset asserted at ([\d.]+) ns", line)
        if match:
            resets_ps.append(float(match.group(1)) * 1000)
    if start_ps is None:
        problems.append("the bench never started counting timing checks")
        return

    totals = [line for line in log if line.startswith("[tchk] ")]
    match = re.search(r"unit (\d+)(fs|ps|ns)\): (\d+) violation", totals[-1]) if totals else None
    if not match:
        problems.append("no timing check summary in the log")
        return
    unit_ps = int(match.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[match.group(2)]
    listed = int(match.group(3))

    rows = 0
    early = 0
    by_waiver = {}
    in_reset = 0
    failing = []
    try:
        stream = open(report_path)
    except OSError:
        problems.append(f"timing check report {report_path} missing")
        return
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != REPORT_COLUMNS:
            problems.append(f"timing check report has the columns {header}")
            return
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(REPORT_COLUMNS):
                problems.append(f"unparsed timing check row: {line.strip()}")
                return
            rows += 1
            time_ps = float(fields[0]) * unit_ps
            instance = fields[1].split(".", 2)[-1] if fields[1].startswith("netlist_tb.dut.") else fields[1]
            check = fields[3]
            if time_ps < start_ps:
                early += 1
                continue
            waiver = next((text for pattern, kinds, text in waivers
                           if check in kinds and pattern.match(instance)), None)
            if waiver:
                by_waiver[waiver] = by_waiver.get(waiver, 0) + 1
            elif any(0 <= time_ps - reset < RESET_WINDOW_PS for reset in resets_ps):
                in_reset += 1
            else:
                failing.append(f"{check} on {instance} at {time_ps / 1000:.3f} ns, "
                               f"short by {float(fields[7]) * unit_ps:.1f} ps")

    if rows != listed:
        problems.append(f"timing check report holds {rows} rows, the log counts {listed}")
    waived = ", ".join(f"{count} on {text}" for text, count in sorted(by_waiver.items())) or "none on synchronizers"
    figures.append(f"timing checks fired {rows}: {early} before the power-up reset, {waived}, "
                   f"{in_reset} within {RESET_WINDOW_PS / 1000:.0f} ns of a link reset assertion, "
                   f"{len(failing)} unwaived")
    if failing:
        problems.append(f"{len(failing)} unwaived timing check violations, first: " + "; ".join(failing[:3]))


# ----------------------------------------------------------------------------
# Bench verdict
# ----------------------------------------------------------------------------

def check_bench(log, problems, figures):
    for line in log:
        if re.match(r"(clock |flits toward |scoreboard: |rate select |clock arrival |switch \d+ )", line):
            figures.append(line)
    for line in log:
        if line.startswith(("BENCH FAIL", "CLOCK FAIL")):
            problems.append(line)
            break
    if "BENCH PASS" not in log:
        problems.append("the bench did not end in BENCH PASS")
    for direction in ("block", "host"):
        counts = [int(m.group(1)) for line in log for m in [re.match(rf"flits toward the {direction}: (\d+)", line)] if m]
        if not counts or counts[0] == 0:
            problems.append(f"no flit seen toward the {direction}")


def main():
    parser = argparse.ArgumentParser(description="Judge one routed netlist run")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--seconds", type=int, required=True, help="wall time of the run")
    args = parser.parse_args()

    problems = []
    figures = [f"run time {args.seconds} s"]
    if args.status == 124:
        problems.append("time-out")
    elif args.status != 0:
        problems.append(f"simulator exit status {args.status}")
    try:
        with open(args.log) as stream:
            log = [line.rstrip("\n") for line in stream]
    except OSError:
        log = []
        problems.append(f"log {args.log} missing")

    check_annotation(log, count_instances(args.netlist), problems, figures)
    check_timing(log, args.report, read_waivers(args.waivers), problems, figures)
    check_bench(log, problems, figures)

    for figure in figures:
        print(f"FIGURE {args.corner} {figure}")
    for problem in problems:
        print(f"ERROR {args.corner} {problem}")
    print(f"NETLIST RATE CHANGE {args.corner} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
