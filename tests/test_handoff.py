# Hand-off script on a made-up project of one partition, a top and a macro,
# and on copies with a view or a measurement taken away
import csv
import hashlib
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts/handoff.py')

REFERENCE = "-reference_pin [get_pins {u_reg.q$_DFF_P_/CLK}]"
WRITTEN = """\
# written by the timer
current_design part
create_clock -name clk -period {period} [get_ports {{clk}}]
set_clock_uncertainty -setup 20.0000 clk
set_propagated_clock [get_clocks {{clk}}]
set_input_delay 0.0000 -clock [get_clocks {{clk}}] -min -add_delay {reference} [get_ports {{a[0]}}]
set_input_delay 300.0000 -clock [get_clocks {{clk}}] -max -add_delay {reference} [get_ports {{a[0]}}]
set_input_delay 300.0000 -clock [get_clocks {{clk}}] -max -add_delay {reference} [get_ports {{a[1]}}]
set_input_delay 150.0000 -clock [get_clocks {{clk}}] -max -add_delay {reference} [get_ports {{rst_n}}]
set_input_delay 300.0000 -clock [get_clocks {{clk}}] -max -add_delay {reference} [get_ports {{test_mode}}]
set_output_delay {output} -clock [get_clocks {{clk}}] -max -add_delay {reference} [get_ports {{y}}]
set_false_path -setup\\
    -from [list [get_ports {{a[0]}}]\\
           [get_ports {{a[1]}}]]
set_case_analysis {constant} [get_ports {{test_mode}}]
set_timing_derate -early 0.9500
"""
LEF = """\
MACRO part
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN a[0]
    DIRECTION INPUT ;
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
  END a[1]
  PIN rst_n
    DIRECTION INPUT ;
  END rst_n
  PIN test_mode
    DIRECTION INPUT ;
  END test_mode
  PIN y
    DIRECTION OUTPUT ;
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END part
"""
CONFIG = """\
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 25]
"""
PORT_CLOCKS = """\
corner\t{corner}
period_ps\t1000.0
clock\tu_part\t50.0\t40.0
path\tu_part\ta[0]\tinput\tmax\t400.0\t{setup}\tclk\tclk\ti\t1\t1\to\t1\t1
path\tu_part\ta[0]\tinput\tmin\t100.0\t30.0\tclk\tclk\ti\t1\t1\to\t1\t1
path\tu_part\ta[1]\tinput\tmax\t400.0\t90.0\tclk\tclk\ti\t1\t1\to\t1\t1
path\tu_part\ta[1]\tinput\tmin\t100.0\t35.0\tclk\tclk\ti\t1\t1\to\t1\t1
path\tu_part\trst_n\tinput\tmax\t400.0\t120.0\tclk\tclk\ti\t1\t1\to\t1\t1
path\tu_part\trst_n\tinput\tmin\t100.0\t50.0\tclk\tclk\ti\t1\t1\to\t1\t1
nopath\tu_part\ty\toutput\tmax
nopath\tu_part\ty\toutput\tmin
"""
FLAT = """\
instance\tport\tdirection\tsetup_ps\thold_ps\tnote
u_part\ta[0]\tinput\t{setup}\t31.0\t
u_part\ta[1]\tinput\t95.0\t33.0\t
u_part\trst_n\tinput\t120.0\t60.0\t
u_part\ttest_mode\tinput\tnone\tnone\tconstant {constant}
u_part\ty\toutput\tnone\tnone\tno endpoint
"""


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


@pytest.fixture
def project(tmp_path):
    root = tmp_path / 'project'
    write(root / 'signoff/part.toml', CONFIG)

    flow = root / 'build/flow'
    for level in ('part', 'top'):
        for mode, period, constant, output in (('func', '1000.0000', 0, '400.0000'), ('shift', '10000.0000', 1, '4000.0000')):
            write(flow / level / f'sdc/{mode}.sdc', WRITTEN.format(period=period, reference=REFERENCE,
                                                                   constant=constant, output=output))
            write(flow / level / f'sdc/{mode}.checked', f'PASS sdc {level} {mode}: setup 1 / 1 ps, hold 1 / 1 ps\n')
        write(flow / level / 'final/final.gds', f'gds of {level}')
        for corner in ('ss', 'tt', 'ff'):
            write(flow / level / f'parasitics/{level}_{corner}.spef', f'spef of {level} {corner}')
    write(flow / 'part/final/final.v', 'module part; endmodule\n')
    write(flow / 'top/final/final.v', 'module top;\n part u_part (.clk(clk));\nendmodule\n')
    write(flow / 'part/abstract/part.lef', LEF)
    for corner in ('ss', 'tt', 'ff'):
        write(flow / f'part/abstract/part_{corner}.lib', f'library (part_{corner}) {{ }}\n')
        write(root / f'views/sensor_{corner}.lib', f'library (sensor_{corner}) {{ }}\n')
    write(root / 'views/sensor.lef', 'MACRO sensor\nEND sensor\n')
    write(root / 'rtl/macro/sensor.v', 'module sensor; endmodule\n')
    write(root / 'build/checks/port_clocks_ss.tsv', PORT_CLOCKS.format(corner='SS', setup='80.0'))
    write(root / 'build/checks/port_clocks_ff.tsv', PORT_CLOCKS.format(corner='FF', setup='150.0'))
    for run in ('func_ss', 'func_ff', 'shift_ss', 'shift_ff'):
        write(flow / f'flat/{run}/ports.tsv', FLAT.format(setup='85.0' if run == 'func_ss' else '140.0',
                                                          constant=0 if run.startswith('func') else 1))

    git = ['git', '-C', str(root), '-c', 'user.name=test', '-c', 'user.email=test@localhost']
    subprocess.run(git + ['init', '-q'], check=True)
    write(root / '.gitignore', '/build\n')
    subprocess.run(git + ['add', '.'], check=True)
    subprocess.run(git + ['commit', '-q', '-m', 'project'], check=True)
    return root


def run(root):
    return subprocess.run([sys.executable, SCRIPT, '--root', str(root), '--partitions', 'part', '--top', 'top',
                           '--macros', 'sensor', '--release', '1.2'], capture_output=True, text=True)


def rows(path):
    with open(path) as text:
        return list(csv.DictReader(text))


def test_complete_project(project):
    result = run(project)
    assert result.returncode == 0, result.stdout + result.stderr
    out = project / 'build/handoff'
    manifest = rows(out / 'MANIFEST.csv')
    files = sorted(path.relative_to(out).as_posix() for path in out.rglob('*') if path.is_file())
    assert sorted([row['file'] for row in manifest] + ['MANIFEST.csv']) == files
    head = subprocess.run(['git', '-C', str(project), 'rev-parse', 'HEAD'], capture_output=True, text=True).stdout.strip()
    for row in manifest:
        assert row['sha256'] == hashlib.sha256((out / row['file']).read_bytes()).hexdigest()
        assert row['commit'] == head
        assert row['release'] == '1.2'
    targets = {row['file']: row['target'] for row in manifest}
    assert targets['part/part_tt.spef'] == 'parasitics-part'
    assert targets['part/part_ff.lib'] == 'abstract-part'
    assert targets['top/sdc/func.sdc'] == 'sdc-top'
    assert targets['part/sdc/shift.sdc'] == 'sdc-part'
    assert 'top/top.lef' not in targets
    assert 'sensor/sensor.v' in targets

    table = {row['port']: row for row in rows(out / 'part/part_ports.csv')}
    assert sorted(table) == ['a[1:0]', 'clk', 'rst_n', 'test_mode', 'y']
    assert table['a[1:0]']['budget_outside_ps'] == '300.0'
    assert table['a[1:0]']['budget_inside_ps'] == '680.0'
    assert table['a[1:0]']['top_setup_ps'] == '80.0'
    assert table['a[1:0]']['flat_setup_ps'] == '85.0'
    assert table['a[1:0]']['flat_hold_ps'] == '31.0'
    assert table['rst_n']['budget_outside_ps'] == '150.0'
    assert table['rst_n']['limit_outside_pct'] == '25'
    assert table['y']['budget_inside_ps'] == '580.0'
    assert table['y']['top_setup_ps'] == ''
    assert 'no path in func at the top' in table['y']['no_slack_because']
    assert 'no endpoint in every flat run' in table['y']['no_slack_because']
    assert table['a[1:0]']['no_slack_because'] == ''
    assert table['test_mode']['no_slack_because'].startswith('constant under case analysis, 0 in func and 1 in shift')
    assert 'port clock check' in table['test_mode']['no_slack_because']
    assert table['clk']['clock'] == 'clk (source)'
    assert table['clk']['no_slack_because'].startswith('source of clock clk')
    assert 'sdc/part/func.sdc' not in targets and not (out / 'part/sdc/clocks.sdc').exists()


def rewrite_func_sdc(project, old, new):
    path = project / 'build/flow/part/sdc/func.sdc'
    path.write_text(path.read_text().replace(old, new))
    checked = project / 'build/flow/part/sdc/func.checked'
    checked.write_text(checked.read_text())


def test_budget_follows_the_written_constraints(project):
    rewrite_func_sdc(project, 'set_output_delay 400.0000', 'set_output_delay 518.7000')
    assert run(project).returncode == 0
    table = {row['port']: row for row in rows(project / 'build/handoff/part/part_ports.csv')}
    assert table['y']['budget_outside_ps'] == '518.7'
    assert table['y']['budget_inside_ps'] == '461.3'


def test_unexplained_missing_slack_fails(project):
    for table in (project / 'build/flow/flat').glob('*/ports.tsv'):
        table.write_text(table.read_text().replace('\tno endpoint', '\t'))
    result = run(project)
    assert result.returncode == 1
    assert 'part/y: no flat slack measured and no reason found' in result.stdout


def test_data_pin_missing_at_the_top_fails(project):
    for table in (project / 'build/checks').glob('port_clocks_*.tsv'):
        table.write_text(''.join(line for line in table.read_text().splitlines(True) if '\ty\t' not in line))
    result = run(project)
    assert result.returncode == 1
    assert 'part/y: the port clock check does not report it' in result.stdout


@pytest.mark.parametrize('damage', ['unchecked', 'failed', 'stale'])
def test_constraints_not_read_back_fail(project, damage):
    checked = project / 'build/flow/part/sdc/shift.checked'
    if damage == 'unchecked':
        checked.unlink()
    elif damage == 'failed':
        checked.write_text('FAIL sdc part shift: hold WNS 1 ps written, 2 ps read back\n')
    else:
        os.utime(checked, (1, 1))
    result = run(project)
    assert result.returncode == 1
    assert 'part/sdc/shift' in result.stdout


def test_delay_without_a_clock_fails(project):
    rewrite_func_sdc(project, 'set_input_delay 150.0000 -clock [get_clocks {clk}]', 'set_input_delay 150.0000')
    result = run(project)
    assert result.returncode == 1
    assert 'not a delay of one clock' in result.stdout


def test_dirty_tree_is_named(project):
    (project / 'signoff/part.toml').write_text(CONFIG + '\n')
    assert run(project).returncode == 0
    assert all(row['commit'].endswith(' dirty') for row in rows(project / 'build/handoff/MANIFEST.csv'))


@pytest.mark.parametrize('missing', ['build/flow/part/abstract/part_tt.lib', 'build/flow/top/parasitics/top_ss.spef',
                                     'views/sensor_ff.lib', 'build/flow/top/sdc/func.sdc',
                                     'build/flow/flat/shift_ff/ports.tsv', 'build/checks/port_clocks_ff.tsv'])
def test_missing_input_fails(project, missing):
    os.remove(project / missing)
    result = run(project)
    assert result.returncode == 1
    assert result.stdout.startswith('FAIL handoff:')
    assert not (project / 'build/handoff/MANIFEST.csv').exists()


def test_unmeasured_port_fails(project):
    for table in [project / 'build/checks/port_clocks_ss.tsv', project / 'build/checks/port_clocks_ff.tsv'] + \
            list((project / 'build/flow/flat').glob('*/ports.tsv')):
        table.write_text(''.join(line for line in table.read_text().splitlines(True) if '\trst_n\t' not in line))
    result = run(project)
    assert result.returncode == 1
    assert 'part/rst_n: flat timing does not report it' in result.stdout


def test_stale_measurement_fails(project):
    table = project / 'build/checks/port_clocks_ss.tsv'
    table.write_text(table.read_text() + 'nopath\tu_part\tz\toutput\tmax\n')
    result = run(project)
    assert result.returncode == 1
    assert 'not in the abstract' in result.stdout


def test_outside_a_repository_fails(project):
    shutil.rmtree(project / '.git')
    result = run(project)
    assert result.returncode == 1
    assert 'no commit' in result.stdout
