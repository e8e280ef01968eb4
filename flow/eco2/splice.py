#!/usr/bin/env python3
# ECO 2 wiring splice

import argparse
import re
import sys


def fail(message):
    print(f'ECO 2 splice: FAIL  {message}')
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + ' ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END ' + name)), None)
    if start is None or end is None or end < start:
        fail(f'no {name} section')
    return start, end


# Split a section into entries, each from its "- name" line to the line that ends in ";"
def entries(lines, start, end):
    found = {}
    order = []
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith('- '):
            fail(f'cannot read line {i + 1}: {lines[i].strip()[:60]}')
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
            if i >= end:
                fail(f'entry at line {first + 1} does not end')
        name = lines[first].split()[1]
        found[name] = (first, i + 1)
        order.append(name)
        i += 1
    return found, order


def connections(text):
    return re.sub(r'\s+', ' ', text.split('+ ROUTED')[0].replace(';', '')).strip()


# Cut layers of the kit's vias and of the DEF's own
def via_layers(lef, vias):
    layers = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == 'VIA':
            name = words[1]
            layers[name] = set()
        elif name and words[:1] == ['LAYER']:
            layers[name].add(words[1])
        elif name and words[:2] == ['END', name]:
            name = None
    for text in vias:
        name = text.split()[1]
        found = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
        layers[name] = set(found.groups()) if found else set(re.findall(r'RECT (\S+)', text))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--layers', required=True, help='layers that the routed nets may use')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split('\n')
    routed = open(args.routed).read().split('\n')
    names = [name.replace('[', '\\[').replace(']', '\\]') if '\\' not in name else name
             for name in open(args.nets).read().split()]
    allowed = set(args.layers.split())
    if not names:
        fail(f'no nets in {args.nets}')

    # Take each listed net's entry from the routed DEF
    net_start, net_end = section(patched, 'NETS')
    patched_nets, _ = entries(patched, net_start, net_end)
    routed_start, routed_end = section(routed, 'NETS')
    routed_nets, _ = entries(routed, routed_start, routed_end)
    via_start, via_end = section(patched, 'VIAS')
    patched_vias, _ = entries(patched, via_start, via_end)
    routed_via_start, routed_via_end = section(routed, 'VIAS')
    routed_vias, _ = entries(routed, routed_via_start, routed_via_end)

    replacements = {}
    used_vias = set()
    used_layers = set()
    for name in names:
        if name not in patched_nets:
            fail(f'net {name} is not in {args.patched}')
        if name not in routed_nets:
            fail(f'net {name} is not in {args.routed}')
        first, last = patched_nets[name]
        old = '\n'.join(patched[first:last])
        first, last = routed_nets[name]
        new = routed[first:last]
        text = '\n'.join(new)
        if '+ ROUTED' in old:
            fail(f'net {name} still has wires in {args.patched}')
        if '+ ROUTED' not in text:
            fail(f'net {name} has no wires in {args.routed}')
        if connections(old) != connections(text):
            fail(f'net {name} connects other pins in {args.routed}')
        for layer in re.findall(r'(?:ROUTED|NEW) (\S+)', text):
            if layer not in allowed:
                fail(f'net {name} has a wire on {layer}')
            used_layers.add(layer)
        used_vias.update(re.findall(r'\) (\w+)\s*(?:;|$)', text, re.M))
        replacements[name] = new

    # Vias that the router generated join the patched DEF's list
    added_vias = []
    patched_via_text = {name: '\n'.join(patched[a:b]) for name, (a, b) in patched_vias.items()}
    for name in sorted(used_vias):
        if name in routed_vias:
            text = '\n'.join(routed[routed_vias[name][0]:routed_vias[name][1]])
            if name in patched_via_text:
                if patched_via_text[name] != text:
                    fail(f'via {name} differs between the two DEFs')
            else:
                added_vias.append(text)
    layers = via_layers(args.tech_lef, list(patched_via_text.values()) + added_vias)
    for name in used_vias:
        if name not in layers:
            fail(f'via {name} is not defined')
        if not layers[name] <= allowed:
            fail(f'via {name} is on {" ".join(sorted(layers[name] - allowed))}')

    # Write the patched DEF with the new wiring
    out = []
    skip_to = -1
    starts = {patched_nets[name][0]: name for name in replacements}
    for i, line in enumerate(patched):
        if i < skip_to:
            continue
        if i in starts:
            name = starts[i]
            out.extend(replacements[name])
            skip_to = patched_nets[name][1]
            continue
        if i == via_start and added_vias:
            count = int(line.split()[1]) + len(added_vias)
            out.append(f'VIAS {count} ;')
            continue
        if i == via_end and added_vias:
            out.extend(added_vias)
        out.append(line)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    cuts = set().union(*(layers[name] for name in used_vias)) - used_layers
    print(f'ECO 2 splice: {len(replacements)} nets spliced, {len(added_vias)} vias added, '
          f'wires on {" ".join(sorted(used_layers))}, vias {" ".join(sorted(used_vias))} ({" ".join(sorted(cuts))})')


if __name__ == '__main__':
    main()
