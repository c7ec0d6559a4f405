#!/usr/bin/env python3
"""Self-test of check_floorplan.tcl: a placed DEF passes, damaged copies fail.

Usage: test_check_floorplan.py LEVEL DEF WORK_DIR (from the project's root,
with FLOW_BUILD in the environment)
"""

import os
import pathlib
import re
import subprocess
import sys


def run_check(level, def_file, pending=None):
    env = dict(os.environ, LEVEL=level, DEF=str(def_file))
    if pending:
        env["PENDING"] = str(pending)
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/check_floorplan.tcl"],
                            env=env, capture_output=True, text=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, verdicts


def turn_first_macro(text):
    # A bank or partition turned by 90 degrees (DEF orientation E)
    pattern = re.compile(r"^(\s*- \S+ (?:fakeregfile_64x64|fec_decoder|fec_window) \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) \w+ ;", re.M)
    text, count = pattern.subn(r"\1 E ;", text, count=1)
    return text if count else None


def move_first_pin_north(text):
    # The first signal pin of the lower half put on the north edge
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    height = int(die.group(4))
    pins = text.index("\nPINS ")
    pattern = re.compile(r"(\+ NET (?!VDD|VSS)\S+ .*?\+ LAYER (\S+) \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \) )(\w+)", re.S)
    match = next((m for m in pattern.finditer(text, pins) if int(m.group(6)) < height // 2), None)
    if not match:
        return None
    low = int(match.group(3))
    # a pin shape that reaches the north edge, on a layer that runs across it
    layer = "M3" if match.group(2) in ("M4", "M6") else match.group(2)
    head = match.group(1).replace(f"+ LAYER {match.group(2)} ", f"+ LAYER {layer} ")
    return text[:match.start()] + head + str(height + low) + match.group(7) + "N" + text[match.end():]


def move_cell_into_keep_out(text):
    # A placed cell put next to the sensor, inside its keep-out
    sensor = re.search(r"^\s*- u_sensor thermal_sensor \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not sensor:
        return None
    x, y = int(sensor.group(1)), int(sensor.group(2))
    pattern = re.compile(r"^(\s*- \S+ \w+_ASAP7_75t_\w+ \+ PLACED \( )-?\d+ -?\d+( \) \w+)", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{x - 2000} {y}{m.group(2)}", text, count=1)
    return text if count else None


def shift_window(text):
    # The window moved 12 nm east, off the top's tracks and out of line with the decoders
    pattern = re.compile(r"^(\s*- u_window fec_window \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 12}{m.group(3)}", text, count=1)
    return text if count else None


def main():
    level, def_file, work_dir = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    work_dir.mkdir(parents=True, exist_ok=True)
    good = def_file.read_text()
    failures = 0

    code, verdicts = run_check(level, def_file)
    ok = code == 0 and verdicts and not any(v.startswith("FAIL") for v in verdicts)
    print(("PASS" if ok else "FAIL") + f" placed design passes: exit {code}")
    failures += not ok

    cases = [("turned_macro", turn_first_macro, "FAIL macro_orientation"),
             ("pin_off_side", move_first_pin_north, "FAIL pin_sides")]
    if level == "fec_pool":
        cases.append(("cell_in_keep_out", move_cell_into_keep_out, "FAIL keep_out_cells"))
        cases.append(("shifted_window", shift_window, "FAIL straight_crossings"))
    for name, damage, expected in cases:
        text = damage(good)
        if text is None:
            print(f"FAIL {name}: the DEF has nothing to damage")
            failures += 1
            continue
        bad_file = work_dir / f"{name}.def"
        bad_file.write_text(text)
        code, verdicts = run_check(level, bad_file)
        ok = code == 1 and any(v.startswith(expected) for v in verdicts)
        print(("PASS" if ok else "FAIL") + f" {name} is caught: exit {code}, " +
              "; ".join(v for v in verdicts if v.startswith("FAIL")))
        failures += not ok

    # A pending row over a check that passes must fail
    stale = work_dir / "stale_pending"
    stale.write_text(f"floorplan/{level}:macro_orientation listed while it passes\n")
    code, verdicts = run_check(level, def_file, stale)
    ok = code == 1 and any(v.startswith("FAIL pending_row") for v in verdicts)
    print(("PASS" if ok else "FAIL") + f" stale pending row is caught: exit {code}, " +
          "; ".join(v for v in verdicts if v.startswith("FAIL")))
    failures += not ok

    print(f"{len(cases) + 2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
