#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.replace('\\\n', ' ').replace('\\\r\n', ' ')
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.strip()


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return group, position + 1
        if token == ';' or token == '\\':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            value = tokens[position + 2]
            group.attributes[name] = unquote(value)
            position += 3
        elif following == '(':
            end = tokens.index(')', position)
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ',']
            position = end + 1
            if position < len(tokens) and tokens[position] == '{':
                child, position = parse_group(tokens, position + 1, name, arguments)
                group.groups.append(child)
            else:
                group.attributes[name] = arguments
        else:
            raise ValueError(f'unexpected Liberty token {token!r} in {kind} {args}')
    raise ValueError(f'unterminated Liberty group {kind} {args}')


def cell_bodies(path, wanted):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*{', text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('}', position)
            opening = text.find('{', position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        tokens = TOKEN.findall(text[match.end():position])
        found[name], _ = parse_group(tokens, 0, 'cell', [name])
    return found


def expression(function, names):
    out = []
    previous_operand = False
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", function):
        operand = token not in "!*&+|^()'"
        if token == "'":
            raise ValueError(f'postfix negation in {function!r}')
        if (operand or token in '(!') and previous_operand:
            raise ValueError(f'implicit and in {function!r}')
        if operand:
            if token in '01':
                out.append("1'b" + token)
            elif token in names:
                out.append(names[token])
            else:
                raise ValueError(f'unknown name {token} in {function!r}')
        else:
            out.append({'!': '~', '*': '&', '&': '&', '+': '|', '|': '|', '^': '^', '(': '(', ')': ')'}[token])
        previous_operand = operand or token == ')'
    return ' '.join(out).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def statetable_latch(table, inputs, state):
    """A level-sensitive state table as a latch: enable when a row sets the state, data when it sets it high."""
    enables = []
    highs = []
    for row in table.split(','):
        row = row.strip()
        if not row:
            continue
        values, _, result = [part.split() for part in row.split(':')]
        if len(values) != len(inputs) or len(result) != 1:
            raise ValueError(f'state table row {row!r} not understood')
        terms = []
        for name, value in zip(inputs, values):
            if value == 'L':
                terms.append('~' + name)
            elif value == 'H':
                terms.append(name)
            elif value != '-':
                raise ValueError(f'state table value {value!r} not understood')
        condition = '(' + ' & '.join(terms) + ')' if terms else "1'b1"
        if result[0] == 'H':
            enables.append(condition)
            highs.append(condition)
        elif result[0] == 'L':
            enables.append(condition)
        elif result[0] != 'N':
            raise ValueError(f'state table result {result[0]!r} not understood')
    enable = ' | '.join(enables) or "1'b0"
    data = ' | '.join(highs) or "1'b0"
    return ['  always_latch begin', f'    if ({enable}) begin', f'      {state} = {data};', '    end', '  end']


def model(cell):
    name = cell.args[0]
    pins = {pin.args[0]: pin for pin in cell.children('pin')}
    inputs = [pin for pin, group in pins.items() if group.attributes.get('direction') == 'input']
    outputs = [pin for pin, group in pins.items() if group.attributes.get('direction') == 'output']
    names = {pin: pin for pin in inputs}
    body = []
    declared = []

    for ff in cell.children('ff'):
        if 'clear' in ff.attributes or 'preset' in ff.attributes:
            raise ValueError(f'{name}: flops with clear or preset are not modelled')
        state, inverse = ff.args
        clock = ff.attributes['clocked_on'].strip()
        if clock not in inputs:
            raise ValueError(f'{name}: clock {clock!r} not understood')
        names[state] = state
        names[inverse] = '~' + state
        declared.append(state)
        body.append(f'  always_ff @(posedge {clock}) begin')
        body.append(f'    {state} <= {expression(ff.attributes["next_state"], names)};')
        body.append('  end')

    for latch in cell.children('latch'):
        if 'clear' in latch.attributes or 'preset' in latch.attributes:
            raise ValueError(f'{name}: latches with clear or preset are not modelled')
        state, inverse = latch.args
        names[state] = state
        names[inverse] = '~' + state
        declared.append(state)
        body.append('  always_latch begin')
        body.append(f'    if ({expression(latch.attributes["enable"], names)}) begin')
        body.append(f'      {state} = {expression(latch.attributes["data_in"], names)};')
        body.append('    end')
        body.append('  end')

    for table in cell.children('statetable'):
        table_inputs = table.args[0].split()
        table_states = table.args[1].split()
        if len(table_states) != 1 or any(pin not in inputs for pin in table_inputs):
            raise ValueError(f'{name}: state table {table.args} not understood')
        state = table_states[0]
        names[state] = state
        declared.append(state)
        body.extend(statetable_latch(table.attributes['table'], table_inputs, state))

    for pin in outputs:
        attributes = pins[pin].attributes
        function = attributes.get('function', attributes.get('state_function'))
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        body.append(f'  assign {pin} = {expression(function, names)};')

    ports = [f'  input  logic {pin}' for pin in inputs] + [f'  output logic {pin}' for pin in outputs]
    lines = [f'module {name} (', ',\n'.join(ports), ');', '']
    lines += [f'  logic {state};' for state in declared]
    if declared:
        lines.append('')
    lines += body
    lines += ['', 'endmodule', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('netlists', nargs='+')
    options = parser.parse_args()

    wanted = set()
    for path in options.netlists:
        with open(path) as handle:
            wanted.update(re.findall(r'^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s', handle.read(), re.M))

    cells = {}
    for path in options.lib:
        for cell_name, cell in cell_bodies(path, wanted - set(cells)).items():
            cells[cell_name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit('no Liberty view for ' + ' '.join(missing))

    with open(options.out, 'w') as handle:
        for cell_name in sorted(cells):
            try:
                handle.write(model(cells[cell_name]) + '\n')
            except ValueError as error:
                sys.exit(f'{error}')
    print(f'{len(cells)} cell models written to {options.out}')


if __name__ == '__main__':
    main()
