import gzip
import hashlib
import re

LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?(\w+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b')
PORT_DECLARATION = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$', re.S)
INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
CONSTANT = re.compile(r"^1'b([01])$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split('[')[0])

    @property
    def kind(self):
        if self.macro:
            return 'macro'
        if self.clock_gate:
            return 'clock_gate'
        if self.sequential:
            return 'flop'
        if self.functions and all(f.strip() in ('0', '1') for f in self.functions.values()):
            return 'tie'
        if self.functions:
            return 'logic'
        return 'physical'

    def inputs(self):
        return sorted(p for p, d in self.directions.items() if d == 'input')

    def outputs(self):
        return sorted(p for p, d in self.directions.items() if d == 'output')


def read_liberty(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            name, pin_name, direction, function, flag = match.groups()
            if name:
                cell = cells.setdefault(name, Cell(name))
                cell.macro = path in macro_paths
                pin = None
            elif pin_name and cell:
                pin = pin_name
            elif direction and cell and pin:
                cell.directions[pin] = direction
            elif function is not None and cell and pin:
                cell.functions[pin] = function
            elif flag and cell:
                if flag == 'clock_gating_integrated_cell':
                    cell.clock_gate = True
                else:
                    cell.sequential = True
    return cells


def normal_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].split()[0]
    return text


def odb_name(name):
    """The database escapes the brackets of names that are not bus bits."""
    return name.replace('[', '\\[').replace(']', '\\]')


class Netlist:
    """One flat module: instances, ports and each net's driver."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}          # name: (master, {pin: net})
        self.ports = {}              # bit name: direction
        self.driver = {}             # net: (instance or None for a port, pin or port name)
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        header_end = text.index(');', text.index('module')) + 2
        body = text[header_end:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('wire') or statement.startswith('reg '):
                continue
            match = PORT_DECLARATION.match(statement)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(','):
                    name = normal_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f'{name}[{bit}]'] = direction
                continue
            if statement.startswith('assign'):
                raise ValueError(f'{path}: assign statements are not handled')
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f'{path}: cannot read "{statement[:80]}"')
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith('{'):
                    bits = [normal_name(b) for b in expression.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                else:
                    pins[pin] = normal_name(expression)
            self.instances[normal_name(name)] = (master, pins)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = (None, port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None and not pins:
                self.cells[master] = cell = Cell(master)
            if cell is None:
                raise ValueError(f'{path}: no library cell {master} for {name}')
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                elif direction is None:
                    raise ValueError(f'{path}: {master} has no pin {pin}')

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    def cell(self, name):
        return self.cells[self.instances[name][0]]


def unit_of(name):
    return name.split('.')[0] if '.' in name else '(top)'


class Cones:
    """Structural digests of nets: a net's digest names its driving function
    down to register outputs, clock gate outputs, ports, macro pins and
    constants. Gates are taken by truth table with like pins sorted, so that
    sizes, thresholds, swapped pins, buffers and inverter pairs compare equal,
    and an inverting gate is the complement of its plain twin."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.negation = {}
        self.leaf = {}               # digest: leaf description

    @staticmethod
    def _digest(key):
        return hashlib.blake2b(repr(key).encode(), digest_size=16).digest()

    def negate(self, digest):
        if digest not in self.negation:
            other = self._digest(('not', digest))
            self.negation[digest] = other
            self.negation[other] = digest
        return self.negation[digest]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = self._inputs_pending(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self._compute(current)
            stack.pop()
        return self.memo[net]

    def gate(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        name, pin = driver
        cell = self.netlist.cell(name)
        if cell.kind != 'logic':
            return None
        return name, pin, cell

    def _inputs_pending(self, net):
        gate = self.gate(net)
        if gate is None:
            return []
        name, _, cell = gate
        pins = self.netlist.instances[name][1]
        return [pins[p] for p in cell.inputs() if p in pins and pins[p] not in self.memo]

    def leaf_key(self, net):
        match = CONSTANT.match(net)
        if match:
            return ('const', match.group(1))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ('undriven', self.netlist.path, net)
        name, pin = driver
        if name is None:
            return ('port', pin)
        cell = self.netlist.cell(name)
        if cell.kind == 'flop':
            return ('q', register_name(name), pin)
        if cell.kind == 'clock_gate':
            return ('gclk', name)
        if cell.kind == 'macro':
            return ('macro', name, pin)
        if cell.kind == 'tie':
            return ('const', cell.functions[pin].strip())
        return None

    def _compute(self, net):
        key = self.leaf_key(net)
        if key is not None:
            digest = self._digest(key)
            self.leaf[digest] = key
            return digest
        name, pin, cell = self.gate(net)
        pins = self.netlist.instances[name][1]
        children = []
        for input_pin in cell.inputs():
            if input_pin not in pins:
                raise ValueError(f'{self.netlist.path}: {name} has no net on {input_pin}')
            children.append(self.memo[pins[input_pin]])
        table, inverted, projection, groups = gate_shape(cell, pin)
        if projection is not None:
            digest = children[projection]
        else:
            for group in groups:
                ordered = sorted(children[i] for i in group)
                for i, child in zip(group, ordered):
                    children[i] = child
            digest = self._digest(('g', len(children), table, tuple(children)))
        return self.negate(digest) if inverted else digest


def register_name(instance):
    """The RTL name of a register, without the cell type that synthesis
    appends (u_unit.value[3]$_SDFF_PP0_ is u_unit.value[3])."""
    return instance.split('$')[0]


_shapes = {}


def input_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        bits = 0
        for row in range(size):
            if row >> index & 1:
                bits |= 1 << row
        patterns.append(bits)
    return patterns, (1 << size) - 1


def gate_shape(cell, pin):
    """(truth table with a 0 for all inputs low, whether the gate is its
    complement, the input that it passes on if any, groups of like pins)."""
    key = (cell.name, pin)
    if key not in _shapes:
        inputs = cell.inputs()
        evaluate = compile_function(cell.functions[pin], inputs)
        patterns, mask = input_patterns(len(inputs))
        table = evaluate(patterns) & mask
        inverted = bool(table & 1)
        if inverted:
            table ^= mask
        projection = patterns.index(table) if table in patterns else None
        groups = []
        for index in range(len(inputs)):
            for group in groups:
                swapped = list(patterns)
                swapped[index], swapped[group[0]] = swapped[group[0]], swapped[index]
                if (evaluate(swapped) & mask) ^ (mask if inverted else 0) == table:
                    group.append(index)
                    break
            else:
                groups.append([index])
        _shapes[key] = (table, inverted, projection, [g for g in groups if len(g) > 1])
    return _shapes[key]


def compile_function(function, inputs):
    """A Python expression of a Liberty function, over bit-parallel integers."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for index, pin in enumerate(inputs):
        text = re.sub(rf'\b{pin}\b', f'v[{index}]', text)
    if re.search(r'[A-Za-z_]', text.replace('v[', '')):
        raise ValueError(f'cannot read function "{function}"')
    return eval(f'lambda v: {text}')


def endpoints(netlist):
    """{(kind, name, pin): (instance, net)} of the data and clock pins of
    registers (by RTL name) and clock gates, every input pin of macros, and
    output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind == 'flop':
            register = register_name(name)
            points[('register', register, 'D')] = (name, pins.get('D'))
            points[('clock', register, 'CLK')] = (name, pins.get('CLK'))
        elif cell.kind == 'clock_gate':
            points[('clock_gate', name, 'ENA')] = (name, pins.get('ENA'))
            points[('clock_gate', name, 'SE')] = (name, pins.get('SE'))
            points[('clock', name, 'CLK')] = (name, pins.get('CLK'))
        elif cell.kind == 'macro':
            for pin, net in pins.items():
                if cell.direction(pin) == 'input':
                    points[('macro', name, pin)] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[('port', port, '')] = (None, port)
    return points


class Simulator:
    """Bit-parallel values of nets from random values at the leaves, which
    are drawn from the leaf's name, so that two netlists see the same."""

    def __init__(self, cones, width, seed):
        self.cones = cones
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}
        self.functions = {}

    def leaf_value(self, key):
        if key[0] == 'const':
            return self.mask if key[1] == '1' else 0
        stream = hashlib.shake_256(repr((self.seed, key)).encode()).digest(self.width // 8)
        return int.from_bytes(stream, 'little')

    def of(self, net):
        netlist = self.cones.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            gate = self.cones.gate(current)
            if gate is None:
                self.memo[current] = self.leaf_value(self.cones.leaf_key(current))
                stack.pop()
                continue
            name, pin, cell = gate
            pins = netlist.instances[name][1]
            inputs = [pins[p] for p in cell.inputs()]
            pending = [n for n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.functions[pin], cell.inputs())
            self.memo[current] = self.functions[key]([self.memo[n] for n in inputs]) & self.mask
            stack.pop()
        return self.memo[net]


def write_miter(path, pairs):
    """A BLIF miter with one output per pair of (cones, net) whose two nets
    are compared, or their complements where a pair has a third item that is
    true; leaves are shared by their names."""
    leaves = {}
    lines = []
    covers = {}

    def cover(cell, pin):
        key = (cell.name, pin)
        if key not in covers:
            inputs = cell.inputs()
            evaluate = compile_function(cell.functions[pin], inputs)
            patterns, mask = input_patterns(len(inputs))
            table = evaluate(patterns) & mask
            rows = [''.join('1' if row >> i & 1 else '0' for i in range(len(inputs))) + ' 1'
                    for row in range(1 << len(inputs)) if table >> row & 1]
            covers[key] = rows
        return covers[key]

    def emit(cones, tag, net, named):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in named:
                continue
            gate = cones.gate(current)
            if gate is None:
                key = cones.leaf_key(current)
                if key[0] == 'const':
                    name = f'const{key[1]}'
                else:
                    name = leaves.setdefault(key, f'i{len(leaves)}')
                named[current] = name
                continue
            name, pin, cell = gate
            pins = cones.netlist.instances[name][1]
            inputs = [pins[p] for p in cell.inputs()]
            pending = [n for n in inputs if n not in named]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            output = f'{tag}{len(named)}'
            named[current] = output
            lines.append('.names ' + ' '.join(named[n] for n in inputs) + ' ' + output)
            lines.extend(cover(cell, pin))

    named = [{}, {}]
    outputs = []
    for index, ((cones_a, net_a), (cones_b, net_b), *inverted) in enumerate(pairs):
        emit(cones_a, 'a', net_a, named[0])
        emit(cones_b, 'b', net_b, named[1])
        outputs.append(f'm{index}')
        lines.append(f'.names {named[0][net_a]} {named[1][net_b]} m{index}')
        lines.extend(['11 1', '00 1'] if inverted and inverted[0] else ['10 1', '01 1'])
    with open(path, 'w') as handle:
        handle.write('.model miter\n')
        handle.write('.inputs ' + ' '.join(leaves.values()) + '\n')
        handle.write('.outputs ' + ' '.join(outputs) + '\n')
        handle.write('.names const0\n.names const1\n1\n')
        handle.write('\n'.join(lines) + '\n.end\n')
    return outputs


def constant_outputs(path):
    """Outputs of a BLIF file that are driven by constant 0."""
    text = open(path).read().replace('\\\n', ' ')
    outputs = re.search(r'^\.outputs(.*)$', text, re.M).group(1).split()
    zero = set()
    for block in re.split(r'^\.names', text, flags=re.M)[1:]:
        lines = [line.split() for line in block.strip('\n').split('\n')]
        rows = [line for line in lines[1:] if line and not line[0].startswith('.')]
        if len(lines[0]) == 1 and all(row == ['0'] for row in rows):
            zero.add(lines[0][0])
    return [o for o in outputs if o in zero]
