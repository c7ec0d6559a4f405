"""scripts/check_sdc.py on made-up written constraints and slack summaries."""

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "check_sdc.py"

SDC = """\
current_design fec_window
create_clock -name clk -period 740.7000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 320.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] -add_delay -max [get_ports {a}]
"""
SUMMARY = "fec_window func {session} (SS,FF): setup WNS {setup} ps, hold WNS {hold} ps\n"


def check(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--sdc", str(tmp_path / "func.sdc"),
                             "--written", str(tmp_path / "written.txt"), "--readback", str(tmp_path / "read.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def run(tmp_path, sdc=SDC, setup=("7.0312", "7.0312"), hold=("10.1000", "10.1000"), read_level="fec_window"):
    (tmp_path / "func.sdc").write_text(sdc)
    (tmp_path / "written.txt").write_text(SUMMARY.format(session="written", setup=setup[0], hold=hold[0]))
    (tmp_path / "read.txt").write_text(
        SUMMARY.format(session="read", setup=setup[1], hold=hold[1]).replace("fec_window", read_level))
    return check(tmp_path)


def test_standalone_file_with_equal_slack_passes(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert output.startswith("PASS sdc fec_window func: setup 7.0312 / 7.0312 ps")


@pytest.mark.parametrize("line, name", [
    ("source /opt/signoff/sdc.tcl\n", "a source command"),
    ("set_input_delay 1 -clock clk [get_ports {b}] ;# from /opt/signoff\n", "sign-off installation"),
    ("set_output_delay {*}[at_mean_arrival clk] -max 440 [get_ports {y}]\n", "at_mean_arrival"),
])
def test_helper_left_in_the_file_fails(tmp_path, line, name):
    status, output = run(tmp_path, sdc=SDC + line)
    assert status == 1
    assert output.startswith("FAIL sdc") and name in output and "func.sdc:5" in output


def test_other_slack_on_reading_back_fails(tmp_path):
    status, output = run(tmp_path, hold=("10.1000", "9.8000"))
    assert status == 1
    assert "hold WNS 10.1000 ps written, 9.8000 ps read back" in output


def test_slack_within_the_tolerance_passes(tmp_path):
    assert run(tmp_path, setup=("7.0312", "7.0500"))[0] == 0


def test_unbounded_slack_on_one_side_fails(tmp_path):
    status, output = run(tmp_path, setup=("INF", "3.2000"))
    assert status == 1
    assert "setup WNS INF ps written" in output


@pytest.mark.parametrize("damage", ["no clock", "empty summary", "other level"])
def test_unjudgeable_input_fails(tmp_path, damage):
    if damage == "no clock":
        status, output = run(tmp_path, sdc=SDC.replace("create_clock", "# create_clock"))
    elif damage == "other level":
        status, output = run(tmp_path, read_level="fec_decoder")
    else:
        run(tmp_path)
        (tmp_path / "read.txt").write_text("")
        status, output = check(tmp_path)
    assert status == 1
    assert output.startswith("FAIL sdc: can't be judged")


def test_missing_file_fails(tmp_path):
    run(tmp_path)
    (tmp_path / "func.sdc").unlink()
    status, output = check(tmp_path)
    assert status == 1
    assert "can't be judged" in output
