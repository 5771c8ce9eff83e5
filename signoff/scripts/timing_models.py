#!/usr/bin/env python3
# ============================================================================
# timing_models.py  Liberty views against the routed block
# ============================================================================

import argparse
import fnmatch
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import libraries

OPTIMISM_LIMIT_PS = 1.0
PESSIMISM_NOTE_PS = 10.0

# The latency bound is the 6 ps margin of every model arc, which covers the
# same two differences between model and block as a clock tree path does
LATENCY_LIMIT_PS = 6.0

MODES = ("func32", "func16", "shift")
CORNERS = ("slow", "typical", "fast")
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")
CLOCK_PORTS = {"lclk32", "lclk16", "eclk", "rclk", "sclk"}
SUPPLY_PORTS = {"VDD", "VSS"}
GROUPS = (
    ("lnk_rx", r"lnk_rx_"),
    ("lnk_tx", r"lnk_tx_"),
    ("lnk_other", r"lnk_"),
    ("emu_m2s", r"emu_m2s_"),
    ("emu_s2m", r"emu_s2m_"),
    ("cfg", r"cfg_"),
    ("scan", r"scan_|test_mode$"),
    ("resets", r"rst_"),
    ("pcs_rate16", r"pcs_rate16$"),
)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    fail(f"port {port} belongs to no group")


def slack(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack '{text}' in {where}")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The model's top holds no macro, so its session reads the cell libraries
def cell_libs(libs):
    macro_files = {f"{macro}.lib" for macro in MACROS}
    return [path for path in libs if os.path.basename(path) not in macro_files]


def top_netlist(lib_path, top_path):
    """A top with one instance of the model, its ports named as the block's."""
    text = open(lib_path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"no cell in {lib_path}")
    widths = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", body))
        widths[name] = (int(fields["bit_from"]), int(fields["bit_to"]))
    ports = []
    seen = set()
    pattern = r"\b(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\"?(\w+)\"?\s*;\s*)?direction\s*:\s*(\w+)"
    for kind, name, bus_type, direction in re.findall(pattern, text):
        base = name.split("[")[0]
        if base in seen:
            continue
        seen.add(base)
        if kind == "bus" and bus_type not in widths:
            fail(f"bus {base} has no type in {lib_path}")
        width = f"[{widths[bus_type][0]}:{widths[bus_type][1]}] " if kind == "bus" else ""
        ports.append((base, direction, width))
    if not ports:
        fail(f"no pins in {lib_path}")
    top = f"{cell.group(1)}_top"
    with open(top_path, "w") as stream:
        stream.write(f"module {top} ({', '.join(port for port, _, _ in ports)});\n")
        for port, direction, width in ports:
            stream.write(f"  {direction} {width}{port};\n")
        stream.write(f"  {cell.group(1)} u_block ({', '.join(f'.{port}({port})' for port, _, _ in ports)});\n")
        stream.write("endmodule\n")
    return top


def run_session(tool, role, view, work, environment):
    log = os.path.join(work, f"{view}_{role}.log")
    command = [tool, "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "timing_models.tcl")]
    if tool.endswith("openroad"):
        command[1:1] = ["-no_init", "-threads", "1"]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-5:]
        return f"{view} {role} session ended with status {status}: " + " | ".join(tail)
    return None


# ----------------------------------------------------------------------------
# Reading results
# ----------------------------------------------------------------------------

def read_lines(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


def read_ports(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"unparsed line {number} of {path}")
        name, direction, late, early = fields
        ports[name] = (direction, slack(late, path), slack(early, path))
    if not ports:
        fail(f"no ports in {path}")
    return ports


def clock_tree_tables(lib_path):
    """{clock pin: {kind: (slews, rise delays)}} of the model's clock tree path arcs."""
    text = open(lib_path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"\s*\)", body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    tables = {}
    for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;(.*?)\n    \}",
                                text, re.S):
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            group = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", body, re.S)
            if not group:
                continue
            if group.group(1) not in templates:
                fail(f"template {group.group(1)} of {pin} has no index in {lib_path}")
            values = [float(value) for value in group.group(2).split(",")]
            tables.setdefault(pin, {})[kind] = (templates[group.group(1)], values)
    return tables


def interpolate(axis, values, point):
    if len(axis) != len(values):
        fail("clock tree path table and its index differ in length")
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    span = axis[low + 1] - axis[low]
    return values[low] + (values[low + 1] - values[low]) * (point - axis[low]) / span


def read_tree_report(path):
    """{(corner, mode): (insertion, earliest)} from the link tree report."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] in ("slow", "fast") and words[1] in MODES:
            try:
                rows[(words[0], words[1])] = (float(words[3]), float(words[4]))
            except ValueError:
                fail(f"unparsed tree report line: {line.strip()}")
    if not rows:
        fail(f"no insertion table in {path}")
    return rows


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(view, flat, model, pessimism, patterns):
    """Worst optimism of the model over every port, in ps."""
    worst = (float("-inf"), "")
    compared = 0
    for port, (direction, flat_late, flat_early) in sorted(flat.items()):
        if port in SUPPLY_PORTS or port in CLOCK_PORTS:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        if port not in model:
            fail(f"{view}: the model top has no port {port}")
        for check, flat_slack, model_slack in (("setup", flat_late, model[port][1]), ("hold", flat_early, model[port][2])):
            if flat_slack is None:
                continue
            compared += 1
            if model_slack is None:
                optimism = float("inf")
                print(f"INFO {view} {port} {check}: the block has {flat_slack:.2f} ps, the model no path")
            else:
                optimism = model_slack - flat_slack
                pessimism.setdefault((group_of(port), check), []).append((-optimism, view, port))
            if optimism > worst[0]:
                worst = (optimism, f"{port} {check}")
    return worst, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner's name")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--work", default="build/own/timing_models")
    parser.add_argument("--only", default=os.environ.get("MODELS_ONLY", ""))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("MODELS_JOBS", "9")))
    parser.add_argument("--ports", default=os.environ.get("MODELS_PORTS", "*"),
                        help="port names to compare, as glob patterns")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    for path in lefs + [args.def_file] + [args.spef.format(corner=corner) for corner in CORNERS]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    views = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    if args.only:
        views = [view for view in views if view in args.only.split()]
        if not views:
            fail(f"--only names no view: {args.only}")
    libs = libraries.corner_sets(sorted({view.split("_")[1] for view in views}))

    # Sessions, the block and the model of each view side by side
    jobs = []
    tops = {}
    for view in views:
        mode, corner = view.split("_")
        lib = os.path.join(args.views, "lib", f"cxlsa_{view}.lib")
        boundary = os.path.join(args.views, "lib", f"cxlsa_{view}.sdc")
        sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
        for path in (lib, boundary, sdc):
            if not os.path.exists(path):
                fail(f"missing {path}")
        top_path = os.path.join(args.work, f"{view}_top.v")
        tops[view] = top_netlist(lib, top_path)
        base = dict(os.environ, MODELS_OUT=os.path.join(args.work, view))
        flat = dict(base, MODELS_ROLE="flat", MODELS_LEFS=" ".join(lefs),
                    MODELS_LIBS=" ".join(libs[corner]),
                    MODELS_DEF=args.def_file, MODELS_SPEF=args.spef.format(corner=corner), MODELS_SDC=sdc)
        flat["MODELS_OUT"] += "_flat"
        model = dict(base, MODELS_ROLE="model", MODELS_LIBS=" ".join(cell_libs(libs[corner])),
                     MODELS_LIB=lib, MODELS_TOP=top_path, MODELS_TOP_NAME=tops[view], MODELS_BOUNDARY=boundary)
        model["MODELS_OUT"] += "_model"
        jobs.append(("openroad", "flat", view, flat))
        jobs.append(("sta", "model", view, model))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = [error for error in pool.map(lambda job: run_session(job[0], job[1], job[2], args.work, job[3]), jobs)
                  if error]
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 2

    # Slacks
    failed = False
    pessimism = {}
    for view in views:
        flat = read_ports(os.path.join(args.work, f"{view}_flat.ports.tsv"))
        model = read_ports(os.path.join(args.work, f"{view}_model.ports.tsv"))
        unclocked = os.path.join(args.work, f"{view}_flat.unclocked.tsv")
        if not os.path.exists(unclocked):
            fail(f"missing {unclocked}")
        for line in open(unclocked):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unparsed line in {unclocked}: {line.strip()}")
            check = "setup" if fields[1] == "max" else "hold"
            print(f"INFO {view} {fields[0]} {check}: the block's worst path ({fields[2]} ps) ends on the unclocked "
                  f"pin {fields[4].split()[0]}, which no model holds; its clocked ends give {fields[3]} ps")
        patterns = [pattern.replace("[", "[[]") for pattern in args.ports.split()]
        (optimism, where), compared = compare(view, flat, model, pessimism, patterns)
        if compared == 0:
            fail(f"{view}: no port slack to compare")
        verdict = "PASS" if optimism <= OPTIMISM_LIMIT_PS else "FAIL"
        failed |= verdict == "FAIL"
        print(f"FIGURE models_{view}_optimism_ps {optimism:.2f} {OPTIMISM_LIMIT_PS} {verdict}  {where}, {compared} slacks")

    # Pessimism by port group
    summary = os.path.join(args.work, "pessimism.tsv")
    with open(summary, "w") as stream:
        stream.write("group\tcheck\tslacks\tworst_ps\tmedian_ps\tworst_view\tworst_port\n")
        for (group, check), rows in sorted(pessimism.items()):
            worst = max(rows)
            median = statistics.median(row[0] for row in rows)
            stream.write(f"{group}\t{check}\t{len(rows)}\t{worst[0]:.2f}\t{median:.2f}\t{worst[1]}\t{worst[2]}\n")
            note = "  over 10 ps" if worst[0] > PESSIMISM_NOTE_PS else ""
            print(f"INFO pessimism {group:10s} {check:5s} worst {worst[0]:8.2f} median {median:7.2f} ps "
                  f"over {len(rows)} slacks, worst at {worst[2]} in {worst[1]}{note}")

    # Clock latency at the clock ports
    # The top balances its clock tree to the latency that a model gives, so
    # the earliest and latest latency must each stand within the bound of the
    # block's register arrivals. The link tree report, when it has been built,
    # gives the same latest arrival as the block's registers.
    tree_path = os.path.join(args.views, "link_tree.rst")
    tree = read_tree_report(tree_path) if os.path.exists(tree_path) else {}
    if not tree:
        print(f"INFO no link tree report at {tree_path}, so the latency is compared with the block's registers only")
    for view in views:
        mode, corner = view.split("_")
        tables = clock_tree_tables(os.path.join(args.views, "lib", f"cxlsa_{view}.lib"))
        registers = {}
        for line in read_lines(os.path.join(args.work, f"{view}_flat.clocks.tsv")):
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"unparsed clock line in {view}: {line}")
            registers[fields[0]] = (float(fields[2]), float(fields[3]))
        compared = set()
        for line in read_lines(os.path.join(args.work, f"{view}_model.clocks.tsv")):
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"unparsed clock line in {view}: {line}")
            clock, _, pin, early, late, slew_early, slew_late = fields
            if clock not in registers:
                print(f"INFO latency {view} {clock}: the block has no register on this clock")
                continue
            if pin not in tables or len(tables[pin]) != 2:
                fail(f"{view}: the model has no clock tree path for {pin}, whose registers the block clocks")
            model_min = float(early) + interpolate(*tables[pin]["min_clock_tree_path"], float(slew_early))
            model_max = float(late) + interpolate(*tables[pin]["max_clock_tree_path"], float(slew_late))
            block_min, block_max = registers[clock]
            difference = max(abs(model_min - block_min), abs(model_max - block_max))
            verdict = "PASS" if round(difference, 1) <= LATENCY_LIMIT_PS else "FAIL"
            failed |= verdict == "FAIL"
            text = (f"FIGURE models_{view}_{clock}_latency_ps {difference:.1f} {LATENCY_LIMIT_PS} {verdict}  "
                    f"model {model_min:.1f} to {model_max:.1f}, block registers {block_min:.1f} to {block_max:.1f} ps")
            link = {"func32": "lclk32", "func16": "lclk16"}.get(mode)
            if clock == link and (corner, mode) in tree:
                text += f", tree report insertion {tree[(corner, mode)][0]:.1f}"
            print(text)
            compared.add(clock)
        missing = sorted(set(registers) - compared)
        if missing:
            fail(f"{view}: the model gives no latency for {' '.join(missing)}, which clocks the block's registers")

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    # An uncaught exception would exit with status 1, which run_own.sh takes
    # for figures out of bounds, so it ends the run as an error instead.
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
