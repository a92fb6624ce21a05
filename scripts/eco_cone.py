#!/usr/bin/env python3
"""Cone patch of a functional ECO.

Compares the netlist synthesized from the patched sources with the netlist of
the layout's start, finds the register, clock-gate, macro and port inputs whose
logic changed, and writes the cells that drive them as a patch for the routed
database. A net of the patched netlist whose logic the start netlist already
has is taken from the database instead of being built again.
"""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import re
import sys

import numpy

CELL_LINE = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($')
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')
PORT_DECL = re.compile(r'^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_pins(text):
    pins = {}
    for pin, net in PIN.findall(text):
        net = net.strip()
        if not net:
            continue
        if net.startswith('{'):
            bits = [plain(bit) for bit in net[1:-1].split(',')]
            for index, bit in enumerate(bits):
                pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
        else:
            pins[pin] = plain(net)
    return pins


def cell_class(master):
    base = re.sub(r'_ASAP7_75t_[A-Z]+$', '', master)
    return re.sub(r'x\d+(p\d+)?$', '', base)


def read_directions(lef_files):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    if words[1] == 'OUTPUT':
                        outputs[macro].add(pin)
                    elif words[1] == 'INPUT':
                        inputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        current = None
        text = []
        with open(path) as netlist:
            for line in netlist:
                declared = PORT_DECL.match(line)
                if declared:
                    direction, msb, lsb, names = declared.groups()
                    for name in names.split(','):
                        name = plain(name)
                        bits = [name] if msb is None else [
                            f'{name}[{bit}]' for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                        (self.inputs if direction == 'input' else self.outputs).update(bits)
                    continue
                if current is None:
                    found = CELL_LINE.match(line)
                    if found and found.group(1) not in ('module', 'input', 'output', 'wire'):
                        current = (found.group(1), plain(found.group(2)))
                        text = []
                    continue
                text.append(line)
                if line.strip().endswith(');'):
                    master, name = current
                    pins = read_pins(''.join(text))
                    self.cells[name] = (master, pins)
                    for pin, net in pins.items():
                        if pin in outputs[master]:
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                    current = None
        if not self.cells:
            sys.exit(f'error: no cells read from {path}')


def is_state(master):
    return bool(re.match(r'(S?DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)', master))


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions on words of patterns."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).strip()
                    if text in ('0', '1'):
                        expression = 'ZERO' if text == '0' else '~ZERO'
                    else:
                        expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', text)
                        expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions.setdefault(cell, {})[pin] = compile(expression, f'{cell}/{pin}', 'eval')
    return functions


class Simulator:
    """Gives every net a signature: its values on random patterns of the state, ports and macro outputs.

    Start points take the same patterns in both netlists by name, so nets of equal logic get equal
    signatures. Each pattern draws its ones with its own bias, so that wide gates are exercised too.
    """

    def __init__(self, functions, outputs, words, patterns):
        self.patterns = patterns
        self.functions = functions
        self.outputs = outputs
        self.words = words
        generator = numpy.random.default_rng(20261224)
        self.bias = generator.choice([0.05, 0.25, 0.5, 0.75, 0.95], size=words * 64)
        self.buses = {}

    def bus_value(self, bus):
        seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], 'little')
        generator = numpy.random.default_rng(seed)
        count = self.words * 64
        mode = generator.random(count)
        words = generator.integers(0, 2**63, size=count, dtype=numpy.int64).astype(numpy.uint64)
        small = generator.integers(0, 32, size=count).astype(numpy.uint64)
        biased = numpy.zeros(count, dtype=numpy.uint64)
        for bit in range(64):
            biased |= (generator.random(count) < self.bias).astype(numpy.uint64) << numpy.uint64(bit)
        value = numpy.where(mode < 0.4, biased, numpy.where(mode < 0.6, words, small))
        return numpy.where(mode > 0.95, ~numpy.uint64(0), value)

    def start_value(self, key):
        # buses take small values often, so that compares with constants are met
        name = key[1]
        pin = key[2] if len(key) > 2 else ''
        found = re.match(r'^(.*)\[(\d+)\](\$\S*)?$', name if key[0] != 'state' or '[' not in pin else f'{name}/{pin}')
        if found:
            bus, bit = found.group(1), int(found.group(2))
        else:
            bus, bit = name, 0
        if bus not in self.buses:
            self.buses[bus] = self.bus_value(bus)
        bits = (self.buses[bus] >> numpy.uint64(bit % 64)) & numpy.uint64(1)
        if key[0] == 'state':
            for index, pattern in enumerate(self.patterns):
                if (name, 'q') in pattern:
                    bits[index] = pattern[(name, 'q')]
        elif key[0] == 'port':
            for index, pattern in enumerate(self.patterns):
                if (name, 'port') in pattern:
                    bits[index] = pattern[(name, 'port')]
        if pin == 'QN':
            bits ^= numpy.uint64(1)
        return numpy.packbits(bits.astype(numpy.uint8), bitorder='little').view(numpy.uint64)

    def signatures(self, netlist):
        zero = numpy.zeros(self.words, dtype=numpy.uint64)
        values = {}

        def start_key(net):
            if net not in netlist.driver:
                return ('port', net) if net in netlist.inputs else ('open', net)
            name, pin = netlist.driver[net]
            if is_state(netlist.cells[name][0]):
                return ('state', name, pin)
            return None

        for start in list(netlist.driver) + list(netlist.inputs):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                key = start_key(net)
                if key is not None:
                    values[net] = self.start_value(key)
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                if master not in self.functions or pin not in self.functions[master]:
                    sys.exit(f'error: no function for {master}/{pin}')
                v = {p: values[n] for p, n in inputs.items()}
                values[net] = eval(self.functions[master][pin], {'v': v, 'ZERO': zero})
                stack.pop()
        return {net: value.tobytes() for net, value in values.items()}


class Hasher:
    """Gives every net an id that equal gates from the same start points share."""

    def __init__(self, outputs):
        self.table = {}
        self.outputs = outputs

    def signatures(self, netlist):
        memo = {}

        def key_of(net):
            if net not in netlist.driver:
                return ('port', net) if net in netlist.inputs else ('open', net)
            name, pin = netlist.driver[net]
            if is_state(netlist.cells[name][0]):
                return ('state', name, pin)
            return None

        for start in list(netlist.driver) + list(netlist.inputs):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                key = key_of(net)
                if key is None:
                    name, pin = netlist.driver[net]
                    master, pins = netlist.cells[name]
                    inputs = sorted(p for p in pins if p not in self.outputs[master])
                    waiting = [pins[p] for p in inputs if pins[p] not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    key = ('cell', cell_class(master), pin, tuple((p, memo[pins[p]]) for p in inputs))
                memo[net] = self.table.setdefault(key, len(self.table))
                stack.pop()
        return memo


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the layout as synthesized')
    parser.add_argument('--patched', required=True, help='netlist of the patched sources')
    parser.add_argument('--database', required=True, help='instances of the routed database: name and master a line')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--match', choices=['structure', 'simulation'], default='structure')
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--words', type=int, default=64, help='patterns, in words of 64')
    parser.add_argument('--prefix', default='eco2_')
    parser.add_argument('--counterexamples', nargs='*', help='reports of the equivalence check whose failing points give patterns')
    parser.add_argument('--strict', nargs='*', help='files of inputs whose cones take no sampled match: instance and pin a line')
    parser.add_argument('--exhaustive', type=int, default=22, help='start points up to which a match is proved on all patterns')
    parser.add_argument('--proved-only', action='store_true', help='take only matches proved on all patterns')
    parser.add_argument('--candidate', help='start netlist with the patch, for the equivalence check')
    parser.add_argument('--force', nargs='*', help='files of inputs to take as changed: instance and pin a line')
    parser.add_argument('--out', required=True, help='patch for the database')
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    outputs, inputs = read_directions(lef_files)
    start = Netlist(args.start, outputs)
    patched = Netlist(args.patched, outputs)
    database = {}
    with open(args.database) as listing:
        for line in listing:
            name, master = line.rstrip('\n').split('\t')
            database[name.replace('\\', '')] = (master, name)

    if args.match == 'structure':
        matcher = Hasher(outputs)
    else:
        functions = read_functions([path for pattern in args.liberty for path in sorted(glob.glob(pattern))])
        patterns = []
        for path in args.counterexamples or []:
            with open(path) as report:
                diagnosis = json.load(report).get('diagnosis') or {}
            for failing in diagnosis.get('failing', []):
                pattern = {}
                for leaf, value in failing.get('leaves', {}).items():
                    if leaf.endswith(':q'):
                        pattern[(leaf[:-2], 'q')] = int(value)
                    else:
                        pattern[(leaf, 'port')] = int(value)
                patterns.append(pattern)
        if len(patterns) > args.words * 64:
            sys.exit('error: more counterexamples than patterns')
        matcher = Simulator(functions, outputs, args.words, patterns)
    start_ids = matcher.signatures(start)
    patched_ids = matcher.signatures(patched)

    # nets of the start netlist that the database still drives with the same cell, by id
    reusable = {}
    for net, net_id in start_ids.items():
        if net in start.inputs and net not in start.driver:
            reusable.setdefault(net_id, ('port', net))
            continue
        if net not in start.driver:
            continue
        name, pin = start.driver[net]
        master = start.cells[name][0]
        if name in database and cell_class(database[name][0]) == cell_class(master):
            reusable.setdefault(net_id, ('pin', name, pin))

    # endpoints: inputs of registers, clock gates and macros, and output ports
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not is_state(master):
            continue
        if name not in start.cells:
            sys.exit(f'error: {name} ({master}) is new in the patched netlist; a register added by an ECO needs scan and the tree')
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            old_net = start.cells[name][1].get(pin)
            if old_net is None or start_ids[old_net] != patched_ids[net]:
                changed.append((name, pin, net))
    # inputs that the equivalence check of the two netlists found changed
    listed = {(name, pin) for name, pin, net in changed}
    forced = set()
    for path in args.force or []:
        with open(path) as listing:
            for line in listing:
                if not line.strip() or line.startswith('#'):
                    continue
                name, pin = line.split()
                if name not in patched.cells or pin not in patched.cells[name][1]:
                    sys.exit(f'error: {name}/{pin} of {path} is not in the patched netlist')
                forced.add(name)
                if (name, pin) not in listed:
                    changed.append((name, pin, patched.cells[name][1][pin]))
                    listed.add((name, pin))
    for name in sorted(start.cells):
        if is_state(start.cells[name][0]) and name not in patched.cells:
            sys.exit(f'error: {name} is gone from the patched netlist')
    for port in sorted(patched.outputs):
        if start_ids.get(port) != patched_ids.get(port):
            sys.exit(f'error: output port {port} changed; the ECO handles register, clock-gate and macro inputs only')

    # the cones: cells of the patched netlist up to reusable nets and state
    new_cells = {}
    new_nets = {}
    sources = {}

    # a match of signatures is proved on every pattern of the start points where these are few
    def support(netlist, net, limit):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in netlist.driver:
                found.add(('port', current))
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                if is_state(master):
                    found.add(('state', name, pin))
                else:
                    stack.extend(n for p, n in pins.items() if p not in outputs[master])
            if len(found) > limit:
                return None
        return found

    def evaluate(netlist, net, values, words):
        zero = numpy.zeros(words, dtype=numpy.uint64)
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = values[('port', current)]
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            if is_state(master):
                memo[current] = values[('state', name, pin)]
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in outputs[master]}
            waiting = [n for n in inputs.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = eval(functions[master][pin], {'v': {p: memo[n] for p, n in inputs.items()}, 'ZERO': zero})
            stack.pop()
        return memo[net]

    proved = {'same': 0, 'differ': 0, 'sampled': 0}

    verdicts = {}

    def same_logic(net, item):
        if net not in verdicts:
            verdicts[net] = prove(net, item)
            proved[verdicts[net]] += 1
        return verdicts[net]

    def prove(net, item):
        if item[0] == 'port':
            return 'same'
        start_net = start.cells[item[1]][1][item[2]]
        ours = support(patched, net, args.exhaustive)
        theirs = support(start, start_net, args.exhaustive) if ours is not None else None
        if ours is None or theirs is None or len(ours | theirs) > args.exhaustive:
            return 'sampled'
        leaves = sorted(ours | theirs)
        count = max(64, 1 << len(leaves))
        index = numpy.arange(count, dtype=numpy.uint64)
        values = {}
        for bit, leaf in enumerate(leaves):
            column = ((index >> numpy.uint64(bit)) & numpy.uint64(1)).astype(numpy.uint8)
            values[leaf] = numpy.packbits(column, bitorder='little').view(numpy.uint64)
        equal = numpy.array_equal(evaluate(patched, net, values, count // 64), evaluate(start, start_net, values, count // 64))
        return 'same' if equal else 'differ'

    # a strict cone takes from the database only what is proved on all patterns, besides state and ports
    strict = set()
    for path in args.strict or []:
        with open(path) as listing:
            strict.update(tuple(line.split()) for line in listing if line.strip())

    def source(net, fresh=False):
        if (net, fresh) in sources:
            return sources[(net, fresh)]
        net_id = patched_ids[net]
        if net not in patched.driver:
            if net in patched.inputs:
                sources[(net, fresh)] = ('port', net)
                return sources[(net, fresh)]
            sys.exit(f'error: {net} has no driver')
        if net_id in reusable and same_logic(net, reusable[net_id]) in (('same',) if fresh else ('same', 'sampled')):
            sources[(net, fresh)] = reusable[net_id]
            return sources[(net, fresh)]
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if is_state(master):
            if name not in database:
                sys.exit(f'error: {name} is not in the database')
            sources[(net, fresh)] = ('pin', name, pin)
            return sources[(net, fresh)]
        prefix = args.prefix + ('s' if fresh else '')
        new_name = prefix + name.strip('_')
        new_net = prefix + 'net_' + net.strip('_')
        sources[(net, fresh)] = ('new', new_net)
        new_nets[new_net] = (new_name, pin)
        if new_name not in new_cells:
            new_cells[new_name] = (master, {})
            for input_pin, input_net in sorted(pins.items()):
                if input_pin not in outputs[master]:
                    new_cells[new_name][1][input_pin] = source(input_net, fresh)
        return sources[(net, fresh)]

    sys.setrecursionlimit(100000)
    rewired = []
    for name, pin, net in changed:
        rewired.append((name, pin, source(net, args.proved_only or (name, pin) in strict)))

    def ref(item):
        if item[0] == 'new':
            return f'new {item[1]}'
        if item[0] == 'port':
            return f'port {{{item[1]}}}'
        return f'pin {{{database[item[1]][1]}}} {item[2]}'

    with open(args.out, 'w') as patch:
        patch.write('# generated by scripts/eco_cone.py from the start and patched netlists\n')
        for name, (master, pins) in sorted(new_cells.items()):
            patch.write(f'cell {name} {master}\n')
        for new_net, (name, pin) in sorted(new_nets.items()):
            patch.write(f'drive {new_net} {name} {pin}\n')
        for name, (master, pins) in sorted(new_cells.items()):
            for pin, item in sorted(pins.items()):
                patch.write(f'connect {name} {pin} {ref(item)}\n')
        for name, pin, item in rewired:
            patch.write(f'rewire {{{database[name][1]}}} {pin} {ref(item)}\n')

    if args.candidate:
        def net_of(item):
            if item[0] == 'new':
                return item[1]
            if item[0] == 'port':
                return item[1]
            return start.cells[item[1]][1][item[2]]

        def escaped(name):
            return name if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', name) else '\\' + name + ' '

        rewire_of = {(name, pin): net_of(item) for name, pin, item in rewired}
        with open(args.start) as source_text, open(args.candidate, 'w') as candidate:
            current = None
            declared = False
            for line in source_text:
                if line.startswith('endmodule'):
                    for name, (master, pins) in sorted(new_cells.items()):
                        connections = [f'.{pin}({escaped(net_of(item))})' for pin, item in sorted(pins.items())]
                        connections += [f'.{pin}({net})' for net, (cell, pin) in sorted(new_nets.items()) if cell == name]
                        candidate.write(f'  {master} {name} ({", ".join(connections)});\n')
                    candidate.write(line)
                    continue
                found = CELL_LINE.match(line)
                if found and not declared:
                    for new_net in sorted(new_nets):
                        candidate.write(f'  wire {new_net};\n')
                    declared = True
                if found:
                    current = plain(found.group(2))
                elif current is not None:
                    pin_found = re.match(r'^(\s*)\.([A-Za-z0-9_]+)\((.*)\)(,?)\s*$', line)
                    if pin_found and (current, pin_found.group(2)) in rewire_of:
                        net = rewire_of[(current, pin_found.group(2))]
                        line = f'{pin_found.group(1)}.{pin_found.group(2)}({escaped(net)}){pin_found.group(4)}\n'
                    if line.strip().endswith(');'):
                        current = None
                candidate.write(line)

    # start cells that the patch leaves without a reader, and the start nets it changes
    loads = {net: set(readers) for net, readers in start.loads.items()}
    touched_nets = set()
    for name, pin, item in rewired:
        old_net = start.cells[name][1].get(pin)
        if old_net is not None:
            loads[old_net].discard((name, pin))
            touched_nets.add(old_net)
    for item in sources.values():
        if item[0] == 'pin':
            touched_nets.add(start.cells[item[1]][1][item[2]])
        elif item[0] == 'port':
            touched_nets.add(item[1])
    dead = set()
    queue = list(touched_nets)
    while queue:
        net = queue.pop()
        if net not in start.driver or net in start.outputs or loads.get(net):
            continue
        name, pin = start.driver[net]
        master, pins = start.cells[name]
        if is_state(master) or name in dead:
            continue
        if any(loads.get(pins[p]) or pins[p] in start.outputs for p in outputs[master] if p in pins):
            continue
        dead.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                loads[input_net].discard((name, input_pin))
                touched_nets.add(input_net)
                queue.append(input_net)

    kinds = collections.Counter(cell_class(master) for master, pins in new_cells.values())
    endpoints = collections.Counter(re.sub(r'\[\d+\]', '[*]', name.split('$')[0]) + '/' + pin for name, pin, net in changed)
    reused = sum(1 for item in sources.values() if item[0] != 'new')
    fresh_cells = sum(1 for name in new_cells if name.startswith(args.prefix + 's'))
    with open(args.summary, 'w') as summary:
        summary.write(f'endpoints changed\t{len(changed)}\n')
        for endpoint, count in sorted(endpoints.items()):
            summary.write(f'endpoint\t{endpoint}\t{count}\n')
        summary.write(f'cells in the cones\t{len(new_cells)}\n')
        summary.write(f'nets taken from the database\t{reused}\n')
        summary.write(f'cells of strict cones\t{fresh_cells}\n')
        summary.write(f'start cells left without a reader\t{len(dead)}\n')
        summary.write(f'start nets with changed pins\t{len(touched_nets)}\n')
        summary.write(f'new nets\t{len(new_nets)}\n')
        for verdict, count in proved.items():
            summary.write(f'matches {verdict}\t{count}\n')
        for kind, count in sorted(kinds.items()):
            summary.write(f'cell class\t{kind}\t{count}\n')
    print(open(args.summary).read(), end='')


if __name__ == '__main__':
    main()
