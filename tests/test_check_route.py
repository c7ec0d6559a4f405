"""scripts/check_route.py on made-up reports of the ECO stage, good and bad."""

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "check_route.py"
LEVEL = "fec_window"

SUMMARY = "{level} {stage} ({corners}): setup WNS {setup} ps, TNS 0.0 ps, 0 failing; hold WNS {hold} ps, TNS 0.0 ps, 0 failing\n"

ROUTE_LOG = """[INFO DRT-0194] Start detail routing.
[INFO DRT-0199]   Number of violations = 12.
[INFO DRT-0199]   Number of violations = {count}.
[INFO DRT-0198] Complete detail routing.
{uncounted}[INFO DRT-0199]   Number of violations = {count}.
"""

VIOLATION = """violation type: Short
\tsrcs: net:_0042_ net:_0043_
\tbbox = (10.3710, 18.9960) - (10.3950, 19.0090) on Layer M3
"""

DEF = """VERSION 5.8 ;
DESIGN fec_window ;
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 100 200 ) ( 300 * )
      NEW M3 ( 300 200 ) VIA34 ;
    - spare ( u_tie H ) + USE SIGNAL ;
    - {name} ( u_a Y ) ( u_b A ) ( u_c B ) + USE SIGNAL{wiring} ;
END NETS
END DESIGN
"""


ECO_LINE = "eco changes: {changes}; misses before: setup 0 hold {changes} slew 0 capacitance 0 fanout 0 held 0\n"


# The ECO stage's folder: the routed reports passed on unchanged, or those of
# its own routing after `changes` repairs
def make_level(root, setup=5.5, hold=10.1, violations=0, uncounted="", wiring="\n      + ROUTED M2 ( 1 2 ) ( 3 * )",
               net="_0100_", final=True, changes=0):
    eco = root / LEVEL / "eco"
    eco.mkdir(parents=True)
    (eco / "drc.rpt").write_text(VIOLATION * violations)
    (eco / "drc_final.rpt").write_text(VIOLATION * violations)
    (eco / ("eco.log" if changes else "routed.log")).write_text(ROUTE_LOG.format(count=violations, uncounted=uncounted))
    stage = "eco" if changes else "routed"
    (eco / "timing.txt").write_text(SUMMARY.format(level=LEVEL, stage=stage, corners="SS,FF", setup=setup, hold=hold)
                                    + ECO_LINE.format(changes=changes))
    (eco / "eco.def").write_text(DEF.format(name=net, wiring=wiring))
    if final:
        (root / LEVEL / "final").mkdir()
        (root / LEVEL / "final/timing.txt").write_text(
            SUMMARY.format(level=LEVEL, stage="final", corners="SS,FF", setup=setup, hold=hold))
        for name, stage, corners in (("shift_ss_ff", "shift", "SS,FF"), ("func_tt", "func", "TT")):
            folder = root / LEVEL / f"final/timing_{name}"
            folder.mkdir()
            (folder / "timing.txt").write_text(
                SUMMARY.format(level=LEVEL, stage=stage, corners=corners, setup=100.0, hold=15.0))
    return eco


def run(root, pending="", final=True):
    pending_file = root / "pending"
    pending_file.write_text(pending)
    command = [sys.executable, str(SCRIPT), "--build", str(root), "--pending", str(pending_file)]
    command += ["--final"] if final else []
    result = subprocess.run(command + [LEVEL], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_level_passes(tmp_path):
    make_level(tmp_path)
    status, output = run(tmp_path)
    assert status == 0, output
    assert output.count("PASS") == 3


def test_router_violation_fails(tmp_path):
    make_level(tmp_path, violations=2)
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL fec_window drc" in output and "Short/M3 (2)" in output


def test_uncounted_violation_fails(tmp_path):
    line = ("[WARNING DRT-9916] 2 violation(s) among cells, or of supplies at pads, fill and blockages, "
            "are not counted (first: Lef58EolKeepOut on M2); check_drc lists them.\n")
    make_level(tmp_path, uncounted=line)
    status, output = run(tmp_path)
    assert status == 1
    assert "uncounted/Lef58EolKeepOut/M2 (2)" in output


def test_pending_row_covers_violation(tmp_path):
    make_level(tmp_path, violations=1)
    status, output = run(tmp_path, "route/fec_window:drc:Short/* one short left on M3 beside the banks\n")
    assert status == 0, output
    assert "OPEN fec_window drc" in output


def test_pending_row_that_covers_nothing_fails(tmp_path):
    make_level(tmp_path)
    status, output = run(tmp_path, "route/fec_*:drc old shorts now mended by the router\n")
    assert status == 1
    assert "nothing fails under it" in output


@pytest.mark.parametrize("row", ["route/fec_window:timing setup misses at the slow corner",
                                 "route/fec_window:drc short"])
def test_bad_pending_row_fails(tmp_path, row):
    make_level(tmp_path)
    status, output = run(tmp_path, row + "\n")
    assert status == 1
    assert "FAIL pending list" in output


def test_negative_setup_fails(tmp_path):
    make_level(tmp_path, setup=-3.2)
    status, output = run(tmp_path)
    assert status == 1
    assert "setup/eco (-3.2)" in output and "setup/final (-3.2)" in output


def test_negative_hold_in_a_final_session_fails(tmp_path):
    make_level(tmp_path)
    path = tmp_path / LEVEL / "final/timing_func_tt/timing.txt"
    path.write_text(SUMMARY.format(level=LEVEL, stage="func", corners="TT", setup=100.0, hold=-0.4))
    status, output = run(tmp_path)
    assert status == 1
    assert "hold/func_tt (-0.4)" in output


def test_unrouted_net_fails(tmp_path):
    make_level(tmp_path, wiring="", net="u_seq/load_beat")
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL fec_window unrouted" in output and "u_seq/load_beat" in output


@pytest.mark.parametrize("name", ["drc_final.rpt", "drc.rpt", "routed.log", "timing.txt", "eco.def"])
def test_missing_report_fails(tmp_path, name):
    eco = make_level(tmp_path)
    (eco / name).unlink()
    status, output = run(tmp_path)
    assert status == 1
    assert "can't be judged" in output


def test_missing_final_timing_fails(tmp_path):
    make_level(tmp_path, final=False)
    assert run(tmp_path, final=False)[0] == 0
    status, output = run(tmp_path)
    assert status == 1
    assert "can't be judged" in output


def test_unparsable_reports_fail(tmp_path):
    eco = make_level(tmp_path, violations=1)
    (eco / "drc_final.rpt").write_text(VIOLATION.replace("bbox =", "box:"))
    (eco / "timing.txt").write_text("fec_window route: setup met\n" + ECO_LINE.format(changes=0))
    (eco / "eco.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    status, output = run(tmp_path)
    assert status == 1
    assert output.count("can't be judged") == 3


def test_unfinished_route_fails(tmp_path):
    eco = make_level(tmp_path)
    (eco / "routed.log").write_text("[INFO DRT-0194] Start detail routing.\n")
    status, output = run(tmp_path)
    assert status == 1
    assert "did not complete" in output


def test_count_beyond_report_fails(tmp_path):
    eco = make_level(tmp_path)
    (eco / "routed.log").write_text(ROUTE_LOG.format(count=4, uncounted=""))
    status, output = run(tmp_path)
    assert status == 1
    assert "routed.log counts 4" in output


def test_summary_of_another_level_fails(tmp_path):
    eco = make_level(tmp_path)
    (eco / "timing.txt").write_text(SUMMARY.format(level="fec_pool", stage="routed", corners="SS,FF", setup=1, hold=1)
                                    + ECO_LINE.format(changes=0))
    status, output = run(tmp_path)
    assert status == 1
    assert "not fec_window" in output


def test_rerouted_eco_is_judged_on_its_own_reports(tmp_path):
    eco = make_level(tmp_path, changes=40)
    assert run(tmp_path)[0] == 0
    (eco / "drc_final.rpt").write_text(VIOLATION)
    (eco / "eco.log").write_text(ROUTE_LOG.format(count=1, uncounted=""))
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL fec_window drc" in output and "routed again after 40 ECO changes" in output


def test_routed_stage_is_not_read(tmp_path):
    make_level(tmp_path)
    route = tmp_path / LEVEL / "route"
    route.mkdir()
    (route / "drc_final.rpt").write_text(VIOLATION * 3)
    (route / "route.def").write_text(DEF.format(name="u_seq/load_beat", wiring=""))
    status, output = run(tmp_path)
    assert status == 0, output


def test_rerouted_eco_without_its_log_fails(tmp_path):
    eco = make_level(tmp_path, changes=3)
    (eco / "eco.log").rename(eco / "routed.log")
    status, output = run(tmp_path)
    assert status == 1
    assert "eco.log" in output and "can't be judged" in output


def test_eco_summary_without_changes_line_fails(tmp_path):
    eco = make_level(tmp_path)
    (eco / "timing.txt").write_text(SUMMARY.format(level=LEVEL, stage="routed", corners="SS,FF", setup=5.5, hold=10.1))
    status, output = run(tmp_path)
    assert status == 1
    assert "no line of ECO changes" in output
