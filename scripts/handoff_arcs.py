#!/usr/bin/env python3
# Port arcs of the timing views against the routed levels

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith('/*') and token != '\\\n']
    root = Group('file', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        if tokens[position + 1] == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[name] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
            continue
        end = tokens.index(')', position)
        args = [unquote(arg) for arg in tokens[position + 2:end] if arg != ',']
        position = end + 1
        if position < len(tokens) and tokens[position] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes[name] = args
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(library, table, conditions):
    if table.args[0] == 'scalar':
        return numbers(table.attributes['values'][0])[0]
    template = library.find('lu_table_template', table.args[0])[0].attributes
    axes = []
    for number in (1, 2):
        variable = template.get(f'variable_{number}')
        if variable is None:
            continue
        index = table.attributes.get(f'index_{number}', template.get(f'index_{number}'))
        axes.append((variable, numbers(' '.join(index))))
    rows = [numbers(row) for row in table.attributes['values']]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], conditions[axes[0][0]])
    column = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, conditions[axes[0][0]])


def view_value(library, cell, row, load):
    pin = cell.find('pin', row['port']) + [found for bus in cell.find('bus') for found in bus.find('pin', row['port'])]
    if not pin:
        raise SystemExit(f"handoff-arcs: {row['port']} is not a pin of {cell.args[0]}")
    edge = row['edge']
    if row['arc'] == 'period':
        groups = [group for group in pin[0].find('timing') if group.attributes.get('timing_type') == 'minimum_period']
        return table_value(library, groups[0].find('rise_constraint')[0], {})
    # Ports without a driving cell switch in no time
    if row['arc'] in ('setup', 'hold'):
        kind = f"{row['arc']}_rising"
        groups = [group for group in pin[0].find('timing') if group.attributes.get('timing_type') == kind]
        table = groups[0].find(f'{edge}_constraint')[0]
        conditions = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
    else:
        # Early delays stand in the groups with an sdf_cond. The view holds
        # the port's own wire as the pin's capacitance, and a timer adds it to
        # the load.
        early = row['arc'] == 'min'
        load += float(pin[0].attributes.get(f'{edge}_capacitance', pin[0].attributes.get('capacitance', 0)))
        groups = [group for group in pin[0].find('timing') if group.attributes.get('timing_type') == 'rising_edge']
        sided = [group for group in groups if ('sdf_cond' in group.attributes) == early]
        table = (sided or groups)[0].find(f'cell_{edge}')[0]
        conditions = {'input_net_transition': 0.0, 'total_output_net_capacitance': load}
    return table_value(library, table, conditions)


def sdc_settings(path):
    text = Path(path).read_text()
    derates = dict(re.findall(r'^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$', text, re.M))
    load = re.search(r'^set_load ([0-9.]+) \[all_outputs\]$', text, re.M)
    if set(derates) != {'early', 'late'} or load is None:
        raise SystemExit(f'handoff-arcs: {path} lacks the cell derates or the output load')
    return {side: float(value) for side, value in derates.items()}, float(load.group(1))


def main():
    parser = argparse.ArgumentParser(description='Port arcs of the timing views against the routed levels')
    parser.add_argument('--timing', nargs='+', required=True, help='arc tables of the routed levels')
    parser.add_argument('--views', required=True, help='folder of the hand-off views')
    parser.add_argument('--sdc', nargs='+', required=True, help='LEVEL=SDC of the timing views')
    parser.add_argument('--out', help='Markdown copy of the table')
    parser.add_argument('--tolerance', type=float, default=1.0, help='largest difference that passes, in ps')
    args = parser.parse_args()
    sdc = {level: sdc_settings(path) for level, path in (item.split('=', 1) for item in args.sdc)}

    rows = []
    for path in args.timing:
        with open(path) as handle:
            rows.extend(csv.DictReader(handle, delimiter='\t'))
    levels = list(sdc)
    corners = ['slow', 'typical', 'fast']
    rows.sort(key=lambda row: (levels.index(row['level']), corners.index(row['corner'])))
    libraries = {}
    lines = []
    for row in rows:
        level, corner = row['level'], row['corner']
        key = (level, corner)
        if key not in libraries:
            library = read_liberty(Path(args.views) / level / f'{level}_{corner}.lib')
            libraries[key] = (library, library.find('cell', level)[0])
            print(f'handoff-arcs: read the {corner} view of {level}')
        library, cell = libraries[key]
        derates, load = sdc[level]
        value = view_value(library, cell, row, load)

        # Delay arcs take the SDC's cell derate in a timer, checks do not
        timed = value
        if row['arc'] in ('max', 'min'):
            timed = value * derates['late' if row['arc'] == 'max' else 'early']
        if row['arc'] == 'period':
            name = 'clk minimum period'
        elif row['arc'] in ('setup', 'hold'):
            name = f"{row['port']} {row['arc']} ({row['edge']})"
        else:
            name = f"clk to {row['port']} {row['arc']} ({row['edge']})"
        sram = any(cell_name.startswith(('fakeram', 'pucch_slice')) for cell_name in row['cells'].split(','))
        level_value = float(row['value'])
        lines.append((level, name + (' *' if sram else ''), corner, value, timed, level_value, timed - level_value))

    header = ('Level', 'Arc', 'Corner', 'Liberty (ps)', 'Liberty timed (ps)', 'Level (ps)', 'Difference (ps)')
    table = ['| ' + ' | '.join(header) + ' |', '|' + '---|' * len(header)]
    for level, name, corner, value, timed, level_value, difference in lines:
        table.append(f'| {level} | {name} | {corner} | {value:.2f} | {timed:.2f} | {level_value:.2f} | '
                     f'{difference:+.2f} |')
    table.append('')
    table.append('Arcs marked * have a path through an SRAM or a slice timing view.')
    for level, (derates, load) in sdc.items():
        table.append(f"Liberty timed for {level}: delay arcs times the cell derate of its SDC "
                     f"({derates['late']} late, {derates['early']} early), as a timer applies it to the view, "
                     f"checks as written; outputs at {load:g} fF.")
    if args.out:
        Path(args.out).write_text('\n'.join(table) + '\n')
        print(f'handoff-arcs: wrote {args.out}')

    # Sum up each level and corner, and list the arcs past the tolerance
    for level in levels:
        for corner in corners:
            group = [line for line in lines if line[0] == level and line[2] == corner]
            if not group:
                continue
            worst = max(group, key=lambda line: abs(line[6]))
            print(f'handoff-arcs: {level} {corner}, {len(group)} arcs, largest difference {worst[6]:+.2f} ps '
                  f'({worst[1]})')
    missed = [line for line in lines if abs(line[6]) > args.tolerance]
    for level, name, corner, value, timed, level_value, difference in missed:
        print(f'handoff-arcs: {level} {name} {corner}: view {timed:.2f} ps, level {level_value:.2f} ps, '
              f'{difference:+.2f} ps')
    worst = max(lines, key=lambda line: abs(line[6]))
    verdict = 'FAIL' if missed else 'PASS'
    print(f'HANDOFF ARCS {verdict}: {len(lines)} arcs, {len(missed)} past {args.tolerance:g} ps, largest difference '
          f'{worst[6]:+.2f} ps ({worst[0]} {worst[1]}, {worst[2]})')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
