"""Finds the register inputs whose logic differs between a routed database and a new synthesis netlist,
and writes the edits that copy the new logic into the database."""

import argparse
import collections
import hashlib
import os
import random
import re
import subprocess
import sys

# LIBERTY
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_LINE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_LINE = re.compile(r'^\s*direction\s*:\s*(\w+)')
FUNCTION_LINE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
CLOCK_LINE = re.compile(r'^\s*(clock|clock_gate_clock_pin)\s*:\s*true')
STATE_LINE = re.compile(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.sequential = False

    def combinational(self):
        return not self.sequential and bool(self.functions)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lines:
            for line in lines:
                match = CELL_LINE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_LINE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if STATE_LINE.match(line):
                    cell.sequential = True
                if pin is None:
                    continue
                match = DIRECTION_LINE.match(line)
                if match:
                    pins = cell.inputs if match.group(1) == 'input' else cell.outputs
                    if pin not in pins:
                        pins.append(pin)
                    continue
                match = FUNCTION_LINE.match(line)
                if match:
                    cell.functions[pin] = match.group(1)
                    continue
                if CLOCK_LINE.match(line):
                    cell.clocks.add(pin)
    return cells


def combinational(cell):
    return cell is not None and cell.combinational()


# FUNCTIONS
# A Liberty function is evaluated on integers, one bit per pattern, so the same code gives a cell's
# truth table (pin i set in every row whose bit i is set) and its simulated value.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")
TOKENS = {}


def evaluate(expression, values, ones):
    tokens = TOKENS.get(expression)
    if tokens is None:
        tokens = TOKENS[expression] = FUNCTION_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ('+', '|'):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == '^':
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value &= parse_not()
        return value

    def parse_not():
        if peek() == '!':
            take()
            return ones ^ parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value ^= ones
        return value

    def parse_atom():
        token = take()
        if token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError(f'unbalanced function {expression}')
            return value
        if token == '0':
            return 0
        if token == '1':
            return ones
        return values[token]

    value = parse_or()
    if position != len(tokens):
        raise ValueError(f'cannot read function {expression}')
    return value


TABLES = {}


def truth_table(expression, pins):
    key = (expression, tuple(pins))
    if key not in TABLES:
        rows = 1 << len(pins)
        columns = {}
        for index, pin in enumerate(pins):
            columns[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
        TABLES[key] = evaluate(expression, columns, (1 << rows) - 1)
    return TABLES[key]


def cofactors(table, count, index):
    low = high = bit = 0
    for row in range(1 << count):
        if row >> index & 1:
            continue
        if table >> row & 1:
            low |= 1 << bit
        if table >> (row | 1 << index) & 1:
            high |= 1 << bit
        bit += 1
    return low, high


# STRUCTURAL NUMBERS
# Every net gets the number of a canonical node: a port, a sequential output or a constant, or a truth
# table over the numbers of its distinct inputs in ascending order. Sizes, threshold voltages, buffers,
# inverter pairs and swapped pins therefore leave a net's number as it was.
class Structure:
    def __init__(self):
        self.table = {}
        self.nodes = []
        self.zero = self.leaf(('const', 0))
        self.one = self.leaf(('const', 1))

    def leaf(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.nodes)
            self.table[key] = number
            self.nodes.append(key)
        return number

    def gate(self, expression, pins, inputs):
        table = truth_table(expression, pins)
        variables = sorted(set(inputs))
        place = {number: index for index, number in enumerate(variables)}
        merged = 0
        for row in range(1 << len(variables)):
            old = 0
            for index, number in enumerate(inputs):
                if row >> place[number] & 1:
                    old |= 1 << index
            if table >> old & 1:
                merged |= 1 << row
        table = merged

        # constants and inputs that do not matter
        index = 0
        while index < len(variables):
            number = variables[index]
            low, high = cofactors(table, len(variables), index)
            if number in (self.zero, self.one) or low == high:
                table = high if number == self.one else low
                del variables[index]
            else:
                index += 1
        if not variables:
            return self.one if table & 1 else self.zero
        if len(variables) == 1:
            if table == 0b10:
                return variables[0]
            child = self.nodes[variables[0]]
            if table == 0b01 and child[0] == 'f' and child[1] == 0b01 and len(child[2]) == 1:
                return child[2][0]
        return self.leaf(('f', table, tuple(variables)))


# SIMULATION
# Leaves of the same name get the same random patterns in both netlists. Uniform patterns would almost
# never reach the low half of a 64-bit compare, so most blocks of patterns share values between leaves:
# a leaf whose name ends in bit index i takes the block's value for bit i, in some blocks flipped with
# a small probability, in others kept exactly at and above a bit and drawn freely below it.
BLOCK = 512
NOISE_ANDS = (None, 8, 5, 3)
SHARED_FROM = (8, 16, 32, 48)
PATTERNS = BLOCK * (1 + len(NOISE_ANDS) + len(SHARED_FROM))


class Simulation:
    def __init__(self):
        self.ones = (1 << PATTERNS) - 1
        base = random.Random(1)
        self.shared = [base.getrandbits(PATTERNS) for _ in range(64)]
        self.values = {}

    def leaf(self, key):
        if key[0] == 'const':
            return self.ones if key[1] else 0
        if key[0] == 'undriven':
            return 0
        value = self.values.get(key)
        if value is None:
            name = key[1] if key[0] == 'port' else f'{key[1]}/{key[2]}'
            seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
            generator = random.Random(seed)
            indices = re.findall(r'\[(\d+)\]', re.sub(r'\$.*', '', key[1])) + re.findall(r'\[(\d+)\]', key[-1])
            bit = int(indices[-1]) % 64 if indices else generator.randrange(64)
            block = (1 << BLOCK) - 1
            value = generator.getrandbits(BLOCK)
            shift = BLOCK
            for ands in NOISE_ANDS:
                noise = 0
                if ands is not None:
                    noise = block
                    for _ in range(ands):
                        noise &= generator.getrandbits(BLOCK)
                value |= ((self.shared[bit] >> shift ^ noise) & block) << shift
                shift += BLOCK
            for first in SHARED_FROM:
                part = self.shared[bit] >> shift & block if bit >= first else generator.getrandbits(BLOCK)
                value |= part << shift
                shift += BLOCK
            self.values[key] = value
        return value

    def gate(self, expression, pins, inputs):
        return evaluate(expression, dict(zip(pins, inputs)), self.ones)

    def telling(self, value):
        """A value with enough ones and zeros to stand for one function."""
        count = bin(value).count('1')
        return 16 <= count <= PATTERNS - 16


# PROOF
# A match that rests on simulation is proved by z3 on the two cones down to their shared leaves. A
# check that z3 does not settle within its time counts as a difference.
class Term(str):
    def __or__(self, other):
        return Term(f'(or {self} {term(other)})')

    def __and__(self, other):
        return Term(f'(and {self} {term(other)})')

    def __xor__(self, other):
        return Term(f'(xor {self} {term(other)})')

    __ror__ = __or__
    __rand__ = __and__
    __rxor__ = __xor__


def term(value):
    if isinstance(value, Term):
        return value
    return Term('true' if value else 'false')


class Prover:
    def __init__(self, cells, netlists, folder, timeout):
        self.cells = cells
        self.netlists = netlists
        self.folder = folder
        self.timeout = timeout
        self.runs = 0

    def symbol(self, tag, net):
        return '|' + f'{tag}:{net}'.replace('|', '/').replace('\\', '') + '|'

    def define(self, tag, root, lines, declared):
        netlist = self.netlists[tag]
        stack = [root]
        while stack:
            net = stack[-1]
            symbol = self.symbol(tag, net)
            if symbol in declared:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if net in netlist.constants:
                body = 'true' if netlist.constants[net] else 'false'
            elif driver is None:
                body = 'false'
            elif driver[0] is None:
                body = self.leaf(('port', plain(driver[1])), lines, declared)
            else:
                instance, pin = driver
                cell = self.cells.get(instance.master)
                if not combinational(cell) or pin not in cell.functions:
                    body = self.leaf(leaf_key(instance, pin), lines, declared)
                else:
                    pins = [name for name in cell.inputs if name in instance.pins]
                    pending = [instance.pins[name] for name in pins if self.symbol(tag, instance.pins[name]) not in declared]
                    if pending:
                        stack.extend(pending)
                        continue
                    values = {name: Term(self.symbol(tag, instance.pins[name])) for name in pins}
                    body = term(evaluate(cell.functions[pin], values, Term('true')))
            lines.append(f'(define-fun {symbol} () Bool {body})')
            declared.add(symbol)
            stack.pop()
        return self.symbol(tag, root)

    def leaf(self, key, lines, declared):
        symbol = '|leaf:' + '/'.join(str(part) for part in key).replace('|', '/').replace('\\', '') + '|'
        if symbol not in declared:
            lines.append(f'(declare-const {symbol} Bool)')
            declared.add(symbol)
        return symbol

    def equal(self, pairs):
        """For each (new net, database net, inverted), whether z3 proves the two equal."""
        if not pairs:
            return []
        lines = [f'(set-option :timeout {self.timeout})']
        declared = set()
        checks = []
        for new_net, start_net, inverted in pairs:
            left = self.define('new', new_net, lines, declared)
            right = self.define('start', start_net, lines, declared)
            checks.append(f'(push)(assert (not (= {left} {"(not " + right + ")" if inverted else right})))(check-sat)(pop)')
        self.runs += 1
        path = f'{self.folder}/eco_proof{self.runs}.smt2'
        with open(path, 'w') as out:
            out.write('\n'.join(lines + checks) + '\n')
        result = subprocess.run(['z3', path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs):
            raise SystemExit(f'z3 gave {len(answers)} answers for {len(pairs)} checks: {result.stderr.strip()}')
        return [answer == 'unsat' for answer in answers]


# NETLISTS
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.directions = {}
        self.location = None


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.constants = {}

    def finish(self, cells, directions):
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if not instance.directions:
                instance.directions = directions.get(instance.master, {})
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.outputs or cell is None and instance.directions.get(pin) == 'OUTPUT':
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, net in self.inputs.items():
            self.drivers[net] = (None, port)

    def nets(self):
        return list(dict.fromkeys(list(self.drivers) + list(self.loads) + list(self.outputs.values())))


def plain(name):
    return name.replace('\\', '')


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S)")


def read_verilog(path):
    """A flat structural netlist as Yosys writes it."""
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/', '', file.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(re.sub(r'//[^\n]*', '', text))
    netlist = Netlist()
    aliases = {}
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith('\\') else token

    def expression(index):
        token = tokens[index]
        if "'" in token:
            base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:].replace('_', '')
            return ('const', int(digits, {'b': 2, 'h': 16, 'd': 10}[base]) & 1), index + 1
        name = name_at(index)
        if index + 1 < len(tokens) and tokens[index + 1] == '[':
            return f'{name}[{tokens[index + 2]}]', index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'wire', 'inout'):
            position += 1
            bus = None
            if tokens[position] == '[':
                bus = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            name = name_at(position)
            while tokens[position] != ';':
                position += 1
            position += 1
            if token in ('input', 'output'):
                bits = [name] if bus is None else [f'{name}[{bit}]' for bit in range(min(bus), max(bus) + 1)]
                for bit in bits:
                    (netlist.inputs if token == 'input' else netlist.outputs)[bit] = bit
        elif token == 'assign':
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            position += 1
            aliases[left] = right
        elif token == 'endmodule':
            position += 1
        else:
            instance = Instance(name_at(position + 1), token)
            position += 2
            if tokens[position] != '(':
                raise ValueError(f'{path}: cannot read instance {instance.name} of {instance.master}')
            position += 1
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ')':
                    position += 1
                elif tokens[position] == '{':
                    bits = []
                    position += 1
                    while tokens[position] != '}':
                        if tokens[position] == ',':
                            position += 1
                            continue
                        net, position = expression(position)
                        bits.append(net)
                    position += 2
                    for index, net in enumerate(bits):
                        instance.pins[f'{pin}[{len(bits) - 1 - index}]'] = net
                else:
                    net, position = expression(position)
                    position += 1
                    instance.pins[pin] = net
            position += 2
            netlist.instances[instance.name] = instance

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if isinstance(net, tuple):
            name = f'$const{net[1]}'
            netlist.constants[name] = net[1]
            return name
        return net

    for instance in netlist.instances.values():
        instance.pins = {pin: resolve(net) for pin, net in instance.pins.items()}
    netlist.outputs = {port: resolve(port) for port in netlist.outputs}
    return netlist


def read_dump(path):
    """The database as the ECO's netlist step lists it."""
    netlist = Netlist()
    instance = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == 'port':
                (netlist.inputs if fields[2] == 'INPUT' else netlist.outputs)[fields[1]] = fields[3]
            elif fields[0] == 'cell':
                instance = Instance(fields[1], fields[2])
                instance.location = (int(fields[3]), int(fields[4]))
                netlist.instances[fields[1]] = instance
            elif fields[0] == 'pin':
                instance.pins[fields[1]] = fields[3]
                instance.directions[fields[1]] = fields[2]
    return netlist


def leaf_key(instance, pin):
    # Clones of a clock gate count as the gate itself.
    return ('seq', re.sub(r'_clone\d+$', '', plain(instance.name)), pin)


def net_values(netlist, cells, model, tag):
    """Value of every net in a model, by a depth-first walk from each net to its leaves."""
    values = {}
    for net, constant in netlist.constants.items():
        values[net] = model.leaf(('const', constant))
    for net in netlist.nets():
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = model.leaf(('undriven', tag, current))
            elif driver[0] is None:
                values[current] = model.leaf(('port', plain(driver[1])))
            else:
                instance, pin = driver
                cell = cells.get(instance.master)
                if not combinational(cell) or pin not in cell.functions:
                    values[current] = model.leaf(leaf_key(instance, pin))
                else:
                    pins = [name for name in cell.inputs if name in instance.pins]
                    pending = [instance.pins[name] for name in pins if instance.pins[name] not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    values[current] = model.gate(cell.functions[pin], pins, [values[instance.pins[name]] for name in pins])
            stack.pop()
    return values


def sink_pins(netlist, cells):
    """Data inputs of registers, clock gates and macros, and output ports."""
    sinks = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if combinational(cell):
            continue
        for pin, net in instance.pins.items():
            inward = pin in cell.inputs and pin not in cell.clocks if cell is not None \
                else instance.directions.get(pin) == 'INPUT'
            if inward:
                sinks[(plain(instance.name), pin)] = net
    for port, net in netlist.outputs.items():
        sinks[(None, port)] = net
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', required=True, help='new synthesis netlist')
    parser.add_argument('--start', required=True, help='listing of the routed database')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--ignore', nargs='*', default=[], help='ports and pins left out of the compare')
    parser.add_argument('--proofs', required=True, help='folder for the z3 scripts')
    parser.add_argument('--timeout', type=int, default=20000, help='z3 time for one check, in ms')
    parser.add_argument('--expect-equal', action='store_true',
                        help='fail unless the database already matches the netlist, as after the edits')
    arguments = parser.parse_args()
    os.makedirs(arguments.proofs, exist_ok=True)
    prover = Prover(cells=None, netlists=None, folder=arguments.proofs, timeout=arguments.timeout)

    cells = read_liberty(arguments.liberty)
    start = read_dump(arguments.start)
    directions = collections.defaultdict(dict)
    for instance in start.instances.values():
        directions[instance.master].update(instance.directions)
    start.finish(cells, directions)
    new = read_verilog(arguments.netlist)
    new.finish(cells, directions)
    prover.cells = cells
    prover.netlists = {'new': new, 'start': start}

    structure = Structure()
    start_numbers = net_values(start, cells, structure, 'start')
    new_numbers = net_values(new, cells, structure, 'new')
    simulation = Simulation()
    start_values = net_values(start, cells, simulation, 'start')
    new_values = net_values(new, cells, simulation, 'new')

    # EXISTING NETS
    # Buffers, clones and equal logic give several nets of one number or value. The one taken is driven
    # by a cell that is not a buffer, so that new loads sit near the source.
    def buffered(net):
        driver = start.drivers.get(net)
        if driver is None or driver[0] is None or not combinational(cells.get(driver[0].master)):
            return False
        cell = cells[driver[0].master]
        return any(start_numbers[driver[0].pins[pin]] == start_numbers[net] for pin in cell.inputs if pin in driver[0].pins)

    by_number = {}
    by_value = {}
    for net in start.nets():
        if net not in start.drivers:
            continue
        for index, key in ((by_number, start_numbers[net]), (by_value, start_values[net])):
            if key not in index or buffered(index[key]) and not buffered(net):
                index[key] = net

    # CHANGED INPUTS
    start_by_plain = {plain(name): instance for name, instance in start.instances.items()}
    ignored = [re.compile(re.escape(pattern).replace('\\*', '.*') + '$') for pattern in arguments.ignore]
    new_sinks = sink_pins(new, cells)
    start_sinks = sink_pins(start, cells)
    changed = {}
    added_registers = []
    claims = []
    same_by_simulation = 0
    refuted_inputs = 0
    for key, net in new_sinks.items():
        text = key[1] if key[0] is None else f'{key[0]}/{key[1]}'
        if any(pattern.match(text) for pattern in ignored):
            continue
        if key[0] is not None and key[0] not in start_by_plain:
            if key[0] not in added_registers:
                added_registers.append(key[0])
            continue
        if key not in start_sinks:
            raise SystemExit(f'{text} has no counterpart in the database')
        old = start_sinks[key]
        if new_numbers[net] == start_numbers[old]:
            continue
        if new_values[net] == start_values[old]:
            claims.append((key, net, old))
            continue
        changed[key] = net
    for (key, net, old), equal in zip(claims, prover.equal([(net, old, False) for key, net, old in claims])):
        if equal:
            same_by_simulation += 1
        else:
            changed[key] = net
            refuted_inputs += 1
    missing = sorted(name for name, instance in start_by_plain.items()
                     if cells.get(instance.master) is not None and cells[instance.master].sequential
                     and name not in new.instances and re.sub(r'_clone\d+$', '', name) not in new.instances)

    # CONE COPY
    # A new net that the database has is taken from there, or through a new inverter where the database
    # has its complement. Any other net gets a new net and a copy of its driver, whose inputs are
    # followed in turn. Matches by simulation are proved, and the copy is planned again without those
    # that fail.
    def plan(refuted):
        sources = {}
        order = []
        claims = {}
        counts = collections.Counter()

        def existing(net):
            if new_numbers[net] in by_number:
                counts['structure'] += 1
                return ('net', by_number[new_numbers[net]])
            value = new_values[net]
            if net in refuted or not simulation.telling(value):
                return None
            if value in by_value:
                claims[net] = (net, by_value[value], False)
                counts['simulation'] += 1
                return ('net', by_value[value])
            if simulation.ones ^ value in by_value:
                claims[net] = (net, by_value[simulation.ones ^ value], True)
                counts['inverted'] += 1
                return ('inverted', by_value[simulation.ones ^ value])
            return None

        def realize(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in sources:
                    stack.pop()
                    continue
                found = existing(net)
                if found is not None:
                    sources[net] = found
                    stack.pop()
                    continue
                driver = new.drivers.get(net)
                if driver is None or driver[0] is None:
                    raise SystemExit(f'new net {net} has no driver in the database or the new netlist')
                instance, _ = driver
                cell = cells[instance.master]
                if not cell.sequential:
                    pending = [instance.pins[pin] for pin in cell.inputs
                               if pin in instance.pins and instance.pins[pin] not in sources]
                    if pending:
                        stack.extend(pending)
                        continue
                sources[net] = ('copy', None)
                order.append(net)
                stack.pop()

        for net in changed.values():
            realize(net)
        for register in added_registers:
            instance = new.instances[register]
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if pin in cell.inputs and pin not in cell.clocks:
                    realize(net)
        return sources, order, claims, counts

    refuted = set()
    proved = set()
    while True:
        sources, order, claims, counts = plan(refuted)
        pending = [pair for pair in claims.values() if pair not in proved]
        answers = prover.equal(pending)
        proved |= {pair for pair, equal in zip(pending, answers) if equal}
        failed = {pair[0] for pair, equal in zip(pending, answers) if not equal}
        if not failed:
            break
        refuted |= failed

    # NAMES AND CONNECTIONS
    created_cells = {}
    masters = {}
    created_nets = []
    connections = []
    count = collections.Counter()

    def new_name(kind):
        count[kind] += 1
        return f'{arguments.prefix}{kind}_{count[kind]}'

    for net in order:
        instance, pin = new.drivers[net]
        if instance.name not in created_cells:
            name = odb_name(instance.name) if cells[instance.master].sequential else new_name('cell')
            created_cells[instance.name] = name
            masters[name] = instance.master
        sources[net] = ('net', new_name('net'))
        created_nets.append(sources[net][1])
        connections.append((created_cells[instance.name], pin, sources[net][1]))
    for net, (kind, name) in list(sources.items()):
        if kind == 'inverted':
            inverter = new_name('cell')
            masters[inverter] = arguments.inverter
            created_cells[inverter] = inverter
            output = new_name('net')
            created_nets.append(output)
            connections.append((inverter, 'A', name))
            connections.append((inverter, 'Y', output))
            sources[net] = ('net', output)

    def target(net):
        return sources[net][1]

    clock_pins = []
    for original, name in created_cells.items():
        if original not in new.instances:
            continue
        instance = new.instances[original]
        cell = cells[instance.master]
        for pin in cell.inputs:
            if pin not in instance.pins:
                continue
            if pin in cell.clocks:
                clock_pins.append((name, pin, structure.nodes[new_numbers[instance.pins[pin]]]))
            else:
                connections.append((name, pin, target(instance.pins[pin])))
    reconnections = []
    for (instance_name, pin), net in sorted(changed.items(), key=lambda item: (item[0][0] or '', item[0][1])):
        reconnections.append(('port' if instance_name is None else start_by_plain[instance_name].name, pin, target(net)))

    # SWEEP
    # Only gates that the edits leave without a path to a register, clock gate, macro or port are
    # removed; gates that had none before stay as they were.
    def live_cells(moved_pins, moved_ports, extra_nets):
        live_nets = set(extra_nets)
        for instance in start.instances.values():
            cell = cells.get(instance.master)
            if combinational(cell):
                continue
            for pin, net in instance.pins.items():
                inward = instance.directions.get(pin) == 'INPUT' if cell is None else pin in cell.inputs
                if inward and (instance.name, pin) not in moved_pins:
                    live_nets.add(net)
        live_nets |= {net for port, net in start.outputs.items() if port not in moved_ports}
        live = set()
        stack = list(live_nets)
        while stack:
            driver = start.drivers.get(stack.pop())
            if driver is None or driver[0] is None:
                continue
            instance = driver[0]
            if instance.name in live or not combinational(cells.get(instance.master)):
                continue
            live.add(instance.name)
            for pin in cells[instance.master].inputs:
                net = instance.pins.get(pin)
                if net is not None and net not in live_nets:
                    live_nets.add(net)
                    stack.append(net)
        return live

    moved_pins = {(name, pin) for name, pin, _ in reconnections if name != 'port'}
    moved_ports = {pin for name, pin, _ in reconnections if name == 'port'}
    live_before = live_cells(set(), set(), [])
    live_after = live_cells(moved_pins, moved_ports, [net for _, _, net in connections + reconnections])
    swept = sorted(live_before - live_after)
    unloaded = sum(1 for name, instance in start.instances.items()
                   if combinational(cells.get(instance.master)) and name not in live_before)

    # PLACEMENT
    # A new cell starts at the mean of the cells it shares nets with, the existing ones fixed and the
    # new ones moved over a few rounds. A net of the database counts by its driver.
    members = collections.defaultdict(list)
    for name, pin, net in connections + reconnections:
        if name != 'port':
            members[net].append(name)
    for net in members:
        driver = start.drivers.get(net)
        if driver is not None and driver[0] is not None:
            members[net].append(driver[0].name)
    locations = {name: instance.location for name, instance in start.instances.items()}
    neighbours = collections.defaultdict(list)
    for net, names in members.items():
        for name in names:
            if name not in locations:
                neighbours[name].extend(other for other in names if other != name)
    points = list(locations.values())
    center = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    placed = {name: None for name in masters}
    for _ in range(40):
        for name in placed:
            around = [locations.get(other) or placed.get(other) for other in neighbours[name]]
            around = [point for point in around if point is not None]
            if around:
                placed[name] = (sum(x for x, _ in around) // len(around), sum(y for _, y in around) // len(around))
    placed = {name: point or center for name, point in placed.items()}

    # CLOCK OF THE ADDED REGISTERS
    # An added register takes the nearest net that clocks registers under the same clock gate, one of
    # its clones, or the same port.
    leaves = collections.defaultdict(set)
    for instance in start.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and cell.sequential and 'CLK' in instance.pins and 'GCLK' not in cell.outputs:
            leaves[structure.nodes[start_numbers[instance.pins['CLK']]]].add(instance.pins['CLK'])
    clock_edits = []
    for name, pin, source in clock_pins:
        if not leaves[source]:
            raise SystemExit(f'no clock net for {name} under {source}')
        x, y = placed[name]

        def distance(net):
            driver = start.drivers[net][0]
            driver_x, driver_y = driver.location if driver is not None else (x, y)
            return abs(driver_x - x) + abs(driver_y - y)
        clock_edits.append((name, pin, min(sorted(leaves[source]), key=distance)))

    # OUTPUT
    with open(arguments.edits, 'w') as out:
        for name, master in masters.items():
            x, y = placed[name]
            out.write(f'cell {name} {master} {x} {y}\n')
        for net in created_nets:
            out.write(f'net {net}\n')
        for name, pin, net in connections + clock_edits + reconnections:
            out.write(f'connect {name} {pin} {net}\n')
        for name in swept:
            out.write(f'remove {name}\n')

    groups = collections.Counter()
    for instance_name, pin in changed:
        if instance_name is None:
            groups['output ports'] += 1
        else:
            groups[re.sub(r'\[\d+\]', '[*]', re.sub(r'\$.*', '', instance_name)) + '/' + re.sub(r'\[\d+\]', '[*]', pin)] += 1
    kinds = collections.Counter(re.sub(r'x\d.*', '', master) for master in masters.values())
    clocks = collections.Counter(net for _, _, net in clock_edits)
    rows = [
        ('nets of the new netlist', len(new_values)),
        ('taken from the database, same structure', counts['structure']),
        ('taken from the database, proved equal', counts['simulation']),
        ('taken from the database through an inverter, proved', counts['inverted']),
        ('matches of simulation that failed the proof', len(refuted)),
        ('register and macro inputs changed', len(changed)),
        ('inputs different in structure, proved equal', same_by_simulation),
        ('inputs equal in simulation, not proved', refuted_inputs),
        ('registers added', len(added_registers)),
        ('registers of the database missing in the new netlist', len(missing)),
        ('cells added', len(masters)),
        ('nets added', len(created_nets)),
        ('cells removed', len(swept)),
        ('cells without a load before the change', unloaded),
    ]
    with open(arguments.report, 'w') as out:
        for label, value in rows:
            out.write(f'{label:56s} {value:8d}\n')
        out.write('\nchanged inputs\n')
        for group, number in sorted(groups.items()):
            out.write(f'  {number:6d}  {group}\n')
        out.write('\ncells added by function\n')
        for kind, number in sorted(kinds.items()):
            out.write(f'  {number:6d}  {kind}\n')
        out.write('\nclock nets of the added registers\n')
        for net, number in sorted(clocks.items()):
            out.write(f'  {number:6d}  {net}\n')
        for name in missing:
            out.write(f'missing register {name}\n')
    with open(arguments.report) as report:
        print(report.read())
    if arguments.expect_equal and (changed or added_registers or missing):
        print(f'the database differs from {arguments.netlist}: {len(changed)} inputs changed, '
              f'{len(added_registers)} registers added, {len(missing)} missing')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
