"""Budget views raise the budgeted setup and late clock-to-output values and nothing else."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

LIB = """\
library (part_ss) {
  time_unit : "1ps";
  cell (part) {
    pin("clk") {
      direction : input;
    }
    bus("in") {
      direction : input;
    pin("in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10.0,20.0",\\
 "30.0,40.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("50.0,60.0",\\
 "300.0,80.0");
        }
        fall_constraint(template_1) {
 values("55.0,65.0");
        }
      }
    }
    }
    pin("scan_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("5.0,6.0");
        }
      }
    }
    pin("out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("100.0,400.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("110.0,420.0");
        }
        rise_transition(template_3) {
 values("8.0,16.0");
        }
      }
    }
  }
}
"""

BUDGETS = "part\tin\tinput\t320\tdata in\npart\tout\toutput\t518.7\tdata out\n"
INSERTION = ("corner\tSS\nport_registers\t10\nclock_port_late\t0.00\nclock_port_early\t0.00\n"
             "insertion_late\t200.00\ninsertion_early\t180.00\n")


def budget_view(tmp_path, lib=LIB, budgets=BUDGETS, insertion=INSERTION):
    for name, text in (("part_ss.lib", lib), ("budgets.tsv", budgets), ("insertion.tsv", insertion)):
        (tmp_path / name).write_text(text)
    out = tmp_path / "part_ss_budget.lib"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/budget_view.py"), "--lib", tmp_path / "part_ss.lib",
                             "--insertion", tmp_path / "insertion.tsv", "--budgets", tmp_path / "budgets.tsv",
                             "--partition", "part", "--margin", "30", "--out", out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, out


def test_budget_view_raises_budgeted_values(tmp_path):
    status, message, out = budget_view(tmp_path)
    assert status == 0, message
    text = out.read_text()
    # setup floor: 740.7 - 22 - 320 - 200 + 30 = 228.7
    assert 'values("228.70,228.70",\\\n "300.0,228.70");' in text
    assert 'values("228.70,228.70");' in text
    # hold, the scan input and the early clock-to-output stay
    assert 'values("10.0,20.0",' in text and 'values("5.0,6.0");' in text
    assert 'values("100.0,400.0");' in text
    # late clock-to-output floor: 740.7 - 22 - 518.7 + 180 + 30 = 410.0; transitions stay
    assert 'values("410.00,420.0");' in text and 'values("8.0,16.0");' in text
    assert "library (part_ss_budget)" in text
    assert "1 input and 1 output pins budgeted" in message


@pytest.mark.parametrize("change", [
    {"insertion": INSERTION.replace("insertion_late\t200.00\n", "")},
    {"insertion": INSERTION.replace("clock_port_late\t0.00", "clock_port_late\t12.00")},
    {"budgets": "part\tin\tinput\t320\tdata in\n"},
    {"budgets": "other\tin\tinput\t320\tdata in\nother\tout\toutput\t518.7\tdata out\n"},
    {"budgets": "part\tin\tsideways\t320\tdata in\n"},
    {"lib": LIB.replace("library (part_ss) {", "")},
])
def test_budget_view_bad_input_fails(tmp_path, change):
    status, message, out = budget_view(tmp_path, **change)
    assert status == 1 and message.startswith("budget_view:"), message
    assert not out.exists()
