"""The project's own layout checks pass on good inputs and fail on bad ones."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.strip().splitlines()
    assert len(lines) == 1, result.stdout + result.stderr
    return result.returncode, lines[0]


# SLVT share

LEF = """\
MACRO {name}
  CLASS {kind} ;
  SIZE {width} BY 0.27 ;
END {name}
"""

CELLS = [
    ("INVx1_ASAP7_75t_R", "CORE", 0.162),
    ("INVx1_ASAP7_75t_SL", "CORE", 0.162),
    ("BUFx2_ASAP7_75t_L", "CORE", 0.216),
    ("NOFLAVOUR_CELL", "CORE", 0.216),
    ("FILLER_ASAP7_75t_SL", "CORE SPACER", 0.054),
    ("DECAPx1_ASAP7_75t_SL", "CORE SPACER", 0.216),
    ("TAPCELL_ASAP7_75t_SL", "CORE WELLTAP", 0.108),
    ("fakeregfile_64x64", "BLOCK", 8.36),
]


@pytest.fixture
def lef(tmp_path):
    path = tmp_path / "cells.lef"
    path.write_text("".join(LEF.format(name=name, kind=kind, width=width) for name, kind, width in CELLS))
    return path


def write_def(path, masters, declared=None, extra=""):
    lines = [f"    - u{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    count = len(masters) if declared is None else declared
    path.write_text(f"VERSION 5.8 ;\nDESIGN level ;\nCOMPONENTS {count} ;\n" + "\n".join(lines)
                    + f"\n{extra}END COMPONENTS\nEND DESIGN\n")
    return path


def slvt(lef, *levels):
    args = ["--lef", lef]
    for name, def_file, copies in levels:
        args += ["--level", name, def_file, copies]
    return run("check_slvt.py", *args)


# A quarter of the cells are SLVT, with SLVT fillers, decaps and taps around them
GOOD_LEVEL = ["INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L", "INVx1_ASAP7_75t_R",
              "FILLER_ASAP7_75t_SL", "FILLER_ASAP7_75t_SL", "DECAPx1_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_SL",
              "fakeregfile_64x64"]


def test_slvt_passes_and_ignores_physical_cells(tmp_path, lef):
    status, line = slvt(lef, ("block", write_def(tmp_path / "a.def", GOOD_LEVEL), 2))
    assert status == 0 and line.startswith("PASS slvt") and "block 25.0%" in line


def test_slvt_over_the_limit_fails(tmp_path, lef):
    heavy = write_def(tmp_path / "b.def", ["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R"])
    status, line = slvt(lef, ("block", write_def(tmp_path / "a.def", GOOD_LEVEL), 1), ("top", heavy, 1))
    assert status == 1 and line.startswith("FAIL slvt") and "over the limit: top, whole" in line


def test_slvt_whole_counts_every_copy(tmp_path, lef):
    # 1 of 3 at the top alone is over, but four copies of the block dilute the whole
    top = write_def(tmp_path / "t.def", ["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"])
    block = write_def(tmp_path / "b.def", ["INVx1_ASAP7_75t_R"] * 4)
    status, line = slvt(lef, ("block", block, 4), ("top", top, 1))
    assert status == 1 and "whole 5.3%" in line and line.endswith("over the limit: top")


@pytest.mark.parametrize("damage", ["unparsed", "count", "unknown", "flavour", "missing", "truncated"])
def test_slvt_bad_input_fails(tmp_path, lef, damage):
    path = tmp_path / "bad.def"
    if damage == "unparsed":
        write_def(path, GOOD_LEVEL, extra="    u99 INVx1_ASAP7_75t_R PLACED\n")
    elif damage == "count":
        write_def(path, GOOD_LEVEL, declared=len(GOOD_LEVEL) + 1)
    elif damage == "unknown":
        write_def(path, GOOD_LEVEL + ["NAND2x1_ASAP7_75t_R"])
    elif damage == "flavour":
        write_def(path, GOOD_LEVEL + ["NOFLAVOUR_CELL"])
    elif damage == "truncated":
        write_def(path, GOOD_LEVEL)
        path.write_text(path.read_text().split("END COMPONENTS")[0])
    status, line = slvt(lef, ("block", path, 1))
    assert status == 1 and line.startswith("FAIL slvt")


# Port clocks and budgets

PERIOD = 740.7


def path_line(port, direction, check, arrival, slack, inside_late=400.0, outside_late=400.0,
              launch="clk", capture="clk", instance="u_part", kind="register"):
    inside = [f"{instance}/reg_{port}", f"{inside_late:.1f}", f"{inside_late - 50:.1f}"]
    outside = [f"outside_{port}", f"{outside_late:.1f}", f"{outside_late - 50:.1f}"]
    return "\t".join(["path", instance, port, direction, check, f"{arrival:.1f}", f"{slack:.1f}",
                      launch, capture, *inside, *outside, kind])


def port_table(tmp_path, changes=None, extra_lines=(), name="ss.tsv"):
    """A corner where every budget holds: inputs use 300 of 320 ps, outputs 368.7 of 518.7."""
    lines = {
        "in_max": path_line("in[0]", "input", "max", 700.0, 20.0),
        "in_min": path_line("in[0]", "input", "min", 500.0, 100.0),
        "out_max": path_line("out[0]", "output", "max", 600.0, 100.0),
        "out_min": path_line("out[0]", "output", "min", 500.0, 200.0),
    }
    lines.update(changes or {})
    text = ["corner\tSS", f"period_ps\t{PERIOD}", "clock\tu_part\t100.0\t90.0", *lines.values(), *extra_lines]
    path = tmp_path / name
    path.write_text("\n".join(text) + "\n")
    return path


def port_clocks(*tables):
    return run("check_port_clocks.py", *tables)


def test_port_clocks_pass(tmp_path):
    status, line = port_clocks(port_table(tmp_path))
    assert status == 0 and line.startswith("PASS port_clocks"), line


def test_port_clocks_reports_register_skew(tmp_path):
    changes = {"in_skew": path_line("in[1]", "input", "max", 700.0, 20.0, inside_late=430.0)}
    status, line = port_clocks(port_table(tmp_path, changes))
    assert status == 0 and "skew at the port registers up to 30.0 ps" in line, line


def test_port_clocks_clock_gate_sets_no_mean(tmp_path):
    changes = {"gate": path_line("en[0]", "input", "max", 600.0, 20.0, inside_late=300.0, kind="clock_gate")}
    status, line = port_clocks(port_table(tmp_path, changes))
    assert status == 0 and "skew at the port registers up to 0.0 ps" in line, line


def test_port_clocks_unknown_kind_fails(tmp_path):
    changes = {"gate": path_line("en[0]", "input", "max", 600.0, 20.0, kind="latch?")}
    status, line = port_clocks(port_table(tmp_path, changes))
    assert status == 1 and line.startswith("FAIL port_clocks"), line


def test_port_clocks_untimed_port_is_listed(tmp_path):
    status, line = port_clocks(port_table(tmp_path, extra_lines=["nopath\tu_part\tlast[0]\toutput\tmax"]))
    assert status == 0 and "1 ports untimed" in line


@pytest.mark.parametrize("change", [
    # the partition's port registers 50 ps after the registers they face
    {"in_max": path_line("in[0]", "input", "max", 700.0, 20.0, inside_late=450.0),
     "in_min": path_line("in[0]", "input", "min", 500.0, 100.0, inside_late=450.0),
     "out_max": path_line("out[0]", "output", "max", 600.0, 100.0, inside_late=450.0),
     "out_min": path_line("out[0]", "output", "min", 500.0, 200.0, inside_late=450.0)},
    # the outside takes 330 ps of the 320-ps input budget
    {"in_max": path_line("in[0]", "input", "max", 730.0, 20.0)},
    # data arrives before the partition's clock
    {"in_min": path_line("in[0]", "input", "min", 340.0, 100.0)},
    # the outside needs 530 ps of the 518.7-ps output budget
    {"out_max": path_line("out[0]", "output", "max", 500.0, 38.7)},
    # two port registers clocked 40 ps either side of the port registers' mean
    {"in_skew_late": path_line("in[1]", "input", "max", 700.0, 20.0, inside_late=440.0),
     "in_skew_early": path_line("in[2]", "input", "max", 700.0, 20.0, inside_late=360.0)},
    # the outside holds the data 12 ps past the clock
    {"out_min": path_line("out[0]", "output", "min", 500.0, 80.0)},
    # a path from the sensor clock across the boundary
    {"in_max": path_line("in[0]", "input", "max", 700.0, 20.0, launch="sensor_clk")},
])
def test_port_clocks_miss_fails(tmp_path, change):
    status, line = port_clocks(port_table(tmp_path, change))
    assert status == 1 and line.startswith("FAIL port_clocks") and "0 misses" not in line, line


@pytest.mark.parametrize("bad_line", [
    "path\tu_part\tin[1]\tinput\tmax\t700.0\t20.0\tclk\tclk\tu_part/r\tnan\t350.0\to\t400.0\t350.0",
    "path\tu_part\tin[1]\tinput\tmax\t700.0",
    "path\tu_part\tin[1]\tsideways\tmax\t700.0\t20.0\tclk\tclk\tu_part/r\t400.0\t350.0\to\t400.0\t350.0",
    "path\tu_other\tin[1]\tinput\tmax\t700.0\t20.0\tclk\tclk\tu_other/r\t400.0\t350.0\to\t400.0\t350.0",
    "Error: something the timer said",
])
def test_port_clocks_bad_table_fails(tmp_path, bad_line):
    status, line = port_clocks(port_table(tmp_path, extra_lines=[bad_line]))
    assert status == 1 and line.startswith("FAIL port_clocks:"), line


BUDGETS = """\
# partition\tports\tdirection\tbudget_ps\tinterface
part\treset\tinput\t200\treset
part\tin\tinput\t320\tdata in
part\tout\toutput\t518.7\tdata out
"""


def budget_clocks(tmp_path, changes=None, budgets=BUDGETS, instances=("u_*=part",)):
    table = tmp_path / "budgets.tsv"
    table.write_text(budgets)
    args = [port_table(tmp_path, changes), "--budgets", table]
    for entry in instances:
        args += ["--instance", entry]
    return port_clocks(*args)


def test_port_clocks_budget_table_pass(tmp_path):
    changes = {"reset": path_line("reset", "input", "max", 590.0, 100.0)}
    status, line = budget_clocks(tmp_path, changes)
    assert status == 0 and line.startswith("PASS port_clocks") and "least margin 10.0 ps at u_part/reset" in line, line


@pytest.mark.parametrize("change, budgets, instances", [
    # the reset takes 210 ps of its own 200-ps budget, within the 320 ps of other inputs
    ({"reset": path_line("reset", "input", "max", 610.0, 100.0)}, BUDGETS, ("u_*=part",)),
    # a pin that the table does not name
    ({"extra": path_line("spare_in", "input", "max", 600.0, 100.0)}, BUDGETS, ("u_*=part",)),
    # an instance of no named partition
    ({}, BUDGETS, ("u_decoder_*=part",)),
    # a table without the output row
    ({}, BUDGETS.replace("part\tout\toutput\t518.7\tdata out\n", ""), ("u_*=part",)),
    # a table line that does not parse
    ({}, BUDGETS + "part\tin\tinput\n", ("u_*=part",)),
])
def test_port_clocks_budget_table_fails(tmp_path, change, budgets, instances):
    status, line = budget_clocks(tmp_path, change, budgets, instances)
    assert status == 1 and line.startswith("FAIL port_clocks"), line


def test_port_clocks_missing_or_empty_table_fails(tmp_path):
    assert port_clocks(tmp_path / "none.tsv")[0] == 1
    empty = tmp_path / "empty.tsv"
    empty.write_text("corner\tSS\nperiod_ps\t740.7\n")
    assert port_clocks(empty)[0] == 1


def test_port_clocks_timer_fails_on_missing_layout(tmp_path):
    # The table's writer stops when a level's netlist is missing
    timer = os.environ.get("OPENROAD_EXE", "openroad")
    bank_lib = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
    env = dict(os.environ, CORNER="SS", FLOW_BUILD=str(tmp_path), BANK_LIB=str(bank_lib),
               OUT=str(tmp_path / "table.tsv"))
    result = subprocess.run([timer, "-exit", "-no_init", "scripts/check_port_clocks.tcl"], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "fec_decoder/final/final.v" in result.stdout + result.stderr
    assert not (tmp_path / "table.tsv").exists()


# IR split

def ir_report(path, drops, status="pass"):
    checks = {}
    if drops is not None:
        items = [{"name": f"drop/{net}", "status": status, "text": f"{drop} % (at most 2), 9.0 mV at _001_ (1.0, 2.0)"}
                 for net, drop in drops.items()]
        checks["ir"] = {"status": status, "items": items, "figures": {}}
    path.write_text(json.dumps({"verdict": "FAIL", "checks": checks}))
    return path


def ir_split(tmp_path, top, decoder, window, decoder_status="pass"):
    return run("check_ir_split.py",
               "--top", "fec_pool", ir_report(tmp_path / "top.json", top),
               "--partition", "fec_decoder", ir_report(tmp_path / "decoder.json", decoder, decoder_status),
               "--partition", "fec_window", ir_report(tmp_path / "window.json", window),
               "--whole", "VDD", "3.0")


def test_ir_split_pass(tmp_path):
    status, line = ir_split(tmp_path, {"VDD": 1.8, "VSS": 1.7, "VDD_SENSOR": 0.4},
                            {"VDD": 0.9, "VSS": 0.8}, {"VDD": 1.1, "VSS": 0.7})
    assert status == 0 and line.startswith("PASS ir_split") and "VDD 2.90%" in line, line


def test_ir_split_sum_over_fails(tmp_path):
    # Each level within its own share, but the top and the window add to 3.1%
    status, line = ir_split(tmp_path, {"VDD": 1.95, "VSS": 1.0}, {"VDD": 0.9}, {"VDD": 1.15})
    assert status == 1 and line.startswith("FAIL ir_split") and "fec_window" in line, line


@pytest.mark.parametrize("damage", ["no_ir", "not_run", "no_net", "bad_text", "missing", "not_json"])
def test_ir_split_bad_report_fails(tmp_path, damage):
    top = {"VDD": 1.0}
    decoder = {"VDD": 0.5}
    status = "pass"
    if damage == "no_ir":
        decoder = None
    elif damage == "not_run":
        status = "not_run"
    elif damage == "no_net":
        top = {"VSS": 1.0}
    if damage in ("bad_text", "missing", "not_json"):
        ir_split(tmp_path, top, decoder, {"VDD": 0.5})
        window = tmp_path / "window.json"
        if damage == "bad_text":
            window.write_text(json.dumps({"checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "text": "see log"}]}}}))
        elif damage == "missing":
            window.unlink()
        else:
            window.write_text("{ report")
        code, line = run("check_ir_split.py", "--top", "fec_pool", tmp_path / "top.json",
                         "--partition", "fec_decoder", tmp_path / "decoder.json",
                         "--partition", "fec_window", window, "--whole", "VDD", "3.0")
    else:
        code, line = ir_split(tmp_path, top, decoder, {"VDD": 0.5}, decoder_status=status)
    assert code == 1 and line.startswith("FAIL ir_split"), line
