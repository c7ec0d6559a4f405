#!/usr/bin/env python3
"""Four-state simulation of the pool from X: no control output is unknown after reset."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'scripts'))
from scan_shift import write_cell_models  # noqa: E402

SIMULATE = os.path.join(ROOT, 'tools/simulate.sh')
MACRO_MODELS = ['rtl/macro/fakeregfile_64x64.v', 'rtl/macro/thermal_sensor.v']

# RTL files of each level alone, the rest being packages and wrappers
LEVEL_FILES = {
    'fec_decoder': re.compile(r'rtl/(chase_(?!gf_pkg)\w+|fec_decoder)\.sv$'),
    'fec_window': re.compile(r'rtl/(window_\w+|bank_\w+|fec_window)\.sv$'),
    'fec_pool': re.compile(r'rtl/(top_\w+|fec_pool)\.sv$'),
}

# Control outputs of each level (doc/interface.rst), with their clock. A last flag counts
# only with its valid, which the interface allows to be anything else.
CONTROLS = {
    'fec_pool': [
        ('out_valid', 'clk'), ('out_first', 'clk'), ('out_status', 'clk'),
        ('dut.u_sensor.enable', 'sensor_clk'), ('dut.u_sensor.select', 'sensor_clk'),
        ('dut.u_window.rst_n', 'clk'), ('dut.u_window.ing_valid', 'clk'), ('dut.u_window.ing_first', 'clk'),
        ('dut.u_window.pass_valid', 'clk'),
    ] + [(f'dut.u_decoder_{k}.rst_n', 'clk') for k in range(4)],
    'fec_window': [
        (f'dut.u_window.{name}', 'clk') for name in
        ('egr_valid', 'egr_first', 'pass_start', 'pass_done', 'sv_rd_valid', 'sv_wb_ready',
         'status_turnaround', 'status_late_writes')
    ] + [('dut.u_window.sv_rd_last & dut.u_window.sv_rd_valid', 'clk')],
    'fec_decoder': [
        (f'dut.u_decoder_{k}.{name}', 'clk') for k in range(4) for name in
        ('sv_wb_valid', 'sv_wb_last & dut.u_decoder_{k}.sv_wb_valid'.format(k=k))
    ],
}

RESET_CYCLES = 108
CASE_RESET_LINES = 120

BENCH = """\
`timescale 1ns/1fs
module four_state_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam real SENSOR_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int CASE_START = {case_start};
  localparam int CYCLES = {cycles};

  logic         clk;
  logic         rst_n;
  logic         sensor_clk;
  logic         sensor_rst_n;
  logic         in_valid;
  logic         in_first;
  logic         in_config;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_first;
  logic         out_status;
  logic [31:0]  out_data;
  logic [80:0]  scan_out;
  logic [143:0] ingress [CYCLES];
  int           cycle;
  int           sensor_edges;
  int           errors;
  int           beats;
  int           write_backs;
  int           checked [string];
  string        first_unknown [string];

  fec_pool dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sensor_clk   (sensor_clk),
    .sensor_rst_n (sensor_rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_config    (in_config),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_status   (out_status),
    .out_data     (out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (81'd0),
    .scan_out     (scan_out)
  );

  // clocks, sensor_clk rising first at 13.3 ns as in the testbench
  initial begin
    clk = 1'b0;
    sensor_clk = 1'b0;
    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(SENSOR_PERIOD_NS / 2.0) sensor_clk = ~sensor_clk;
      end
    join_none
  end

  // Both resets at their shortest legal length from power-up, then the case's traffic from
  // the end of its own reset on
  initial begin
    $readmemh("{case}", ingress);
    cycle = 0;
    sensor_edges = 0;
    errors = 0;
    beats = 0;
    write_backs = 0;
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_config = 1'b0;
    in_data = '0;
  end

  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES) begin
      rst_n = 1'b1;
      sensor_rst_n = 1'b1;
      in_data = ingress[CASE_START + cycle - RESET_CYCLES][127:0];
      in_valid = ingress[CASE_START + cycle - RESET_CYCLES][128];
      in_first = ingress[CASE_START + cycle - RESET_CYCLES][129];
      in_config = ingress[CASE_START + cycle - RESET_CYCLES][130];
    end
  end

  task automatic judge(string level, string name, logic unknown, string value);
    checked[level]++;
    if (unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = value;
      errors++;
      $error("%s: %s is %s at clk cycle %0d", level, name, value, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (cycle > RESET_CYCLES) begin
{clk_checks}
      beats += int'(out_valid === 1'b1);
      write_backs += int'(dut.u_window.sv_wb_valid[0] === 1'b1);
    end
    cycle++;
    if (cycle == RESET_CYCLES + CYCLES - CASE_START - 1)
      finish_run();
  end

  always @(posedge sensor_clk) begin
    if (rst_n && sensor_rst_n) begin
      sensor_edges++;
      if (sensor_edges > 1) begin
{sensor_checks}
      end
    end
  end

  task automatic finish_run();
{summaries}
    $display("%0d egress beats, %0d write-back beats on port 0", beats, write_backs);
    if (beats == 0 || write_backs == 0) begin
      errors++;
      $error("no egress or no write-back: the run exercised too little");
    end
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d signals unknown after reset", errors);
    $finish;
  endtask

endmodule
"""


def read_lines(path, limit):
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip() and not line.startswith('//')]
    return lines[:limit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--netlist', action='append', default=[], metavar='LEVEL=FILE',
                        help='take this level from a netlist instead of its RTL')
    parser.add_argument('--rtl-root', default=ROOT, help='folder holding the rtl/ to simulate')
    parser.add_argument('--case', default='workload')
    parser.add_argument('--cycles', type=int, default=1200, help='clk cycles after the reset')
    parser.add_argument('--simulate', default=SIMULATE, help='simulator hook: FILELIST TOP')
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    args.rtl_root = os.path.abspath(args.rtl_root)
    os.makedirs(args.out, exist_ok=True)
    netlists = {}
    for entry in args.netlist:
        level, _, path = entry.partition('=')
        if level not in LEVEL_FILES or not os.path.exists(path):
            raise SystemExit(f'four_state: bad --netlist {entry}')
        netlists[level] = os.path.abspath(path)

    # sources: the pool's RTL, with each netlist in place of its level's own files
    design = json.load(open(os.path.join(ROOT, 'designs/fec_pool.json')))
    files = []
    for name in design['files']:
        if any(LEVEL_FILES[level].search(name) for level in netlists):
            continue
        path = os.path.join(args.rtl_root, name)
        if not os.path.exists(path):
            raise SystemExit(f'four_state: {path} is missing')
        files.append(path)
    files += list(netlists.values())
    models = os.path.join(args.out, 'cells.v')
    write_cell_models(models)
    files = [models] + [os.path.join(ROOT, model) for model in MACRO_MODELS] + files

    # stimulus
    case = os.path.join(ROOT, 'tests/cases', f'{args.case}.ingress.hex')
    lines = read_lines(case, CASE_RESET_LINES + args.cycles)
    if len(lines) < CASE_RESET_LINES + args.cycles:
        raise SystemExit(f'four_state: {case} has fewer than {CASE_RESET_LINES + args.cycles} lines')
    stimulus = os.path.join(args.out, 'ingress.hex')
    with open(stimulus, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    clk_checks, sensor_checks, summaries = [], [], []
    for level, signals in CONTROLS.items():
        for name, clock in signals:
            check = f'      judge("{level}", "{name}", $isunknown({name}), $sformatf("%b", {name}));'
            (clk_checks if clock == 'clk' else sensor_checks).append(check if clock == 'clk' else '  ' + check)
        summaries.append(f'    $display("{level}: {len(signals)} control outputs, %0d samples", checked["{level}"]);')
    clk_checks.append('      if (out_valid === 1\'b1)')
    clk_checks.append('        judge("fec_pool", "out_data with out_valid", $isunknown(out_data), '
                      '$sformatf("%h", out_data));')
    bench = os.path.join(args.out, 'four_state_tb.sv')
    with open(bench, 'w') as out:
        out.write(BENCH.format(reset_cycles=RESET_CYCLES, case_start=CASE_RESET_LINES,
                               cycles=len(lines), case=stimulus, clk_checks='\n'.join(clk_checks),
                               sensor_checks='\n'.join(sensor_checks), summaries='\n'.join(summaries)))
    listing = os.path.join(args.out, 'files.f')
    with open(listing, 'w') as out:
        out.write('\n'.join(files + [bench]) + '\n')

    log_path = os.path.join(args.out, 'simulation.log')
    with open(log_path, 'w') as log:
        result = subprocess.run([args.simulate, listing, 'four_state_tb'], stdout=log, stderr=subprocess.STDOUT,
                                cwd=args.out)
    with open(log_path) as log:
        output = log.read().splitlines()
    shown = [line for line in output if re.search(r'ERROR|control outputs|beats|FOUR STATE', line)]
    print('\n'.join(shown[:40]))
    if result.returncode != 0 or 'FOUR STATE PASS' not in output:
        print(f'FOUR STATE FAIL: simulation exit {result.returncode}, see {log_path}')
        return 1
    taken = ', '.join(f'{level} netlist' for level in netlists) or 'RTL only'
    print(f'FOUR STATE PASS: {args.cycles} cycles of {args.case} after a {RESET_CYCLES}-cycle reset ({taken})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
