# Known-miss runner on the committed case, a case without the 5-beat block, and made-up logs
import os
import subprocess
import sys
from pathlib import Path

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'scripts'))
from known_misses import judge, read_hex  # noqa: E402
from model.make_cases import run_short5, write_case  # noqa: E402

SCRIPT = os.path.join(ROOT, 'scripts/known_misses.py')
SIMULATE = os.environ.get('SIMULATE', os.path.join(ROOT, 'tools/simulate.sh'))
INGRESS = read_hex(os.path.join(ROOT, 'tests/cases/short5.ingress.hex'))

MISS = ('ERROR cycle 734: status line 11 (epoch 1): got first 0 status 1 data 00870000, '
        'expected first 0 status 1 data 00670000 mask ffffffff')


def run(tmp_path, *options):
    command = [sys.executable, SCRIPT, '--out', str(tmp_path / 'work'), '--simulate', SIMULATE, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def log(*errors):
    verdict = f'BENCH FAIL: {len(errors)} errors' if errors else 'BENCH PASS'
    return '\n'.join(['case tests/cases/short5', *errors, verdict]) + '\n'


def test_committed_case_shows_the_miss(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert 'KNOWN MISS PASS' in output


def test_case_without_five_beat_block_fails(tmp_path):
    cases = tmp_path / 'cases'
    cases.mkdir()
    write_case(run_short5((6, 13, 6, 21, 29)), cases)
    code, output = run(tmp_path, '--cases', str(cases))
    assert code == 1
    assert 'BENCH PASS' in output and 'no longer shows' in output


def test_missing_case_fails(tmp_path):
    code, output = run(tmp_path, '--cases', str(tmp_path))
    assert code == 1 and 'missing' in output


def test_judge_takes_the_documented_word():
    assert judge(log(MISS), INGRESS) == []


def test_judge_refuses_other_failures():
    data_error = 'ERROR cycle 900: block 5 data beat 2: got 0000beef, expected 0000beee'
    two_high = MISS.replace('data 00870000', 'data 00a70000')
    other_field = MISS.replace('data 00870000', 'data 00871000')
    other_block = MISS.replace('00870000', '00a70000').replace('00670000', '00870000')
    word_one = MISS.replace('00870000', '20870000').replace('00670000', '20670000')
    assert judge(log(), INGRESS)
    assert judge(log(MISS, data_error), INGRESS)
    assert judge(log(data_error), INGRESS)
    assert judge(log(two_high), INGRESS)
    assert judge(log(other_field), INGRESS)
    assert judge(log(other_block), INGRESS)
    assert judge(log(word_one), INGRESS)
    assert judge(log(MISS), read_hex(Path(ROOT) / 'tests/cases/config.ingress.hex'))
