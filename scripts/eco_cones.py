#!/usr/bin/env python3
"""Changed register pins of a patched netlist and their new fan-in cones, for the ECO stage."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict


# Liberty
def liberty_cells(paths):
    """Pin directions, output functions and sequential flag of every cell."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
        text = re.sub(r'\\\n', ' ', text)
        stack = []
        cell = None
        pin = None
        for line in text.split('\n'):
            line = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == 'cell':
                    cell = {'pins': {}, 'functions': {}, 'sequential': False, 'buses': {}}
                    cells[name] = cell
                elif kind in ('pin', 'bus') and cell is not None and stack.count('pin') + stack.count('bus') == 1:
                    pin = name
                    cell['pins'].setdefault(pin, None)
                    if kind == 'bus':
                        cell['buses'][pin] = True
                elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                    cell['sequential'] = True
                if line.endswith('}'):
                    stack.pop()
                continue
            if line.startswith('}'):
                if stack:
                    kind = stack.pop()
                    if kind == 'cell':
                        cell = None
                    elif kind in ('pin', 'bus') and 'pin' not in stack and 'bus' not in stack:
                        pin = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and cell is not None and pin is not None:
                key, value = attribute.groups()
                if key == 'direction' and stack[-1] in ('pin', 'bus'):
                    cell['pins'][pin] = value.strip()
                elif key == 'function' and stack[-1] in ('pin', 'bus'):
                    cell['functions'][pin] = value.strip()
            elif line.endswith('{') and not group:
                stack.append('other')
    return cells


# Netlist
def parse_netlist(path):
    """Instances as name -> (cell, {pin: [net bits, most significant first]}), and the ports."""
    with open(path) as handle:
        text = handle.read()
    ident = r'(?:\\\S+|[A-Za-z_][\w$]*)'
    ports = {}
    for direction, body in re.findall(r'^\s*(input|output|inout)\s+([^;]*);', text, flags=re.M):
        body = body.strip()
        width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(','):
                for bit in range(high, low - 1, -1):
                    ports[f'{name.strip()}[{bit}]'] = direction
        else:
            for name in body.split(','):
                ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(' + ident + r')\s*\((.*?)\);', flags=re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|' + ident + r'(?:\s*\[\d+\])?)?\s*\)', flags=re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if not net:
                continue
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
            else:
                bits = [net.strip()]
            pins[pin] = [clean(bit) for bit in bits]
        instances[clean(name)] = (cell, pins)
    return instances, ports


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+\[', '[', name)


def register_base(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.ports = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_base = {}
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            for pin, bits in pins.items():
                direction = info['pins'].get(pin) if info else None
                for position, net in enumerate(bits):
                    key = (pin, len(bits) - 1 - position) if len(bits) > 1 else (pin, None)
                    if direction == 'output':
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
            self.by_base[self.leaf_name(name)] = name
        self.hashes = {}

    def leaf_name(self, name):
        return register_base(name) if self.is_leaf(name) else name

    def is_leaf(self, name):
        cell = self.instances[name][0]
        info = self.cells.get(cell)
        return info is None or info['sequential'] or not cell.startswith('sg13g2_') \
            or cell.startswith('sg13g2_IOPad')

    def net_hash(self, net):
        """Structure of a net's cone as a nested tuple, interned by hash."""
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                kind = 'port' if current in self.ports else 'open'
                self.hashes[current] = hash((kind, current))
                stack.pop()
                continue
            name, key = driver
            if self.is_leaf(name):
                self.hashes[current] = hash(('leaf', self.leaf_name(name), key))
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = sorted((pin, bits[0]) for pin, bits in pins.items()
                            if self.cells[cell]['pins'].get(pin) != 'output')
            missing = [bit for _, bit in inputs if bit not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            # Buffers are left out, since synthesis and repair place them differently.
            if len(inputs) == 1 and self.cells[cell]['functions'].get(key[0]) == inputs[0][0]:
                self.hashes[current] = self.hashes[inputs[0][1]]
                stack.pop()
                continue
            family = re.sub(r'_\d+$', '', cell)
            self.hashes[current] = hash((family, key[0], tuple((pin, self.hashes[bit]) for pin, bit in inputs)))
            stack.pop()
        return self.hashes[net]


# Functions
def function_smt(function, pins):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", function)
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
            return f'(not {primary()})'
        if token == '(':
            term = either()
            take()
        elif token == '0':
            term = 'false'
        elif token == '1':
            term = 'true'
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = f'(not {term})'
        return term

    def both():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def exclusive():
        terms = [both()]
        while peek() == '^':
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f'(xor {term} {other})'
        return term

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    return either()


def cone_terms(netlist, nets, tag, definitions, leaves):
    """Defines every net of the cones as an SMT-LIB function of the cone inputs."""
    names = {}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in names:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_leaf(driver[0]):
            key = ('port', net) if driver is None else (netlist.leaf_name(driver[0]), driver[1])
            symbol = '|leaf ' + ' '.join(str(part) for part in key).replace('|', '/') + '|'
            leaves.add(symbol)
            names[net] = symbol
            stack.pop()
            continue
        cell, pins = netlist.instances[driver[0]]
        inputs = {pin: bits[0] for pin, bits in pins.items() if netlist.cells[cell]['pins'].get(pin) != 'output'}
        missing = [bit for bit in inputs.values() if bit not in names]
        if missing:
            stack.extend(missing)
            continue
        symbol = f'|{tag} {net.replace("|", "/")}|'
        term = function_smt(netlist.cells[cell]['functions'][driver[1][0]],
                            {pin: names[bit] for pin, bit in inputs.items()})
        definitions.append(f'(define-fun {symbol} () Bool {term})')
        names[net] = symbol
        stack.pop()
    return names


def differing(old, new, pairs, solver):
    """The pairs of old and new nets whose functions of the common cone inputs differ."""
    definitions = []
    leaves = set()
    old_names = cone_terms(old, [pair[0] for pair in pairs], 'old', definitions, leaves)
    new_names = cone_terms(new, [pair[1] for pair in pairs], 'new', definitions, leaves)
    lines = [f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + definitions
    for old_net, new_net in pairs:
        lines += ['(push 1)', f'(assert (xor {old_names[old_net]} {new_names[new_net]}))', '(check-sat)', '(pop 1)']
    result = subprocess.run(solver, input='\n'.join(lines) + '\n', capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ('sat', 'unsat') for answer in answers):
        sys.exit(f'FAIL the solver gave {len(answers)} answers for {len(pairs)} pins: {result.stdout[:200]} {result.stderr[:200]}')
    return [pair for pair, answer in zip(pairs, answers) if answer == 'sat']


def cone_leaf_nets(netlist, net):
    """Nets at the inputs of a net's cone: driven by leaves or ports."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or netlist.is_leaf(driver[0]):
            found.add(current)
            continue
        cell, pins = netlist.instances[driver[0]]
        stack.extend(bits[0] for pin, bits in pins.items() if netlist.cells[cell]['pins'].get(pin) != 'output')
    return found


def leaf_symbol(netlist, net):
    """The SMT-LIB symbol that cone_terms gives a net driven by a leaf."""
    driver = netlist.driver.get(net)
    key = ('port', net) if driver is None else (netlist.leaf_name(driver[0]), driver[1])
    return '|leaf ' + ' '.join(str(part) for part in key).replace('|', '/') + '|'


def cofactors(old, new, old_net, new_net, new_leaves, solver):
    """For each value of the new leaves, new_net as 'old', 'not old', '0' or '1', else None."""
    definitions = []
    leaves = set()
    old_names = cone_terms(old, [old_net], 'old', definitions, leaves)
    new_names = cone_terms(new, [new_net], 'new', definitions, leaves)
    lines = [f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + definitions
    old_term, new_term = old_names[old_net], new_names[new_net]
    checks = (('old', f'(xor {new_term} {old_term})'), ('not old', f'(= {new_term} {old_term})'),
              ('0', new_term), ('1', f'(not {new_term})'))
    count = 0
    for values in range(1 << len(new_leaves)):
        fixed = ' '.join(f'(= {symbol} {"true" if values >> index & 1 else "false"})'
                         for index, symbol in enumerate(new_leaves))
        for _, term in checks:
            lines += ['(push 1)', f'(assert (and {fixed} {term}))', '(check-sat)', '(pop 1)']
            count += 1
    result = subprocess.run(solver, input='\n'.join(lines) + '\n', capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != count or any(answer not in ('sat', 'unsat') for answer in answers):
        sys.exit(f'FAIL the solver gave {len(answers)} answers for {count} checks: {result.stderr[:200]}')
    table = []
    for values in range(1 << len(new_leaves)):
        found = [name for (name, _), answer in zip(checks, answers[values * 4:values * 4 + 4]) if answer == 'unsat']
        if not found:
            return None
        table.append(found[0])
    return table


def evaluate(function, values):
    """A Liberty function at the given pin values."""
    expression = function
    for token, replacement in (('!', ' not '), ('*', ' and '), ('&', ' and '), ('+', ' or '), ('|', ' or '),
                               ('^', ' != ')):
        expression = expression.replace(token, replacement)
    expression = re.sub(r"([A-Za-z_]\w*)'", r'(not \1)', expression)
    return bool(eval(expression, {}, {pin: bool(value) for pin, value in values.items()}))


def patch_cell(cells, table):
    """A two-input cell and its pin order that gives the table over (old net, new register)."""
    wanted = []
    for new_value in (0, 1):
        for old_value in (0, 1):
            entry = table[new_value]
            wanted.append({'old': old_value, 'not old': 1 - old_value, '0': 0, '1': 1}[entry])
    for name in sorted(cells, key=lambda cell: (not cell.endswith('_1'), cell)):
        info = cells[name]
        inputs = [pin for pin, direction in info['pins'].items() if direction == 'input']
        outputs = [pin for pin, direction in info['pins'].items() if direction == 'output']
        if not name.startswith('sg13g2_') or info['sequential'] or len(inputs) != 2 or len(outputs) != 1 \
                or outputs[0] not in info['functions'] or not name.endswith('_1'):
            continue
        for old_pin, new_pin in (inputs, inputs[::-1]):
            got = [evaluate(info['functions'][outputs[0]], {old_pin: old_value, new_pin: new_value})
                   for new_value in (0, 1) for old_value in (0, 1)]
            if got == [bool(value) for value in wanted]:
                return name, old_pin, new_pin, outputs[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the frozen layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--scope', required=True, help='instance prefix of the patched unit')
    parser.add_argument('--prefix', default='eco1', help='name prefix of created gates and nets')
    parser.add_argument('--solver', default='z3 -in -smt2', help='SMT-LIB solver command line')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    layout = Netlist(arguments.layout, cells)

    # Old nets by structure, a net of the same name first
    old_by_hash = {}
    for net in list(old.driver) + [port for port, direction in old.ports.items() if direction == 'input']:
        old_by_hash.setdefault(old.net_hash(net), []).append(net)

    # Changed register, macro and pad pins
    candidates = []
    outside = []
    outside_pins = {}
    added_registers = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new.is_leaf(name):
            continue
        base = new.leaf_name(name)
        old_name = old.by_base.get(base)
        in_scope = base.startswith(arguments.scope)
        if old_name is None:
            if not in_scope:
                sys.exit(f'FAIL {base} is new outside {arguments.scope}')
            if not cells.get(cell) or not cells[cell]['sequential'] or not cell.startswith('sg13g2_'):
                sys.exit(f'FAIL {name} is a new {cell}, and only new flops are placed')
            added_registers.append(name)
            continue
        old_pins = old.instances[old_name][1]
        for pin, bits in sorted(pins.items()):
            if cells.get(cell) and cells[cell]['pins'].get(pin) == 'output':
                continue
            old_bits = old_pins.get(pin)
            for position, net in enumerate(bits):
                old_net = old_bits[position] if old_bits and position < len(old_bits) else None
                if old_net is not None and new.net_hash(net) == old.net_hash(old_net):
                    continue
                if old_net is None:
                    sys.exit(f'FAIL {old_name}/{pin} is not connected in the old netlist')
                if not in_scope:
                    outside.append((old_net, net))
                    outside_pins[(old_net, net)] = f'{old_name}/{pin}'
                    continue
                if pin in ('CLK', 'GATE'):
                    sys.exit(f'FAIL the clock of {old_name} changes, which the ECO does not rebuild')
                if len(bits) > 1:
                    sys.exit(f'FAIL bus pin {old_name}/{pin} changes')
                candidates.append((old_name, pin, old_net, net))

    # Outside the patched unit only the structure may differ, never the function.
    broken = differing(old, new, outside, arguments.solver.split())
    if broken:
        sys.exit(f'FAIL {len(broken)} pins outside {arguments.scope} change function, such as {outside_pins[broken[0]]}')

    # A pin whose cone was only built differently keeps its old cone.
    different = set(differing(old, new, [(old_net, net) for _, _, old_net, net in candidates], arguments.solver.split()))
    changed = [(old_name, pin, net) for old_name, pin, old_net, net in candidates if (old_net, net) in different]

    # Gates to create
    created = {}
    registers = {}
    gates = []
    existing = {}
    nets = {}

    def in_layout(old_net):
        """The old net if the layout still has it on the same driver pin."""
        driver = old.driver.get(old_net)
        if driver is None:
            return old_net in layout.ports
        return layout.driver.get(old_net) == driver

    layout_by_hash = {}

    def layout_nets(net_hash):
        """Nets of the layout built like the given hash, those behind no buffer first."""
        if not layout_by_hash:
            for layout_net in list(layout.driver) + [port for port, kind in layout.ports.items() if kind == 'input']:
                layout_by_hash.setdefault(layout.net_hash(layout_net), []).append(layout_net)

        def buffered(layout_net):
            driver = layout.driver.get(layout_net)
            if driver is None or layout.is_leaf(driver[0]):
                return False
            cell, pins = layout.instances[driver[0]]
            inputs = [pin for pin in pins if cells[cell]['pins'].get(pin) != 'output']
            return len(inputs) == 1 and cells[cell]['functions'].get(driver[1][0]) == inputs[0]
        return sorted(layout_by_hash.get(net_hash, []), key=lambda name: (buffered(name), name))

    def realize(net):
        if net in nets:
            return nets[net]
        old_nets = sorted(old_by_hash.get(new.net_hash(net), []), key=lambda name: name != net)
        kept = [old_net for old_net in old_nets if in_layout(old_net)]
        if not kept and new.driver.get(net) is not None and not new.is_leaf(new.driver[net][0]):
            # A cone that an earlier ECO built in the layout under names of its own
            kept = layout_nets(new.net_hash(net))
        driver = new.driver.get(net)
        if not kept and driver is not None and new.is_leaf(driver[0]):
            # A register, macro or pad output that repair renamed
            layout_name = old.by_base.get(new.leaf_name(driver[0]))
            pins = layout.instances.get(layout_name, (None, {}))[1]
            bits = pins.get(driver[1][0])
            if bits:
                kept = [bits[0] if driver[1][1] is None else bits[len(bits) - 1 - driver[1][1]]]
        if kept:
            choice = kept[0]
            existing[choice] = layout.driver.get(choice)
            nets[net] = choice
            return choice
        if driver is not None and driver[0] in added_registers:
            # The output of a new register
            registers.setdefault(driver[0], None)
            nets[net] = f'{arguments.prefix}_net_{len(registers)}_{driver[1][0]}'
            return nets[net]
        if driver is None or new.is_leaf(driver[0]):
            sys.exit(f'FAIL cone input {net} has no counterpart in the layout')
        name, key = driver
        if name not in created:
            created[name] = f'{arguments.prefix}_{len(created) + 1}'
            cell, pins = new.instances[name]
            connections = []
            for pin, bits in sorted(pins.items()):
                if cells[cell]['pins'].get(pin) == 'output':
                    continue
                connections.append((pin, bits[0]))
            gates.append((name, cell, pins, connections))
        nets[net] = f'{arguments.prefix}_net_{created[name]}_{key[0]}'
        return nets[net]

    # An endpoint whose new function is its old one, switched by a new register alone, keeps
    # its cone and gets one gate between it and its pin.
    patches = []
    endpoints = []
    for old_name, pin, net in changed:
        cone_registers = sorted(register for register in added_registers if any(
            new.driver.get(leaf_net, (None,))[0] == register for leaf_net in cone_leaf_nets(new, net)))
        old_net = old.instances[old_name][1][pin][0]
        layout_bits = layout.instances.get(old_name, (None, {}))[1].get(pin)
        if len(cone_registers) == 1 and layout_bits:
            register = cone_registers[0]
            output = [bits[0] for output_pin, bits in new.instances[register][1].items()
                      if cells[new.instances[register][0]]['pins'].get(output_pin) == 'output'][0]
            table = cofactors(old, new, old_net, net, [leaf_symbol(new, output)], arguments.solver.split())
            cell = patch_cell(cells, table) if table else None
            if cell:
                name = f'{arguments.prefix}_patch_{len(patches) + 1}'
                master, old_pin, new_pin, output_pin = cell
                patches.append((name, master, {old_pin: layout_bits[0], new_pin: realize(output),
                                               output_pin: f'{arguments.prefix}_net_{name}_{output_pin}'}))
                existing[layout_bits[0]] = layout.driver.get(layout_bits[0])
                endpoints.append((old_name, pin, f'{arguments.prefix}_net_{name}_{output_pin}'))
                print(f'eco_cones: {old_name}/{pin} keeps its cone behind {master} with {register} '
                      f'({" ".join(table)})')
                continue
        endpoints.append((old_name, pin, realize(net)))
    # Inputs of created gates and registers, realized until only old nets remain. A new
    # register's clock is left to the ECO stage, which joins it to a leaf of the clock tree of
    # the old registers in scope whose clock net is built the same way.
    index = 0
    done = set()
    while index < len(gates) or len(done) < len(registers):
        if index < len(gates):
            name, cell, pins, connections = gates[index]
            for pin, bit in connections:
                realize(bit)
            index += 1
            continue
        for register in [register for register in registers if register not in done]:
            done.add(register)
            cell, pins = new.instances[register]
            clock = None
            for pin, bits in sorted(pins.items()):
                direction = cells[cell]['pins'].get(pin)
                if direction == 'output':
                    continue
                if pin in ('CLK', 'GATE', 'GATE_N'):
                    clock = (pin, bits[0])
                    continue
                realize(bits[0])
            if clock is None:
                sys.exit(f'FAIL new register {register} has no clock pin')
            clock_hash = new.net_hash(clock[1])
            peers = []
            for old_name, (old_cell, old_pins) in sorted(old.instances.items()):
                if not old.is_leaf(old_name) or not old.leaf_name(old_name).startswith(arguments.scope):
                    continue
                old_clock = old_pins.get(clock[0])
                if old_clock and old.net_hash(old_clock[0]) == clock_hash and old_name in layout.instances:
                    peers.append(old_name)
            if not peers:
                sys.exit(f'FAIL no register in {arguments.scope} shares the clock of new register {register}')
            registers[register] = (clock[0], peers)

    with open(arguments.out, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from\n')
        out.write(f'# {arguments.old}, {arguments.new} and {arguments.layout}\n')
        out.write(f'set eco_outside_checked {len(outside)}\n')
        out.write('set eco_existing {\n')
        for net, driver in sorted(existing.items(), key=lambda item: item[0]):
            if driver is None:
                out.write(f'  {{{{{net}}} {{}} {{}}}}\n')
            else:
                out.write(f'  {{{{{net}}} {{{driver[0]}}} {driver[1][0]}}}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for name, cell, pins, connections in gates:
            pairs = []
            for pin, bits in sorted(pins.items()):
                if cells[cell]['pins'].get(pin) == 'output':
                    pairs.append(f'{pin} {{{nets.get(bits[0], "")}}}')
                else:
                    pairs.append(f'{pin} {{{nets[bits[0]]}}}')
            out.write(f'  {{{created[name]} {cell} {{{" ".join(pairs)}}}}}\n')
        for name, cell, connections in patches:
            pairs = [f'{pin} {{{net}}}' for pin, net in sorted(connections.items())]
            out.write(f'  {{{name} {cell} {{{" ".join(pairs)}}}}}\n')
        out.write('}\n')
        out.write('set eco_registers {\n')
        for register, (clock_pin, peers) in registers.items():
            cell, pins = new.instances[register]
            pairs = []
            for pin, bits in sorted(pins.items()):
                if pin == clock_pin:
                    continue
                if cells[cell]['pins'].get(pin) == 'output':
                    pairs.append(f'{pin} {{{nets.get(bits[0], "")}}}')
                else:
                    pairs.append(f'{pin} {{{nets[bits[0]]}}}')
            out.write(f'  {{{{{register}}} {cell} {{{" ".join(pairs)}}} {clock_pin}\n')
            out.write('    {' + ' '.join(f'{{{peer}}}' for peer in peers) + '}}\n')
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for old_name, pin, net in endpoints:
            out.write(f'  {{{{{old_name}}} {pin} {{{net}}}}}\n')
        out.write('}\n')
    unused = sorted(set(added_registers) - set(registers))
    if unused:
        sys.exit('FAIL new registers that no changed pin reads: ' + ' '.join(unused))
    for register, (clock_pin, peers) in registers.items():
        print(f'eco_cones: new register {register} ({new.instances[register][0]}), clocked like {len(peers)} '
              f'registers in {arguments.scope}')
    print(f'eco_cones: {len(candidates)} pins in {arguments.scope} built differently, {len(changed)} of them changed, '
          f'{len(gates) + len(patches)} gates to create, {len(registers)} registers to add, '
          f'{len(existing)} old nets reused, {len(outside)} pins outside it built differently with the same function')


if __name__ == '__main__':
    main()
