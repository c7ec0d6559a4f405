#!/usr/bin/env python3
"""Functional patch of a routed level from the resynthesised netlist of its patched RTL.

The registers that the patch adds are those of the new netlist that the old
one lacks. A register of both changes when its next state in the new netlist
reads an added register. The combinational fan-in cone of every added and
changed register is copied from the new netlist, down to register outputs,
ports and tie cells, which the routed database holds under the same names.
Gate and net names of synthesis do not carry over, so copied gates and nets
get names of their own. The equivalence check of the ECO netlist against the
patched RTL proves the result."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
REGISTER = re.compile(r'(DFF|SDF)\w+_ASAP7_75t_(R|L|SL)$')
PLAIN_FLOP = re.compile(r'DFFHQNx([123])_ASAP7_75t_(R|L|SL)$')
LEAF_CELL = re.compile(r'(DFF|SDF|ICG|TIE)\w*_ASAP7_75t_\w+$')
STANDARD_CELL = re.compile(r'\w+_ASAP7_75t_(R|L|SL)$')


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    """One flat module: instances with their pin connections, drivers and ports."""

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        header_end = text.index(';', text.index('module'))
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.driver = {}
        instance = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
        connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*?)\s*\)', re.S)
        for statement in text[header_end + 1:].split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            word = statement.split()[0]
            if word in ('input', 'output', 'inout', 'wire'):
                declared = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                for name in (unescape(item) for item in declared.group(4).split(',') if item.strip()):
                    if declared.group(1):
                        low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                        bits = [f'{name}[{index}]' for index in range(low, high + 1)]
                    else:
                        bits = [name]
                    if word == 'input':
                        self.inputs.update(bits)
                    elif word == 'output':
                        self.outputs.update(bits)
                continue
            if word == 'assign':
                raise SystemExit(f'ECO PATCH FAIL: {path} holds an assign, which this reader does not take: '
                                 f'{statement[:80]}')
            parsed = instance.match(statement)
            if not parsed:
                raise SystemExit(f'ECO PATCH FAIL: unparsed statement in {path}: {statement[:120]}')
            cell, name = parsed.group(1), unescape(parsed.group(2))
            pins = {}
            for pin in connection.finditer(parsed.group(3) + ' '):
                pins[pin.group(1)] = unescape(pin.group(2)) if pin.group(2).strip() else None
            self.instances[name] = (cell, pins)
            if STANDARD_CELL.match(cell):
                for pin, net in pins.items():
                    if net is not None and pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)

    def registers(self):
        return [name for name, (cell, _) in self.instances.items() if REGISTER.match(cell)]


def cone(netlist, net):
    """Gates of the combinational fan-in of a net, and the leaves where it stops."""
    gates, leaves, seen, stack = [], [], set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            leaves.append(('port', current, None))
            continue
        name, pin = driver
        cell, pins = netlist.instances[name]
        if LEAF_CELL.match(cell):
            leaves.append(('pin', name, pin))
            continue
        gates.append(name)
        stack += [input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS and input_net]
    return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the released RTL, as synthesis wrote it')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL, as synthesis wrote it')
    parser.add_argument('--prefix', required=True, help='name prefix of copied gates and nets')
    parser.add_argument('--out', required=True, help='patch table for the ECO stage')
    args = parser.parse_args()

    old, new = Netlist(args.old), Netlist(args.new)
    old_registers = set(old.registers())
    added = [name for name in new.registers() if name not in old_registers]
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        print(f'ECO PATCH FAIL: the patch removes registers, which this stage does not do: {removed[:5]}')
        return 1
    if not added:
        print('ECO PATCH FAIL: the new netlist adds no register, so no changed register can be found')
        return 1
    added_set = set(added)

    changed = []
    for name in new.registers():
        if name in added_set:
            continue
        _, leaves = cone(new, new.instances[name][1]['D'])
        if any(kind == 'pin' and leaf in added_set for kind, leaf, _ in leaves):
            changed.append(name)

    # gates of every cone once, named in the order met
    gate_names, net_names = {}, {}
    leaf_refs = {}
    for register in added + changed:
        gates, leaves = cone(new, new.instances[register][1]['D'])
        for gate in gates:
            if gate not in gate_names:
                gate_names[gate] = f'{args.prefix}_gate{len(gate_names)}'
        for kind, leaf, pin in leaves:
            if kind == 'port':
                if leaf not in new.inputs:
                    print(f'ECO PATCH FAIL: net {leaf} in the cone of {register} has no driver and is not an input')
                    return 1
                leaf_refs[leaf] = f'port:{leaf}'
            elif leaf in added_set:
                leaf_refs[new.instances[leaf][1][pin]] = f'new:{args.prefix}_reg{added.index(leaf)}_{pin.lower()}'
            else:
                if leaf not in old.instances:
                    print(f'ECO PATCH FAIL: cone leaf {leaf} of {register} is not in the released netlist')
                    return 1
                leaf_refs[new.instances[leaf][1][pin]] = f'pin:{leaf}/{pin}'

    def reference(net):
        if net in leaf_refs:
            return leaf_refs[net]
        driver = new.driver.get(net)
        if driver and driver[0] in gate_names:
            if net not in net_names:
                net_names[net] = f'new:{args.prefix}_net{len(net_names)}'
            return net_names[net]
        raise SystemExit(f'ECO PATCH FAIL: net {net} is neither a leaf nor a copied gate output')

    rows = []
    for register in added:
        cell, pins = new.instances[register]
        flop = PLAIN_FLOP.match(cell)
        if not flop:
            print(f'ECO PATCH FAIL: added register {register} is a {cell}, which has no scan twin')
            return 1
        clock = pins['CLK']
        clock_driver = new.driver.get(clock)
        if clock_driver:
            clock_root = f'pin:{clock_driver[0]}/{clock_driver[1]}'
        elif clock in new.inputs:
            clock_root = f'port:{clock}'
        else:
            print(f'ECO PATCH FAIL: the clock of {register} comes from neither a clock gate nor an input')
            return 1
        rows.append(['register', register, f'SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}', clock_root])
        rows.append(['connect', register, 'D', reference(pins['D'])])
        rows.append(['output', register, 'QN', f'new:{args.prefix}_reg{added.index(register)}_qn'])
    for gate, name in gate_names.items():
        cell, pins = new.instances[gate]
        rows.append(['gate', name, cell, gate])
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                rows.append(['output', name, pin, reference(net)])
            else:
                rows.append(['connect', name, pin, reference(net)])
    for register in changed:
        rows.append(['reconnect', register, 'D', reference(new.instances[register][1]['D'])])

    with open(args.out, 'w') as table:
        table.write(f'# functional patch written by scripts/eco_patch.py from {args.new} against {args.old}\n')
        table.write('# kind\tinstance\tpin or master\tnet or source\n')
        for row in rows:
            table.write('\t'.join(row) + '\n')
    cells = collections.Counter(new.instances[gate][0] for gate in gate_names)
    print(f'ECO PATCH: {len(added)} registers added, {len(changed)} reconnected, {len(gate_names)} gates copied '
          f'({", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))}), {len(net_names)} nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
