#!/usr/bin/env python3
"""Compare the clock tree's wiring and parasitics before and after a layout ECO.

Reads the routed DEF and the slow-corner SPEF of the released top and of the
ECO's top (both from sign-off runs), and prints:
- how many nets the ECO added, removed and rewired;
- the bounding box of the added cells;
- for each clock-tree net that matches --nets: whether its wiring is the same,
  its total, ground and coupling capacitance before and after, and how many
  wire segments of added or rewired nets cross it on the next layer down or
  run beside it on its own layer (within --beside um).

Usage: eco_wiring_compare.py --old-def A.def --new-def B.def
         --old-spef A.spef --new-spef B.spef [--nets REGEX] [--beside 3]

Exits 1 when a file cannot be read, a section is missing, or a net that
matches --nets is missing from either side.
"""
import argparse
import re
import sys

SEGMENT = re.compile(r'((?:Top)?Metal\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\*|\d+) (\*|\d+) (?:\d+ )?\)')
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def fail(message):
    print(f'eco_wiring_compare: {message}', file=sys.stderr)
    sys.exit(1)


def read_def(path):
    nets = {}
    components = {}
    units = None
    section = None
    current = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                section = None
            elif section == 'components' and text.startswith('- '):
                fields = text.split()
                if '(' in fields:
                    at = fields.index('(')
                    components[fields[1]] = (int(fields[at + 1]), int(fields[at + 2]))
            elif section == 'nets':
                if text.startswith('- '):
                    current = text.split()[1]
                    lines = [text]
                elif current is not None:
                    lines.append(text)
                if current is not None and text.endswith(';'):
                    nets[current] = lines
                    current = None
    if units is None or not nets or not components:
        fail(f'{path}: no UNITS, COMPONENTS or NETS section')
    return units, components, nets


def segments(lines, units):
    result = []
    for text in lines:
        match = SEGMENT.search(text)
        if not match:
            continue
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == '*' else int(x2)
        y2 = y1 if y2 == '*' else int(y2)
        result.append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    return result


def read_spef(path, wanted):
    names = {}
    caps = {}
    in_map = False
    current = None
    in_cap = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if re.match(r'\*\d+ ', line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace('\\', '')
                    continue
                if line.strip():
                    in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if wanted.search(name) else None
                if current is not None:
                    caps[current] = [float(fields[2]), 0.0, 0.0]
                in_cap = False
            elif current is not None:
                if line.startswith('*CAP'):
                    in_cap = True
                elif line.startswith('*RES') or line.startswith('*END'):
                    in_cap = False
                elif in_cap:
                    fields = line.split()
                    if len(fields) == 3:
                        caps[current][1] += float(fields[2])
                    elif len(fields) == 4:
                        caps[current][2] += float(fields[3])
                    else:
                        fail(f'{path}: unparsed capacitance line: {line.strip()}')
    if not names:
        fail(f'{path}: no name map')
    return caps


def neighbours(net_segments, changed_segments, beside):
    crossing = 0
    alongside = 0
    for layer, x1, y1, x2, y2 in net_segments:
        if layer not in LAYERS:
            continue
        below = LAYERS[LAYERS.index(layer) - 1] if LAYERS.index(layer) > 0 else None
        horizontal = y1 == y2 and x1 != x2
        vertical = x1 == x2 and y1 != y2
        for other, u1, v1, u2, v2 in changed_segments:
            if horizontal:
                if other == below and u1 == u2 and min(x1, x2) <= u1 <= max(x1, x2) and min(v1, v2) <= y1 <= max(v1, v2):
                    crossing += 1
                if other == layer and v1 == v2 and abs(v1 - y1) <= beside and \
                        max(min(x1, x2), min(u1, u2)) < min(max(x1, x2), max(u1, u2)):
                    alongside += 1
            elif vertical:
                if other == below and v1 == v2 and min(y1, y2) <= v1 <= max(y1, y2) and min(u1, u2) <= x1 <= max(u1, u2):
                    crossing += 1
                if other == layer and u1 == u2 and abs(u1 - x1) <= beside and \
                        max(min(y1, y2), min(v1, v2)) < min(max(y1, y2), max(v1, v2)):
                    alongside += 1
    return crossing, alongside


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old-def', required=True)
    parser.add_argument('--new-def', required=True)
    parser.add_argument('--old-spef', required=True)
    parser.add_argument('--new-spef', required=True)
    parser.add_argument('--nets', default=r'^htree_(trunk|branch|leaf)')
    parser.add_argument('--beside', type=float, default=3.0)
    args = parser.parse_args()
    wanted = re.compile(args.nets)

    old_units, old_cells, old_nets = read_def(args.old_def)
    new_units, new_cells, new_nets = read_def(args.new_def)
    added = [n for n in new_nets if n not in old_nets]
    removed = [n for n in old_nets if n not in new_nets]
    rewired = [n for n in new_nets if n in old_nets and new_nets[n] != old_nets[n]]
    print(f'nets: {len(old_nets)} before, {len(new_nets)} after; {len(added)} added, {len(removed)} removed, '
          f'{len(rewired)} rewired')
    new_places = [new_cells[c] for c in new_cells if c not in old_cells]
    if new_places:
        xs = [p[0] / new_units for p in new_places]
        ys = [p[1] / new_units for p in new_places]
        print(f'added cells: {len(new_places)} (fill, tap and decap included), x {min(xs):.1f} to {max(xs):.1f} um, '
              f'y {min(ys):.1f} to {max(ys):.1f} um')

    changed_segments = []
    for name in added + rewired:
        changed_segments += segments(new_nets[name], new_units)

    tree = sorted(n for n in old_nets if wanted.search(n))
    if not tree:
        fail(f'no net matches {args.nets}')
    old_caps = read_spef(args.old_spef, wanted)
    new_caps = read_spef(args.new_spef, wanted)
    print(f'{"net":24} {"wiring":9} {"total pF before":>16} {"after":>9} {"change":>7} '
          f'{"ground after-before":>20} {"coupling after-before":>22} {"crossed below":>14} {"alongside":>10}')
    for name in tree:
        if name not in new_nets or name not in old_caps or name not in new_caps:
            fail(f'net {name} missing after the ECO or from a SPEF')
        same = 'same' if new_nets[name] == old_nets[name] else 'changed'
        before = old_caps[name]
        after = new_caps[name]
        change = (after[0] - before[0]) / before[0] * 100 if before[0] else 0.0
        crossing, alongside = neighbours(segments(new_nets[name], new_units), changed_segments, args.beside)
        print(f'{name:24} {same:9} {before[0]:16.5f} {after[0]:9.5f} {change:+6.1f}% '
              f'{after[1] - before[1]:+20.5f} {after[2] - before[2]:+22.5f} {crossing:14d} {alongside:10d}')


if __name__ == '__main__':
    main()
