#!/usr/bin/env python3
# ============================================================================
# four_state.py  Four-state power-up runs of the RTL
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_models, fail

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases/four_state_runs.txt"))
    parser.add_argument("--testbench", default=os.path.join(ROOT, "tests/four_state_tb.sv"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own/four_state"))
    args = parser.parse_args()

    # Sources
    try:
        with open(args.design) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    missing = [name for name in sources + [args.testbench, args.cases] if not os.path.exists(name)]
    if missing:
        fail(f"missing sources: {' '.join(os.path.relpath(name, ROOT) for name in missing)}")
    with open(args.cases) as stream:
        runs = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not runs:
        fail(f"{args.cases} names no run")

    os.makedirs(args.work, exist_ok=True)
    models = cell_models(args.cells, args.work)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(models + sources + [args.testbench]) + "\n")

    # Runs
    failed = 0
    for index, plusargs in enumerate(runs):
        log = os.path.join(args.work, f"run{index}.log")
        if os.path.exists(log):
            os.remove(log)
        run = subprocess.run(["make", "-s", "-f", os.path.join(ROOT, "tools/four_state.mk"), "four-state",
                              f"FOUR_STATE_FILES={files}", f"FOUR_STATE_ARGS={plusargs}",
                              f"FOUR_STATE_LOG={log}"], capture_output=True, text=True)
        text = open(log).read() if os.path.exists(log) else run.stderr
        verdict = re.search(r"^FOUR_STATE (PASS|FAIL) (\d+) unknown in (\d+) samples", text, re.M)
        if not verdict:
            print("\n".join(text.splitlines()[-15:]), file=sys.stderr)
            fail(f"run {index} ({plusargs}) ended without a verdict; see {log}")
        unknown = int(verdict.group(2))
        passed = verdict.group(1) == "PASS" and run.returncode == 0 and unknown == 0
        for line in text.splitlines():
            if " unknown: " in line:
                print(f"INFO run {index}: {line.strip()}")
        print(f"FIGURE four_state_run{index}_unknown_samples {unknown} 0 {'PASS' if passed else 'FAIL'}"
              f"  {plusargs}")
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
