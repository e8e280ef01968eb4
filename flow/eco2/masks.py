#!/usr/bin/env python3
# ECO 2 mask comparison

import argparse
import collections
import sys

import klayout.db as db

# Layers of the kit's stream map
LAYERS = {
    (19, 0): 'M1', (20, 0): 'M2', (30, 0): 'M3', (40, 0): 'M4', (50, 0): 'M5', (60, 0): 'M6',
    (70, 0): 'M7', (80, 0): 'M8', (90, 0): 'M9', (18, 0): 'V0', (21, 0): 'V1', (25, 0): 'V2',
    (35, 0): 'V3', (45, 0): 'V4', (55, 0): 'V5', (65, 0): 'V6', (75, 0): 'V7', (85, 0): 'V8',
    (95, 0): 'V9',
}


def layer_name(info):
    return LAYERS.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f'ECO 2 masks: FAIL  {path} has {len(tops)} top cells')
        sys.exit(1)
    return layout, tops[0]


# Vias are streamed as cells of their own, named VIA_*, and count as wiring
def is_via(name):
    return name.startswith('VIA_')


def contents(layout, top):
    cells = collections.Counter()
    vias = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        key = (name, str(inst.dcplx_trans), inst.size())
        (vias if is_via(name) else cells)[key] += 1
    shapes = {}
    for index in layout.layer_indexes():
        found = collections.Counter(str(shape) for shape in top.shapes(index).each())
        if found:
            shapes[layer_name(layout.get_info(index))] = found
    return cells, vias, shapes


def cell_layers(layout):
    layers = {}
    for cell in layout.each_cell():
        layers[cell.name] = {layer_name(layout.get_info(index)): cell.shapes(index).size()
                             for index in layout.layer_indexes() if cell.shapes(index).size()}
        layers[cell.name]['bbox'] = str(cell.bbox())
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--allowed', required=True, help='layers that may change')
    args = parser.parse_args()
    allowed = set(args.allowed.split())

    start, start_top = load(args.start)
    final, final_top = load(args.final)
    print(f'ECO 2 masks: comparing {args.final} with {args.start}')
    failures = []

    # The libraries' cells and every cell that the top places
    start_layers = cell_layers(start)
    final_layers = cell_layers(final)
    start_layers.pop(start_top.name)
    final_layers.pop(final_top.name)
    if start_layers != final_layers:
        names = sorted(name for name in set(start_layers) | set(final_layers)
                       if start_layers.get(name) != final_layers.get(name))
        failures.append(f'{len(names)} library cells differ, first {names[0]}')
    start_cells, start_vias, start_shapes = contents(start, start_top)
    final_cells, final_vias, final_shapes = contents(final, final_top)
    moved = (start_cells - final_cells) + (final_cells - start_cells)
    if moved:
        failures.append(f'{sum(moved.values())} cell placements differ, first {sorted(moved)[0][0]}')

    # Wiring of the top, layer by layer: its own shapes and its vias
    changed = collections.Counter()
    for layer in sorted(set(start_shapes) | set(final_shapes)):
        before = start_shapes.get(layer, collections.Counter())
        after = final_shapes.get(layer, collections.Counter())
        changed[layer] += sum(((before - after) + (after - before)).values())
    via_changes = (start_vias - final_vias) + (final_vias - start_vias)
    for (name, _, _), count in via_changes.items():
        for layer in (start_layers.get(name) or final_layers.get(name)):
            if layer != 'bbox':
                changed[layer] += count
    for layer, count in sorted(changed.items()):
        if not count:
            continue
        held = layer not in allowed
        print(f'ECO 2 masks: {layer:6s} {count:5d} shapes differ{", FAIL: held" if held else ""}')
        if held:
            failures.append(f'layer {layer} changed')
    layers = [layer for layer, count in changed.items() if count]
    print(f'ECO 2 masks: {len(layers)} layers changed: {" ".join(sorted(layers)) if layers else "none"}')
    for failure in failures:
        print(f'ECO 2 masks: FAIL  {failure}')
    if failures:
        sys.exit(1)
    print(f'ECO 2 masks: pass  cells, fill and every layer but {" ".join(sorted(allowed))} as they were')


if __name__ == '__main__':
    main()
