#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation on a netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLAVORS = ("R", "L", "SL")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def clean_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {top} is not in {path}")

    ports = {}
    aliases = []
    instances = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                               statement, re.S)
        if declaration:
            direction, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = clean_name(name)
                if name:
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                    ports[name] = (direction, width, int(msb or 0), int(lsb or 0))
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assign:
            aliases.append((clean_name(assign.group(1)), clean_name(assign.group(2))))
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if instance and instance.group(1) not in ("wire", "reg", "module", "logic", "supply0", "supply1"):
            pins = {pin: clean_name(net) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", instance.group(3))}
            instances.append((instance.group(1), clean_name(instance.group(2)), pins))
    return ports, aliases, instances


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, aliases, instances, scan_out_nets):
        self.instances = instances
        self.scan_out_nets = scan_out_nets
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for index, (master, name, pins) in enumerate(instances):
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[self.find(net)] = self.drivers.get(self.find(net), 0) + 1
                else:
                    self.loads.setdefault(self.find(net), []).append((index, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def next_stops(self, net, inverted, depth=0):
        """Scan flops and scan outputs that a net reaches through buffers."""
        stops = []
        root = self.find(net)
        if self.drivers.get(root, 0) > 1:
            return [("fight", net, inverted)]
        for port in self.scan_out_nets:
            if self.find(port) == root:
                stops.append(("port", port, inverted))
        for index, pin in self.loads.get(root, []):
            master, _, pins = self.instances[index]
            if master.startswith("SDF") and pin == "SI":
                stops.append(("flop", index, inverted))
            elif depth < 16 and pin == "A" and re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
                stops += self.next_stops(pins["Y"], inverted ^ master.startswith("INV"), depth + 1)
        return stops

    def trace(self, scan_in, scan_out):
        """Flops from scan_in to scan_out, and whether the chain inverts."""
        flops = []
        net, inverted = scan_in, False
        seen = set()
        while True:
            stops = self.next_stops(net, inverted)
            where = self.instances[flops[-1]][1] if flops else scan_in
            if any(kind == "fight" for kind, _, _ in stops):
                return flops, inverted, f"after {where} the chain meets a net with several drivers"
            if len(stops) != 1:
                names = [self.instances[s[1]][1] if s[0] == "flop" else s[1] for s in stops]
                return flops, inverted, f"after {where} the chain reaches {len(stops)} stops {names[:4]}"
            kind, target, inverted = stops[0]
            if kind == "port":
                if target != scan_out:
                    return flops, inverted, f"the chain ends at {target}, not {scan_out}"
                return flops, inverted, None
            if target in seen:
                return flops, inverted, "the chain loops"
            seen.add(target)
            flops.append(target)
            pins = self.instances[target][2]
            if "QN" in pins:
                net, inverted = pins["QN"], not inverted
            elif "Q" in pins:
                net = pins["Q"]
            else:
                return flops, inverted, f"{self.instances[target][1]} has no output"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def cell_models(cells_dir, work):
    """Kit models in every flavour, renamed at run time from the RVT views."""
    sources = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(cells_dir, "empty.v"))
    for source in sources:
        if not os.path.exists(source):
            fail(f"cell model {source} is missing")
    models = []
    udps_kept = False
    for flavor in FLAVORS:
        for source in sources:
            target = os.path.join(work, f"{flavor}_{os.path.basename(source)}")
            with open(source) as stream:
                text = stream.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            # Several model files repeat the UDPs, which are kept once
            if udps_kept:
                text = re.sub(r"\bprimitive\s+\w+.*?\bendprimitive\b", "", text, flags=re.S)
            udps_kept = udps_kept or "endprimitive" in text
            with open(target, "w") as stream:
                stream.write(text)
            if "endprimitive" in text:
                models.insert(0, target)
            else:
                models.append(target)
    return models


def physical_cells(instances, sources, work):
    """Empty modules for pinless cells, such as fill, that no model defines."""
    defined = set()
    for source in sources:
        with open(source) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    pinless = {}
    for master, name, pins in instances:
        if master not in defined:
            pinless[master] = pinless.get(master, True) and not pins
    unknown = sorted(master for master, empty in pinless.items() if not empty)
    if unknown:
        fail(f"no simulation model for {' '.join(unknown[:8])}")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stream:
        stream.write("".join(f"module {master};\nendmodule\n" for master in sorted(pinless)))
    return path


def write_wrapper(path, top, ports, chains):
    ties = {"test_mode": "1'b1", "scan_en": "1'b1"}
    lines = [f"module scan_top (input logic sclk, input logic [{chains - 1}:0] scan_in,",
             f"                 output logic [{chains - 1}:0] scan_out);",
             f"  {top} dut ("]
    connections = []
    for name, (direction, _, _, _) in ports.items():
        if name in ("sclk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ties:
            connections.append(f"    .{name}({ties[name]})")
        elif direction == "input":
            value = "1'b1" if name.startswith("rst_") and name.endswith("_n") else "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def delay_of(inputs, outputs, least_overlap):
    """Smallest shift and polarity under which the output repeats the input."""
    cycles = len(inputs)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(cycles - least_overlap + 1):
        tail = outputs[delay:]
        if tail == inputs[:cycles - delay]:
            return delay, False
        if tail == flipped[:cycles - delay]:
            return delay, True
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cxlsa")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "scan_shift_tb.sv"))
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--cycles", type=int, default=0)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    ports, aliases, instances = read_netlist(args.netlist, args.top)
    for name in ("sclk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    if ports["scan_in"][1] != CHAINS or ports["scan_out"][1] != CHAINS:
        fail(f"scan_in and scan_out are not {CHAINS} bits wide")

    # Structure
    netlist = Netlist(aliases, instances, [f"scan_out[{i}]" for i in range(CHAINS)])
    scan_flops = [i for i, (master, _, _) in enumerate(instances) if master.startswith("SDF")]
    if not scan_flops:
        fail("the netlist has no scan flop")
    traced = {}
    for chain in range(CHAINS):
        flops, inverted, problem = netlist.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        if problem:
            print(f"INFO chain {chain}: {problem}")
        traced[chain] = (len(flops), inverted, problem is None)
    stitched = sum(length for length, _, whole in traced.values() if whole)
    print(f"INFO {len(scan_flops)} scan flops, {stitched} on whole chains")

    # Shift
    longest = max(length for length, _, _ in traced.values())
    cycles = args.cycles or max(2 * len(scan_flops) // CHAINS, longest) + 200
    wrapper = os.path.join(args.work, "scan_top.sv")
    write_wrapper(wrapper, args.top, ports, CHAINS)
    models = cell_models(args.cells, args.work)
    models.append(physical_cells(instances, models + args.macros, args.work))
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(models + args.macros + [args.netlist, wrapper, args.testbench]) + "\n")
    log = os.path.join(args.work, "shift.log")
    run = subprocess.run(["make", "-s", "-f", os.path.join(ROOT, "tools/four_state.mk"), "scan-shift",
                          f"SCAN_SHIFT_FILES={files}", f"SCAN_SHIFT_ARGS=+cycles={cycles}",
                          f"SCAN_SHIFT_LOG={log}"], capture_output=True, text=True)
    if not os.path.exists(log):
        fail(f"the simulator did not start: {run.stderr.strip()}")
    with open(log) as stream:
        lines = stream.read().splitlines()
    samples = [line.split()[1:] for line in lines if line.startswith("SHIFT ")]
    if run.returncode != 0 or len(samples) != cycles:
        print("\n".join(lines[-20:]), file=sys.stderr)
        fail(f"the shift simulation ended after {len(samples)} of {cycles} cycles")

    # Figures
    least_overlap = min(128, cycles // 2)
    failed = 0
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        inputs = "".join(sample[0][bit] for sample in samples)
        outputs = "".join(sample[1][bit] for sample in samples).lower()
        delay, inverted = delay_of(inputs, outputs, least_overlap)
        length, expected_inversion, whole = traced[chain]
        passed = whole and delay == length and inverted == expected_inversion
        polarity = "-" if delay is None else ("inverted" if inverted else "true")
        shown = "none" if delay is None else str(delay)
        expected = length if whole else "broken"
        print(f"FIGURE scan_chain{chain}_shift_cycles {shown} {expected} {'PASS' if passed else 'FAIL'}"
              f"  {polarity}")
        failed += not passed
    covered = stitched == len(scan_flops)
    print(f"FIGURE scan_flops_on_chains {stitched} {len(scan_flops)} {'PASS' if covered else 'FAIL'}")
    failed += not covered
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
