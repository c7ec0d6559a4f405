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

# The leaving block's beat 0 reaches egress 6 cycles after its arriving block's
# first beat, so a block that arrives in the 5 cycles between can replace the
# status sample before it is copied.
ARRIVAL_WINDOW = 5
SHORT_BEATS = (4, 5)

# Listed misses of release 1.1. Each run names, in order, its blocks closed
# after 4 or 5 beats with the blocks that arrive before the copy of their leaving
# block's status. That block must fail at status word 0 alone, its number too
# high by those arrivals. The ECO series fixes the runs in RETIRED, which must
# pass in the patched copy's bench, and whose blocks the named bench run holds,
# since the bench keeps twelve runs at most.
MISSES = {
    'short5': [(5, 1)],
    'short4': [(4, 1), (4, 2), (4, 2)],
}
RETIRED = {'short5': 'config_short', 'short4': 'config_short'}

# status word 0
WORD_NUMBER = 0x7 << 29
BLOCK_NUMBER_SHIFT = 21
BLOCK_NUMBER = 0xFF << BLOCK_NUMBER_SHIFT

STATUS_ERROR = re.compile(r'ERROR cycle (\d+): status line (\d+) \(epoch (\d+)\): got first (\d) status (\d) '
                          r'data ([0-9a-f]+), expected first (\d) status (\d) data ([0-9a-f]+) mask ([0-9a-f]+)$')


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith('//')]


def short_blocks(ingress):
    """(epoch, number, beats, arrivals) of every block that the next in_first closes after
    4 or 5 beats, where arrivals counts the first beats accepted in the 5 cycles after its own."""
    starts, closed = [], []
    epoch, number, length, ignored, in_reset = 0, None, 0, 0, False
    for cycle, line in enumerate(ingress):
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
            if number is not None and length in SHORT_BEATS:
                closed.append((epoch, number, length, starts[-1][2]))
            number = 0 if number is None else number + 1
            length = 1
            starts.append((epoch, number, cycle))
        elif number is not None:
            length += 1

    found = []
    for epoch, number, length, cycle in closed:
        arrivals = sum(1 for later_epoch, _, later in starts
                       if later_epoch == epoch and cycle < later <= cycle + ARRIVAL_WINDOW)
        found.append((epoch, number, length, arrivals))
    return found


def case_problems(shorts, expected):
    seen = [(beats, arrivals) for _, _, beats, arrivals in shorts]
    if seen != list(expected):
        return [f'the case closes blocks of (beats, later arrivals) {seen}, the listed miss needs {list(expected)}']
    return []


def judge(log, ingress, expected):
    """Empty when the run shows exactly the listed miss, else the reasons it does not."""
    if 'BENCH PASS' in log:
        return ['the bench passes, so the listed miss no longer shows']
    if not re.search(rf'^BENCH FAIL: {len(expected)} errors$', log, re.M):
        verdict = re.findall(r'^BENCH FAIL.*$', log, re.M)
        return [f'the bench must fail with exactly {len(expected)} errors, it ended with {verdict or "no verdict"}']

    shorts = short_blocks(ingress)
    problems = case_problems(shorts, expected)
    if problems:
        return problems

    errors = re.findall(r'^ERROR .*$', log, re.M)
    if len(errors) != len(expected):
        return [f'{len(errors)} error lines where the verdict counts {len(expected)}']
    for error, (epoch, arriving, beats, arrivals) in zip(errors, shorts):
        leaving = (arriving - WINDOW_BLOCKS) % 256
        label = f'block {leaving} (epoch {epoch}, leaving while {beats}-beat block {arriving} arrives)'
        match = STATUS_ERROR.match(error)
        if not match:
            problems.append(f'{label}: the error is not a status word mismatch: {error}')
            continue
        got_first, got_status, got = int(match[4]), int(match[5]), int(match[6], 16)
        expected_first, expected_status, wanted = int(match[7]), int(match[8]), int(match[9], 16)
        mask = int(match[10], 16)
        if (got_first, got_status) != (0, 1) or (expected_first, expected_status) != (0, 1):
            problems.append(f'{label}: the beat is not a status beat on both sides')
        if wanted & WORD_NUMBER:
            problems.append(f'{label}: the word is not status word 0: expected {wanted:08x}')
        if (got ^ wanted) & mask & ~BLOCK_NUMBER:
            problems.append(f'{label}: fields beside the leaving block number differ: got {got:08x}, '
                            f'expected {wanted:08x}')
        got_number = (got & BLOCK_NUMBER) >> BLOCK_NUMBER_SHIFT
        wanted_number = (wanted & BLOCK_NUMBER) >> BLOCK_NUMBER_SHIFT
        if int(match[3]) != epoch or wanted_number != leaving:
            problems.append(f'{label}: the error is on block {wanted_number} of epoch {match[3]}')
        if got_number != (wanted_number + arrivals) % 256:
            problems.append(f'{label}: the leaving block number reads {got_number}, not {arrivals} above '
                            f'{wanted_number}')
    return problems


def contains_in_order(seen, wanted):
    """Whether the listed blocks appear in the run in their order, others between them."""
    position = 0
    for block in seen:
        if position < len(wanted) and block == tuple(wanted[position]):
            position += 1
    return position == len(wanted)


def judge_retired(log, ingress, expected):
    """Empty when the run passes on the fixed sources and still holds the blocks of its miss."""
    problems = case_problems(short_blocks(ingress), expected)
    errors = re.findall(r'^ERROR .*$', log, re.M)
    verdicts = re.findall(r'^BENCH (?:PASS|FAIL).*$', log, re.M)
    if verdicts != ['BENCH PASS'] or errors:
        problems.append(f'the bench must pass with no error, it ended with {verdicts or "no verdict"} '
                        f'and {len(errors)} error lines')
    return problems


def sources(copy, design):
    """File list of the pool and its bench, and the bench's run names, from a design description."""
    files = [os.path.join(CELL_MODELS, CLOCK_GATE_MODEL)] + [os.path.join(copy, name) for name in MACRO_MODELS]
    files += [os.path.join(ROOT, name) for name in design['files'] + design['bench']['files']]
    runs = [plusargs.split()[0].removeprefix('+test=') for plusargs in design['bench']['plusargs']]
    return files, runs


def simulate(simulate_hook, files, top, test, cases, out):
    """Log of one bench run, or None when the bench ended without a verdict."""
    # the bench reads tests/cases/ from its working folder
    os.makedirs(os.path.join(out, 'tests'), exist_ok=True)
    cases_link = os.path.join(out, 'tests/cases')
    if os.path.islink(cases_link):
        os.remove(cases_link)
    os.symlink(os.path.abspath(cases), cases_link)
    listing = os.path.join(out, 'files.f')
    with open(listing, 'w') as listing_file:
        listing_file.write('\n'.join(files) + '\n')

    log_path = os.path.join(out, f'{test}.log')
    with open(log_path, 'w') as log_file:
        result = subprocess.run([simulate_hook, listing, top, f'+test={test}'],
                                stdout=log_file, stderr=subprocess.STDOUT, cwd=out)
    with open(log_path) as log_file:
        log = log_file.read()
    shown = re.findall(r'^(?:ERROR|BENCH).*$', log, re.M)
    print('\n'.join(shown[:12]))
    if 'BENCH PASS' not in log and 'BENCH FAIL' not in log:
        print(f'KNOWN MISS FAIL: {test}: the bench ended without a verdict (exit {result.returncode}), see {log_path}')
        return None
    return log


def load_design(copy):
    path = os.path.join(copy, 'designs/fec_pool.json')
    if not os.path.exists(path):
        print(f'KNOWN MISS FAIL: {path} is missing')
        return None
    with open(path) as source:
        return json.load(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests/cases'), help='folder of the case files')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/known_misses'), help='work folder')
    parser.add_argument('--simulate', default=SIMULATE, help='simulator hook: FILELIST TOP [OPTIONS]')
    parser.add_argument('--eco', help='patched copy of rtl/, tb/ and designs/, where the fixed misses must pass')
    parser.add_argument('--test', choices=sorted(MISSES), action='append', help='listed miss (default: all)')
    args = parser.parse_args()
    tests = args.test or list(MISSES)

    ingress = {}
    for test in tests:
        path = os.path.join(args.cases, f'{test}.ingress.hex')
        if not os.path.exists(path):
            print(f'KNOWN MISS FAIL: {path} is missing')
            return 1
        ingress[test] = read_hex(path)

    status = 0
    out = os.path.abspath(args.out)

    # release 1.1: every listed miss fails exactly as listed
    release = load_design(ROOT)
    files, runs = sources(ROOT, release)
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        print(f'KNOWN MISS FAIL: missing sources {missing}')
        return 1
    for test in tests:
        if test in runs:
            print(f'KNOWN MISS FAIL: {test} is among the bench runs of release 1.1')
            status = 1
            continue
        log = simulate(args.simulate, files, release['bench']['top'], test, args.cases, os.path.join(out, 'release'))
        problems = ['no verdict'] if log is None else judge(log, ingress[test], MISSES[test])
        for problem in problems:
            print(f'KNOWN MISS FAIL: {test}: {problem}')
        if problems:
            status = 1
        else:
            shown = ', '.join(f'{(number - WINDOW_BLOCKS) % 256} (+{arrivals})'
                              for _, number, _, arrivals in short_blocks(ingress[test]))
            print(f'KNOWN MISS PASS: {test} fails on release 1.1 only at status word 0 of the blocks leaving '
                  f'during its 4- and 5-beat blocks, numbers too high as listed: {shown}')
    if not args.eco:
        return status

    # patched copy: every retired miss is among the bench runs and passes
    copy = os.path.abspath(args.eco)
    patched = load_design(copy)
    if patched is None:
        return 1
    files, runs = sources(copy, patched)
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        print(f'KNOWN MISS FAIL: missing patched sources {missing}')
        return 1
    for test in tests:
        if test not in RETIRED:
            continue
        run = RETIRED[test]
        if run not in runs:
            print(f'KNOWN MISS FAIL: {run}, which holds the blocks of {test}, is not among the bench runs of '
                  f'{os.path.relpath(copy, ROOT)}')
            status = 1
            continue
        run_path = os.path.join(args.cases, f'{run}.ingress.hex')
        if not os.path.exists(run_path):
            print(f'KNOWN MISS FAIL: {run_path} is missing')
            status = 1
            continue
        seen = [(beats, arrivals) for _, _, beats, arrivals in short_blocks(read_hex(run_path))]
        if not contains_in_order(seen, MISSES[test]):
            print(f'KNOWN MISS FAIL: {run} closes blocks of (beats, later arrivals) {seen}, which do not hold '
                  f'those of {test} {MISSES[test]}')
            status = 1
            continue
        for name in (test, run):
            log = simulate(args.simulate, files, patched['bench']['top'], name, args.cases, os.path.join(out, 'eco'))
            problems = ['no verdict'] if log is None else judge_retired(
                log, ingress[test] if name == test else read_hex(run_path), MISSES[test] if name == test else
                [block for block in seen])
            for problem in problems:
                print(f'KNOWN MISS FAIL: {test} retired: {name}: {problem}')
            if problems:
                status = 1
            else:
                print(f'KNOWN MISS PASS: {test} retired, {name} gives BENCH PASS on the patched sources')
    return status


if __name__ == '__main__':
    sys.exit(main())
