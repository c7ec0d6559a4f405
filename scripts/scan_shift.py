#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
MACRO_MODELS = ['rtl/macro/fakeregfile_64x64.v', 'rtl/macro/thermal_sensor.v']
SIMULATE = os.path.join(ROOT, 'tools/simulate.sh')
MAX_CHAIN = 1500
SHIFT_PERIOD_NS = 10
PATTERN_BITS = 256

SCAN_FLOP = re.compile(r'SDF[HL]x\w+_ASAP7_75t_\w+$')
BUFFER = re.compile(r'(BUF|HB)\w*_ASAP7_75t_\w+$')
INVERTER = re.compile(r'(INV|CKINV)\w*_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
CLOCK_TREE = {'A', 'CLK'}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.driver = {}
        self.input_bits = set()

    def port_bits(self, table):
        return [f'{name}[{index}]' if width > 1 else name
                for name, width in table.items() for index in range(width - 1, -1, -1)]


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return text.replace(' ', '')


def split_bits(text, width):
    """Nets of one port connection, most significant first."""
    text = text.strip()
    if text.startswith('{'):
        return [net_name(part) for part in text[1:-1].split(',')]
    match = re.fullmatch(r'([A-Za-z_]\w*)\s*\[(\d+):(\d+)\]', text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f'{match.group(1)}[{bit}]' for bit in range(high, low + step, step)]
    if width > 1 and re.fullmatch(r'[A-Za-z_]\w*', text):
        return [f'{text}[{bit}]' for bit in range(width - 1, -1, -1)]
    return [net_name(text)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r'//[^\n]*', '', source.read())
        for body in re.findall(r'\bmodule\b(.*?)\bendmodule\b', text, re.S):
            statements = body.split(';')
            module = Module(statements[0].split('(')[0].strip())
            modules[module.name] = module
            for statement in statements[1:]:
                statement = statement.strip()
                declaration = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                if declaration:
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                    table = module.outputs if declaration.group(1) == 'output' else module.inputs
                    for name in declaration.group(5).split(','):
                        table[net_name(name)] = width
                    continue
                if statement.startswith('wire') or not statement:
                    continue
                assignment = re.match(r'assign\s+(.*?)=(.*)$', statement, re.S)
                if assignment:
                    module.driver[net_name(assignment.group(1))] = ('assign', None, net_name(assignment.group(2)))
                    continue
                instance = re.match(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$', statement, re.S)
                if not instance:
                    raise SystemExit(f'scan_shift: unparsed statement in {module.name}: {statement[:120]}')
                pins = {}
                for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', instance.group(3)):
                    pins[pin] = connection
                module.instances[net_name(instance.group(2))] = (instance.group(1), pins)
    return modules


def connect(modules):
    """Driver of every net: (instance, pin) for cells, or a submodule's output bit."""
    for module in modules.values():
        module.input_bits = set(module.port_bits(module.inputs))
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, connection in pins.items():
                if child:
                    if pin in child.outputs:
                        nets = split_bits(connection, child.outputs[pin])
                        width = child.outputs[pin]
                        for position, net in enumerate(nets):
                            bit = f'{pin}[{width - 1 - position}]' if width > 1 else pin
                            module.driver[net] = (name, bit, None)
                elif pin in OUTPUT_PINS and connection.strip():
                    module.driver[net_name(connection)] = (name, pin, None)


def pin_net(module, instance, pin):
    cell, pins = module.instances[instance]
    if pin not in pins:
        return None
    return net_name(pins[pin])


def child_input_net(modules, module, instance, port_bit):
    cell, pins = module.instances[instance]
    child = modules[cell]
    name, _, index = port_bit.partition('[')
    width = child.inputs[name]
    nets = split_bits(pins[name], width)
    bit = int(index[:-1]) if index else 0
    return nets[width - 1 - bit]


class ChainError(Exception):
    pass


def trace_back(modules, module, net, path, flops):
    """Follows one chain backwards from a net to an input port of the module. Returns the
    port bit, the flops in shift order are appended to flops, inversions counted in path."""
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f'loop at net {net} in {module.name}')
        seen.add(net)
        if net in ('1\'b0', '1\'b1') or net.startswith("1'h"):
            raise ChainError(f'chain tied to {net} in {module.name}')
        if net in module.input_bits:
            return net
        if net not in module.driver:
            raise ChainError(f'net {net} in {module.name} has no driver')
        instance, pin, source = module.driver[net]
        if instance == 'assign':
            net = source
            continue
        cell = module.instances[instance][0]
        if cell in modules:
            child = modules[cell]
            inner = trace_back(modules, child, pin, path, flops)
            net = child_input_net(modules, module, instance, inner)
            continue
        if SCAN_FLOP.match(cell):
            flops.append((module.name, instance))
            path['inversions'] += 1
            net = pin_net(module, instance, 'SI')
        elif BUFFER.match(cell):
            net = pin_net(module, instance, 'A')
        elif INVERTER.match(cell):
            path['inversions'] += 1
            net = pin_net(module, instance, 'A')
        else:
            raise ChainError(f'chain passes through {cell} {instance} in {module.name}')
        if net is None:
            raise ChainError(f'{cell} {instance} has an open input')


def clock_root(module, instance):
    """Clock port behind a flop: through buffers, inverters and clock gates."""
    net = pin_net(module, instance, 'CLK')
    for _ in range(64):
        if net in module.inputs:
            return net
        if net not in module.driver or module.driver[net][0] == 'assign':
            return None
        driver = module.driver[net][0]
        cell, pins = module.instances[driver]
        inputs = [pin for pin in pins if pin in CLOCK_TREE]
        if not inputs:
            return None
        net = net_name(pins[inputs[0]])
    return None


def all_scan_flops(modules, top):
    """Every scan flop under top, as (module name, instance), counted once per use."""
    flops = []
    for name, (cell, _) in modules[top].instances.items():
        if cell in modules:
            flops += all_scan_flops(modules, cell)
        elif SCAN_FLOP.match(cell):
            flops.append((top, name))
    return flops


def read_stitch_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split(None, 4)
            if len(fields) < 4 or fields[0] != 'chain':
                continue
            members = re.findall(r'\{([^}]*)\}|(\S+)', fields[4] if len(fields) > 4 else '')
            names = [braced or plain for braced, plain in members]
            chains[int(fields[1])] = [name.replace('\\', '') for name in names]
    return chains


def trace_chains(modules, top):
    module = modules[top]
    chains = []
    problems = []
    width = module.outputs.get('scan_out', 0)
    if width == 0 or module.inputs.get('scan_in') != width:
        raise SystemExit(f'scan_shift: {top} has no matching scan_in and scan_out ports')
    for index in range(width):
        path = {'inversions': 0}
        flops = []
        try:
            start = trace_back(modules, module, f'scan_out[{index}]', path, flops)
        except ChainError as error:
            problems.append(f'chain {index}: {error}')
            continue
        flops.reverse()
        if start != f'scan_in[{index}]':
            problems.append(f'chain {index}: scan_out[{index}] is reached from {start}')
            continue
        chains.append({'index': index, 'flops': flops, 'length': len(flops),
                       'inverted': path['inversions'] % 2})
    return chains, problems


def check_chains(modules, top, chains, report):
    problems = []
    stitched = {}
    for chain in chains:
        if chain['length'] == 0:
            problems.append(f'chain {chain["index"]} holds no flop')
        if chain['length'] > MAX_CHAIN:
            problems.append(f'chain {chain["index"]} holds {chain["length"]} flops, over {MAX_CHAIN}')
        roots = {}
        for module_name, instance in chain['flops']:
            key = (module_name, instance)
            stitched[key] = stitched.get(key, 0) + 1
            roots.setdefault(module_name, set()).add(clock_root(modules[module_name], instance))
        for module_name, names in roots.items():
            if len(names) != 1 or None in names:
                problems.append(f'chain {chain["index"]} mixes clocks {sorted(map(str, names))} in {module_name}')
    uses = {}
    for key in all_scan_flops(modules, top):
        uses[key] = uses.get(key, 0) + 1
    loose = [f'{module}.{name}' for (module, name), count in uses.items() if stitched.get((module, name), 0) < count]
    if loose:
        problems.append(f'{len(loose)} scan flops on no chain, first {loose[0]}')
    if report:
        for chain in chains:
            own = [name for module_name, name in chain['flops'] if module_name == top]
            expected = report.get(chain['index'])
            if expected is None:
                continue
            if own != expected:
                where = next((position for position, (got, want) in enumerate(zip(own, expected)) if got != want),
                             min(len(own), len(expected)))
                problems.append(f'chain {chain["index"]} differs from the stitch report at flop {where} of '
                                f'{len(expected)}')
    return problems


BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int PORT [CHAINS] = '{{{ports}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

{declarations}
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];
  logic [31:0] pattern [CHAINS];
  int          errors;

  {top} dut (
{connections}
  );

  // shift mode clocks
{clocks}

  initial begin
    errors = 0;
{settings}
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    // new bit at the falling edge, scan_out read just before it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[PORT[chain]];
        pattern[chain] = {{pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]}};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[PORT[chain]] = pattern[chain][0];
      end
    end

    // the bit sent at cycle c leaves at cycle c + LENGTH, inverted as traced
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int arrival;
      wrong = 0;
      unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]))
          wrong++;
      end

      // measured arrival, for the report
      arrival = -1;
      for (int delay = 0; delay < CYCLES - 64 && arrival < 0; delay++) begin
        int same;
        int opposite;
        same = 0;
        opposite = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          same += int'(seen[chain][cycle] === sent[chain][cycle - delay]);
          opposite += int'(seen[chain][cycle] === !sent[chain][cycle - delay]);
        end
        if (same == CYCLES - delay || opposite == CYCLES - delay)
          arrival = delay;
      end

      $display("chain %0d: length %0d inverted %0d, %0d bits checked, %0d wrong, %0d unknown, arrives after %0d",
               PORT[chain], LENGTH[chain], INVERTED[chain], CYCLES - LENGTH[chain], wrong, unknown, arrival);
      if (wrong != 0 || unknown != 0)
        errors++;
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", errors);
    $finish;
  end

endmodule
"""


def write_bench(path, top, modules, chains):
    module = modules[top]
    clocks = [name for name in ('clk', 'sensor_clk') if name in module.inputs]
    declarations = []
    for name, width in module.inputs.items():
        declarations.append(f'  logic {f"[{width - 1}:0] " if width > 1 else ""}{name};')
    for name, width in module.outputs.items():
        declarations.append(f'  wire {f"[{width - 1}:0] " if width > 1 else ""}{name};')
    settings = []
    for name in module.inputs:
        if name in ('scan_en', 'test_mode'):
            settings.append(f"    {name} = 1'b1;")
        elif name not in clocks + ['scan_in']:
            settings.append(f"    {name} = '0;")
    clock_lines = []
    for name in clocks:
        clock_lines += [f"  initial {name} = 1'b0;", f'  always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};']
    text = BENCH.format(
        chains=len(chains), cycles=max(chain['length'] for chain in chains) + PATTERN_BITS,
        ports=', '.join(str(chain['index']) for chain in chains),
        lengths=', '.join(str(chain['length']) for chain in chains),
        inverted=', '.join(str(chain['inverted']) for chain in chains),
        declarations='\n'.join(declarations), top=top,
        connections=',\n'.join(f'    .{name}({name})' for name in list(module.inputs) + list(module.outputs)),
        clocks='\n'.join(clock_lines), settings='\n'.join(settings))
    with open(path, 'w') as bench:
        bench.write(text)


def write_cell_models(path):
    """The kit models the RVT cells only, so the LVT and SLVT names get copies of them."""
    with open(path, 'w') as out:
        for name in sorted(os.listdir(CELL_MODELS)):
            if not name.startswith('asap7sc7p5t_'):
                continue
            with open(os.path.join(CELL_MODELS, name)) as source:
                text = source.read()
            out.write(text + '\n')
            for flavour in ('L', 'SL'):
                for block in re.findall(r'^module \w+_ASAP7_75t_R\b.*?^endmodule', text, re.S | re.M):
                    out.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', block, count=1) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlists', nargs='+', help='the level\'s netlist first, then its partitions\'')
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--stitch-report', help='chains.txt of the stitching step, compared flop by flop')
    parser.add_argument('--simulate', default=SIMULATE, help='simulator hook: FILELIST TOP')
    parser.add_argument('--trace-only', action='store_true')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise SystemExit(f'scan_shift: no module {args.top} in the netlists')
    connect(modules)
    chains, problems = trace_chains(modules, args.top)
    report = read_stitch_report(args.stitch_report) if args.stitch_report else None
    problems += check_chains(modules, args.top, chains, report)
    for chain in chains:
        print(f'chain {chain["index"]}: {chain["length"]} flops, '
              f'{"inverting" if chain["inverted"] else "not inverting"}')
    for problem in problems:
        print(f'ERROR {problem}')
    if problems or not chains:
        print('SCAN SHIFT FAIL: chains as traced')
        return 1
    if args.trace_only:
        return 0

    bench = os.path.join(args.out, 'scan_shift_tb.sv')
    models = os.path.join(args.out, 'cells.v')
    write_bench(bench, args.top, modules, chains)
    write_cell_models(models)
    files = os.path.join(args.out, 'files.f')
    with open(files, 'w') as listing:
        for path in [models] + [os.path.join(ROOT, model) for model in MACRO_MODELS] + \
                [os.path.abspath(netlist) for netlist in args.netlists] + [bench]:
            listing.write(path + '\n')
    log_path = os.path.join(args.out, 'simulation.log')
    with open(log_path, 'w') as log:
        result = subprocess.run([args.simulate, files, 'scan_shift_tb'], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if line.startswith('chain ') or line.startswith('SCAN SHIFT')]
    print('\n'.join(verdicts))
    if result.returncode != 0 or 'SCAN SHIFT PASS' not in verdicts:
        print(f'SCAN SHIFT FAIL: simulation (exit {result.returncode}), see {log_path}')
        return 1
    print(f'SCAN SHIFT PASS: {len(chains)} chains, {sum(c["length"] for c in chains)} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())
