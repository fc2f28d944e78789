#!/usr/bin/env python3

import argparse
import sys

# a candidate length counts only if at least this many samples confirm it
CONFIRMING = 32


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            chain, flops, latches, inverting = (int(field) for field in fields[:4])
            clocks = fields[4] if len(fields) > 4 else '-'
            chains[chain] = (flops, latches, inverting, clocks)
    return chains


def read_trace(path):
    inputs = []
    outputs = []
    done = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'done':
                done = int(fields[1])
                continue
            if len(fields) != 3 or int(fields[0]) != len(inputs):
                raise ValueError(f'trace line not understood: {line.strip()!r}')
            inputs.append(int(fields[1], 16))
            outputs.append(int(fields[2], 16))
    if done != len(inputs):
        raise ValueError('the simulation did not finish')
    return inputs, outputs


# sample k is taken after clock edge k + 1, so a chain of n flops shows the input of cycle k - n + 1
def matches(inputs, outputs, chain, flops, inverting):
    delay = flops - 1
    if delay < 0 or delay > len(inputs) - CONFIRMING:
        return False
    for cycle in range(delay, len(inputs)):
        expected = ((inputs[cycle - delay] >> chain) & 1) ^ inverting
        if (outputs[cycle] >> chain) & 1 != expected:
            return False
    return True


def simulated_length(inputs, outputs, chain):
    for flops in range(1, len(inputs) - CONFIRMING + 2):
        for inverting in (0, 1):
            if matches(inputs, outputs, chain, flops, inverting):
                return flops, inverting
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('chains')
    parser.add_argument('trace')
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        inputs, outputs = read_trace(options.trace)
    except (OSError, ValueError) as error:
        print(f'{error}')
        print('SCAN SHIFT FAIL')
        return 1

    failures = 0
    if sorted(chains) != list(range(16)):
        print(f'{len(chains)} chains traced, 16 expected')
        failures += 1
    longest = max((flops for flops, _, _, _ in chains.values()), default=0)
    if len(inputs) < longest + 16:
        print(f'{len(inputs)} shift cycles, at least {longest + 16} needed')
        failures += 1

    print(f'{"chain":<6}{"clocks":<22}{"length":>7}{"lockup":>8}{"inverting":>11}{"simulated":>11}  result')
    for chain in sorted(chains):
        flops, latches, inverting, clocks = chains[chain]
        if matches(inputs, outputs, chain, flops, inverting):
            simulated = str(flops)
            result = 'pass'
        else:
            found, found_inverting = simulated_length(inputs, outputs, chain)
            if found is None:
                simulated = 'none'
                result = 'FAIL no shifted copy of scan_in'
            elif found != flops:
                simulated = str(found)
                result = 'FAIL length differs from the trace'
            else:
                simulated = str(found)
                result = 'FAIL inversion differs from the trace'
            failures += 1
        print(f'{chain:<6}{clocks:<22}{flops:>7}{latches:>8}{"yes" if inverting else "no":>11}{simulated:>11}  {result}')

    print(f'{len(inputs)} shift cycles, longest chain {longest}')
    print('SCAN SHIFT FAIL' if failures else 'SCAN SHIFT PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
