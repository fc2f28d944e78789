#!/usr/bin/env python3

import argparse
import re
import sys

BLOCK = re.compile(r'^(module|primitive)\s+([A-Za-z0-9_]+)\b.*?^end\1\b', re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--kit', action='append', required=True, help='kit cell model file (RVT)')
    parser.add_argument('netlists', nargs='+')
    options = parser.parse_args()

    wanted = set()
    for path in options.netlists:
        with open(path) as handle:
            wanted.update(re.findall(r'^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s', handle.read(), re.M))

    modules = {}
    primitives = {}
    for path in options.kit:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == 'primitive' else modules
            target.setdefault(name, match.group(0))

    # the kit gives RVT models only, and the LVT and SLVT cells take them under their own names
    out = ['`timescale 1ns/10ps', '']
    missing = []
    for cell in sorted(wanted):
        base, _ = cell.rsplit('_', 1)
        source = modules.get(base + '_R')
        if source is None:
            missing.append(cell)
            continue
        renamed = re.sub(r'^module\s+' + re.escape(base) + r'_R\b', 'module ' + cell, source, count=1)
        out += ['`celldefine', renamed, '`endcelldefine', '']
    if missing:
        sys.exit('no kit model for ' + ' '.join(missing))
    out += [text for _, text in sorted(primitives.items())]

    with open(options.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'{len(wanted)} kit cell models written to {options.out}')


if __name__ == '__main__':
    main()
