#!/usr/bin/env python3
# ECO 2 mapping onto spare cells

import argparse
import collections
import itertools
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import eco_patch  # noqa: E402

SPARE = re.compile(r'^spare(\d\d)_([a-z]+\d*)_(\d+)$')
LOG = []


def say(line):
    print(f'ECO 2 map: {line}', flush=True)
    LOG.append(line)


def fail(message):
    raise eco_patch.PatchError(message)


# Wiring layers and pin count of each net in the database's DEF
def read_def_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        fail(f'{path}: no NETS')
    vias = dict(re.findall(r'^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+', text, re.M))
    nets = {}
    for entry in re.split(r'\n\s*- ', section.group(1))[1:]:
        name = entry.split()[0]
        head = entry.split('+')[0]
        layers = set(re.findall(r'(?:ROUTED|NEW) (M\d+)', entry))
        for via in re.findall(r'\) (\w+)\s*(?:;|\n|$)', entry):
            found = re.match(r'VIA(\d)(\d)', via)
            layers.add(f'V{found.group(1)}' if found else vias.get(via, via))
        nets[name] = {'pins': len(re.findall(r'\(\s*\S+\s+\S+\s*\)', head)), 'layers': layers}
    return nets


# Spare gates as functions on truth tables

def compile_tree(tree, inputs):
    kind = tree[0]
    if kind == 'var':
        return f'v[{inputs.index(tree[1])}]'
    if kind == 'const':
        return 'full' if tree[1] else '0'
    if kind == 'not':
        return f'(full ^ {compile_tree(tree[1], inputs)})'
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(compile_tree(term, inputs) for term in tree[1]) + ')'


class Cells:
    def __init__(self, liberty, masters):
        self.kinds = {}
        for kind, master in sorted(masters.items()):
            cell = liberty[master]
            outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
            if len(outputs) != 1 or outputs[0] not in cell['functions']:
                fail(f'spare master {master} has no single output function')
            tree = eco_patch.parse_function(cell['functions'][outputs[0]])
            inputs = sorted(eco_patch.variables(tree))
            function = eval(f'lambda v, full: {compile_tree(tree, inputs)}')  # noqa: S307
            self.kinds[kind] = {'master': master, 'output': outputs[0], 'inputs': inputs, 'function': function}


def gate_kinds(recipe):
    if recipe[0] in ('var', 'const'):
        return []
    kinds = [recipe[0]]
    for source in recipe[1]:
        kinds += gate_kinds(source)
    return kinds


# Trees of at most three spare gates that give a function of the support
def implementations(cells, support_size, target):
    full = (1 << (1 << support_size)) - 1
    base = {}
    for index in range(support_size):
        base[sum(1 << minterm for minterm in range(1 << support_size) if minterm >> index & 1)] = ('var', index)
    base.setdefault(0, ('const', 'tie_lo'))
    base.setdefault(full, ('const', 'tie_hi'))

    def gates(signals, inner=None):
        for kind, spec in cells.kinds.items():
            for choice in itertools.product(signals, repeat=len(spec['inputs'])):
                if inner is not None and inner not in choice:
                    continue
                yield kind, choice, spec['function'](choice, full)

    def recipe(kind, choice, signals):
        return (kind, tuple(signals[value] for value in choice))

    found = []
    first = {}
    for kind, choice, table in gates(list(base)):
        if table == target:
            found.append(recipe(kind, choice, base))
        if table not in base:
            first.setdefault(table, recipe(kind, choice, base))
    if found:
        return 1, found
    second = {}
    for inner, inner_recipe in first.items():
        signals = dict(base)
        signals[inner] = inner_recipe
        for kind, choice, table in gates(list(signals), inner):
            if table == target:
                found.append(recipe(kind, choice, signals))
            if table not in base and table not in first:
                second.setdefault(table, recipe(kind, choice, signals))
    if found:
        return 2, found

    # Third gate: for each output gate and base inputs, the function that
    # one inner input needs, looked up among the trees of one or two gates
    inner_trees = dict(second)
    inner_trees.update(first)
    for kind, spec in cells.kinds.items():
        width = len(spec['inputs'])
        for position in range(width):
            for others in itertools.product(list(base), repeat=width - 1):
                low = spec['function'](others[:position] + (0,) + others[position:], full)
                high = spec['function'](others[:position] + (full,) + others[position:], full)
                if (low ^ target) & (high ^ target) & full:
                    continue
                need = (high ^ target) ^ full
                care = (low ^ high) & full
                if care == full:
                    options = [need & full]
                else:
                    free = [minterm for minterm in range(1 << support_size) if not care >> minterm & 1]
                    if len(free) > 8:
                        continue
                    options = []
                    for bits in range(1 << len(free)):
                        value = need & care
                        for index, minterm in enumerate(free):
                            if bits >> index & 1:
                                value |= 1 << minterm
                        options.append(value)
                for value in options:
                    if value in inner_trees and len(gate_kinds(inner_trees[value])) == 2:
                        sources = [base[other] for other in others]
                        sources.insert(position, inner_trees[value])
                        found.append((kind, tuple(sources)))
    return (3, found) if found else (0, [])


# ECO 1's comparison of end points, with the database's spare cells left
# out of the pairing, since no netlist of the RTL holds them
class SparePatch(eco_patch.Patch):

    def say(self, line):
        say(line)

    def pair_instances(self):
        kept = self.old.instances
        self.old.instances = {name: cell for name, cell in kept.items() if not SPARE.match(name)}
        try:
            super().pair_instances()
        finally:
            self.old.instances = kept

    # Random leaf values, kept so that a vector can be taken up again
    def sign(self, seed=None):
        width = self.args.vectors
        mask = (1 << width) - 1
        generator = random.Random(self.args.seed if seed is None else seed)
        self.leaves = {}

        def leaf_values(leaf):
            if leaf[0] == 'const':
                return mask if leaf[1] else 0
            if leaf not in self.leaves:
                self.leaves[leaf] = generator.getrandbits(width)
            return self.leaves[leaf]

        self.mask = mask
        self.values = {tag: functions.simulate(leaf_values, mask) for tag, functions in self.functions.items()}
        if seed is None:
            self.say(f'{len(self.leaves)} leaves simulated over {width} random vectors')

    # Half the vectors at random, half near a vector where the end point
    # changes, each leaf flipped there with a chance of one in sixteen
    def guided(self, vector, seed):
        width = self.args.vectors
        half = width // 2
        generator = random.Random(seed)
        start = dict(self.leaves)
        values = {}
        mask = self.mask

        def leaf_values(leaf):
            if leaf[0] == 'const':
                return mask if leaf[1] else 0
            if leaf not in values:
                bit = (start[leaf] >> vector) & 1 if leaf in start else generator.getrandbits(1)
                flips = generator.getrandbits(half)
                for _ in range(3):
                    flips &= generator.getrandbits(half)
                near = (((1 << half) - 1) if bit else 0) ^ flips
                values[leaf] = generator.getrandbits(half) | (near << half)
            return values[leaf]

        self.values = {tag: functions.simulate(leaf_values, mask) for tag, functions in self.functions.items()}

    def compare(self):
        liberty = eco_patch.read_liberty(self.args.liberty)
        self.liberty = liberty
        self.say(f'{len(liberty)} cells read from {len(self.args.liberty)} Liberty files')
        self.new = eco_patch.Netlist(self.args.new, liberty)
        self.old = eco_patch.Netlist(self.args.database, liberty)
        self.say(f'new netlist {len(self.new.instances)} cells, database {len(self.old.instances)} cells')
        self.pair_instances()
        self.functions = {
            'n': eco_patch.Functions(self.new, 'n', self.leaf_name),
            'd': eco_patch.Functions(self.old, 'd', self.leaf_name),
        }
        self.prover = eco_patch.Prover(self.functions, self.args.solver, self.args.work)
        self.sign()
        self.compare_end_points()
        return [end for end, reason in self.changed if reason != 'new']


# Spare cells of the database, by cluster
def read_spares(netlist, places):
    clusters = collections.defaultdict(lambda: {'free': collections.defaultdict(list), 'cells': []})
    for name, instance in netlist.instances.items():
        found = SPARE.match(name)
        if not found:
            continue
        number, kind = int(found.group(1)), found.group(2)
        cluster = clusters[number]
        cluster['cells'].append(name)
        cell = netlist.liberty[instance['master']]
        outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
        if kind in ('tielo', 'tiehi', 'flop'):
            continue
        if not any(pin in instance['pins'] for pin in outputs):
            cluster['free'][kind].append(name)
    for number, cluster in clusters.items():
        points = [places[name] for name in cluster['cells'] if name in places]
        if len(points) != len(cluster['cells']):
            fail(f'spare cluster {number:02d} is not placed')
        cluster['centre'] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for kind in cluster['free']:
            cluster['free'][kind].sort(key=lambda name: int(SPARE.match(name).group(3)))
    return clusters


def main():
    parser = argparse.ArgumentParser(description='Map the changed cone of a new netlist onto the spare cells '
                                     'of a routed database.')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--database', required=True, help='netlist of the routed database')
    parser.add_argument('--database-def', help='DEF of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--ignore', action='append', default=[])
    parser.add_argument('--route-layers', default='M1 V1 M2 V2 M3 V3 M4',
                        help='layers that a rerouted net may use')
    parser.add_argument('--delay', action='append', default=[], metavar='NET:KIND',
                        help='lead NET into the spare gates through a spare buf or a pair of spare inverters (inv2)')
    parser.add_argument('--prefix', default='eco2_')
    parser.add_argument('--vectors', type=int, default=1 << 16)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='yosys-abc')
    parser.add_argument('--work', required=True)
    parser.add_argument('--verify', action='store_true',
                        help='only prove every end point of the database equal to the new netlist')
    parser.add_argument('--tcl')
    parser.add_argument('--report')
    args = parser.parse_args()
    args.clock_from = []
    args.allow_unproved = False
    args.least_ones = 64
    try:
        run(args)
    except eco_patch.PatchError as error:
        print(f'ECO 2 map: FAIL {error}', flush=True)
        sys.exit(1)


def run(args):
    patch = SparePatch(args)
    changed = patch.compare()
    if args.verify:
        if changed:
            fail(f'{len(changed)} end points differ from the new netlist, such as {changed[0][0]}/{changed[0][1]}')
        say('pass  every end point of the database is proved equal to the new netlist')
        return
    if len(changed) != 1 or changed[0][0] == 'port' or patch.added_boundary:
        fail(f'{len(changed)} end points changed and {len(patch.added_boundary)} registers are new; '
             f'the spare mapping takes one changed register input')
    if not (args.tcl and args.report and args.database_def):
        fail('--tcl, --report and --database-def are needed')
    register, pin = changed[0]
    old_register = patch.pairs[register]
    new_net = patch.new.instances[register]['pins'][pin]
    old_net = patch.old.instances[old_register]['pins'][pin]

    # Find a vector where the input changes, with more draws if need be
    for draw in range(16):
        if draw:
            patch.sign(seed=args.seed + draw)
        difference = (patch.values['n'][new_net] ^ patch.values['d'][old_net]) & patch.mask
        if difference:
            break
    if not difference:
        fail(f'{16 * args.vectors} random vectors never change {old_register}/{pin}')
    vector = (difference & -difference).bit_length() - 1
    patch.guided(vector, args.seed)
    values, mask = patch.values['d'], patch.mask
    target = patch.values['n'][new_net]
    old = values[old_net]
    say(f'{old_register}/{pin} changes; {bin((target ^ old) & mask).count("1")} of {args.vectors} vectors '
        f'differ, half of them drawn near vector {vector} of draw {draw}')

    # The change either adds to the old input or takes from it
    if old & ~target & mask == 0:
        form, on, off = 'or', target & ~old & mask, ~target & mask
    elif target & ~old & mask == 0:
        form, on, off = 'and', old & ~target & mask, target
    else:
        fail('the new input neither covers the old one nor lies within it')

    # Literals: database nets, either way round, that hold wherever the change does
    literals = collections.defaultdict(list)
    for net, value in values.items():
        if net.startswith('<const') or net == old_net:
            continue
        driver = patch.old.driver.get(net)
        if driver and driver[0] == 'inst' and SPARE.match(driver[1]):
            continue
        for inverted in (False, True):
            literal = value ^ mask if inverted else value
            if on & ~literal == 0 and off & ~literal:
                literals[literal].append((net, inverted))
    keys = sorted(literals, key=lambda literal: bin(off & literal).count('1'))
    say(f'{form} form; {len(keys)} distinct literals of {sum(len(v) for v in literals.values())} database nets '
        f'hold wherever the change does')

    # Smallest products of literals that the change equals where the old input is off
    cubes = [[key] for key in keys if off & key == 0]
    if not cubes:
        cubes = [[a, b] for a, b in itertools.combinations(keys, 2) if off & a & b == 0]
    if not cubes:
        pairs = sorted(itertools.combinations(keys, 2), key=lambda pair: bin(off & pair[0] & pair[1]).count('1'))
        for a, b in pairs[:400]:
            rest = off & a & b
            cubes += [[a, b, c] for c in keys if c not in (a, b) and rest & c == 0]
    if not cubes:
        fail('no product of up to three database nets gives the change')
    say(f'{len(cubes)} products of {len(cubes[0])} literals give the change')

    places = eco_patch.read_def_places(args.database_def)
    def_nets = read_def_nets(args.database_def)
    if old_register not in places:
        fail(f'{old_register} is not placed')
    anchor = places[old_register]
    clusters = read_spares(patch.old, places)
    if not clusters:
        fail('the database has no spare cells')

    def distance(point):
        return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

    order = sorted(clusters, key=lambda number: (distance(clusters[number]['centre']), number))
    masters = {}
    for cluster in clusters.values():
        for kind, names in cluster['free'].items():
            masters.setdefault(kind, patch.old.instances[names[0]]['master'])
    cells = Cells(patch.liberty, masters)
    route_layers = set(args.route_layers.split())

    # A net that takes a new load is routed again on the layers that may change
    def net_cost(net):
        entry = def_nets.get(net)
        if entry is None or not entry['layers'] <= route_layers:
            return None
        points = [places[item[1]] for item in patch.old.loads.get(net, []) + [patch.old.driver.get(net)]
                  if item and item[0] == 'inst' and item[1] in places]
        return (entry['pins'], min((distance(point) for point in points), default=math.inf), net)

    # For each product, the best net of each literal in each polarity, and the
    # spare gates that join them to the old input
    solutions = []
    known = {}
    for cube in cubes[:200]:
        choices = []
        for literal in cube:
            ways = {}
            for net, inverted in literals[literal]:
                cost = net_cost(net)
                if cost is not None and (inverted not in ways or cost < ways[inverted][0]):
                    ways[inverted] = (cost, net)
            choices.append(sorted((inverted, cost, net) for inverted, (cost, net) in ways.items()))
        if not all(choices):
            continue
        for picked in itertools.product(*choices):
            support = [old_net] + [net for _, _, net in picked]
            size = len(support)
            table = 0
            for minterm in range(1 << size):
                product = all((minterm >> (index + 1) & 1) != inverted for index, (inverted, _, _) in enumerate(picked))
                old_bit = minterm & 1
                bit = (old_bit or product) if form == 'or' else (old_bit and not product)
                table |= int(bit) << minterm
            key = (size, table)
            if key not in known:
                known[key] = implementations(cells, size, table)
            count, recipes = known[key]
            for recipe in recipes:
                needed = collections.Counter(gate_kinds(recipe))
                home = next((number for number in order if all(
                    len(clusters[number]['free'].get(kind, [])) >= amount for kind, amount in needed.items())), None)
                if home is None:
                    continue
                wiring = tuple(sum(cost[i] for _, cost, _ in picked) for i in range(2))
                solutions.append(((count, distance(clusters[home]['centre']), wiring, support, str(recipe)),
                                  support, recipe, home))
    if not solutions:
        fail('no tree of up to three spare gates joins the old input to the nets of the change')
    solutions.sort(key=lambda solution: solution[0])
    say(f'{len(solutions)} implementations found')
    delays = {}
    for item in args.delay:
        net, _, kind = item.partition(':')
        if kind not in ('buf', 'inv2'):
            fail(f'--delay {item}: give NET:buf or NET:inv2')
        delays[net] = ['buf'] if kind == 'buf' else ['inv', 'inv']
    output = args.prefix + re.sub(r'[^A-Za-z0-9]+', '_', old_register.split('$')[0]).strip('_') + '_' + pin

    # Take the best implementation that the proof accepts: simulation sees
    # only the vectors drawn, so a product can hold on them alone
    for attempt, (_, support, recipe, chosen) in enumerate(solutions[:20]):
        if not set(delays) <= set(support):
            fail(f'--delay names {", ".join(sorted(set(delays) - set(support)))}, which the patch does not read')
        cluster = clusters[chosen]
        gates, nets = assign(cells, cluster, chosen, support, recipe, delays, output, args.prefix)
        saved = {name: dict(patch.old.instances[name]['pins']) for name, _ in gates}
        saved[old_register] = dict(patch.old.instances[old_register]['pins'])
        ties = set()
        for name, pins in gates:
            original = patch.old.instances[name]['pins']
            ties.update(original[pin_name] for pin_name in original if pins.get(pin_name) != original[pin_name])
            original.update(pins)
        patch.old.instances[old_register]['pins'][pin] = output
        rebuild_connectivity(patch.old)
        patch.functions['d'] = eco_patch.Functions(patch.old, 'd', patch.leaf_name)
        prover = eco_patch.Prover(patch.functions, args.solver, args.work)
        answer = prover.prove([(('n', new_net), ('d', output))])[0]
        say(f'implementation {attempt + 1}: {len(gates)} cells, {describe(recipe, support)}, {answer}')
        if answer == 'equal':
            break
        for name, pins in saved.items():
            patch.old.instances[name]['pins'] = pins
        rebuild_connectivity(patch.old)
    else:
        fail('no implementation of the change is proved equal to the new netlist\'s cone')
    cluster_distance = distance(cluster['centre']) / 1000
    say(f'cluster {chosen:02d}, {cluster_distance:.2f} um from {old_register} (Manhattan, register origin to '
        f'the mean of the cluster\'s cell origins)')
    say(f'proved: {old_register}/{pin} through {", ".join(name for name, _ in gates)} equals the new cone')

    # Nets whose pins change: the new ones, the support, and the tie nets that lose loads
    route = sorted(set(nets) | set(support) | ties)
    for net in route:
        if net in def_nets and not def_nets[net]['layers'] <= route_layers:
            fail(f'net {net} runs on {" ".join(sorted(def_nets[net]["layers"] - route_layers))}, '
                 f'above the layers that may change')
    write_tcl(args.tcl, old_register, pin, old_net, output, gates, nets, route, chosen)
    write_report(args.report, patch, old_register, pin, old_net, support, recipe, gates, route, chosen,
                 cluster_distance, clusters, order, distance)
    say(f'{len(gates)} spare cells used, {len(nets)} new nets, {len(route)} nets to route: {" ".join(route)}')


# Spare cells and nets for an implementation, output gate last
def assign(cells, cluster, number, support, recipe, delays, output, prefix):
    taken = collections.defaultdict(list)
    gates = []
    nets = [output]
    needed = collections.Counter(gate_kinds(recipe) + [kind for net in delays for kind in delays[net]])
    if not all(len(cluster['free'].get(kind, [])) >= amount for kind, amount in needed.items()):
        fail(f'cluster {number:02d} does not hold {dict(needed)}')

    def take(kind):
        name = cluster['free'][kind][len(taken[kind])]
        taken[kind].append(name)
        return name

    # Lead a support net through its delay cells, once for all its loads
    delayed_nets = {}

    def delayed(net):
        if net in delayed_nets:
            return delayed_nets[net]
        source = net
        for kind in delays.get(net, []):
            name = take(kind)
            spec = cells.kinds[kind]
            out = f'{prefix}{name}_{spec["output"]}'
            nets.append(out)
            gates.append((name, {spec['inputs'][0]: source, spec['output']: out}))
            source = out
        delayed_nets[net] = source
        return source

    def build(node, net):
        kind, sources = node
        name = take(kind)
        spec = cells.kinds[kind]
        pins = {}
        for pin, source in zip(spec['inputs'], sources):
            if source[0] == 'var':
                pins[pin] = delayed(support[source[1]])
            elif source[0] == 'const':
                pins[pin] = f'spare{number:02d}_{source[1]}'
            else:
                inner = f'{prefix}{name}_{pin}'
                nets.append(inner)
                build(source, inner)
                pins[pin] = inner
        pins[spec['output']] = net
        gates.append((name, pins))

    build(recipe, output)
    return gates, nets


def rebuild_connectivity(netlist):
    netlist.driver = {}
    netlist.loads = collections.defaultdict(list)
    for name, instance in netlist.instances.items():
        cell = netlist.liberty[instance['master']]
        for pin, net in instance['pins'].items():
            if cell['pins'].get(pin) == 'output':
                if net in netlist.driver:
                    fail(f'net {net} has two drivers after the patch')
                netlist.driver[net] = ('inst', name, pin)
            else:
                netlist.loads[net].append(('inst', name, pin))
    for name, direction in netlist.ports.items():
        if direction == 'input':
            netlist.driver[name] = ('port', name)
        else:
            netlist.loads[name].append(('port', name))


def describe(recipe, support):
    if recipe[0] == 'var':
        return support[recipe[1]]
    if recipe[0] == 'const':
        return recipe[1]
    return f'{recipe[0]}({", ".join(describe(source, support) for source in recipe[1])})'


def write_tcl(path, register, pin, old_net, output, gates, nets, route, cluster):
    lines = ['# ECO 2 edits, written by flow/eco2/map.py', '']
    lines.append(f'set eco2_target {{{{{register}}} {pin}}}')
    lines.append(f'set eco2_old_net {{{old_net}}}')
    lines.append(f'set eco2_output {{{output}}}')
    lines.append(f'set eco2_cluster {cluster:02d}')
    lines.append('set eco2_new_nets {' + ' '.join(f'{{{net}}}' for net in nets) + '}')
    lines.append('set eco2_gates {')
    for name, pins in gates:
        lines.append(f'  {{{name} {{' + ' '.join(f'{pin_name} {{{net}}}' for pin_name, net in sorted(pins.items()))
                     + '}}')
    lines.append('}')
    lines.append('set eco2_route {' + ' '.join(f'{{{net}}}' for net in route) + '}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_report(path, patch, register, pin, old_net, support, recipe, gates, route, chosen, cluster_distance,
                 clusters, order, distance):
    lines = [f'ECO 2 mapping of {patch.args.database} to the function of {patch.args.new}', '']
    lines += [f'  {line}' for line in LOG]
    lines += ['', f'Changed end point: {register}/{pin}, old input {old_net}', '']
    lines += [f'Function: {describe(recipe, support)}', '']
    lines += ['Spare cells', '']
    for name, pins in gates:
        lines.append(f'  {name} ({patch.old.instances[name]["master"]}): '
                     + ', '.join(f'{pin_name} = {net}' for pin_name, net in sorted(pins.items())))
    lines += ['', 'Nearest clusters (Manhattan distance of the register origin to the mean cell origin)', '']
    for number in order[:5]:
        free = ' '.join(f'{kind} {len(names)}' for kind, names in sorted(clusters[number]['free'].items()))
        lines.append(f'  {number:02d}  {distance(clusters[number]["centre"]) / 1000:7.2f} um  free: {free}'
                     f'{"  (used)" if number == chosen else ""}')
    lines += ['', f'Nets to route: {len(route)}', ''] + [f'  {net}' for net in route]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
