#!/usr/bin/env python3
# ECO 2 guard of cells, fill and held wiring

import argparse
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')
HELD_SECTIONS = ('PINS', 'SPECIALNETS', 'BLOCKAGES', 'REGIONS', 'GROUPS', 'NONDEFAULTRULES')


def fail(message):
    print(f'ECO 2 guard: FAIL  {message}')
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    header = [line for line in lines if re.match(r'(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|'
                                                 r'TRACKS|GCELLGRID) ', line)]
    sections = {}
    index = 0
    while index < len(lines):
        found = re.match(r'^([A-Z]+) \d+ ;', lines[index])
        if not found or found.group(1) in ('ROW', 'TRACKS'):
            index += 1
            continue
        name = found.group(1)
        end = next((i for i in range(index + 1, len(lines)) if lines[i].startswith(f'END {name}')), None)
        if end is None:
            fail(f'{path}: {name} does not end')
        entries = {}
        text = '\n'.join(lines[index + 1:end])
        for entry in re.split(r'\n(?=\s*- )', text):
            if not entry.strip():
                continue
            key = entry.split()[1]
            if key in entries:
                fail(f'{path}: {name} lists {key} twice')
            entries[key] = re.sub(r'\s+', ' ', entry).strip()
        sections[name] = entries
        index = end + 1
    for name in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS'):
        if name not in sections:
            fail(f'{path}: no {name} section')
    return header, sections


def component(text):
    found = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?', text)
    if not found:
        fail(f'cannot read component "{text[:60]}"')
    return found.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the routed layout that the stage starts from')
    parser.add_argument('layout', help='DEF of the stage')
    parser.add_argument('--nets', required=True, help='file of the nets that may change, one a line')
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            patched = set(handle.read().split())
    except OSError as error:
        fail(f'cannot read {args.nets}: {error.strerror}')
    start_header, start = read(args.start)
    header, layout = read(args.layout)
    print(f'ECO 2 guard: {args.layout} against {args.start}, {len(patched)} nets may change')
    failures = []

    # Outline, rows, tracks and every held section stay as they are
    if start_header != header:
        failures.append('the outline, rows or tracks differ')
    for name in HELD_SECTIONS:
        if start.get(name) != layout.get(name):
            keys = sorted(set(start.get(name, {})) ^ set(layout.get(name, {}))) or sorted(
                key for key in start.get(name, {}) if start[name][key] != layout[name].get(key))
            failures.append(f'{name} differ, first at {keys[0] if keys else "the section"}')
    vias = layout.get('VIAS', {})
    if any(vias.get(key) != text for key, text in start.get('VIAS', {}).items()):
        failures.append('a via of the start is changed or gone')

    # Cells and fill: names, masters, places, orientations and status
    cells = {'cell': [], 'fill': []}
    for name in sorted(set(start['COMPONENTS']) | set(layout['COMPONENTS'])):
        before = start['COMPONENTS'].get(name)
        after = layout['COMPONENTS'].get(name)
        if before == after:
            continue
        master = component(before or after)[1]
        kind = 'fill' if FILL.match(master) else 'cell'
        if before is None:
            cells[kind].append(f'{name} added ({master})')
        elif after is None:
            cells[kind].append(f'{name} removed ({master})')
        else:
            was, now = component(before), component(after)
            fields = [label for label, a, b in zip(('name', 'master', 'status', 'x', 'y', 'orientation'), was, now)
                      if a != b]
            cells[kind].append(f'{name} changed {"/".join(fields)} (was {" ".join(filter(None, was[1:]))}, '
                               f'is {" ".join(filter(None, now[1:]))})')
    fill = sum(1 for text in start['COMPONENTS'].values() if FILL.match(component(text)[1]))
    print(f'ECO 2 guard: {len(start["COMPONENTS"])} components, {fill} of them fill, compared')
    for kind, label in (('cell', 'cells'), ('fill', 'fill cells')):
        if cells[kind]:
            failures.append(f'{len(cells[kind])} {label} changed: {"; ".join(cells[kind][:3])}')

    # Nets: only the patched nets may change, and none may go
    changed = []
    for name in sorted(set(start['NETS']) | set(layout['NETS'])):
        if start['NETS'].get(name) == layout['NETS'].get(name):
            continue
        if name not in layout['NETS']:
            failures.append(f'net {name} removed')
        elif name not in patched:
            failures.append(f'net {name} changed, which is not a patched net')
        else:
            changed.append(name)
    missing = sorted(name for name in patched if name not in layout['NETS'])
    if missing:
        failures.append(f'patched net {missing[0]} is not in the layout')

    for failure in failures:
        print(f'ECO 2 guard: FAIL  {failure}')
    if failures:
        sys.exit(1)
    print(f'ECO 2 guard: pass  cells, fill, pins, supply grid and outline unchanged; '
          f'{len(changed)} nets changed, all of them patched')


if __name__ == '__main__':
    main()
