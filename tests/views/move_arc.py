#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_arc.py
# Copy of a timing model with one arc moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Copy a Liberty model with the values of one table scaled.')
    parser.add_argument('model', help='Liberty model to copy')
    parser.add_argument('copy', help='moved copy to write')
    parser.add_argument('--pin', required=True, help='pin of the arc')
    parser.add_argument('--timing-type', required=True, help='timing_type of the arc')
    parser.add_argument('--table', required=True, help='table of the arc, such as rise_constraint')
    parser.add_argument('--factor', type=float, required=True, help='scale on every value of the table')
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().split('\n')

    pin = None
    kind = None
    table = False
    moved = []
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin, kind, table = match.group(1), None, False
            continue
        if re.match(r'\s*timing\(\)', line):
            kind, table = None, False
            continue
        match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*(\w+)\(\w*\)\s*\{', line)
        if match:
            table = match.group(1) == args.table and pin == args.pin and kind == args.timing_type
            continue
        if table and re.match(r'\s*values\(', line):
            match = re.fullmatch(r'(\s*values\(")([^"]*)("\);\s*)', line)
            if not match:
                sys.exit(f'move_arc: table {args.table} of {args.pin} is not one row: {line.strip()}')
            values = [float(value) * args.factor for value in match.group(2).split(',')]
            lines[number] = match.group(1) + ','.join(f'{value:.5f}' for value in values) + match.group(3)
            moved.append(number + 1)
            table = False

    if len(moved) != 1:
        sys.exit(f'move_arc: {len(moved)} tables {args.table} of {args.timing_type} at {args.pin} in {args.model}, not one')
    with open(args.copy, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'move_arc: {args.pin} {args.timing_type} {args.table} scaled by {args.factor} at line {moved[0]} of {args.copy}')


if __name__ == '__main__':
    main()
