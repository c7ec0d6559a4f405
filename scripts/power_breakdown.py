#!/usr/bin/env python3
"""Workload power of one level by unit and by kind of cell.

Reads sign-off's per-instance power table and clock list and the level's
final netlist. Registers, banks and clock gates belong to the unit that their
name places them in. A combinational cell belongs to the units of the
registers, banks and ports that its outputs reach through other
combinational cells (scan inputs and enables excluded), shared equally. The
clock buffers and gates that sign-off counts as the clock network stay a group
of their own.
"""
import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
SCAN_PINS = {'SI', 'SE'}


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r'\[.*', '', match.group(1))
                    continue
                if cell and re.match(r'\s*(ff|latch|ff_bank|statetable)\s*\(|\s*clock_gating_integrated_cell', line):
                    sequential.add(cell)
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path):
    """Instances with their cell and pin-to-net lists, one flat module."""
    instances = {}
    text = open(path).read()
    body = text.split(');', 1)[1]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'inout', 'assign', 'endmodule', 'module')):
            continue
        match = INSTANCE.match(statement.replace('\n', ' '))
        if not match:
            continue
        cell, name, rest = match.groups()
        name = name.lstrip('\\')
        pins = {}
        for pin, nets in CONNECTION.findall(rest):
            nets = nets.strip('{} ')
            pins[pin] = [n.strip().lstrip('\\') for n in nets.split(',') if n.strip()]
        instances[name] = (cell, pins)
    return instances


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return None


RULES = {
    'fec_decoder': [
        (r'u_chase\.u_input\.', 'Chase input stage'),
        (r'u_chase\.u_patterns\.', 'Chase pattern stage'),
        (r'u_chase\.u_output\.', 'Chase output stage'),
        (r'u_chase\.u_buffer_', 'decoder buffers'),
        (r'u_chase\.', 'Chase control'),
    ],
    'fec_window': [
        (r'u_write_buffer', 'write buffers'),
        (r'u_sequencer', 'sequencers'),
        (r'u_read_crossbar', 'read crossbar'),
        (r'u_write_crossbar', 'write crossbar'),
        (r'u_arbiter', 'arbiters'),
        (r'u_ram\.', 'banks'),
        (r'^u_ingress', 'ingress'),
        (r'^u_egress', 'egress'),
        (r'^u_status', 'status'),
    ],
    'fec_pool': [
        (r'^u_dispatcher', 'dispatcher'),
        (r'^u_egress', 'egress'),
        (r'^u_ingress|^g_ingress_stage', 'ingress'),
        (r'^u_decoder_\d$', 'decoder partitions'),
        (r'^u_window$', 'window partition'),
        (r'^u_sensor$', 'sensor'),
        (r'^u_config', 'configuration'),
        (r'^u_sensor_|^u_reset', 'sensor and reset'),
        (r'^spare_flop', 'spare flops'),
        (r'^(late_writes|turnaround|pass_start|pass_done)_q', 'status registers'),
    ],
}
OTHER = re.compile(r'^(FILLER|TAPCELL|DECAP|PHY_|spare_)')
MACROS = ('fakeregfile_', 'thermal_sensor', 'fec_decoder', 'fec_window')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True, choices=sorted(RULES))
    parser.add_argument('--instances', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--clocks', required=True, help="sign-off's power/clocks.log")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--period-ns', type=float, default=0.7407)
    args = parser.parse_args()

    outputs, sequential = liberty_outputs(args.liberty)
    instances = read_netlist(args.netlist)
    clock_cells = {line.split()[2] for line in open(args.clocks) if line.startswith('GROUP clock ')}
    power = {}
    with open(args.instances) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            power[fields[0]] = (fields[1], [float(x) for x in fields[2:6]])
    density = {}
    for line in open(args.activity):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            density[match.group(1).replace('\\', '')] = float(match.group(2))
    if not power or not instances or not density:
        sys.exit('breakdown: an input is empty')

    readers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()) or pin in SCAN_PINS:
                continue
            for net in nets:
                readers[net].append(name)

    rules = RULES[args.level]
    unit_cache = {}

    def reached(name, stack=()):
        if name in unit_cache:
            return unit_cache[name]
        cell, pins = instances[name]
        own = unit_of(name, rules)
        if cell in sequential or cell not in outputs or cell.startswith(MACROS):
            unit_cache[name] = frozenset([own or 'unplaced registers'])
            return unit_cache[name]
        units = set()
        unit_cache[name] = frozenset(['(loop)'])
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                for reader in readers.get(net, []):
                    units |= reached(reader)
                if not readers.get(net):
                    units.add('output ports')
        unit_cache[name] = frozenset(units - {'(loop)'} or {'output ports'})
        return unit_cache[name]

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    idle_clocked = collections.defaultdict(lambda: [0.0, 0])
    by_unit_kind = collections.Counter()
    clock_density = 2.0 / (args.period_ns * 1e-9)
    missing = 0
    for name, (cell, watts) in power.items():
        if OTHER.match(name) or cell.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            kind = 'fill, taps and spares'
            units = {'other'}
        elif name in clock_cells:
            kind = 'clock gates' if cell.startswith('ICG') else 'clock buffers'
            units = {unit_of(name, rules) or 'clock tree'} if cell.startswith('ICG') else {'clock tree'}
        elif name not in instances:
            missing += 1
            continue
        elif cell in sequential:
            kind = 'registers'
            units = {unit_of(name, rules) or 'unplaced registers'}
            clk = density.get(name + '.CLK', clock_density)
            if clk >= 0.95 * clock_density:
                q = density.get(name + '.QN', density.get(name + '.Q', 0.0))
                idle_clocked[next(iter(units))][0] += watts[0] * max(0.0, 1.0 - q / (clock_density / 2))
                idle_clocked[next(iter(units))][1] += 1
        elif cell not in outputs or cell.startswith(MACROS):
            kind = 'banks, sensor and partitions'
            units = {unit_of(name, rules) or cell}
        else:
            kind = 'repair and hold buffers' if cell.startswith(('BUF', 'HB')) else 'logic'
            units = reached(name)
        share = 1.0 / len(units)
        for unit in units:
            by_unit_kind[(unit, kind)] += watts[3] * share
            row = by_unit[unit]
            for i in range(4):
                row[i] += watts[i] * share
            row[4] += share
        row = by_kind[kind]
        for i in range(4):
            row[i] += watts[i]
        row[4] += 1
    if missing:
        sys.exit(f'breakdown: {missing} instances of the power table are not in the netlist')

    total = sum(row[3] for row in by_kind.values())
    print(f'{args.level}: {total * 1e3:.3f} mW in cells (sign-off power table; banks and partitions as their views give)')
    print()
    rows = [[unit, f'{row[4]:.0f}', f'{row[0] * 1e3:.3f}', f'{row[1] * 1e3:.3f}', f'{row[2] * 1e3:.4f}',
             f'{row[3] * 1e3:.3f}', f'{100 * row[3] / total:.1f}%']
            for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][3]) if row[3] > 5e-7]
    table(['Unit', 'Cells', 'Internal mW', 'Switching mW', 'Leakage mW', 'Total mW', 'Share'], rows)
    rows = [[kind, f'{row[4]:.0f}', f'{row[0] * 1e3:.3f}', f'{row[1] * 1e3:.3f}', f'{row[2] * 1e3:.4f}', f'{row[3] * 1e3:.3f}']
            for kind, row in sorted(by_kind.items(), key=lambda item: -item[1][3]) if row[3] > 5e-7]
    table(['Kind of cell', 'Cells', 'Internal mW', 'Switching mW', 'Leakage mW', 'Total mW'], rows)
    kinds = [kind for kind, row in sorted(by_kind.items(), key=lambda item: -item[1][3]) if row[3] > 5e-7]
    rows = [[unit] + [f'{by_unit_kind[(unit, kind)] * 1e3:.3f}' for kind in kinds]
            for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][3]) if row[3] > 5e-7]
    table(['Unit, mW'] + kinds, rows)
    rows = [[unit, str(count), f'{watts * 1e3:.3f}']
            for unit, (watts, count) in sorted(idle_clocked.items(), key=lambda item: -item[1][0])]
    table(['Unit', 'Registers clocked every cycle', 'Their internal mW in cycles where they keep their value'], rows)


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()

if __name__ == '__main__':
    main()
