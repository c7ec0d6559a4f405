#!/usr/bin/env python3
"""Known misses of the pool: runs that must fail in the top-level testbench, and only as listed."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, 'tools/simulate.sh')
CELL_MODELS = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
CLOCK_GATE_MODEL = 'asap7sc7p5t_SEQ_RVT_TT_220101.v'
MACRO_MODELS = ['rtl/macro/fakeregfile_64x64.v', 'rtl/macro/thermal_sensor.v']

# ingress line bits of the case format
VALID, FIRST, CONFIG, CORE_RESET = 128, 129, 130, 132
RESET_IGNORED_EDGES = 4
WINDOW_BLOCKS = 8

# status word 0
WORD_NUMBER = 0x7 << 29
BLOCK_NUMBER_SHIFT = 21
BLOCK_NUMBER = 0xFF << BLOCK_NUMBER_SHIFT

STATUS_ERROR = re.compile(r'ERROR cycle (\d+): status line (\d+) \(epoch (\d+)\): got first (\d) status (\d) '
                          r'data ([0-9a-f]+), expected first (\d) status (\d) data ([0-9a-f]+) mask ([0-9a-f]+)$')


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith('//')]


def blocks_closed_after(ingress, beats):
    """(epoch, arriving block number) of every block that the next in_first closes after the given beats."""
    found = []
    epoch, number, length, ignored, in_reset = 0, None, 0, 0, False
    for line in ingress:
        if line >> CORE_RESET & 1:
            if not in_reset:
                epoch += 1
            in_reset, number, length, ignored = True, None, 0, RESET_IGNORED_EDGES
            continue
        in_reset = False
        if ignored:
            ignored -= 1
            continue
        if not line >> VALID & 1 or line >> CONFIG & 1:
            continue
        if line >> FIRST & 1:
            if number is not None and length == beats:
                found.append((epoch, number))
            number = 0 if number is None else number + 1
            length = 1
        elif number is not None:
            length += 1
    return found


def judge(log, ingress):
    """Empty when the run shows exactly the 5-beat miss, else the reasons it does not."""
    if 'BENCH PASS' in log:
        return ['the bench passes, so the 5-beat miss no longer shows']
    if not re.search(r'^BENCH FAIL: 1 errors$', log, re.M):
        verdict = re.findall(r'^BENCH FAIL.*$', log, re.M)
        return [f'the bench must fail with exactly one error, it ended with {verdict or "no verdict"}']

    errors = re.findall(r'^ERROR .*$', log, re.M)
    match = STATUS_ERROR.match(errors[0]) if len(errors) == 1 else None
    if not match:
        return [f'the error is not a status word mismatch: {errors}']
    got_first, got_status, got = int(match[4]), int(match[5]), int(match[6], 16)
    expected_first, expected_status, expected, mask = int(match[7]), int(match[8]), int(match[9], 16), int(match[10], 16)

    problems = []
    if (got_first, got_status) != (0, 1) or (expected_first, expected_status) != (0, 1):
        problems.append('the beat is not a status beat on both sides')
    if expected & WORD_NUMBER:
        problems.append(f'the word is not status word 0: expected {expected:08x}')
    if (got ^ expected) & mask & ~BLOCK_NUMBER:
        problems.append(f'fields beside the leaving block number differ: got {got:08x}, expected {expected:08x}')
    got_number = (got & BLOCK_NUMBER) >> BLOCK_NUMBER_SHIFT
    expected_number = (expected & BLOCK_NUMBER) >> BLOCK_NUMBER_SHIFT
    if got_number != (expected_number + 1) % 256:
        problems.append(f'the leaving block number reads {got_number}, not one above {expected_number}')

    # the word must belong to the block leaving while the 5-beat block arrives
    short = blocks_closed_after(ingress, 5)
    if len(short) != 1:
        problems.append(f'the case must close exactly one block after 5 beats, it closes {len(short)}')
    else:
        epoch, arriving = short[0]
        leaving = (arriving - WINDOW_BLOCKS) % 256
        if int(match[3]) != epoch or expected_number != leaving:
            problems.append(f'the word is that of block {expected_number} in epoch {match[3]}, the 5-beat block '
                            f'{arriving} of epoch {epoch} drives block {leaving}')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests/cases'), help='folder of the case files')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/known_misses'), help='work folder')
    parser.add_argument('--simulate', default=SIMULATE, help='simulator hook: FILELIST TOP [OPTIONS]')
    parser.add_argument('--test', default='short5')
    args = parser.parse_args()

    # the bench reads tests/cases/ from its working folder
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, 'tests'), exist_ok=True)
    cases_link = os.path.join(out, 'tests/cases')
    if os.path.islink(cases_link):
        os.remove(cases_link)
    os.symlink(os.path.abspath(args.cases), cases_link)
    ingress_path = os.path.join(args.cases, f'{args.test}.ingress.hex')
    if not os.path.exists(ingress_path):
        print(f'KNOWN MISS FAIL: {ingress_path} is missing')
        return 1

    # sources
    design = json.load(open(os.path.join(ROOT, 'designs/fec_pool.json')))
    files = [os.path.join(CELL_MODELS, CLOCK_GATE_MODEL)] + [os.path.join(ROOT, name) for name in MACRO_MODELS]
    files += [os.path.join(ROOT, name) for name in design['files'] + design['bench']['files']]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        print(f'KNOWN MISS FAIL: missing sources {missing}')
        return 1
    listing = os.path.join(out, 'files.f')
    with open(listing, 'w') as listing_file:
        listing_file.write('\n'.join(files) + '\n')

    # run
    log_path = os.path.join(out, f'{args.test}.log')
    with open(log_path, 'w') as log_file:
        result = subprocess.run([args.simulate, listing, design['bench']['top'], f'+test={args.test}'],
                                stdout=log_file, stderr=subprocess.STDOUT, cwd=out)
    with open(log_path) as log_file:
        log = log_file.read()
    shown = re.findall(r'^(?:ERROR|BENCH).*$', log, re.M)
    print('\n'.join(shown[:12]))
    if 'BENCH PASS' not in log and 'BENCH FAIL' not in log:
        print(f'KNOWN MISS FAIL: the bench ended without a verdict (exit {result.returncode}), see {log_path}')
        return 1

    problems = judge(log, read_hex(ingress_path))
    if problems:
        for problem in problems:
            print(f'KNOWN MISS FAIL: {args.test}: {problem}')
        return 1
    print(f'KNOWN MISS PASS: {args.test} fails only at status word 0 of the block leaving during the 5-beat block, '
          f'its number one too high')
    return 0


if __name__ == '__main__':
    sys.exit(main())
