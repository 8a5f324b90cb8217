#!/usr/bin/env python3
# ============================================================================
# check_reset_domains.py
# Asynchronous resets of every flip-flop against its clock domain
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class Untraced(Exception):
    pass


SPARE = re.compile(r'^spare_\d+_[a-z0-9]+$')


def fail_parse(path, line, message):
    print(f"{path}:{line}: cannot parse: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;'
    r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;',
    re.S)


def pin_names(expression):
    return set(re.findall(r'[A-Za-z_]\w*', expression))


def read_liberty(paths):
    """Cell name -> pins (direction, function), sequential pins and clock gate pins."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('group'):
                kind = match.group('group')
                argument = match.group('args').strip().strip('"')
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = {'pins': {}, 'clock': set(), 'async': set(), 'async_functions': [], 'sequential': False,
                            'gate_clock': None, 'gate_out': None}
                    cells[argument] = cell
                elif kind in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = {'direction': None, 'function': None, 'gate_clock': False, 'gate_out': False}
                    cell['pins'][argument] = pin
                elif kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable') and cell is not None:
                    cell['sequential'] = True
            elif match.group('close'):
                kind = stack.pop() if stack else None
                if kind in ('pin', 'bus') and len(stack) == 2:
                    pin = None
                if kind == 'cell' and len(stack) == 1:
                    cell = None
            elif match.group('attr') and cell is not None:
                name = match.group('attr')
                value = match.group('value').strip().strip('"')
                where = stack[-1] if stack else None
                if where in ('pin', 'bus') and pin is not None and len(stack) == 3:
                    if name == 'direction':
                        pin['direction'] = value
                    elif name == 'function':
                        pin['function'] = value
                    elif name == 'clock_gate_clock_pin' and value == 'true':
                        pin['gate_clock'] = True
                    elif name == 'clock_gate_out_pin' and value == 'true':
                        pin['gate_out'] = True
                elif where in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                    if name in ('clocked_on', 'enable'):
                        cell['clock'] |= pin_names(value)
                    elif name in ('clear', 'preset'):
                        cell['async'] |= pin_names(value)
                        cell['async_functions'].append(value)
                elif name == 'clock_gating_integrated_cell':
                    cell['icg'] = True
    for cell in cells.values():
        for name, pin in cell['pins'].items():
            if pin['gate_clock']:
                cell['gate_clock'] = name
            if pin['gate_out']:
                cell['gate_out'] = name
    return cells


# ============================================================================
# Structural Verilog
# ============================================================================

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<const>\d*\'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)'
    r'|(?P<number>\d+)'
    r'|(?P<ident>[A-Za-z_][A-Za-z0-9_$]*)'
    r'|(?P<punct>[()\[\]{},;.:=#])',
    re.S)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail_parse(path, line, repr(text[position:position + 40]))
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            tokens.append(('ident', value[1:], line))
        elif kind not in ('space', 'comment'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


def constant_bits(text):
    size, rest = text.split("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[rest[0].lower()]
    digits = rest[1:].replace('_', '').lower()
    if any(digit in 'xz?' for digit in digits):
        per_digit = {2: 1, 8: 3, 16: 4}.get(base)
        if per_digit is None:
            return None
        bits = []
        for digit in digits:
            if digit in 'xz?':
                bits.extend(['x'] * per_digit)
            else:
                bits.extend(format(int(digit, base), f'0{per_digit}b'))
    else:
        value = int(digits, base)
        width = int(size) if size else max(1, value.bit_length())
        bits = list(format(value, f'0{width}b'))
    width = int(size) if size else len(bits)
    bits = (['0'] * width + bits)[-width:]
    return bits


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ('end', '', -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            fail_parse(self.path, token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] in ('punct', 'ident')

    def number(self):
        return int(self.take(kind='number')[1])

    def expression(self):
        """A list of bit references, most significant first: (net, index) or ('const', bit)."""
        token = self.peek()
        if token[1] == '{' and token[0] == 'punct':
            self.take('{')
            if self.peek()[0] == 'number' and self.peek(1)[1] == '{':
                count = self.number()
                inner = self.expression()
                self.take('}')
                return inner * count
            bits = self.expression()
            while self.at(','):
                self.take(',')
                bits += self.expression()
            self.take('}')
            return bits
        if token[0] == 'const':
            self.take()
            bits = constant_bits(token[1])
            if bits is None:
                fail_parse(self.path, token[2], f"constant {token[1]}")
            return [('const', bit) for bit in bits]
        if token[0] == 'ident':
            self.take()
            if self.at('['):
                self.take('[')
                high = self.number()
                if self.at(':'):
                    self.take(':')
                    low = self.number()
                else:
                    low = high
                self.take(']')
                return [('select', token[1], high, low)]
            return [('whole', token[1])]
        fail_parse(self.path, token[2], f"expression at {token[1]!r}")

    def range_declaration(self):
        if self.at('['):
            self.take('[')
            high = self.number()
            self.take(':')
            low = self.number()
            self.take(']')
            return (high, low)
        return None

    def modules(self):
        modules = {}
        while self.peek()[0] != 'end':
            token = self.take('module')
            name = self.take(kind='ident')[1]
            module = {'name': name, 'ports': [], 'nets': {}, 'directions': {}, 'assigns': [],
                      'instances': [], 'line': token[2]}
            if self.at('('):
                self.take('(')
                while not self.at(')'):
                    module['ports'].append(self.take(kind='ident')[1])
                    if self.at(','):
                        self.take(',')
                self.take(')')
            self.take(';')
            while not self.at('endmodule'):
                self.statement(module)
            self.take('endmodule')
            modules[name] = module
        return modules

    def statement(self, module):
        token = self.peek()
        if token[0] != 'ident':
            fail_parse(self.path, token[2], f"statement at {token[1]!r}")
        word = token[1]
        if word in ('input', 'output', 'inout', 'wire'):
            self.take()
            if word != 'wire' and self.at('wire'):
                self.take()
            declared = self.range_declaration()
            while True:
                name = self.take(kind='ident')[1]
                if name in module['nets'] and module['nets'][name] != declared:
                    fail_parse(self.path, token[2], f"{name} declared with two ranges")
                module['nets'][name] = declared
                if word != 'wire':
                    module['directions'][name] = word
                if not self.at(','):
                    break
                self.take(',')
            self.take(';')
        elif word == 'assign':
            self.take()
            while True:
                left = self.expression()
                self.take('=')
                right = self.expression()
                module['assigns'].append((left, right, token[2]))
                if not self.at(','):
                    break
                self.take(',')
            self.take(';')
        else:
            cell = self.take(kind='ident')[1]
            if self.at('#'):
                fail_parse(self.path, token[2], f"parameters on instance of {cell}")
            name = self.take(kind='ident')[1]
            self.take('(')
            connections = []
            while not self.at(')'):
                self.take('.')
                pin = self.take(kind='ident')[1]
                self.take('(')
                bits = [] if self.at(')') else self.expression()
                self.take(')')
                connections.append((pin, bits))
                if self.at(','):
                    self.take(',')
            self.take(')')
            self.take(';')
            module['instances'].append((cell, name, connections, token[2]))


# ============================================================================
# Flattening
# ============================================================================

class Nets:
    def __init__(self):
        self.parent = []
        self.names = []

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append([name])
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if len(self.names[first]) < len(self.names[second]):
                first, second = second, first
            self.parent[second] = first
            self.names[first].extend(self.names[second])
            self.names[second] = []
        return first


def bit_indices(declared):
    if declared is None:
        return [None]
    high, low = declared
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_name(prefix, net, index):
    text = f"{prefix}{net}"
    return text if index is None else f"{text}[{index}]"


class Design:
    def __init__(self, path, modules, cells, top, physical=()):
        self.path = path
        self.modules = modules
        self.cells = cells
        self.physical = physical
        self.nets = Nets()
        self.constants = {}
        self.ports = {}
        self.instances = []
        self.flatten(top, '', None)

    def resolve(self, module, prefix, local, bits, line):
        nodes = []
        for bit in bits:
            if bit[0] == 'const':
                node = self.nets.new(f"constant {bit[1]}")
                self.constants[node] = bit[1]
                nodes.append(node)
                continue
            net = bit[1]
            if net not in module['nets']:
                fail_parse(self.path, line, f"undeclared net {net} in {module['name']}")
            declared = module['nets'][net]
            if bit[0] == 'whole':
                indices = bit_indices(declared)
            else:
                if declared is None:
                    fail_parse(self.path, line, f"bit select of scalar {net}")
                high, low = bit[2], bit[3]
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                top, bottom = max(declared), min(declared)
                if any(index < bottom or index > top for index in indices):
                    fail_parse(self.path, line, f"select outside {net}")
            nodes.extend(local[(net, index)] for index in indices)
        return nodes

    def flatten(self, module_name, prefix, outer):
        module = self.modules[module_name]
        local = {}
        for net, declared in module['nets'].items():
            for index in bit_indices(declared):
                key = (net, index)
                if outer is not None and key in outer:
                    local[key] = outer[key]
                    self.nets.names[self.nets.find(local[key])].append(bit_name(prefix, net, index))
                else:
                    local[key] = self.nets.new(bit_name(prefix, net, index))
        if outer is None:
            for net, direction in module['directions'].items():
                for index in bit_indices(module['nets'][net]):
                    self.ports[local[(net, index)]] = (direction, bit_name('', net, index))

        for left, right, line in module['assigns']:
            left_nodes = self.resolve(module, prefix, local, left, line)
            right_nodes = self.resolve(module, prefix, local, right, line)
            if len(left_nodes) != len(right_nodes):
                fail_parse(self.path, line, "assignment of unequal widths")
            for target, source in zip(left_nodes, right_nodes):
                self.join_nodes(target, source)

        for cell, name, connections, line in module['instances']:
            path = f"{prefix}{name}"
            if cell in self.modules:
                inner = self.modules[cell]
                binding = {}
                for pin, bits in connections:
                    if pin not in inner['directions']:
                        fail_parse(self.path, line, f"{cell} has no port {pin}")
                    formal = [(pin, index) for index in bit_indices(inner['nets'][pin])]
                    actual = self.resolve(module, prefix, local, bits, line)
                    if not actual:
                        continue
                    if len(formal) != len(actual):
                        fail_parse(self.path, line, f"port {pin} of {path} has {len(actual)} bits for {len(formal)}")
                    for key, node in zip(formal, actual):
                        binding[key] = node
                self.flatten(cell, f"{path}.", binding)
            elif cell in self.cells:
                pins = {}
                for pin, bits in connections:
                    if pin not in self.cells[cell]['pins']:
                        fail_parse(self.path, line, f"cell {cell} has no pin {pin}")
                    pins[pin] = self.resolve(module, prefix, local, bits, line)
                self.instances.append((path, cell, pins))
            elif not connections and any(fnmatch.fnmatchcase(cell, pattern) for pattern in self.physical):
                continue
            else:
                fail_parse(self.path, line, f"unknown cell or module {cell}")

    def join_nodes(self, first, second):
        first_constant = self.constants.get(self.nets.find(first))
        second_constant = self.constants.get(self.nets.find(second))
        root = self.nets.join(first, second)
        constant = first_constant or second_constant
        if constant is not None:
            self.constants[root] = constant

    def index_drivers(self):
        self.drivers = defaultdict(list)
        for root, port in list(self.ports.items()):
            if port[0] == 'input':
                self.drivers[self.nets.find(root)].append(('port', port[1]))
        for node, value in self.constants.items():
            self.drivers[self.nets.find(node)].append(('const', value))
        for number, (path, cell, pins) in enumerate(self.instances):
            for pin, nodes in pins.items():
                if self.cells[cell]['pins'][pin]['direction'] == 'output':
                    for node in nodes:
                        self.drivers[self.nets.find(node)].append(('cell', number, pin))

    def driver(self, node):
        root = self.nets.find(node)
        drivers = self.drivers.get(root, [])
        name = self.nets.names[root][0]
        if not drivers:
            raise Untraced(f"net {name} has no driver")
        if len(drivers) > 1:
            raise Untraced(f"net {name} has {len(drivers)} drivers")
        return drivers[0]

    def inputs(self, number):
        path, cell, pins = self.instances[number]
        model = self.cells[cell]
        return [(pin, node) for pin, nodes in pins.items()
                if model['pins'][pin]['direction'] == 'input' for node in nodes]


# ============================================================================
# Checks
# ============================================================================

def is_sequential(model):
    return model['sequential'] and not model.get('icg')


def single_input_follower(model, inputs):
    """True for a buffer or an inverter: one input and a function of it alone."""
    if len(inputs) != 1:
        return False
    outputs = [pin for pin in model['pins'].values() if pin['direction'] == 'output']
    if len(outputs) != 1 or not outputs[0]['function']:
        return False
    function = re.sub(r'[\s()]', '', outputs[0]['function'])
    return function in (inputs[0][0], f"!{inputs[0][0]}", f"{inputs[0][0]}'")


def clock_domain(design, node, clocks):
    seen = set()
    while True:
        kind = design.driver(node)
        if kind[0] == 'port':
            if kind[1] in clocks:
                return kind[1]
            raise Untraced(f"clock reaches input {kind[1]}, which is not a clock")
        if kind[0] == 'const':
            raise Untraced("clock is a constant")
        number, pin = kind[1], kind[2]
        if number in seen:
            raise Untraced("clock path loops")
        seen.add(number)
        path, cell, pins = design.instances[number]
        model = design.cells[cell]
        inputs = design.inputs(number)
        if model.get('icg') and pin == model['gate_out'] and model['gate_clock'] in pins:
            node = pins[model['gate_clock']][0]
        elif not model['sequential'] and single_input_follower(model, inputs):
            node = inputs[0][1]
        else:
            raise Untraced(f"clock passes through {path} ({cell}, pin {pin})")


def reset_sources(design, node, memo, active):
    """Leaves of the combinational cone that drives a net."""
    root = design.nets.find(node)
    if root in memo:
        return memo[root]
    if root in active:
        raise Untraced(f"reset cone loops at {design.nets.names[root][0]}")
    active.add(root)
    kind = design.driver(root)
    if kind[0] == 'port':
        leaves = {('port', kind[1])}
    elif kind[0] == 'const':
        leaves = {('const', kind[1])}
    else:
        number = kind[1]
        path, cell, pins = design.instances[number]
        model = design.cells[cell]
        output = model['pins'][kind[2]]
        if model['sequential'] or model.get('icg'):
            leaves = {('flop', number)}
        elif output['function'] and design.inputs(number):
            leaves = set()
            for pin, input_node in design.inputs(number):
                leaves |= reset_sources(design, input_node, memo, active)
        elif output['function']:
            leaves = {('const', output['function'].strip())}
        else:
            leaves = {('other', number)}
    active.discard(root)
    memo[root] = leaves
    return leaves


def is_true(function, values):
    """Value of a Liberty function of constant pins, or None if it cannot be read."""
    text = re.sub(r'[A-Za-z_]\w*', lambda match: str(values.get(match.group(), 'x')), function)
    text = text.replace('!', ' not ').replace('&', ' and ').replace('*', ' and ')
    text = text.replace('|', ' or ').replace('+', ' or ')
    if 'x' in text or re.search(r"[^01()\sandortn]", text):
        return None
    try:
        return bool(eval(text, {'__builtins__': {}}))
    except SyntaxError:
        return None


def tied_spare_fault(design, number, memo):
    """Why a spare flip-flop is not tied off, or None: every input a constant,
    the clock low and no asynchronous clear or preset asserted."""
    path, cell, pins = design.instances[number]
    model = design.cells[cell]
    values = {}
    for pin, node in design.inputs(number):
        leaves = reset_sources(design, node, memo, set())
        if len(leaves) != 1 or next(iter(leaves))[0] != 'const' or next(iter(leaves))[1] not in ('0', '1'):
            return f"input {pin} is not tied"
        values[pin] = int(next(iter(leaves))[1])
    for pin in model['clock'] | model['async']:
        if pin not in values:
            return f"pin {pin} is not connected"
    if any(values[pin] != 0 for pin in model['clock']):
        return "clock tied high"
    for function in model['async_functions']:
        active = is_true(function, values)
        if active is None:
            return f"asynchronous function {function} cannot be read"
        if active:
            return f"asynchronous function {function} is asserted"
    return None


def describe(design, leaf):
    if leaf[0] == 'port':
        return f"input {leaf[1]}"
    if leaf[0] == 'const':
        return f"constant {leaf[1]}"
    path, cell, pins = design.instances[leaf[1]]
    return f"{path} ({cell})"


def flop_output_names(design, number):
    path, cell, pins = design.instances[number]
    names = []
    for pin, nodes in pins.items():
        if design.cells[cell]['pins'][pin]['direction'] == 'output':
            for node in nodes:
                names.extend(design.nets.names[design.nets.find(node)])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', default=None)
    parser.add_argument('--domain', action='append', default=None,
                        help='CLOCK=SYNCHRONIZER:RESET_PORT, for example clk_core=u_rst_core:rst_core_n')
    parser.add_argument('--test-mode', default='test_mode')
    parser.add_argument('--physical', action='append', default=None,
                        help='pattern of a cell without Liberty view that may stand unconnected (fill, taps)')
    arguments = parser.parse_args()

    domains = {}
    for text in arguments.domain or ['clk_core=u_rst_core:rst_core_n', 'clk_sample=u_rst_sample:rst_sample_n']:
        clock, rest = text.split('=')
        synchronizer, port = rest.split(':')
        domains[clock] = (synchronizer, port)

    cells = read_liberty(arguments.liberty)
    modules = Parser(arguments.netlist).modules()
    instanced = {cell for module in modules.values() for cell, _, _, _ in module['instances']}
    top = arguments.top or next((name for name in modules if name not in instanced), None)
    if top not in modules:
        print(f"top module {top} not found")
        return 1
    physical = arguments.physical or ['sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__tapvpwrvgnd_*']
    design = Design(arguments.netlist, modules, cells, top, physical)
    design.index_drivers()

    # the second stage of each reset synchronizer, by the name of its output,
    # which a flat netlist of the layout spells with a slash
    second_stage = {}
    for number, (path, cell, pins) in enumerate(design.instances):
        if is_sequential(cells[cell]):
            names = flop_output_names(design, number)
            for clock, (synchronizer, port) in domains.items():
                if f"{synchronizer}.second_stage" in names or f"{synchronizer}/second_stage" in names:
                    second_stage[number] = clock

    memo = {}
    counts = defaultdict(int)
    offending = []
    untraced = []
    spares = 0
    for number, (path, cell, pins) in enumerate(design.instances):
        model = cells[cell]
        if not is_sequential(model):
            continue
        # a spare flip-flop belongs to no domain while it is tied off
        if SPARE.match(path):
            fault = tied_spare_fault(design, number, memo)
            if fault is None:
                spares += 1
            else:
                offending.append(f"{path} ({cell}) spare not tied off: {fault}")
            continue
        try:
            clock_pins = [pin for pin in model['clock'] if pin in pins]
            if not clock_pins:
                raise Untraced("no clock pin connected")
            clock = clock_domain(design, pins[clock_pins[0]][0], domains)
            synchronizer, port = domains[clock]
            counts[clock] += 1
            for pin in sorted(model['async']):
                if pin not in pins:
                    raise Untraced(f"asynchronous pin {pin} not connected")
                leaves = reset_sources(design, pins[pin][0], memo, set())
                wrong = [leaf for leaf in leaves
                         if not (leaf[0] == 'const'
                                 or (leaf[0] == 'port' and leaf[1] in (port, arguments.test_mode))
                                 or (leaf[0] == 'flop' and second_stage.get(leaf[1]) == clock))]
                if wrong:
                    sources = ', '.join(sorted(describe(design, leaf) for leaf in wrong))
                    offending.append(f"{path} ({cell}, {clock}) pin {pin} from {sources}")
        except Untraced as reason:
            untraced.append(f"{path} ({cell}): {reason}")

    # results
    for line in offending:
        print(f"offending   {line}")
    for line in untraced:
        print(f"untraced    {line}")
    total = sum(counts.values())
    per_clock = ', '.join(f"{counts[clock]} on {clock}" for clock in domains)
    print(f"{total} flip-flops ({per_clock}), {spares} spares tied off, {len(offending)} offending, "
          f"{len(untraced)} untraced")
    for clock, (synchronizer, port) in domains.items():
        if not any(stage_clock == clock for stage_clock in second_stage.values()):
            print(f"no second stage of {synchronizer} found")
            return 1
    if offending or untraced:
        print("reset domains: FAIL")
        return 1
    print("reset domains: PASS")
    return 0


if __name__ == '__main__':
    sys.exit(main())
