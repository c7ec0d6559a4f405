# Scan shift script on a small stitched netlist and on damaged copies of it
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts/scan_shift.py')
SIMULATE = os.environ.get('SIMULATE', os.path.join(ROOT, 'tools/simulate.sh'))

# Two chains: three flops with a buffer on chain 0, four flops and an inverter on chain 1,
# all behind one clock gate
NETLIST = """\
module tiny (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;
 wire gated;
 wire a0, a1, a2, b0, b1, b2, b3, link, flip;
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(data_in), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_R \\chain0.f0  (.CLK(gated), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 BUFx2_ASAP7_75t_R buffer (.A(a0), .Y(link));
 SDFHx1_ASAP7_75t_L \\chain0.f1  (.CLK(gated), .D(a0), .SE(scan_en), .SI(link), .QN(a1));
 SDFHx2_ASAP7_75t_SL \\chain0.f2  (.CLK(gated), .D(a1), .SE(scan_en), .SI(a1), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \\chain1.f0  (.CLK(gated), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R \\chain1.f1  (.CLK(gated), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 INVx1_ASAP7_75t_R inverter (.A(b1), .Y(flip));
 SDFHx1_ASAP7_75t_R \\chain1.f2  (.CLK(gated), .D(b1), .SE(scan_en), .SI(flip), .QN(b2));
 SDFHx1_ASAP7_75t_R \\chain1.f3  (.CLK(gated), .D(b2), .SE(scan_en), .SI(b2), .QN(scan_out[1]));
 AND2x2_ASAP7_75t_R logic (.A(a2), .B(b3), .Y(data_out));
endmodule
"""

REPORT = """\
chain 0 clk 3 chain0.f0 chain0.f1 chain0.f2
chain 1 clk 4 chain1.f0 chain1.f1 chain1.f2 chain1.f3
"""


def run(tmp_path, netlist, trace_only=False, report=REPORT):
    path = tmp_path / 'tiny.v'
    path.write_text(netlist)
    command = [sys.executable, SCRIPT, str(path), '--top', 'tiny', '--out', str(tmp_path / 'work'),
               '--simulate', SIMULATE]
    if report:
        (tmp_path / 'chains.txt').write_text(report)
        command += ['--stitch-report', str(tmp_path / 'chains.txt')]
    if trace_only:
        command.append('--trace-only')
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_netlist_passes(tmp_path):
    code, output = run(tmp_path, NETLIST)
    assert code == 0, output
    assert 'chain 0: length 3 inverted 1' in output
    assert 'chain 1: length 4 inverted 1' in output
    assert 'SCAN SHIFT PASS: 2 chains, 7 flops' in output


def test_cut_chain_fails(tmp_path):
    code, output = run(tmp_path, NETLIST.replace('.SI(flip)', ".SI(1'b0)"), trace_only=True)
    assert code == 1 and "chain tied to 1'b0" in output


def test_swapped_flops_fail(tmp_path):
    swapped = NETLIST.replace(
        ' SDFHx1_ASAP7_75t_L \\chain0.f1  (.CLK(gated), .D(a0), .SE(scan_en), .SI(link), .QN(a1));',
        ' SDFHx1_ASAP7_75t_L \\chain0.f1  (.CLK(gated), .D(a0), .SE(scan_en), .SI(a2), .QN(scan_out[0]));').replace(
        ' SDFHx2_ASAP7_75t_SL \\chain0.f2  (.CLK(gated), .D(a1), .SE(scan_en), .SI(a1), .QN(scan_out[0]));',
        ' SDFHx2_ASAP7_75t_SL \\chain0.f2  (.CLK(gated), .D(a1), .SE(scan_en), .SI(link), .QN(a2));')
    assert '.SI(link), .QN(a2)' in swapped
    code, output = run(tmp_path, swapped, trace_only=True)
    assert code == 1 and 'chain 0 differs from the stitch report at flop 1' in output


def test_exchanged_inputs_leave_a_loop(tmp_path):
    exchanged = NETLIST.replace('.SI(b0), .QN(b1)', '.SI(keep), .QN(b1)').replace(
        '.SI(b2), .QN(scan_out[1])', '.SI(b0), .QN(scan_out[1])').replace('.SI(keep)', '.SI(b2)')
    code, output = run(tmp_path, exchanged, trace_only=True)
    assert code == 1 and 'on no chain' in output


def test_logic_on_the_chain_fails(tmp_path):
    code, output = run(tmp_path, NETLIST.replace('.SI(link)', '.SI(data_out)'), trace_only=True)
    assert code == 1 and 'chain passes through AND2x2_ASAP7_75t_R' in output


def test_flop_out_of_shift_fails_in_simulation(tmp_path):
    code, output = run(tmp_path, NETLIST.replace(".SE(scan_en), .SI(flip)", ".SE(1'b0), .SI(flip)"))
    lines = {line.split(':')[0]: line for line in output.splitlines() if 'bits checked' in line}
    assert code == 1
    assert ' 0 wrong' in lines['chain 0'] and ' 0 wrong' not in lines['chain 1']
    assert 'SCAN SHIFT FAIL: simulation' in output


def test_missing_simulator_fails(tmp_path):
    path = tmp_path / 'tiny.v'
    path.write_text(NETLIST)
    result = subprocess.run([sys.executable, SCRIPT, str(path), '--top', 'tiny', '--out', str(tmp_path / 'work'),
                             '--simulate', str(tmp_path / 'none.sh')], capture_output=True, text=True)
    assert result.returncode != 0


@pytest.mark.parametrize('top', ['missing'])
def test_unknown_top_fails(tmp_path, top):
    path = tmp_path / 'tiny.v'
    path.write_text(NETLIST)
    result = subprocess.run([sys.executable, SCRIPT, str(path), '--top', top, '--out', str(tmp_path / 'work')],
                            capture_output=True, text=True)
    assert result.returncode != 0 and 'no module missing' in result.stderr
