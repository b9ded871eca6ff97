#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlists import (Cones, Netlist, Simulator, constant_outputs, endpoints, odb_name,
                          read_liberty, register_name, unit_of, write_miter)

PREFIX = 'eco1_'
CLOCK_LEAVES = {'clk': 'eco1_clk_leaf', 'axi_clk': 'eco1_axi_clk_leaf'}


def log(message):
    print(message, flush=True)


# CLASSIFICATION
# Endpoints whose cones match by structure are unchanged. The rest are
# simulated from random leaves, and a difference marks them changed; what
# simulation does not separate goes to a SAT miter.
def classify(frozen, patched, out, abc):
    cones_frozen, cones_patched = Cones(frozen), Cones(patched)
    points_frozen, points_patched = endpoints(frozen), endpoints(patched)
    status = {}
    for key in set(points_frozen) | set(points_patched):
        if key not in points_patched:
            status[key] = ('removed', '')
        elif key not in points_frozen:
            status[key] = ('new', '')
        elif points_frozen[key][1] is None or points_patched[key][1] is None:
            same = points_frozen[key][1] == points_patched[key][1]
            status[key] = ('unchanged' if same else 'changed', 'unconnected')
        elif cones_frozen.of(points_frozen[key][1]) == cones_patched.of(points_patched[key][1]):
            status[key] = ('unchanged', 'structure')
    open_keys = sorted(k for k in points_frozen if k in points_patched and k not in status)

    simulate_frozen = Simulator(cones_frozen, 4096, 1)
    simulate_patched = Simulator(cones_patched, 4096, 1)
    for key in open_keys:
        if simulate_frozen.of(points_frozen[key][1]) != simulate_patched.of(points_patched[key][1]):
            status[key] = ('changed', 'simulation')
    open_keys = [k for k in open_keys if k not in status]

    if open_keys:
        pairs = [((cones_frozen, points_frozen[k][1]), (cones_patched, points_patched[k][1])) for k in open_keys]
        proved, undecided = prove(pairs, os.path.join(out, 'endpoints'), abc)
        for key, equal in zip(open_keys, proved):
            if equal:
                status[key] = ('unchanged', 'proof')
            else:
                status[key] = ('changed', 'sat' if undecided == 0 else 'sat or undecided')
    return status, cones_frozen, cones_patched, points_frozen, points_patched


def prove(pairs, stem, abc):
    """Which pairs of nets are equal, by a SAT miter, and how many outputs
    the solver left undecided."""
    miter = stem + '_miter.blif'
    proved = stem + '_proved.blif'
    outputs = write_miter(miter, pairs)
    script = f'read_blif {miter}; strash; &get -n; &fraig -x; &sat -a -z -v -C 1000000; &put; write_blif {proved}'
    result = subprocess.run(abc + ['-c', script], capture_output=True, text=True,
                            env=dict(os.environ, TERM='xterm', TMPDIR='/tmp'))
    open(stem + '_miter.log', 'w').write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(proved):
        raise SystemExit(f'the SAT miter did not run, see {stem}_miter.log')
    undecided = re.search(r'Undef calls\s+(\d+)', result.stdout)
    if undecided is None:
        raise SystemExit(f'no SAT summary in {stem}_miter.log')
    equal = set(constant_outputs(proved))
    return [output in equal for output in outputs], int(undecided.group(1))


# JOINS
# Nets of the patched cones that the layout already computes, found by
# simulation and proved by the miter, are joined rather than copied.
def functional_joins(patched, cones_patched, layout, cones_layout, roots, stem, abc):
    nets = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in nets or cones_patched.gate(net) is None:
            continue
        nets.add(net)
        name, _, cell = cones_patched.gate(net)
        stack.extend(patched.instances[name][1][p] for p in cell.inputs())

    simulate_patched = Simulator(cones_patched, 4096, 2)
    simulate_layout = Simulator(cones_layout, 4096, 2)
    mask = simulate_patched.mask
    # Layout nets are taken at the head of their buffers. Nets that lead back
    # to a port or a clock gate (clock and scan enable trees) are left out.
    by_value = defaultdict(list)
    for net, (driver, pin) in sorted(layout.driver.items()):
        if driver is None or layout.cell(driver).kind != 'logic' or net in layout.ports:
            continue
        while is_buffer(layout.cell(driver), pin):
            net = layout.instances[driver][1][layout.cell(driver).inputs()[0]]
            driver, pin = layout.driver[net]
            if driver is None or layout.cell(driver).kind != 'logic':
                break
        if driver is None or layout.cell(driver).kind in ('clock_gate', 'tie'):
            continue
        by_value[simulate_layout.of(net)].append((net, driver, pin))
    pairs = []
    for net in sorted(nets):
        value = simulate_patched.of(net)
        if value in (0, mask):
            continue
        for inverted in (False, True):
            for candidate in sorted(set(by_value.get(value ^ mask if inverted else value, [])))[:2]:
                pairs.append(((cones_patched, net), (cones_layout, candidate[0]), inverted))
    joins = {}
    if pairs:
        proved, _ = prove(pairs, stem, abc)
        for (first, second, inverted), equal in zip(pairs, proved):
            if equal and first[1] not in joins:
                joins[first[1]] = (second[1], inverted)
    return joins


# PATCH
# Each changed endpoint takes the patched netlist's cone. A net of that cone
# that the layout already has, by structure or by proof, is joined to the
# layout's net, through a new inverter where only its complement exists. The
# other gates are copied, buffers left out.
class Patch:
    def __init__(self, patched, cones_patched, layout, cones_layout, new_instances, joins):
        self.joins = joins
        self.patched = patched
        self.cones = cones_patched
        self.layout = layout
        self.cones_layout = cones_layout
        self.new_instances = new_instances     # patched instance: kind
        self.unit = ''
        self.lines = []
        self.nets = {}
        self.instances = {}
        self.names = set()
        self.counts = Counter()
        self.warnings = []
        self.register_in_layout = {}
        for name, (master, _) in layout.instances.items():
            if layout.cells[master].kind == 'flop':
                self.register_in_layout[register_name(name)] = name
        self.index = {}
        for net, (driver, pin) in layout.driver.items():
            if driver is None or layout.cell(driver).kind != 'logic' or net in layout.ports:
                continue
            digest = cones_layout.of(net)
            if digest in cones_layout.leaf:
                continue
            plain = not is_buffer(layout.cell(driver), pin)
            best = self.index.get(digest)
            if best is None or (plain and not best[2]):
                self.index[digest] = (driver, pin, plain)

    def unique(self, base):
        name = base
        suffix = 1
        while name in self.names:
            name = f'{base}_{suffix}'
            suffix += 1
        self.names.add(name)
        return name

    def new_net(self, patched_net):
        if patched_net not in self.nets:
            name = self.unique(PREFIX + 'n' + re.sub(r'\W+', '_', patched_net).strip('_'))
            self.lines.append(('net', name))
            self.nets[patched_net] = ('new', name)
        return self.nets[patched_net]

    def new_instance(self, patched_name, master, kind):
        if patched_name not in self.instances:
            if kind == 'gate':
                name = self.unique(PREFIX + re.sub(r'\W+', '_', patched_name).strip('_'))
            else:
                name = odb_name(patched_name)
                self.names.add(name)
            self.lines.append(('inst', name, master, kind, self.unit if kind == 'gate' else unit_of(patched_name)))
            self.instances[patched_name] = name
            self.counts[kind] += 1
        return self.instances[patched_name]

    def connect(self, instance, pin, ref):
        self.lines.append(('connect', instance, pin) + ref)

    def leaf(self, net, key):
        kind = key[0]
        if kind == 'port':
            return ('port', key[1])
        if kind == 'const':
            tie = 'TIEHIx1_ASAP7_75t_L' if key[1] == '1' else 'TIELOx1_ASAP7_75t_L'
            output = 'H' if key[1] == '1' else 'L'
            name = self.new_instance(f'tie_{key[1]}', tie, 'gate')
            ref = self.new_net(f'const{key[1]}')
            if ('tie', key[1]) not in self.nets:
                self.nets[('tie', key[1])] = ref
                self.connect(name, output, ref)
            return ref
        if kind == 'q':
            driver = self.patched.driver[net][0]
            if driver in self.new_instances:
                return self.new_net(net)
            layout_name = self.register_in_layout.get(key[1])
            if layout_name is None:
                raise SystemExit(f'register {key[1]} is not in the layout')
            return ('pin', odb_name(layout_name), key[2])
        if kind == 'gclk':
            if key[1] in self.new_instances:
                return self.new_net(net)
            self.warnings.append(f'a new sink joins the existing clock gate {key[1]}')
            return ('pin', odb_name(key[1]), 'GCLK')
        if kind == 'macro':
            return ('pin', odb_name(key[1]), key[2])
        raise SystemExit(f'cannot join leaf {key} of net {net}')

    def cone(self, net):
        """The layout's reference for a net of the patched netlist."""
        if net in self.nets:
            return self.nets[net]
        key = self.cones.leaf_key(net)
        if key is not None:
            ref = self.leaf(net, key)
            self.nets[net] = ref
            return ref
        digest = self.cones.of(net)
        complement = self.cones.negate(digest)
        if digest in self.index:
            driver, pin, _ = self.index[digest]
            ref = ('pin', odb_name(driver), pin)
            self.counts['joined'] += 1
        elif net in self.joins and not self.joins[net][1]:
            ref = self.layout_net(self.joins[net][0])
            self.counts['joined'] += 1
        elif complement in self.index:
            driver, pin, _ = self.index[complement]
            ref = self.inverter(net, ('pin', odb_name(driver), pin))
        elif net in self.joins:
            ref = self.inverter(net, self.layout_net(self.joins[net][0]))
        else:
            ref = None
        if ref is not None:
            self.nets[net] = ref
            return ref
        name, pin, cell = self.cones.gate(net)
        master, pins = self.patched.instances[name]
        if is_buffer(cell, pin):
            ref = self.cone(pins[cell.inputs()[0]])
            self.nets[net] = ref
            return ref
        copied = name in self.instances
        instance = self.new_instance(name, master, 'gate')
        ref = self.new_net(net)
        self.connect(instance, pin, ref)
        if not copied:
            for input_pin in cell.inputs():
                self.connect(instance, input_pin, self.cone(pins[input_pin]))
        return ref

    def layout_net(self, net):
        driver, pin = self.layout.driver[net]
        return ('port', pin) if driver is None else ('pin', odb_name(driver), pin)

    def inverter(self, net, source):
        key = ('inverter',) + source
        if key not in self.nets:
            name = self.new_instance('inv_' + '_'.join(source[1:]), 'INVx1_ASAP7_75t_R', 'gate')
            self.nets[key] = self.new_net(net)
            self.connect(name, 'A', source)
            self.connect(name, 'Y', self.nets[key])
            self.counts['joined through an inverter'] += 1
        return self.nets[key]

    def clock(self, net):
        key = self.cones.leaf_key(net)
        if key and key[0] == 'port' and key[1] in CLOCK_LEAVES:
            leaf = CLOCK_LEAVES[key[1]]
            if ('clock', leaf) not in self.nets:
                self.lines.append(('net', leaf))
                self.nets[('clock', leaf)] = ('new', leaf)
            return self.nets[('clock', leaf)]
        if key and key[0] == 'gclk':
            return self.leaf(net, key)
        raise SystemExit(f'the clock net {net} comes from neither a clock port nor a clock gate')


def is_buffer(cell, pin):
    inputs = cell.inputs()
    return len(inputs) == 1 and cell.functions[pin].strip('() ') == inputs[0]


# CHECK
# Every endpoint of the changed layout against the patched netlist, by the
# same structure, simulation and miter. The scan outputs that the check's
# copy has lost are the only difference allowed.
def check(cells, args):
    start = time.time()
    changed = Netlist(args.check, cells)
    patched = Netlist(args.patched, cells)
    status = classify(changed, patched, args.out, args.abc.split())[0]
    faults = sorted(k for k, (state, _) in status.items()
                    if state != 'unchanged' and not (k[0] == 'port' and k[1].startswith('scan_out')))
    evidence = Counter(evidence for state, evidence in status.values() if state == 'unchanged')
    log(f'eco check: {sum(evidence.values())} endpoints equal to the patched netlist ('
        + ', '.join(f'{count} by {kind}' for kind, count in sorted(evidence.items())) + ')')
    for key in faults[:20]:
        log(f'eco check: {key[0]} {key[1]} {key[2]} is {" by ".join(status[key])}')
    log(f'eco check: elapsed {time.time() - start:.0f} s')
    if faults:
        raise SystemExit(f'eco check: {len(faults)} endpoints differ from the patched netlist')


def main():
    parser = argparse.ArgumentParser(description='Changed endpoints of the patched netlist and the edits that '
                                     'copy their cones into the layout.')
    parser.add_argument('--libs', required=True, help='cell libraries, space separated')
    parser.add_argument('--macro-libs', required=True)
    parser.add_argument('--frozen', help='frozen synthesized netlist')
    parser.add_argument('--patched', required=True, help='patched synthesized netlist')
    parser.add_argument('--layout', help='netlist of the frozen layout')
    parser.add_argument('--abc', default='yosys-abc')
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', help='netlist of the changed layout, to be compared with the patched one')
    args = parser.parse_args()
    if not args.check and not (args.frozen and args.layout):
        parser.error('--frozen and --layout are needed without --check')
    sys.setrecursionlimit(100000)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    cells = read_liberty(args.libs.split(), args.macro_libs.split())
    if args.check:
        check(cells, args)
        return
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    log(f'eco cones: read {len(frozen.instances)} frozen, {len(patched.instances)} patched and '
        f'{len(layout.instances)} layout instances in {time.time() - start:.0f} s')

    # ENDPOINTS
    status, cones_frozen, cones_patched, points_frozen, points_patched = \
        classify(frozen, patched, args.out, args.abc.split())
    with open(os.path.join(args.out, 'endpoints.tsv'), 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py\nkind\tname\tpin\tunit\tstatus\tevidence\n')
        for key in sorted(status):
            handle.write('\t'.join([key[0], key[1], key[2], unit_of(key[1]), *status[key]]) + '\n')
    table = Counter()
    for key, (state, _) in status.items():
        if key[0] == 'register':
            table[unit_of(key[1]), state] += 1
    units = sorted({unit for unit, _ in table})
    states = ['changed', 'new', 'removed', 'unchanged']
    log('eco cones: registers by unit')
    log('  ' + f'{"unit":24}' + ''.join(f'{s:>10}' for s in states))
    for unit in units:
        log('  ' + f'{unit:24}' + ''.join(f'{table[unit, s]:>10}' for s in states))
    log('  ' + f'{"total":24}' + ''.join(f'{sum(table[u, s] for u in units):>10}' for s in states))
    other = Counter((k[0], s[0], s[1]) for k, s in status.items() if k[0] != 'register' or s[0] != 'unchanged')
    for (kind, state, evidence), count in sorted(other.items()):
        log(f'eco cones: {count} {kind} endpoints {state}' + (f' ({evidence})' if evidence else ''))
    clock_changes = [k for k, s in status.items() if k[0] == 'clock' and s[0] == 'changed']
    if clock_changes:
        raise SystemExit(f'eco cones: {len(clock_changes)} registers change clock, such as {clock_changes[:3]}')

    # EDITS
    new_instances = {}
    for key, (state, _) in status.items():
        if state == 'new' and key[0] in ('register', 'clock_gate'):
            name = points_patched[key][0]
            new_instances[name] = 'register' if key[0] == 'register' else 'clock gate'
    roots = [points_patched[k][1] for k, (state, _) in status.items()
             if k[0] != 'clock' and state in ('changed', 'new') and points_patched[k][1]]
    cones_layout = Cones(layout)
    joins = functional_joins(patched, cones_patched, layout, cones_layout, roots,
                             os.path.join(args.out, 'joins'), args.abc.split())
    log(f'eco cones: {len(joins)} nets of the new cones proved equal to nets of the layout')
    patch = Patch(patched, cones_patched, layout, cones_layout, new_instances, joins)
    for name in sorted(new_instances):
        master, pins = patched.instances[name]
        kind = new_instances[name]
        patch.unit = unit_of(name)
        instance = patch.new_instance(name, master, kind.replace(' ', '_'))
        cell = patched.cells[master]
        for pin in cell.outputs():
            if pin in pins:
                patch.connect(instance, pin, patch.new_net(pins[pin]))
        patch.connect(instance, 'CLK', patch.clock(pins['CLK']))
    moves = []
    for key in sorted(status):
        state = status[key][0]
        if key[0] == 'clock' or state not in ('changed', 'new'):
            continue
        instance, net = points_patched[key]
        patch.unit = unit_of(key[1])
        ref = patch.cone(net)
        if state == 'new':
            patch.connect(patch.instances[instance], key[2], ref)
        elif key[0] == 'port':
            moves.append(('move_port', key[1]) + ref)
        else:
            moves.append(('move', odb_name(points_frozen[key][0]), key[2]) + ref)
    for key, (state, _) in sorted(status.items()):
        if state == 'removed' and key[0] in ('register', 'clock_gate') and key[2] in ('D', 'ENA'):
            moves.append(('remove', odb_name(points_frozen[key][0]), 'not in the patched netlist'))
    with open(os.path.join(args.out, 'renames.tsv'), 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py: registers whose synthesized cell type, and so name, changed\n')
        for key in sorted(status):
            if key[0] == 'register' and key in points_frozen and key in points_patched \
                    and points_frozen[key][0] != points_patched[key][0]:
                handle.write(f'{odb_name(points_frozen[key][0])}\t{odb_name(points_patched[key][0])}\n')
    with open(os.path.join(args.out, 'patch.tsv'), 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py\n')
        for line in patch.lines + moves:
            handle.write('\t'.join(line) + '\n')
    for warning in sorted(set(patch.warnings)):
        log(f'eco cones: warning: {warning}')
    log(f'eco cones: {len(moves)} endpoints take new cones; new instances: '
        + ', '.join(f'{count} {kind}' for kind, count in sorted(patch.counts.items())
                    if kind in ('gate', 'register', 'clock_gate')))
    log(f'eco cones: {patch.counts["joined"]} nets joined to the layout, '
        f'{patch.counts["joined through an inverter"]} through an inverter')
    log(f'eco cones: elapsed {time.time() - start:.0f} s')


if __name__ == '__main__':
    main()
