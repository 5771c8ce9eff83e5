#!/usr/bin/env python3
# ============================================================================
# link_chains.py  Scan chain order for the link ECO netlist
# ============================================================================
"""Carry the scan chains of the routed block over to a new netlist.

Registers keep their place in their chain. A register whose name changed
only in its cell suffix is renamed in the layout, registers that the new
netlist drops leave their chain, and new registers join the chain given by
--new-chain after its first flop.
"""

import argparse
import re
import sys

# Flops that the scan swap keeps plain
PLAIN = ("u_lnk_rst_sync", "u_emu_rst_sync", "u_cfg_rst_sync", "u_clk_root")


def read_chains(path, count):
    source_of = {}
    outputs = {}
    for line in open(path):
        kind, name, source_kind, source, inverted = line.rstrip("\n").split("\t")
        if inverted != "0":
            sys.exit(f"{name}: its scan input is the inverse of {source}")
        name = name.replace("\\", "")
        source = source.replace("\\", "")
        if kind == "scan_in":
            source_of[name] = (source_kind, source)
        else:
            outputs[name] = source
    following = {}
    for flop, (source_kind, source) in source_of.items():
        key = "port:" + source if source_kind == "port" else source
        if key in following:
            sys.exit(f"{key} feeds two scan inputs")
        following[key] = flop
    chains = []
    for index in range(count):
        order = []
        flop = following.get(f"port:scan_in[{index}]")
        while flop is not None:
            order.append(flop)
            flop = following.get(flop)
        if not order or outputs.get(f"scan_out[{index}]") != order[-1]:
            sys.exit(f"chain {index} does not end on scan_out[{index}]")
        chains.append(order)
    if sum(len(order) for order in chains) != len(source_of):
        sys.exit("some scan flops are on no chain")
    return chains


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def read_registers(path):
    text = open(path).read()
    pattern = re.compile(r"^\s+(DFF\w+)\s+\\?(\S+)\s*\(", re.M)
    return {match.group(2): match.group(1) for match in pattern.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--new-chain", type=int, required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--renames", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains, args.count)
    registers = read_registers(args.netlist)
    by_stem = {}
    for name in registers:
        by_stem.setdefault(name.rsplit("$", 1)[0], []).append(name)

    renames = {}
    dropped = []
    placed = set()
    for order in chains:
        kept = []
        for flop in order:
            if flop in registers:
                kept.append(flop)
            elif len(by_stem.get(flop.rsplit("$", 1)[0], [])) == 1:
                renames[flop] = by_stem[flop.rsplit("$", 1)[0]][0]
                kept.append(renames[flop])
            else:
                dropped.append(flop)
        order[:] = kept
        placed.update(kept)

    added = sorted(name for name, cell in registers.items()
                   if cell.startswith("DFFHQN") and name not in placed
                   and not any(part in name for part in PLAIN))
    target = chains[args.new_chain]
    target[1:1] = added

    with open(args.order, "w") as stream:
        for index, order in enumerate(chains):
            for flop in order:
                stream.write(f"{index} {flop}\n")
    # The layout keeps a flat name's slashes and brackets escaped, so that
    # the DEF and SPEF do not read them as hierarchy
    with open(args.renames, "w") as stream:
        for old, new in sorted(renames.items()):
            stream.write(f"{escaped(old)} {escaped(new)}\n")

    print(f"scan chains: {sum(len(order) for order in chains)} flops, {len(renames)} renamed, "
          f"{len(dropped)} dropped, {len(added)} new in chain {args.new_chain}")
    for name in dropped:
        print(f"  dropped {name}")
    for name in added:
        print(f"  new     {name}")


if __name__ == "__main__":
    main()
