#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Timing model arcs against the routed timing
# ----------------------------------------------------------------------------

import argparse
import bisect
import csv
import re
import sys

# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(items):
        name = items[position]
        if name == '}':
            stack.pop()
            position += 1
            continue
        if items[position + 1] == ':':
            end = items.index(';', position)
            stack[-1].attributes[name] = ' '.join(items[position + 2:end]).strip('"')
            position = end + 1
            continue
        if items[position + 1] != '(':
            raise ValueError(f'{path}: unexpected token {items[position + 1]!r} after {name!r}')
        close = items.index(')', position)
        args = [item.strip('"') for item in items[position + 2:close] if item != ',']
        position = close + 1
        if position < len(items) and items[position] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            if position < len(items) and items[position] == ';':
                position += 1
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


def numbers(text):
    return [float(value) for value in text.split(',') if value.strip()]


# ============================================================================
# Table lookup
# ============================================================================

def segment(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, point):
    template = templates.get(table.args[0], {})
    variables = [template.get(f'variable_{number}') for number in (1, 2)]
    axes = []
    for number in (1, 2):
        index = table.attributes.get(f'index_{number}') or template.get(f'index_{number}')
        if index:
            axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attributes['values'][0]]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        rows = [rows[0]]
        axes = [[0.0], axes[0]]
        variables = [None, variables[0]]
    first = segment(axes[0], point[variables[0]] if variables[0] else 0.0)
    second = segment(axes[1], point[variables[1]])

    def along(row):
        return row[second[0]] + (row[second[1]] - row[second[0]]) * second[2]

    low, high = along(rows[first[0]]), along(rows[first[1]])
    return low + (high - low) * first[2]


# ============================================================================
# Model arcs
# ============================================================================

# Model groups and tables by the routed figure that they stand for
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
DELAYS = {'min_clock_tree_path': 'clock_tree_min', 'max_clock_tree_path': 'clock_tree_max'}


def model_arcs(library):
    templates = {}
    for template in library.find('lu_table_template'):
        entry = {key: value for key, value in template.attributes.items() if key.startswith('variable')}
        for key in ('index_1', 'index_2'):
            if key in template.attributes:
                entry[key] = template.attributes[key]
        templates[template.args[0]] = entry
    templates['scalar'] = {}

    arcs = []
    for cell in library.find('cell'):
        pins = cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]
        for pin in pins:
            for timing in pin.find('timing'):
                kind = timing.attributes.get('timing_type', 'combinational')
                if kind in CHECKS or kind in ('minimum_period', 'min_pulse_width'):
                    arc = CHECKS.get(kind, kind)
                    tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
                elif kind == 'rising_edge':
                    arc = 'delay_min' if 'sdf_cond' in timing.attributes else 'delay_max'
                    tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
                elif kind in DELAYS:
                    arc = DELAYS[kind]
                    tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
                else:
                    raise ValueError(f'pin {pin.args[0]}: no routed figure for timing_type {kind}')
                related = timing.attributes.get('related_pin', '')
                for edge, table_kind in tables.items():
                    for table in timing.find(table_kind):
                        arcs.append(((pin.args[0], arc, edge, related), table))
    return arcs, templates


# ============================================================================
# Comparison
# ============================================================================

def describe(key):
    pin, arc, edge, related = key
    return f'{pin} {arc} {edge}' + (f' from {related}' if related else '')


def compare(model_path, routed_path, tolerance, floor):
    root = parse_liberty(model_path)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{model_path} holds {len(libraries)} libraries, not one')
    arcs, templates = model_arcs(libraries[0])
    if not arcs:
        raise ValueError(f'{model_path} has no timing arcs')

    with open(routed_path, newline='') as handle:
        routed = {(row['pin'], row['arc'], row['edge'], row['related_pin']): row for row in csv.DictReader(handle)}
    if not routed:
        raise ValueError(f'{routed_path} has no rows')

    failures = []
    worst = None
    compared = 0
    for key, table in arcs:
        row = routed.get(key)
        if row is None:
            failures.append(f'{describe(key)}: no routed figure')
            continue
        point = {
            'input_net_transition':         float(row['clock_slew_ns']),
            'related_pin_transition':       float(row['clock_slew_ns']),
            'constrained_pin_transition':   float(row['pin_slew_ns']),
            'total_output_net_capacitance': float(row['load_pf']),
        }
        model = lookup(table, templates, point)
        figure = float(row['routed_ns'])
        difference = 100.0 * abs(model - figure) / abs(figure) if figure else float('inf')
        compared += 1
        if worst is None or difference > worst[0]:
            worst = (difference, key, model, figure)
        if difference > tolerance and abs(model - figure) > floor:
            failures.append(f'{describe(key)}: model {model:.4f} ns, routed {figure:.4f} ns ({difference:.2f} %)')

    modelled = {key for key, _ in arcs}
    for key in sorted(key for key in routed if key not in modelled):
        print(f'NOTE {model_path} {describe(key)}: routed path without a model arc')
    for failure in failures:
        print(f'FAIL {model_path} {failure}')
    if worst:
        difference, key, model, figure = worst
        print(f'{model_path}: largest difference {difference:.2f} % at {describe(key)} '
              f'(model {model:.4f} ns, routed {figure:.4f} ns)')
    print(f'{model_path}: {compared} arcs compared, {len(failures)} over {tolerance} % and {floor * 1000:g} ps '
          f'or unmatched')
    return compared, len(failures)


def main():
    parser = argparse.ArgumentParser(description='Compare the arcs of timing models with routed timing.')
    parser.add_argument('pairs', nargs='+', metavar='MODEL ROUTED',
                        help='Liberty model of the block and the routed timing of its arcs (CSV), for each corner')
    parser.add_argument('--tolerance', type=float, default=3.0, help='largest difference in percent')
    # A few arcs lie near zero, where a table step of a picosecond is
    # several percent, so a difference within the floor passes too.
    parser.add_argument('--floor', type=float, default=0.001, help='difference in ns that always passes')
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error('models and routed figures must come in pairs')

    compared = 0
    failed = 0
    for model_path, routed_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            arcs, failures = compare(model_path, routed_path, args.tolerance, args.floor)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f'FAIL {model_path}: cannot be checked ({error})')
            arcs, failures = 0, 1
        compared += arcs
        failed += failures
    models = len(args.pairs) // 2
    print(f'check_views: {models} models, {compared} arcs compared, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
