#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(([^()]*)\)')
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', re.M)
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN', 'rdata_out'}


def instances(netlist):
    for match in INSTANCE.finditer(netlist):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield master, name.strip(), pins, match


def divider_macros(netlist, out):
    flops = {}
    for master, name, pins, _ in instances(netlist):
        for divider in ('fe_div', 'dfi_div'):
            if name.startswith(f'\\u_clkgen.{divider}$') and 'D' in pins:
                flops.setdefault(divider, []).append(name)
    if sorted(flops) != ['dfi_div', 'fe_div'] or any(len(names) != 1 for names in flops.values()):
        sys.exit(f'divider registers not found as one flop each: {flops}')
    fe = f'dut.{flops["fe_div"][0]} .D'
    dfi = f'dut.{flops["dfi_div"][0]} .D'
    with open(out, 'w') as handle:
        handle.write(f'`define DIVIDER_FORCE(fe, dfi) force {fe} = fe; force {dfi} = dfi;\n')
        handle.write(f'`define DIVIDER_RELEASE release {fe}; release {dfi};\n')
    print(f'divider registers {flops["fe_div"][0]} and {flops["dfi_div"][0]}')


# the register behind an output port, through buffers and inverters
def driving_flop(netlist, port):
    drivers = {}
    for master, name, pins, match in instances(netlist):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name, pins, match)
    assigns = {left.strip(): right.strip() for left, right in ASSIGN.findall(netlist)}
    net = port
    for _ in range(16):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            sys.exit(f'no driver found for {net}')
        master, name, pins, match = drivers[net]
        if master.startswith('DFF'):
            return master, name, pins, match
        if not re.match(r'(BUF|INV|HB)', master):
            sys.exit(f'{port} is driven by {master} {name}, not by a register through buffers')
        net = pins['A']
    sys.exit(f'no register found behind {port}')


def break_reset(netlist, port, out):
    master, name, pins, match = driving_flop(netlist, port)

    # the register takes its own output as its next state, so its reset logic is gone and it keeps its unknown
    body = match.group(3)
    broken = re.sub(r'\.D\([^()]*\)', f'.D({pins["QN"]})', body, count=1)
    netlist = netlist[:match.start(3)] + broken + netlist[match.end(3):]
    with open(out, 'w') as handle:
        handle.write(netlist)
    print(f'{port}: register {name} ({master}) loses its reset, D now takes its own QN')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dividers', help='write the divider force macros to this file')
    parser.add_argument('--break-port', help='remove the reset of the register behind this output port')
    parser.add_argument('--out', help='broken copy of the netlist')
    parser.add_argument('netlist')
    options = parser.parse_args()

    with open(options.netlist) as handle:
        netlist = handle.read()
    if options.dividers:
        divider_macros(netlist, options.dividers)
    if options.break_port:
        break_reset(netlist, options.break_port, options.out)


if __name__ == '__main__':
    main()
