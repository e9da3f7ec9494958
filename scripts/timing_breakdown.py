#!/usr/bin/env python3
"""Failing setup endpoints of one timing report folder, by unit and path class, and the worst paths with
their logic depth and wire share.

usage: timing_breakdown.py REPORTS_DIR/func_ss [--rst] [--classes N] [--paths N]

Reads NAME.failing.csv (slack, startpoint, endpoint of every failing endpoint) and NAME.paths.rpt (the worst
paths, reported with their input pins) that flow/reports.tcl writes. A unit is the top-level instance of a
register (u_name), or 'port' for a port; a path class is the endpoint's register name without its bit index,
with the unit of its worst start. The depth of a path counts the cells between its launching register and its
endpoint; its wire share is the delay on the input pins (the wires) over the data path's delay from the
launching clock pin or input port. A line that parses as neither fails the script.
"""
import argparse
import collections
import csv
import re
import sys


def unit(name):
    if '/' in name:
        name = name.split('/')[0]
    if '.' in name:
        return name.split('.')[0]
    return 'port' if not name.startswith('_') else 'top'


def register_class(name):
    name = name.split('/')[0]
    name = re.sub(r'(_copy\d+)?(_\d+_)+$', '', name)
    return name


def read_failing(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ['slack_ps', 'startpoint', 'endpoint']:
            sys.exit(f'{path}: header {reader.fieldnames} is not slack_ps,startpoint,endpoint')
        for number, row in enumerate(reader, 2):
            try:
                row['slack'] = float(row['slack_ps'])
            except (TypeError, ValueError):
                sys.exit(f'{path}: line {number} does not parse')
            rows.append(row)
    return rows


OUTPUTS = {'Y', 'CON', 'SN', 'QN', 'Q', 'GCLK'}
LINE = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$')


def read_paths(path):
    """Each path as start, end, slack, depth, data delay and wire delay."""
    paths = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split('Startpoint: ')[1:]:
        start = block.split()[0]
        end_match = re.search(r'Endpoint: (\S+)', block)
        slack_match = re.search(r'(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)', block)
        if not end_match or not slack_match:
            sys.exit(f'{path}: a path from {start} has no endpoint or slack')
        arrival_part = block.split('data arrival time')[0]
        pins = []
        for line in arrival_part.split('\n'):
            match = LINE.match(line)
            if match:
                delay, time, _, pin, cell = match.groups()
                pins.append((float(delay), float(time), pin, cell))
        if len(pins) < 2:
            sys.exit(f'{path}: a path from {start} has fewer than two pins')
        # the first pin is the launching register's clock pin or the input port
        launch = pins[0][1]
        depth = 0
        wire = 0.0
        for delay, time, pin, cell in pins[1:-1]:
            pin_name = pin.rsplit('/', 1)[-1]
            if pin_name in OUTPUTS or pin_name.startswith('rd_out'):
                depth += 1
            else:
                wire += delay
        # the endpoint's pin carries the last wire
        wire += pins[-1][0]
        last = pins[-1][1]
        # the launching register's output is no cell between the registers
        if '/' in pins[0][2]:
            depth -= 1
        paths.append({'start': start, 'end': end_match.group(1), 'slack': float(slack_match.group(1)),
                      'depth': depth, 'data': last - launch, 'wire': wire})
    if not paths:
        sys.exit(f'{path}: no path')
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name', help='report files without their suffix, such as build/flow/timing/func_ss/reports/func_ss')
    parser.add_argument('--classes', type=int, default=20)
    parser.add_argument('--paths', type=int, default=10)
    parser.add_argument('--rst', action='store_true')
    args = parser.parse_args()
    failing = read_failing(args.name + '.failing.csv')
    paths = read_paths(args.name + '.paths.rpt')

    units = collections.defaultdict(list)
    classes = collections.defaultdict(list)
    for row in failing:
        units[unit(row['endpoint'])].append(row)
        classes[register_class(row['endpoint'])].append(row)

    def table(title, header, rows):
        if args.rst:
            print(f'.. list-table:: {title}\n   :header-rows: 1\n')
            for cells in [header] + rows:
                print('   * - ' + '\n     - '.join(str(c) for c in cells))
            print()
        else:
            print(title)
            widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
            for cells in [header] + rows:
                print('  '.join(str(c).ljust(w) for c, w in zip(cells, widths)))
            print()

    total = sum(r['slack'] for r in failing)
    worst = min((r['slack'] for r in failing), default=0.0)
    print(f'{len(failing)} failing endpoints, worst {worst:.1f} ps, total {total:.1f} ps\n')
    rows = []
    for name, items in sorted(units.items(), key=lambda kv: min(r['slack'] for r in kv[1])):
        rows.append([name, len(items), f"{min(r['slack'] for r in items):.1f}",
                     f"{sum(r['slack'] for r in items):.1f}"])
    table('Failing endpoints by unit', ['unit', 'endpoints', 'worst ps', 'total ps'], rows)
    rows = []
    for name, items in sorted(classes.items(), key=lambda kv: min(r['slack'] for r in kv[1]))[:args.classes]:
        worst_row = min(items, key=lambda r: r['slack'])
        rows.append([name, unit(worst_row['startpoint']), len(items), f"{worst_row['slack']:.1f}",
                     f"{sum(r['slack'] for r in items):.1f}"])
    table(f'Path classes, the {args.classes} worst', ['endpoint register', 'worst start unit', 'endpoints',
                                                     'worst ps', 'total ps'], rows)
    rows = []
    for path in paths[:args.paths]:
        share = 100.0 * path['wire'] / path['data'] if path['data'] > 0 else 0.0
        rows.append([path['start'], path['end'], f"{path['slack']:.1f}", path['depth'], f"{path['data']:.1f}",
                     f'{share:.0f}%'])
    table(f'The {args.paths} worst paths', ['start', 'end', 'slack ps', 'cells', 'data ps', 'wire share'], rows)


if __name__ == '__main__':
    main()
