# Four-state script on the RTL and on a copy with one reset removed
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts/four_state.py')
SIMULATE = os.environ.get('SIMULATE', os.path.join(ROOT, 'tools/simulate.sh'))


def run(tmp_path, *options):
    command = [sys.executable, SCRIPT, '--out', str(tmp_path / 'work'), '--simulate', SIMULATE, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_rtl_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert 'FOUR STATE PASS' in output


def test_removed_reset_fails(tmp_path):
    shutil.copytree(os.path.join(ROOT, 'rtl'), tmp_path / 'rtl')
    tracker = tmp_path / 'rtl/top_port_tracker.sv'
    text = tracker.read_text()
    assert "        queue_full  <= 1'b0;\n" in text
    tracker.write_text(text.replace("        queue_full  <= 1'b0;\n", '', 1))
    code, output = run(tmp_path, '--rtl-root', str(tmp_path))
    assert code == 1
    assert 'dut.u_window.pass_valid is x' in output


def test_short_case_fails(tmp_path):
    code, output = run(tmp_path, '--cycles', '100000')
    assert code != 0 and 'fewer than' in output
