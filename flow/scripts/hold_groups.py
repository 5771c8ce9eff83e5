#!/usr/bin/env python3
# ============================================================================
# hold_groups.py  Hold delay cells of a netlist by endpoint group
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)')
SYNCHRONIZER = re.compile(r'(^|/)(stage|meta|sync)(\[|\$|$)|^u_clk_root/')


def parse(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'ERROR no module in {path}')
    body = module.group(3)
    outputs = set()
    cells = {}
    nets = collections.defaultdict(list)
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == 'output':
            for name in re.findall(r'(\\\S+|[A-Za-z_]\w*)\s*(?:,|$)', statement.split(None, 1)[1].split(']')[-1]):
                outputs.add(name.strip())
            continue
        if keyword in ('input', 'wire', 'inout', 'assign', 'reg', 'supply0', 'supply1'):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f'ERROR unparsed statement: {statement[:120]}')
        master, name, pins = match.groups()
        name = name.strip().lstrip('\\')
        cells[name] = master
        for pin, net in CONNECTION.findall(pins):
            bits = [net]
            if net.startswith('{'):
                bits = [bit for bit in net.strip('{} ').split(',') if bit.strip()]
            for index, bit in enumerate(bits):
                bit = bit.strip().lstrip('\\')
                if bit:
                    nets[bit].append((name, pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'))
    return cells, nets, outputs


def group_of(cells, instance, pin, prefixes):
    master = cells[instance]
    if master.startswith('fake'):
        unit = instance.split('/')[0]
        return f'macro inputs, {unit}'
    if pin == 'SI':
        return 'scan shift'
    if SYNCHRONIZER.search(instance):
        return 'synchronizers'
    if any(instance.startswith(prefix) for prefix in prefixes):
        return 'hold or repair cell'
    return 'other register and port inputs'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--prefix', default='hold', help='name prefix of the hold delay cells')
    parser.add_argument('--detail', help='file for the cells of each endpoint')
    parser.add_argument('--base', help='netlist of an earlier stage, whose hold cells are counted apart')
    arguments = parser.parse_args()

    cells, nets, outputs = parse(arguments.netlist)
    hold = re.compile(rf'^{re.escape(arguments.prefix)}\d+$')
    earlier = set()
    if arguments.base:
        base_cells, _, _ = parse(arguments.base)
        earlier = {name for name in base_cells if hold.match(name)}

    output_net = {}
    for instance, master in cells.items():
        if hold.match(instance):
            output_net[instance] = None
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in output_net and pin == 'Y':
                output_net[instance] = net
    if not output_net:
        sys.exit(f'ERROR no cell named {arguments.prefix}N in {arguments.netlist}')

    # Each hold cell is followed through the chain it starts to the pins at its
    # end, and counts toward each of their groups in equal shares.
    share = collections.defaultdict(float)
    endpoints = collections.defaultdict(set)
    share_early = collections.defaultdict(float)
    per_endpoint = collections.defaultdict(float)
    for instance, net in output_net.items():
        if net is None:
            sys.exit(f'ERROR hold cell {instance} drives nothing')
        ends = set()
        front = [net]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs or re.sub(r'\[\d+\]$', '', current) in outputs:
                ends.add(('output port', current))
            for load, pin in nets[current]:
                if load == instance and pin == 'Y':
                    continue
                if hold.match(load):
                    if pin == 'A' and output_net[load]:
                        front.append(output_net[load])
                    continue
                ends.add((group_of(cells, load, pin, ()), f'{load}/{pin}'))
        if not ends:
            sys.exit(f'ERROR chain from {instance} reaches no endpoint')
        for group, endpoint in ends:
            share[group] += 1.0 / len(ends)
            endpoints[group].add(endpoint)
            per_endpoint[(group, endpoint)] += 1.0 / len(ends)
            if instance in earlier:
                share_early[group] += 1.0 / len(ends)

    if arguments.detail:
        with open(arguments.detail, 'w') as detail:
            for (group, endpoint), cells_here in sorted(per_endpoint.items(), key=lambda item: -item[1]):
                detail.write(f'{cells_here:6.1f}  {group:36s} {endpoint}\n')

    total = sum(share.values())
    print(f'{"Group":40s} {"Endpoints":>9s} {"Cells":>7s}' + (f' {"Earlier":>7s} {"Later":>7s}' if earlier else ''))
    for group in sorted(share, key=lambda name: -share[name]):
        line = f'{group:40s} {len(endpoints[group]):9d} {share[group]:7.0f}'
        if earlier:
            line += f' {share_early[group]:7.0f} {share[group] - share_early[group]:7.0f}'
        print(line)
    line = f'{"Total":40s} {sum(len(value) for value in endpoints.values()):9d} {total:7.0f}'
    if earlier:
        line += f' {sum(share_early.values()):7.0f} {total - sum(share_early.values()):7.0f}'
    print(line)


if __name__ == '__main__':
    main()
