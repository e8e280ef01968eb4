#!/usr/bin/env python3
# Functional ECO patch

import argparse
import collections
import fnmatch
import gzip
import math
import random
import re
import subprocess
import sys
import time


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<gname>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<aname>\w+)\s*:\s*(?P<avalue>"[^"]*"|[^;{}]*?)\s*;)'
    r'|(?P<complex>\w+\s*\([^)]*\)\s*;)',
    re.S)


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
        types = {}
        stack = []
        cell = None
        pin_names = []
        current_type = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('open'):
                name = match.group('gname')
                args = match.group('gargs').strip().strip('"')
                stack.append(name)
                depth = len(stack)
                if name == 'cell' and depth == 2:
                    cell = {'pins': {}, 'functions': {}, 'clocks': set(), 'kind': 'comb', 'buses': {}}
                    cells[args] = cell
                elif name == 'type' and depth == 2:
                    current_type = types.setdefault(args, {})
                elif cell is not None and depth == 3 and name in ('pin', 'bus'):
                    if name == 'bus':
                        cell['buses'][args] = None
                    pin_names = [args]
                elif cell is not None and depth == 4 and name == 'pin' and stack[2] == 'bus':
                    pin_names = [args]
                elif cell is not None and depth == 3 and name in ('ff', 'ff_bank'):
                    cell['kind'] = 'flop'
                elif cell is not None and depth == 3 and name in ('latch', 'latch_bank') and cell['kind'] == 'comb':
                    cell['kind'] = 'latch'
            elif match.group('close'):
                if not stack:
                    fail(f'{path}: unbalanced braces')
                name = stack.pop()
                if name == 'cell' and len(stack) == 1:
                    cell = None
                elif name == 'type' and len(stack) == 1:
                    current_type = None
            elif match.group('attr'):
                name = match.group('aname')
                value = match.group('avalue').strip().strip('"')
                depth = len(stack)
                if current_type is not None and depth == 2 and name in ('bit_from', 'bit_to'):
                    current_type[name] = int(value)
                if cell is None:
                    continue
                if depth == 2 and name == 'clock_gating_integrated_cell':
                    cell['kind'] = 'icg'
                elif depth in (3, 4) and stack[-1] in ('pin', 'bus'):
                    group = stack[-1]
                    for pin in pin_names:
                        if name == 'direction':
                            if group == 'bus' and depth == 3:
                                cell['buses'][pin] = cell['buses'][pin] or {}
                                cell['buses'][pin]['direction'] = value
                            else:
                                cell['pins'][pin] = value
                        elif name == 'function' and depth == 3 and group == 'pin':
                            cell['functions'][pin] = value
                        elif name == 'clock' and value == 'true':
                            cell['clocks'].add(pin)
                        elif name == 'bus_type' and group == 'bus':
                            cell['buses'][pin] = cell['buses'][pin] or {}
                            cell['buses'][pin]['type'] = value
        # Expand the buses of block views into bits
        for cell in cells.values():
            for bus, info in list(cell['buses'].items()):
                if info is None or 'type' not in info:
                    continue
                kind = types.get(info['type'])
                if not kind or 'bit_from' not in kind:
                    continue
                low, high = sorted((kind['bit_from'], kind['bit_to']))
                for bit in range(low, high + 1):
                    cell['pins'].setdefault(f'{bus}[{bit}]', info.get('direction', 'input'))
                if bus in cell['clocks']:
                    cell['clocks'].update(f'{bus}[{bit}]' for bit in range(low, high + 1))
                info['range'] = (kind['bit_from'], kind['bit_to'])
    return cells


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                fail(f'unbalanced function "{text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            fail(f'cannot read function "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and (peek() in '!(' or re.match(r'[A-Za-z_01]', peek()))):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        node = terms[0]
        for term in terms[1:]:
            node = ('xor', [node, term])
        return node

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('or', terms)

    tree = disjunction()
    if position != len(tokens):
        fail(f'cannot read function "{text}"')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return evaluate(tree[1], values, mask) ^ mask
    parts = [evaluate(term, values, mask) for term in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == 'and':
            result &= part
        elif kind == 'or':
            result |= part
        else:
            result ^= part
    return result


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        # Escaped names keep their brackets escaped, as the database holds them
        tokens = [token[1:].replace('[', '\\[').replace(']', '\\]') if token.startswith('\\') else token
                  for token in VERILOG_TOKEN.findall(text)]
        self.tokens = tokens
        self.position = 0
        if self.next() != 'module':
            fail(f'{path}: no module')
        self.top = self.next()
        while self.next() != ';':
            pass
        while True:
            token = self.next()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(token)
            elif token == 'assign':
                fail(f'{path}: assign statements are not handled')
            else:
                self.instance(token)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.set_driver(name, ('port', name))
            else:
                self.loads[name].append(('port', name))

    def next(self):
        if self.position >= len(self.tokens):
            fail(f'{self.path}: unexpected end')
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def declaration(self, kind):
        bits = None
        if self.peek() == '[':
            self.next()
            high = int(self.next())
            self.expect(':')
            low = int(self.next())
            self.expect(']')
            bits = (high, low)
        while True:
            name = self.next()
            self.widths[name] = bits
            if kind != 'wire':
                for bit in self.expand(name, bits):
                    self.ports[bit] = kind
            token = self.next()
            if token == ';':
                break
            if token != ',':
                fail(f'{self.path}: cannot read the declaration of {name}')

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f'{self.path}: expected "{token}", found "{found}"')

    @staticmethod
    def expand(name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    # Bits of an expression, most significant first
    def expression(self):
        token = self.next()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == '}':
                    return bits
                if token != ',':
                    fail(f'{self.path}: cannot read a concatenation')
        match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_xXzZ]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()])
            return [f"<const{(value >> index) & 1}>" for index in range(width - 1, -1, -1)]
        if self.peek() == '[':
            self.next()
            high = int(self.next())
            if self.peek() == ':':
                self.next()
                low = int(self.next())
                self.expect(']')
                return self.expand(token, (high, low))
            self.expect(']')
            return [f'{token}[{high}]']
        if token not in self.widths:
            fail(f'{self.path}: net {token} is not declared')
        return self.expand(token, self.widths[token])

    def instance(self, master):
        name = self.next()
        if master not in self.liberty:
            fail(f'{self.path}: no Liberty view of {master} ({name})')
        cell = self.liberty[master]
        if name in self.instances:
            fail(f'{self.path}: instance {name} appears twice')
        self.expect('(')
        connections = {}
        while self.peek() != ')':
            self.expect('.')
            pin = self.next()
            self.expect('(')
            bits = [] if self.peek() == ')' else self.expression()
            self.expect(')')
            if pin in cell['pins']:
                pins = [pin]
            elif pin in cell['buses'] and cell['buses'][pin] and 'range' in cell['buses'][pin]:
                pins = self.expand(pin, cell['buses'][pin]['range'])
            else:
                fail(f'{self.path}: {master} has no pin {pin} ({name})')
            if bits and len(bits) != len(pins):
                fail(f'{self.path}: {name}/{pin} takes {len(pins)} bits, given {len(bits)}')
            for pin_bit, net in zip(pins, bits):
                connections[pin_bit] = net
            if self.peek() == ',':
                self.next()
        self.expect(')')
        self.expect(';')
        self.instances[name] = {'master': master, 'pins': connections}
        for pin, net in connections.items():
            direction = cell['pins'].get(pin)
            if direction == 'output':
                self.set_driver(net, ('inst', name, pin))
            elif direction == 'input':
                self.loads[net].append(('inst', name, pin))
            else:
                fail(f'{self.path}: pin {pin} of {master} has direction {direction}')

    def set_driver(self, net, driver):
        if net.startswith('<const'):
            fail(f'{self.path}: a constant is driven by {driver}')
        if net in self.driver:
            fail(f'{self.path}: net {net} has two drivers')
        self.driver[net] = driver

    def kind(self, name):
        return self.liberty[self.instances[name]['master']]['kind'] if name in self.instances else None

    def cell(self, name):
        return self.liberty[self.instances[name]['master']]

    def is_boundary(self, name):
        master = self.instances[name]['master']
        cell = self.liberty[master]
        return cell['kind'] != 'comb' or not cell['functions']


def register_key(name):
    return re.sub(r'\$.*$', '', name)


# Functions of nets

# Nets of one netlist as functions of the leaves that both netlists share
class Functions:

    def __init__(self, netlist, tag, leaf_of):
        self.netlist = netlist
        self.tag = tag
        self.leaf_of = leaf_of
        self.trees = {}

    def leaf(self, net):
        if net.startswith('<const'):
            return ('const', int(net[6]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f'{self.netlist.path}: net {net} has no driver')
        if driver[0] == 'port':
            return ('port', driver[1])
        name, pin = driver[1], driver[2]
        if self.netlist.is_boundary(name):
            return ('pin', self.leaf_of(self.netlist, name), pin)
        return None

    def gate(self, net):
        _, name, pin = self.netlist.driver[net]
        instance = self.netlist.instances[name]
        cell = self.netlist.cell(name)
        key = (instance['master'], pin)
        if key not in self.trees:
            self.trees[key] = parse_function(cell['functions'][pin])
        return name, instance, self.trees[key]

    # Fan-in of the nets, leaves first
    def order(self, nets):
        state = {}
        result = []
        for root in nets:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    result.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    fail(f'{self.netlist.path}: combinational loop through {net}')
                state[net] = 1
                stack.append((net, True))
                if self.leaf(net) is not None:
                    continue
                _, instance, tree = self.gate(net)
                for variable in sorted(variables(tree)):
                    source = instance['pins'].get(variable)
                    if source is None:
                        fail(f'{self.netlist.path}: input {variable} of {self.netlist.driver[net][1]} is open')
                    if state.get(source) != 2:
                        if state.get(source) == 1:
                            fail(f'{self.netlist.path}: combinational loop through {source}')
                        stack.append((source, False))
        return result

    def simulate(self, leaf_values, mask):
        values = {}
        for net in self.order(self.all_nets()):
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_values(leaf)
                continue
            _, instance, tree = self.gate(net)
            inputs = {variable: values[instance['pins'][variable]] for variable in sorted(variables(tree))}
            values[net] = evaluate(tree, inputs, mask)
        return values

    def all_nets(self):
        nets = set(self.netlist.driver)
        for net in self.netlist.loads:
            if net.startswith('<const'):
                nets.add(net)
        return sorted(nets)


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return variables(tree[1])
    result = set()
    for term in tree[1]:
        result |= variables(term)
    return result


# Proofs

# Proofs of equal nets by SAT sweeping in ABC
class Prover:

    def __init__(self, functions, solver, folder):
        self.functions = functions
        self.solver = solver
        self.folder = folder
        self.covers = {}
        self.calls = 0

    def cover(self, master, pin, tree):
        key = (master, pin)
        if key not in self.covers:
            inputs = sorted(variables(tree))
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                if evaluate(tree, values, 1):
                    rows.append(''.join(str(values[name]) for name in inputs))
            self.covers[key] = (inputs, rows)
        return self.covers[key]

    # Answer equal, different or unknown for each pair; the pairs listed in
    # inverted are compared with their second net inverted
    def prove(self, pairs, inverted=None, settle=True):
        inverted = inverted or set()
        if not pairs:
            return []
        names = {}
        leaves = {}
        body = []
        for tag, functions in self.functions.items():
            roots = sorted({net for pair in pairs for side, net in pair if side == tag})
            if not roots:
                continue
            for net in functions.order(roots):
                symbol = f'{tag}{len(names)}'
                names[(tag, net)] = symbol
                leaf = functions.leaf(net)
                if leaf is not None:
                    if leaf[0] == 'const':
                        body.append(f'.names {symbol}' + ('\n1' if leaf[1] else ''))
                        continue
                    if leaf not in leaves:
                        leaves[leaf] = f'leaf{len(leaves)}'
                    body.append(f'.names {leaves[leaf]} {symbol}\n1 1')
                    continue
                name, instance, tree = functions.gate(net)
                pin = functions.netlist.driver[net][2]
                inputs, rows = self.cover(instance['master'], pin, tree)
                sources = ' '.join(names[(tag, instance['pins'][variable])] for variable in inputs)
                lines = [f'.names {sources} {symbol}'.replace('  ', ' ')]
                lines += [f'{row} 1' if row else '1' for row in rows]
                body.append('\n'.join(lines))
        outputs = []
        for index, (first, second) in enumerate(pairs):
            outputs.append(f'miter{index}')
            rows = '11 1\n00 1' if index in inverted else '10 1\n01 1'
            body.append(f'.names {names[first]} {names[second]} miter{index}\n{rows}')
        self.calls += 1
        source = f'{self.folder}/proof{self.calls}.blif'
        result_file = f'{self.folder}/proof{self.calls}_swept.blif'
        with open(source, 'w') as handle:
            handle.write('.model proof\n')
            handle.write('.inputs ' + ' '.join(sorted(leaves.values(), key=lambda s: int(s[4:]))) + '\n')
            handle.write('.outputs ' + ' '.join(outputs) + '\n')
            handle.write('\n'.join(body) + '\n.end\n')
        self.abc(f'read_blif {source}; strash; dc2; fraig -C 10000; write_blif {result_file}')
        with open(result_file) as handle:
            text = handle.read()
        constant = set()
        for match in re.finditer(r'^\.names (miter\d+)\n((?:[-01 ]*\n)*?)(?=\.|\Z)', text, re.M):
            rows = [row.strip() for row in match.group(2).splitlines() if row.strip()]
            if rows in ([], ['0']):
                constant.add(match.group(1))
        answers = ['equal' if f'miter{index}' in constant else 'unknown' for index in range(len(pairs))]

        # Settle each output that sweeping left open by its own SAT run
        for index, answer in enumerate(answers):
            if answer != 'unknown' or not settle:
                continue
            output = self.abc(f'read_blif {result_file}; strash; cone -O {index}; dc2; dsat -C 1000000')
            if 'UNSATISFIABLE' in output:
                answers[index] = 'equal'
            elif 'SATISFIABLE' in output:
                answers[index] = 'different'
        return answers

    def abc(self, script):
        try:
            result = subprocess.run([self.solver, '-c', script], capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            return ''
        if result.returncode != 0 or 'Error' in result.stdout:
            fail(f'the proof run failed: {(result.stdout + result.stderr)[-400:]}')
        return result.stdout


# Placement of the database

def read_def_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        fail(f'{path}: no COMPONENTS')
    for match in re.finditer(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section.group(1), re.S):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


# The patch

class Patch:
    def __init__(self, args):
        self.args = args
        self.prefix = args.prefix
        self.log = []

    def say(self, line):
        print(f'ECO patch: {line}', flush=True)
        self.log.append(line)

    def run(self):
        args = self.args
        started = time.time()
        liberty = read_liberty(args.liberty)
        self.say(f'{len(liberty)} cells read from {len(args.liberty)} Liberty files')
        self.new = Netlist(args.new, liberty)
        self.old = Netlist(args.database, liberty)
        self.say(f'new netlist {len(self.new.instances)} cells, database {len(self.old.instances)} cells')
        self.pair_instances()
        self.clock_from = dict(item.split('=', 1) for item in args.clock_from)
        self.places = read_def_places(args.database_def) if args.database_def else {}

        self.functions = {
            'n': Functions(self.new, 'n', self.leaf_name),
            'd': Functions(self.old, 'd', self.leaf_name),
        }
        self.prover = Prover(self.functions, args.solver, args.work)
        self.sign()
        self.compare_end_points()
        self.build()
        self.sweep()
        self.check_result()
        self.write()
        self.say(f'done in {time.time() - started:.1f} s')

    # Pair registers, clock gates and macros by name
    def pair_instances(self):
        old_by_key = collections.defaultdict(list)
        for name in self.old.instances:
            if self.old.is_boundary(name):
                old_by_key[register_key(name)].append(name)
        self.pairs = {}
        self.added_boundary = []
        for name in sorted(self.new.instances):
            if not self.new.is_boundary(name):
                continue
            if name in self.old.instances and self.old.is_boundary(name):
                self.pairs[name] = name
                continue
            matches = old_by_key.get(register_key(name), [])
            if len(matches) > 1:
                fail(f'register {name} matches {len(matches)} cells of the database')
            if matches:
                self.pairs[name] = matches[0]
            else:
                self.added_boundary.append(name)
        paired = set(self.pairs.values())
        dropped = sorted(name for name in self.old.instances if self.old.is_boundary(name) and name not in paired)
        if dropped:
            fail(f'{len(dropped)} registers or macros of the database are not in the new netlist, '
                 f'such as {dropped[0]}; removing them is not handled')
        for name in self.added_boundary:
            if name in self.old.instances:
                fail(f'new register {name} has the name of a database cell')
        self.say(f'{len(self.pairs)} registers, clock gates and macros paired by name, '
                 f'{len(self.added_boundary)} new')
        for port, direction in self.new.ports.items():
            if self.old.ports.get(port) != direction:
                fail(f'port {port} differs between the netlists')
        if len(self.new.ports) != len(self.old.ports):
            fail('the netlists have different ports')

    def leaf_name(self, netlist, name):
        if netlist is self.new:
            return self.pairs.get(name, name)
        return name

    # Signatures of random leaf values
    def sign(self):
        width = self.args.vectors
        mask = (1 << width) - 1
        generator = random.Random(self.args.seed)
        cache = {}

        def leaf_values(leaf):
            if leaf[0] == 'const':
                return mask if leaf[1] else 0
            if leaf not in cache:
                cache[leaf] = generator.getrandbits(width)
            return cache[leaf]

        self.mask = mask
        self.values = {tag: functions.simulate(leaf_values, mask) for tag, functions in self.functions.items()}
        self.say(f'{len(cache)} leaves simulated over {width} random vectors')

    # Find the end points whose function changed
    def end_points(self, netlist, name):
        cell = netlist.cell(name)
        return sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')

    def ignored(self, end):
        text = end[1] if end[0] == 'port' else f'{end[0]}/{end[1]}'
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in self.args.ignore)

    def compare_end_points(self):
        candidates = []
        self.changed = []
        self.unproved = []
        for name, old_name in sorted(self.pairs.items()):
            old_pins = self.old.instances[old_name]['pins']
            for pin in self.end_points(self.new, name):
                new_net = self.new.instances[name]['pins'].get(pin)
                old_net = old_pins.get(pin)
                if new_net is None and old_net is None:
                    continue
                if new_net is None or old_net is None:
                    fail(f'pin {name}/{pin} is connected in only one netlist')
                candidates.append(((name, pin), new_net, old_net))
        for port, direction in sorted(self.new.ports.items()):
            if direction == 'output':
                candidates.append((('port', port), port, port))
        ignored = [end for end, _, _ in candidates if self.ignored(end)]
        candidates = [item for item in candidates if not self.ignored(item[0])]
        self.say(f'{len(ignored)} end points of inserted logic left out ({", ".join(self.args.ignore)})')
        same = []
        for end, new_net, old_net in candidates:
            if self.values['n'][new_net] != self.values['d'][old_net]:
                self.changed.append((end, 'simulation'))
            else:
                same.append((end, new_net, old_net))
        answers = self.prover.prove([(('n', new), ('d', old)) for _, new, old in same])
        for (end, _, _), answer in zip(same, answers):
            if answer == 'different':
                self.changed.append((end, 'proof'))
            elif answer == 'unknown':
                self.changed.append((end, 'unproved'))
                self.unproved.append(end)
        for name in self.added_boundary:
            for pin in self.end_points(self.new, name):
                if pin in self.new.instances[name]['pins']:
                    self.changed.append(((name, pin), 'new'))
        self.changed.sort(key=lambda item: (item[0][0], item[0][1]))
        found = collections.Counter(reason for _, reason in self.changed)
        self.say(f'{len(candidates)} end points compared: {len(same) - len(self.unproved) - found["proof"]} proved '
                 f'equal, {found["simulation"] + found["proof"]} differ, {len(self.unproved)} unproved; '
                 f'{found["new"]} pins of new cells')
        if self.unproved and not self.args.allow_unproved:
            fail(f'{len(self.unproved)} end points could not be proved equal or different, such as '
                 f'{self.unproved[0][0]}/{self.unproved[0][1]}')
        for end, reason in self.changed:
            if reason != 'new':
                self.say(f'changed {end[0]}/{end[1]} ({reason})')
        if any(end[0] == 'port' for end, _ in self.changed):
            fail('an output port changes function, which this patch does not handle')

    # Map the leaves of the new cones to database nets
    def map_leaf(self, leaf, new_net, context):
        if leaf[0] == 'const':
            return None
        if leaf[0] == 'port':
            return self.map_port(leaf[1], context)
        _, name, pin = leaf
        if name in self.added_boundary:
            return ('new', self.new_net_name(new_net))
        net = self.old.instances[name]['pins'].get(pin)
        if net is None:
            fail(f'database cell {name} has no net on {pin}')
        return ('old', net)

    def map_port(self, port, context):
        if context == 'clock':
            return None
        buffers = []
        for load in self.old.loads.get(port, []):
            if load[0] != 'inst':
                continue
            name = load[1]
            instance = self.old.instances[name]
            cell = self.old.cell(name)
            functions = cell['functions']
            if cell['kind'] == 'comb' and len(functions) == 1:
                output = next(iter(functions))
                if functions[output].replace(' ', '') in ('(A)', 'A') and output in instance['pins']:
                    buffers.append(instance['pins'][output])
        if not buffers:
            fail(f'port {port} reaches no input buffer in the database')
        return ('old', self.nearest(sorted(buffers)))

    def nearest(self, nets):
        if len(nets) == 1 or not self.places:
            return nets[0]
        target = self.target

        def distance(net):
            points = [self.places[load[1]] for load in self.old.loads.get(net, [])
                      if load[0] == 'inst' and load[1] in self.places]
            if not points:
                return math.inf
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            return abs(x - target[0]) + abs(y - target[1])

        return min(nets, key=lambda net: (distance(net), net))

    def new_net_name(self, new_net):
        return self.prefix + new_net

    # Copy the cones
    def build(self):
        points = [self.places[self.pairs[end[0]]] for end, _ in self.changed
                  if end[0] in self.pairs and self.pairs[end[0]] in self.places]
        if self.places and not points:
            fail('no changed end point is placed in the database')
        self.target = ((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                       if points else (0, 0))

        signature_nets = collections.defaultdict(list)
        for net, value in self.values['d'].items():
            if net.startswith('<const') or net in self.old.ports:
                continue
            ones = bin(value).count('1')
            if min(ones, self.args.vectors - ones) >= self.args.least_ones:
                signature_nets[value].append(net)
        self.signature_nets = signature_nets

        self.mapped = {}
        self.added = {}
        self.added_nets = set()
        self.reused = {}
        self.rewired = []
        self.inverters = []

        # Resolve each changed end point, its cone first
        order = self.functions['n'].order(sorted({self.new.instances[end[0]]['pins'][end[1]]
                                                  for end, _ in self.changed
                                                  if not self.is_clock_pin(end[0], end[1])}))
        self.plan_reuse(order)
        for end, _ in self.changed:
            name, pin = end
            new_net = self.new.instances[name]['pins'][pin]
            if self.is_clock_pin(name, pin):
                target = self.resolve_clock(name, pin, new_net)
            else:
                target = self.resolve(new_net)
            if name in self.added_boundary:
                self.add_instance(name, name)
                self.added[name]['pins'][pin] = target
            else:
                old_name = self.pairs[name]
                old_net = self.old.instances[old_name]['pins'].get(pin)
                if target == ('old', old_net):
                    continue
                self.rewired.append((old_name, pin, old_net, target))
        for name in self.added_boundary:
            for pin, net in self.new.instances[name]['pins'].items():
                if self.new.cell(name)['pins'][pin] == 'output':
                    self.added[name]['pins'][pin] = ('new', self.new_net_name(net))
                    self.added_nets.add(self.new_net_name(net))
        self.say(f'{len(self.added)} cells to add, {len(self.reused)} database nets reused as cut points, '
                 f'{len(self.rewired)} pins of database cells to rewire')

    def is_clock_pin(self, name, pin):
        return pin in self.new.cell(name)['clocks']

    def resolve_clock(self, name, pin, new_net):
        driver = self.new.driver.get(new_net)
        if driver and driver[0] == 'inst' and driver[1] in self.added_boundary:
            return ('new', self.new_net_name(new_net))
        if name in self.clock_from:
            source = self.clock_from[name]
            if source not in self.old.instances or pin not in self.old.instances[source]['pins']:
                fail(f'the clock of {name} is to come from {source}/{pin}, which the database lacks')
            return ('old', self.old.instances[source]['pins'][pin])
        if name in self.pairs:
            return ('old', self.old.instances[self.pairs[name]]['pins'][pin])
        fail(f'cannot map the clock {new_net} of {name}/{pin}: give --clock-from')

    # Find a database net proved equal or inverse to each net of the new cones
    def plan_reuse(self, order):
        pairs = []
        inverted = set()
        for net in order:
            if self.functions['n'].leaf(net) is not None:
                continue
            value = self.values['n'][net]
            for inverse in (False, True):
                candidates = self.signature_nets.get(value ^ self.mask if inverse else value, [])
                if candidates:
                    if inverse:
                        inverted.add(len(pairs))
                    pairs.append((net, self.nearest(self.ranked(candidates)), inverse))
        answers = self.prover.prove([(('n', net), ('d', candidate)) for net, candidate, _ in pairs], inverted,
                                     settle=False)
        self.proved_equal = {}
        self.proved_inverse = {}
        for (net, candidate, inverse), answer in zip(pairs, answers):
            if answer != 'equal':
                continue
            if inverse:
                self.proved_inverse.setdefault(net, candidate)
            else:
                self.proved_equal[net] = candidate

    # Prefer outputs of gates to their buffered copies
    def ranked(self, nets):
        def depth(net):
            hops = 0
            while True:
                driver = self.old.driver.get(net)
                if not driver or driver[0] != 'inst':
                    return hops
                cell = self.old.cell(driver[1])
                if cell['kind'] != 'comb' or len(cell['functions']) != 1 or \
                        cell['functions'][driver[2]].replace(' ', '') not in ('(A)', 'A'):
                    return hops
                net = self.old.instances[driver[1]]['pins']['A']
                hops += 1

        least = min(depth(net) for net in nets)
        return sorted(net for net in nets if depth(net) == least)

    def resolve(self, new_net):
        if new_net in self.mapped:
            return self.mapped[new_net]
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            leaf = self.functions['n'].leaf(net)
            if leaf is not None:
                target = self.map_leaf(leaf, net, 'data')
                if target is None:
                    target = self.constant(leaf[1])
                self.mapped[net] = target
                stack.pop()
                continue
            if net in self.proved_equal:
                self.mapped[net] = ('old', self.proved_equal[net])
                self.reused[net] = self.proved_equal[net]
                stack.pop()
                continue
            if net in self.proved_inverse:
                inverter = f'{self.prefix}inverse{len(self.inverters)}'
                self.inverters.append(inverter)
                if inverter in self.old.instances:
                    fail(f'new cell {inverter} has the name of a database cell')
                self.added[inverter] = {'master': self.args.inverter, 'source': None,
                                        'pins': {'A': ('old', self.proved_inverse[net]),
                                                 'Y': ('new', self.new_net_name(net))}}
                self.added_nets.add(self.new_net_name(net))
                self.mapped[net] = ('new', self.new_net_name(net))
                self.reused[net] = '!' + self.proved_inverse[net]
                stack.pop()
                continue
            name, instance, tree = self.functions['n'].gate(net)
            inputs = [source for pin, source in sorted(instance['pins'].items())
                      if self.new.cell(name)['pins'][pin] == 'input']
            pending = [source for source in inputs if source not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            copy = self.prefix + name
            self.add_instance(copy, name)
            for pin, source in instance['pins'].items():
                if self.new.cell(name)['pins'][pin] == 'output':
                    self.added[copy]['pins'][pin] = ('new', self.new_net_name(source))
                    self.added_nets.add(self.new_net_name(source))
                else:
                    self.added[copy]['pins'][pin] = self.mapped[source]
            self.mapped[net] = ('new', self.new_net_name(net))
            stack.pop()
        return self.mapped[new_net]

    def constant(self, value):
        fail(f'a new cone reads the constant {value}, which the patch does not tie')

    def add_instance(self, name, source):
        if name in self.added:
            return
        if name in self.old.instances:
            fail(f'new cell {name} has the name of a database cell')
        self.added[name] = {'master': self.new.instances[source]['master'], 'source': source, 'pins': {}}

    # Remove the gates that lose every load
    def sweep(self):
        loads = {net: list(entries) for net, entries in self.old.loads.items()}
        for name, pin, old_net, target in self.rewired:
            if old_net is not None:
                loads[old_net] = [load for load in loads[old_net] if load[1:] != (name, pin)]
            if target[0] == 'old':
                loads.setdefault(target[1], []).append(('inst', name, pin))
        for name, cell in self.added.items():
            for pin, target in cell['pins'].items():
                if target[0] == 'old':
                    loads.setdefault(target[1], []).append(('inst', name, pin))
        self.removed = []
        self.removed_nets = set()
        queue = sorted({old_net for _, _, old_net, _ in self.rewired if old_net is not None})
        while queue:
            net = queue.pop()
            if loads.get(net) or net in self.old.ports:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] != 'inst':
                continue
            name = driver[1]
            if self.old.kind(name) != 'comb' or name in self.removed:
                continue
            outputs = [n for p, n in self.old.instances[name]['pins'].items()
                       if self.old.cell(name)['pins'][p] == 'output']
            if any(loads.get(n) or n in self.old.ports for n in outputs):
                continue
            self.removed.append(name)
            self.removed_nets.update(outputs)
            for pin, source in self.old.instances[name]['pins'].items():
                if self.old.cell(name)['pins'][pin] == 'input':
                    loads[source] = [load for load in loads.get(source, []) if load[1:] != (name, pin)]
                    queue.append(source)
        self.removed.sort()
        self.final_loads = loads
        self.say(f'{len(self.removed)} database cells lose every load and are removed')

    # Check that every pin of the new cells is connected and nothing dangles
    def check_result(self):
        for name, cell in self.added.items():
            source = cell['source']
            pins = self.new.instances[source]['pins'] if source else self.new.liberty[cell['master']]['pins']
            for pin in pins:
                if pin not in cell['pins']:
                    fail(f'pin {name}/{pin} of a new cell is left open')
        touched = set()
        for _, _, old_net, target in self.rewired:
            if old_net is not None and old_net not in self.removed_nets:
                touched.add(old_net)
            if target[0] == 'old':
                touched.add(target[1])
        for cell in self.added.values():
            for target in cell['pins'].values():
                if target[0] == 'old':
                    touched.add(target[1])
        for name in self.removed:
            for pin, net in self.old.instances[name]['pins'].items():
                if net not in self.removed_nets:
                    touched.add(net)
        self.touched = sorted(touched - self.removed_nets)
        for net in self.touched:
            if not self.final_loads.get(net) and net not in self.old.ports:
                fail(f'database net {net} would be left without a load')

    # Write the edits and the report
    def write(self):
        args = self.args
        added_masters = collections.Counter(cell['master'] for cell in self.added.values())
        removed_masters = collections.Counter(self.old.instances[name]['master'] for name in self.removed)
        lines = ['# ECO edits', '',
                 'set eco_block [ord::get_db_block]',
                 'set eco_db [ord::get_db]', '']
        lines += [
            'proc eco_inst {name} {',
            '  set inst [$::eco_block findInst $name]',
            '  if {$inst eq "NULL"} { error "ECO: no instance $name" }',
            '  return $inst',
            '}', '',
            'proc eco_net {name} {',
            '  set net [$::eco_block findNet $name]',
            '  if {$net eq "NULL"} { error "ECO: no net $name" }',
            '  return $net',
            '}', '',
            'proc eco_pin {inst pin} {',
            '  set iterm [$inst findITerm $pin]',
            '  if {$iterm eq "NULL"} { error "ECO: no pin $pin on [$inst getName]" }',
            '  return $iterm',
            '}', '']

        lines.append('# Create the new nets')
        for net in sorted(self.added_nets):
            lines.append(f'if {{[$eco_block findNet {{{net}}}] ne "NULL"}} {{ error "ECO: net {net} exists" }}')
            lines.append(f'odb::dbNet_create $eco_block {{{net}}}')
        lines.append('')
        lines.append('# Create the new cells')
        for name in sorted(self.added):
            cell = self.added[name]
            lines.append(f'set master [$eco_db findMaster {cell["master"]}]')
            lines.append(f'if {{$master eq "NULL"}} {{ error "ECO: no master {cell["master"]}" }}')
            lines.append(f'set inst [odb::dbInst_create $eco_block $master {{{name}}}]')
            for pin, target in sorted(cell['pins'].items()):
                lines.append(f'[eco_pin $inst {{{pin}}}] connect [eco_net {{{target[1]}}}]')
        lines.append('')
        lines.append('# Rewire the changed end points')
        for name, pin, old_net, target in self.rewired:
            lines.append(f'set iterm [eco_pin [eco_inst {{{name}}}] {{{pin}}}]')
            lines.append('$iterm disconnect')
            lines.append(f'$iterm connect [eco_net {{{target[1]}}}]')
        lines.append('')
        lines.append('# Sweep the gates left without a load')
        for name in self.removed:
            lines.append(f'odb::dbInst_destroy [eco_inst {{{name}}}]')
        for net in sorted(self.removed_nets):
            lines.append(f'odb::dbNet_destroy [eco_net {{{net}}}]')
        lines.append('')
        lines.append('# Lists for the layout steps')
        lines.append('set eco_added_cells {' + ' '.join(f'{{{name}}}' for name in sorted(self.added)) + '}')
        lines.append('set eco_new_registers {' + ' '.join(
            f'{{{name}}}' for name in self.added_boundary if self.new.kind(name) == 'flop') + '}')
        lines.append('set eco_new_gates {' + ' '.join(
            f'{{{name}}}' for name in self.added_boundary if self.new.kind(name) == 'icg') + '}')
        lines.append('set eco_new_nets {' + ' '.join(f'{{{net}}}' for net in sorted(self.added_nets)) + '}')
        lines.append('set eco_touched_nets {' + ' '.join(f'{{{net}}}' for net in self.touched) + '}')
        lines.append('set eco_removed_cells {' + ' '.join(f'{{{name}}}' for name in self.removed) + '}')
        lines.append(f'puts "ECO edits: {len(self.added)} cells added, {len(self.removed)} removed, '
                     f'{len(self.rewired)} pins rewired, {len(self.added_nets)} nets added, '
                     f'{len(self.removed_nets)} removed, {len(self.touched)} touched"')
        with open(args.tcl, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

        report = [f'ECO patch of {args.database} to the function of {args.new}', '']
        report += [f'  {line}' for line in self.log]
        report += ['', 'Changed end points', '']
        report += [f'  {end[0]}/{end[1]}  ({reason})' for end, reason in self.changed if reason != 'new']
        report += ['', 'New registers and clock gates', '']
        report += [f'  {name}  {self.new.instances[name]["master"]}' for name in self.added_boundary]
        report += ['', f'Cells added: {len(self.added)}', '']
        report += [f'  {count:4d}  {master}' for master, count in sorted(added_masters.items())]
        report += ['', f'Cells removed: {len(self.removed)}', '']
        report += [f'  {count:4d}  {master}' for master, count in sorted(removed_masters.items())]
        report += [''] + [f'  {name}  {self.old.instances[name]["master"]}' for name in self.removed]
        report += ['', f'Pins rewired: {len(self.rewired)}', '']
        report += [f'  {name}/{pin}: {old_net} -> {target[1]}' for name, pin, old_net, target in self.rewired]
        report += ['', f'Database nets reused as cut points: {len(self.reused)}', '']
        report += [f'  {new_net} = {old_net}' for new_net, old_net in sorted(self.reused.items())]
        report += ['', f'Database nets touched: {len(self.touched)}', '']
        report += [f'  {net}' for net in self.touched]
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(report) + '\n')

        with open(args.summary, 'w') as handle:
            handle.write(f'changed_end_points {sum(1 for _, reason in self.changed if reason != "new")}\n')
            handle.write(f'new_registers {sum(1 for n in self.added_boundary if self.new.kind(n) == "flop")}\n')
            handle.write(f'new_clock_gates {sum(1 for n in self.added_boundary if self.new.kind(n) == "icg")}\n')
            handle.write(f'cells_added {len(self.added)}\n')
            handle.write(f'cells_removed {len(self.removed)}\n')
            handle.write(f'pins_rewired {len(self.rewired)}\n')
            handle.write(f'nets_added {len(self.added_nets)}\n')
            handle.write(f'nets_removed {len(self.removed_nets)}\n')
            handle.write(f'nets_touched {len(self.touched)}\n')
            handle.write(f'nets_reused {len(self.reused)}\n')
        self.say(f'{len(self.added)} cells added ({", ".join(f"{c} {m}" for m, c in sorted(added_masters.items()))})')
        self.say(f'{len(self.removed)} cells removed, {len(self.rewired)} pins rewired, '
                 f'{len(self.touched)} database nets touched')


def main():
    parser = argparse.ArgumentParser(description='Compute the patch that gives a routed database the function of a new netlist.')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--database', required=True, help='netlist of the routed database')
    parser.add_argument('--database-def', help='DEF of the routed database, to choose among equal nets by place')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clock-from', action='append', default=[],
                        help='NEW=OLD: the clock pin of new cell NEW joins the net on the same pin of OLD')
    parser.add_argument('--ignore', action='append', default=[],
                        help='end points of logic that layout inserted, as INSTANCE/PIN or PORT patterns')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_L', help='cell that inverts a reused net')
    parser.add_argument('--vectors', type=int, default=1 << 16)
    parser.add_argument('--least-ones', type=int, default=64,
                        help='nets with fewer ones or zeros over the vectors are not matched')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='yosys-abc')
    parser.add_argument('--work', required=True, help='folder for the proof files')
    parser.add_argument('--allow-unproved', action='store_true')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()
    try:
        Patch(args).run()
    except PatchError as error:
        print(f'ECO patch: FAIL {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
