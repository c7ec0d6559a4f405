# Known-miss runner on the committed cases, on cases without the short blocks, on
# patched copies with and without the fix, and on made-up logs
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'scripts'))
from known_misses import MISSES, judge, judge_retired, read_hex  # noqa: E402
from model.make_cases import run_short5, write_case  # noqa: E402

SCRIPT = os.path.join(ROOT, 'scripts/known_misses.py')
ECO_SOURCES = os.path.join(ROOT, 'scripts/eco_sources.py')
SIMULATE = os.environ.get('SIMULATE', os.path.join(ROOT, 'tools/simulate.sh'))
INGRESS = read_hex(os.path.join(ROOT, 'tests/cases/short5.ingress.hex'))
INGRESS_SHORT4 = read_hex(os.path.join(ROOT, 'tests/cases/short4.ingress.hex'))

MISS = ('ERROR cycle 734: status line 11 (epoch 1): got first 0 status 1 data 00870000, '
        'expected first 0 status 1 data 00670000 mask ffffffff')
MISSES_SHORT4 = [
    MISS,
    'ERROR cycle 788: status line 19 (epoch 1): got first 0 status 1 data 01070000, '
    'expected first 0 status 1 data 00c70000 mask ffffffff',
    'ERROR cycle 843: status line 27 (epoch 1): got first 0 status 1 data 01810000, '
    'expected first 0 status 1 data 01410000 mask ffffffff',
]


def run(tmp_path, *options):
    command = [sys.executable, SCRIPT, '--out', str(tmp_path / 'work'), '--simulate', SIMULATE, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def eco_copy(tmp_path, patches=None):
    series = tmp_path / 'series'
    if patches is None:
        shutil.copy(os.path.join(ROOT, 'eco/series'), series)
    else:
        series.write_text(''.join(f'{patch}\n' for patch in patches))
    copy = tmp_path / 'eco'
    result = subprocess.run([sys.executable, ECO_SOURCES, '--series', str(series), '--out', str(copy)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return copy


def log(*errors):
    verdict = f'BENCH FAIL: {len(errors)} errors' if errors else 'BENCH PASS'
    return '\n'.join(['case tests/cases/short5', *errors, verdict]) + '\n'


def test_committed_cases_show_the_misses_and_pass_when_fixed(tmp_path):
    copy = eco_copy(tmp_path)
    code, output = run(tmp_path, '--eco', str(copy))
    assert code == 0, output
    assert output.count('KNOWN MISS PASS') == 3 * len(MISSES)
    assert 'KNOWN MISS FAIL' not in output


def test_case_without_five_beat_block_fails(tmp_path):
    cases = tmp_path / 'cases'
    cases.mkdir()
    write_case(run_short5((6, 13, 6, 21, 29)), cases)
    code, output = run(tmp_path, '--cases', str(cases), '--test', 'short5')
    assert code == 1
    assert 'BENCH PASS' in output and 'no longer shows' in output


def test_missing_case_fails(tmp_path):
    code, output = run(tmp_path, '--cases', str(tmp_path))
    assert code == 1 and 'missing' in output


def test_retired_case_fails_without_the_fix(tmp_path):
    # the bench's runs hold the retired cases' blocks, but the RTL is release 1.1's
    copy = eco_copy(tmp_path, ['eco/short5/bench.patch'])
    code, output = run(tmp_path, '--eco', str(copy), '--test', 'short5')
    assert code == 1
    assert 'KNOWN MISS PASS: short5 fails on release 1.1' in output
    assert 'KNOWN MISS FAIL: short5 retired: short5: the bench must pass' in output
    assert 'KNOWN MISS FAIL: short5 retired: config_short: the bench must pass' in output


def test_retired_case_outside_the_bench_runs_fails(tmp_path):
    copy = eco_copy(tmp_path, ['eco/short5/rtl.patch'])
    code, output = run(tmp_path, '--eco', str(copy), '--test', 'short4')
    assert code == 1
    assert 'config_short, which holds the blocks of short4, is not among the bench runs' in output


def test_missing_patched_copy_fails(tmp_path):
    code, output = run(tmp_path, '--eco', str(tmp_path / 'nowhere'), '--test', 'short5')
    assert code == 1 and 'missing' in output


def test_judge_takes_the_documented_words():
    assert judge(log(MISS), INGRESS, MISSES['short5']) == []
    assert judge(log(*MISSES_SHORT4), INGRESS_SHORT4, MISSES['short4']) == []


def test_judge_refuses_other_failures():
    data_error = 'ERROR cycle 900: block 5 data beat 2: got 0000beef, expected 0000beee'
    two_high = MISS.replace('data 00870000', 'data 00a70000')
    other_field = MISS.replace('data 00870000', 'data 00871000')
    other_block = MISS.replace('00870000', '00a70000').replace('00670000', '00870000')
    word_one = MISS.replace('00870000', '20870000').replace('00670000', '20670000')
    expected = MISSES['short5']
    assert judge(log(), INGRESS, expected)
    assert judge(log(MISS, data_error), INGRESS, expected)
    assert judge(log(data_error), INGRESS, expected)
    assert judge(log(two_high), INGRESS, expected)
    assert judge(log(other_field), INGRESS, expected)
    assert judge(log(other_block), INGRESS, expected)
    assert judge(log(word_one), INGRESS, expected)
    assert judge(log(MISS), read_hex(Path(ROOT) / 'tests/cases/config.ingress.hex'), expected)


@pytest.mark.parametrize('damage', ['one_high', 'three_high', 'missing', 'order', 'short5_case'])
def test_judge_refuses_other_short4_failures(damage):
    errors, ingress = list(MISSES_SHORT4), INGRESS_SHORT4
    if damage == 'one_high':
        errors[1] = errors[1].replace('data 01070000', 'data 00e70000')
    elif damage == 'three_high':
        errors[2] = errors[2].replace('data 01810000', 'data 01a10000')
    elif damage == 'missing':
        errors = errors[:2]
    elif damage == 'order':
        errors = [errors[1], errors[0], errors[2]]
    else:
        ingress = INGRESS
    assert judge(log(*errors), ingress, MISSES['short4'])


def test_retired_judge_takes_a_pass_and_refuses_the_rest():
    assert judge_retired(log(), INGRESS, MISSES['short5']) == []
    assert judge_retired(log(), INGRESS_SHORT4, MISSES['short4']) == []
    assert judge_retired(log(MISS), INGRESS, MISSES['short5'])
    assert judge_retired(log(*MISSES_SHORT4), INGRESS_SHORT4, MISSES['short4'])
    assert judge_retired('case tests/cases/short5\n', INGRESS, MISSES['short5'])
    assert judge_retired(log() + MISS + '\n', INGRESS, MISSES['short5'])
    assert judge_retired(log(), read_hex(Path(ROOT) / 'tests/cases/config.ingress.hex'), MISSES['short5'])
    assert judge_retired(log(), INGRESS, MISSES['short4'])


def test_bench_run_without_the_short_blocks_fails(tmp_path):
    cases = tmp_path / 'cases'
    shutil.copytree(os.path.join(ROOT, 'tests/cases'), cases)
    shutil.copy(cases / 'config.ingress.hex', cases / 'config_short.ingress.hex')
    copy = eco_copy(tmp_path)
    code, output = run(tmp_path, '--cases', str(cases), '--eco', str(copy), '--test', 'short5')
    assert code == 1
    assert 'config_short closes blocks of (beats, later arrivals) [], which do not hold those of short5' in output
