#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py  Equivalence proofs of surviving mutants
# ============================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is one module with one text replaced. The sign-off reads the
# case in tx_pack as a parallel multiplexer, and its simulation of that
# multiplexer gives the later item when two selects are high, so the mutated
# case assigns the items in order and lets the last match stand.
TX_PACK_CASE = """    case (body_sel)
      BODY_HDR:    body = header_body;
      BODY_LINE:   body = line;
      BODY_REPLAY: body = replay_body;
      default:     body = ctl_body;
    endcase"""

MUTANTS = {
    "tx_pack_body_line": {
        "about": "u_tx_pack.body_sel[0] stuck at 0 in 'BODY_LINE: body = line;'",
        "top": "tx_pack",
        "clocks": ["clk"],
        "sources": ["rtl/cxlsa_pkg.sv", "rtl/clk_gate.sv", "rtl/crc16.sv", "rtl/tx_pack.sv"],
        "file": "rtl/tx_pack.sv",
        "original": TX_PACK_CASE,
        "mutated": """    body = ctl_body;
    if (body_sel == BODY_HDR)
      body = header_body;
    if ({body_sel[1], 1'b0} == BODY_LINE)
      body = line;
    if (body_sel == BODY_REPLAY)
      body = replay_body;""",
    },
    "emu_s2m_line_push": {
        "about": "u_emu_s2m.line_full stuck at 1 in 'line_full & line_ready'",
        "top": "emu_s2m",
        "clocks": ["eclk"],
        "sources": ["rtl/clk_gate.sv", "rtl/emu_s2m.sv"],
        "file": "rtl/emu_s2m.sv",
        "original": "assign line_push  = line_full & line_ready;",
        "mutated": "assign line_push  = 1'b1 & line_ready;",
    },
}

# Mutants that change the function, run by name to see the proof fail
CONTROLS = {
    "tx_pack_body_line_first": dict(
        MUTANTS["tx_pack_body_line"],
        about="the same stuck bit with the first matching item taking the case",
        mutated="""    if (body_sel == BODY_HDR)
      body = header_body;
    else if ({body_sel[1], 1'b0} == BODY_LINE)
      body = line;
    else if (body_sel == BODY_REPLAY)
      body = replay_body;
    else
      body = ctl_body;"""),
    "emu_s2m_dat_ready": dict(
        MUTANTS["emu_s2m_line_push"],
        about="u_emu_s2m.line_full stuck at 1 in '~line_full | line_push'",
        original="assign dat_ready  = (~line_full | line_push) & ~rst & ~flush;",
        mutated="assign dat_ready  = (1'b0 | line_push) & ~rst & ~flush;"),
}

LIB_GROUPS = ["AO_LVT_SS_nldm_211120.lib.gz", "INVBUF_LVT_SS_nldm_220122.lib.gz", "OA_LVT_SS_nldm_211120.lib.gz",
              "SIMPLE_LVT_SS_nldm_211120.lib.gz", "SEQ_LVT_SS_nldm_220123.lib"]


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

def make(target, settings):
    command = ["make", "-s", "-f", "tools/mutant_proof.mk", target] + [f"{k}={v}" for k, v in settings.items()]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr, file=sys.stderr)
        fail(f"make {target} failed for {settings['PROOF_TOP']}")


def status_of(folder, leg):
    path = os.path.join(folder, f"{leg}.status")
    try:
        with open(path) as stream:
            return int(stream.read().strip())
    except (OSError, ValueError):
        fail(f"{path} holds no exit status")


def prove(name, mutant, work, libs):
    folder = os.path.join(work, name)
    os.makedirs(os.path.join(folder, "src"), exist_ok=True)

    path = os.path.join(ROOT, mutant["file"])
    with open(path) as stream:
        text = stream.read()
    if text.count(mutant["original"]) != 1:
        fail(f"{mutant['file']} no longer holds the text of mutant {name} exactly once")
    mutated_file = os.path.join(folder, "src", os.path.basename(path))
    with open(mutated_file, "w") as stream:
        stream.write(text.replace(mutant["original"], mutant["mutated"]))

    sources = [os.path.join(ROOT, s) for s in mutant["sources"]]
    settings = {
        "PROOF_DIR": folder,
        "PROOF_TOP": mutant["top"],
        "PROOF_RTL": " ".join(sources),
        "PROOF_MUTANT": " ".join(mutated_file if s == path else s for s in sources),
        "PROOF_LIBS": " ".join(libs),
        "PROOF_CLOCKS": " ".join(mutant["clocks"]),
    }
    make("mutant-inputs", settings)
    make("against-rtl", settings)
    make("against-mutant", settings)

    # The mutant's netlist must equal the original RTL, and also the mutated
    # RTL, so that the synthesis of the mutant is proved as well
    against_rtl = status_of(folder, "against_rtl")
    against_mutant = status_of(folder, "against_mutant")
    words = {0: "equivalent", 1: "different", 2: "undecided"}
    verdict = words.get(against_rtl, f"not run (exit {against_rtl})")
    synthesis = words.get(against_mutant, f"not run (exit {against_mutant})")
    proved = against_rtl == 0 and against_mutant == 0
    print(f"PROOF {name} {verdict} to the RTL, netlist {synthesis} to the mutant  "
          f"{'PASS' if proved else 'FAIL'}  {mutant['about']}")
    return proved


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS) + sorted(CONTROLS))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/mutant_proofs"))
    args = parser.parse_args()

    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = [os.path.join(nldm, f"asap7sc7p5t_{group}") for group in LIB_GROUPS]
    missing = [lib for lib in libs if not os.path.exists(lib)]
    if missing:
        fail(f"missing Liberty files: {' '.join(missing)}")

    work = os.path.realpath(args.work)
    chosen = args.mutant or sorted(MUTANTS)
    every = dict(MUTANTS, **CONTROLS)
    failed = sum(not prove(name, every[name], work, libs) for name in chosen)
    print(f"{len(chosen) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
