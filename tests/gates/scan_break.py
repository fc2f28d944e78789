#!/usr/bin/env python3

import argparse
import re
import sys


def verilog_name(name):
    name = name.replace('\\', '')
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def scan_input(netlist, instance):
    start = netlist.find(f' {verilog_name(instance)}')
    if start < 0:
        sys.exit(f'instance {instance} not found in the netlist')
    end = netlist.find(');', start)
    match = re.compile(r'\.SI\(([^()]*)\)').search(netlist, start, end)
    if not match:
        sys.exit(f'instance {instance} has no SI connection')
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--first', type=int, required=True)
    parser.add_argument('--second', type=int, required=True)
    parser.add_argument('elements')
    parser.add_argument('netlist')
    parser.add_argument('out')
    options = parser.parse_args()

    flops = {}
    with open(options.elements) as handle:
        for line in handle:
            chain, position, kind, name = line.split()[:4]
            if int(chain) == options.chain and kind == 'flop':
                flops[int(position)] = name
    for position in (options.first, options.second):
        if position not in flops:
            sys.exit(f'chain {options.chain} has no flop at position {position}')

    with open(options.netlist) as handle:
        netlist = handle.read()

    # swap the two scan inputs, so the flops between them leave the chain as a loop of their own
    first = scan_input(netlist, flops[options.first])
    second = scan_input(netlist, flops[options.second])
    if first.start() > second.start():
        first, second = second, first
    netlist = (netlist[:first.start(1)] + second.group(1) + netlist[first.end(1):second.start(1)]
               + first.group(1) + netlist[second.end(1):])

    with open(options.out, 'w') as handle:
        handle.write(netlist)
    print(f'chain {options.chain}: scan inputs of {flops[options.first]} and {flops[options.second]} swapped')


if __name__ == '__main__':
    main()
