#!/usr/bin/env python3
"""Print the comparison of the block's timing views with flat timing as a reStructuredText table.

Reads the comparison.csv that scripts/flat_views.tcl writes and prints, for each port group and figure, the
view's worst value beside the flat design's at the slow and the fast corner, then one line with the largest
difference of every corner in the file. Fails on a missing file, a missing corner or an unparsed value, and
with --tolerance on a group whose view and flat figures differ by more than that many ns."""
import argparse
import csv
import sys

FIGURES = {'setup': 'setup constraint', 'hold': 'hold constraint',
           'late_out': 'clock to output, latest', 'early_out': 'clock to output, earliest'}
GROUPS = {'rx_in': '``rx*_valid``, ``rx*_data``', 'rx_throttle': '``rx*_throttle``',
          'tx_out': '``tx*_valid``, ``tx*_data``', 'tx_ready': '``tx*_ready``',
          'trigger': '``trig_valid``, ``trig_event``', 'apb_in': 'APB inputs', 'apb_out': 'APB outputs',
          'scan_in': '``scan_in``', 'scan_out': '``scan_out``'}
CORNERS = ('slow', 'fast')


def fail(message):
    print(f'ERROR: {message}', file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f'unparsed value {text!r} at {where}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('comparison', help='comparison.csv of scripts/flat_views.tcl')
    parser.add_argument('--tolerance', type=float, help='largest difference allowed in a group, in ns')
    arguments = parser.parse_args()
    try:
        with open(arguments.comparison, newline='') as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        fail(f'cannot read {arguments.comparison}: {error.strerror}')
    table = {}
    largest = {}
    misses = []
    for row in rows:
        try:
            key = (row['group'], row['figure'])
            corner = row['corner']
            view, flat, ocv = row['view_ns'], row['flat_ns'], row['flat_ocv_ns']
            stated = row['difference_ns']
        except KeyError as error:
            fail(f'{arguments.comparison} has no column {error}')
        if key[0] not in GROUPS or key[1] not in FIGURES:
            fail(f'unknown group or figure {key}')
        where = f'{key[0]} {key[1]} {corner}'
        difference = abs(number(stated, where))
        if abs(number(view, where) - number(flat, where) - number(stated, where)) > 0.0015:
            fail(f'{where}: the difference {stated} does not follow from view {view} and flat {flat}')
        number(ocv, where)
        if arguments.tolerance is not None and difference > arguments.tolerance + 1e-9:
            misses.append(f'{where}: view {view} ns, flat {flat} ns')
        if difference >= largest.get(corner, (-1.0, ''))[0]:
            largest[corner] = (difference, where)
        table.setdefault(key, {})[corner] = (view, flat, ocv)
    if not table:
        fail(f'{arguments.comparison} holds no rows')
    header = ['ports', 'figure'] + [f'{corner}: {side}' for corner in CORNERS for side in ('view', 'flat', 'flat, OCV')]
    lines = []
    for (group, figure), corners in table.items():
        cells = [GROUPS[group], FIGURES[figure]]
        for corner in CORNERS:
            if corner not in corners:
                fail(f'{group} {figure} has no {corner} row')
            cells += [f'{float(value):.3f}' for value in corners[corner]]
        lines.append(cells)
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for cells in lines:
        print(' '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    print()
    print('Largest difference between view and flat timing: ' + ', '.join(
        f'{corner} {largest[corner][0] * 1000:.0f} ps ({largest[corner][1]})' for corner in sorted(largest)) + '.')
    if arguments.tolerance is not None:
        for miss in misses:
            print(f'FAIL {miss}')
        if misses:
            print(f'FAIL views_table: {len(misses)} groups differ by more than {arguments.tolerance} ns')
            sys.exit(1)
        print(f'PASS views_table: every group of the views within {arguments.tolerance} ns of flat timing')


if __name__ == '__main__':
    main()
