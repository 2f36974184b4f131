#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

MANIFEST = 'MANIFEST.rst'
LIBERTY_CORNERS = ('slow', 'typ', 'fast')
SPEF_CORNERS = {'slow': 'max RC: sign-off times this capacitance by 1.12', 'typ': 'nominal RC', 'fast': 'min RC: sign-off times this capacitance by 0.88'}
MODES = ('func', 'shift')
COMMENTS = {'.csv': ('# ', ''), '.lef': ('# ', ''), '.sdc': ('# ', ''), '.lib': ('/* ', ' */'), '.v': ('// ', ''), '.spef': ('// ', '')}
TOLERANCE_NS = 0.020
HEADER = re.compile(r'^(#|//|/\*) hand-off view of commit \S+, run ')


def fail(message):
    print(f'ERROR: {message}')
    sys.exit(1)


def expected_views(level):
    names = [f'{level}.gds', f'{level}.lef', f'{level}.v']
    names += [f'{level}_{corner}.lib' for corner in LIBERTY_CORNERS]
    names += [f'{level}_{corner}.spef' for corner in SPEF_CORNERS]
    names += [f'{level}.{mode}.sdc' for mode in MODES]
    names += [f'{level}_spares.csv']
    return names


def kind_of(level, name):
    stem, extension = os.path.splitext(name)
    suffix = stem[len(level):].lstrip('_.') if stem.startswith(level) else ''
    if extension == '.gds':
        return 'GDS'
    if extension == '.lef':
        return 'LEF'
    if extension == '.v':
        return 'netlist'
    if extension == '.lib' and suffix in LIBERTY_CORNERS:
        return f'Liberty {suffix}'
    if extension == '.spef' and suffix in SPEF_CORNERS:
        return f'SPEF {suffix}'
    if extension == '.sdc' and suffix in MODES:
        return f'SDC {suffix}'
    if extension == '.csv' and suffix == 'spares':
        return 'spare list'
    fail(f'{level}/{name} is no known kind of view')


def cell_types(netlist):
    # instance lines start with the cell name, escaped or not
    types = set()
    with open(netlist, errors='replace') as text:
        for line in text:
            match = re.match(r'\s*(\\?[A-Za-z_][\w$]*)\s+\\?\S+\s*\(', line)
            if match:
                types.add(match.group(1))
    return types


def liberty_check(path):
    # the comparison of a level's timing views with flat timing: by corner, the largest group difference and where
    try:
        with open(path, newline='') as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if not rows:
        fail(f'{path} holds no rows')
    corners = {}
    for row in rows:
        try:
            value = row['difference_ns']
            corner = row['corner']
            name = f"{row['group']} {row['figure']} {corner}"
        except KeyError as error:
            fail(f'{path} has no column {error}')
        if corner not in LIBERTY_CORNERS:
            fail(f'{path}: unknown corner {corner!r}')
        if value == 'none':
            fail(f'{path}: {name} was timed on one side only')
        try:
            difference = abs(float(value))
        except ValueError:
            fail(f'{path}: unparsed difference {value!r} for {name}')
        if corner not in corners or difference >= corners[corner][0]:
            corners[corner] = (difference, name)
    return corners


def notes_of(level, kind, name, levels, types, checks):
    lower = sorted(other for other in levels if other != level and other in types[level])
    srams = any(cell.startswith('RM_IHPSG13') for other in [level] + lower for cell in types[other])
    notes = []
    if kind.startswith('Liberty'):
        corner = kind.split()[1]
        if lower and level in checks:
            notes.append(f'from flat timing with {", ".join(lower)} inside')
            largest, where = checks[level].get(corner, (None, ''))
            if largest is None:
                notes.append('not compared with flat timing')
            elif largest <= TOLERANCE_NS + 1e-9:
                notes.append(f'every port group within {largest * 1000:.0f} ps of flat timing')
            else:
                notes.append(f'estimate, up to {largest * 1000:.0f} ps off flat timing ({where})')
        elif lower:
            notes.append(f'estimate, rests on the Liberty of {", ".join(lower)}')
        if srams:
            notes.append("arcs through SRAMs rest on the kit's SRAM Liberty")
    elif kind == 'LEF':
        notes.append('abstract')
    elif kind.startswith('SPEF'):
        notes.append(SPEF_CORNERS[kind.split()[1]])
        if lower:
            notes.append(f'own nets only, {", ".join(lower)} as blocks')
    elif kind == 'netlist':
        notes.append('every cell with a signal pin, antenna diodes included; fillers and decaps left out')
    elif kind == 'spare list':
        notes.append('spare cells and their ties, from the final DEF by scripts/spares.py')
    return ', '.join(notes)


def add_header(path, line):
    # replace a header from an earlier run
    temporary = path + '.header'
    with open(path, 'rb') as source, open(temporary, 'wb') as target:
        first = source.readline()
        target.write(line.encode() + b'\n')
        if not HEADER.match(first.decode(errors='replace')):
            target.write(first)
        while block := source.read(1 << 20):
            target.write(block)
    os.replace(temporary, path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        while block := source.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description='Head the hand-off views with their commit and list them.')
    parser.add_argument('views', help='folder with one subfolder of views per level')
    parser.add_argument('--commit', required=True, help='commit id, with -modified for a changed work tree')
    parser.add_argument('--run', required=True, help='name of the run that made the views')
    parser.add_argument('--liberty-check', action='append', default=[], metavar='LEVEL=CSV',
                        help="comparison of the level's timing views with flat timing (scripts/flat_views.tcl)")
    arguments = parser.parse_args()

    if not re.fullmatch(r'[0-9a-f]{7,40}(-modified)?', arguments.commit):
        fail(f'{arguments.commit!r} is no commit id')
    if not re.fullmatch(r'[\w.+-]+', arguments.run):
        fail(f'{arguments.run!r} is no run name')
    if not os.path.isdir(arguments.views):
        fail(f'{arguments.views} is no folder')
    levels = sorted(entry.name for entry in os.scandir(arguments.views) if entry.is_dir())
    if not levels:
        fail(f'{arguments.views} holds no level folders')

    # every view present, readable and of a known kind
    files = {}
    for level in levels:
        folder = os.path.join(arguments.views, level)
        names = sorted(entry.name for entry in os.scandir(folder) if entry.is_file())
        missing = [name for name in expected_views(level) if name not in names]
        if missing:
            fail(f'{level} lacks {", ".join(missing)}')
        extra = [name for name in names if name not in expected_views(level)]
        if extra:
            fail(f'{level} holds {", ".join(extra)}, which is no view of this release')
        for name in names:
            path = os.path.join(folder, name)
            try:
                with open(path, 'rb') as source:
                    source.read(1)
            except OSError as error:
                fail(f'cannot read {path}: {error.strerror}')
        files[level] = {name: kind_of(level, name) for name in names}
    checks = {}
    for entry in arguments.liberty_check:
        level, separator, path = entry.partition('=')
        if not separator or level not in levels:
            fail(f'--liberty-check {entry!r} names no level of {arguments.views}')
        checks[level] = liberty_check(path)
    types = {level: cell_types(os.path.join(arguments.views, level, f'{level}.v')) for level in levels}

    # header lines and rows
    rows = [('Level', 'File', 'Kind', 'Size', 'SHA-256', 'Note')]
    for level in levels:
        for name, kind in files[level].items():
            path = os.path.join(arguments.views, level, name)
            extension = os.path.splitext(name)[1]
            if extension in COMMENTS:
                opening, closing = COMMENTS[extension]
                add_header(path, f'{opening}hand-off view of commit {arguments.commit}, run {arguments.run}{closing}')
            rows.append((level, name, kind, str(os.path.getsize(path)), sha256(path),
                         notes_of(level, kind, name, levels, types, checks)))

    title = 'Hand-off views'
    text = [title, '=' * len(title), '',
            f'The views were made from commit {arguments.commit} in run {arguments.run}. '
            'Every text view begins with a comment line that names both, and sizes (bytes) and checksums '
            'are those of the files with that line.', '']
    with open(os.path.join(arguments.views, MANIFEST), 'w') as manifest:
        manifest.write('\n'.join(text + table(rows)) + '\n')
    print(f'views_manifest: {len(rows) - 1} views of {len(levels)} levels in {os.path.join(arguments.views, MANIFEST)}')


if __name__ == '__main__':
    main()
