#!/usr/bin/env python3
"""Hand-off folder of every level: views, port budget tables and the manifest."""

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
FLAT_RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
PORT_CLOCK_CORNERS = ("ss", "ff")
SLACK_COLUMNS = ("top_setup_ps", "top_hold_ps", "flat_setup_ps", "flat_hold_ps")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no commit to name: {error}")
    return head.stdout.strip() + (" dirty" if status.stdout.strip() else "")


# Views of each kind: where the flow writes them and the target that makes them
def flow_views(level, flow, kinds):
    views = []
    if "gds" in kinds:
        views.append((f"{level}.gds", flow / level / "final/final.gds", f"gds-{level}"))
    if "lef" in kinds:
        views.append((f"{level}.lef", flow / level / "abstract" / f"{level}.lef", f"abstract-{level}"))
    if "lib" in kinds:
        views += [(f"{level}_{corner}.lib", flow / level / "abstract" / f"{level}_{corner}.lib", f"abstract-{level}")
                  for corner in CORNERS]
    if "netlist" in kinds:
        views.append((f"{level}.v", flow / level / "final/final.v", f"final-{level}"))
    if "spef" in kinds:
        views += [(f"{level}_{corner}.spef", flow / level / "parasitics" / f"{level}_{corner}.spef",
                   f"parasitics-{level}") for corner in CORNERS]
    return views


def macro_views(name, root):
    views = [(f"{name}.lef", root / "views" / f"{name}.lef", "handoff")]
    views += [(f"{name}_{corner}.lib", root / "views" / f"{name}_{corner}.lib", "handoff") for corner in CORNERS]
    views.append((f"{name}.v", root / "rtl/macro" / f"{name}.v", "handoff"))
    return views


# Constraints of each mode as the timer wrote them, once read back and checked
def sdc_views(level, flow):
    views = []
    for mode in MODES:
        written = flow / level / "sdc" / f"{mode}.sdc"
        checked = flow / level / "sdc" / f"{mode}.checked"
        if not written.is_file():
            raise HandoffError(f"written constraints missing: {written}")
        if not checked.is_file() or not checked.read_text().startswith("PASS"):
            raise HandoffError(f"{written}: no passing read-back check in {checked}")
        if checked.stat().st_mtime < written.stat().st_mtime:
            raise HandoffError(f"{checked} is older than {written}")
        views.append((f"sdc/{mode}.sdc", written, f"sdc-{level}"))
    return views


# The timer writes one command a line, with a backslash before each line
# break inside a command, and names every object in braces
PORTS = re.compile(r"\[get_ports (?:\{([^{}]*)\}|([^\s\]]+))\]")
CLOCK = re.compile(r"-clock \[get_clocks (?:\{([^{}]*)\}|([^\s\]]+))\]")
NUMBER = re.compile(r"^-?\d+(\.\d*)?$")


def read_constraints(path):
    """Clocks, delays, constants and setup false paths of the ports, from a written SDC."""
    found = {"period": {}, "setup_uncertainty": {}, "clock_ports": {}, "delays": [], "constants": {},
             "setup_false": set()}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        ports = [port for braced, bare in PORTS.findall(line) for port in (braced or bare).split()]
        numbers = [float(word) for word in words[1:] if NUMBER.match(word)]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            found["period"][name] = float(words[words.index("-period") + 1])
            for port in ports:
                found["clock_ports"][port] = name
        elif command == "set_clock_uncertainty" and "-setup" in words:
            found["setup_uncertainty"][words[-1].strip("{}")] = numbers[0]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = CLOCK.search(line)
            if not clock or len(numbers) != 1 or len(ports) != 1:
                raise HandoffError(f"{path}: not a delay of one clock, value and port: {line[:100]}")
            side = "min" if "-min" in words and "-max" not in words else "max"
            found["delays"].append((ports[0], command.split("_")[1], side, clock.group(1) or clock.group(2), numbers[0]))
        elif command == "set_case_analysis":
            for port in ports:
                found["constants"][port] = words[1]
        elif command == "set_false_path" and "-setup" in words and "-hold" not in words:
            found["setup_false"].update(ports)
    if not found["period"]:
        raise HandoffError(f"{path}: no clock")
    return found


def lef_ports(lef_file, macro):
    ports = {}
    supplies = set()
    current = None
    inside = False
    for line in Path(lef_file).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            current = words[1]
        elif inside and current and words[:1] == ["DIRECTION"]:
            ports[current] = words[1].lower()
        elif inside and current and words[:2] == ["END", current]:
            current = None
        elif inside and current and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supplies.add(current)
    ports = {port: direction for port, direction in ports.items() if port not in supplies}
    if not ports:
        raise HandoffError(f"{lef_file}: no signal pins of {macro}")
    return ports


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_limits(config_file):
    with open(config_file, "rb") as config:
        entries = tomllib.load(config).get("timing", {}).get("port", [])
    if not entries:
        raise HandoffError(f"{config_file}: no [[timing.port]] entries")
    return entries


def limit_pct(entries, port, direction):
    key = f"{direction}_pct"
    found = None
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            found = entry[key][1]
    return found


def instances_of(top_netlist, level):
    pattern = re.compile(rf"^\s*{level}\s+(\S+)\s*\(")
    with open(top_netlist) as netlist:
        found = [match.group(1) for match in map(pattern.match, netlist) if match]
    if not found:
        raise HandoffError(f"{top_netlist}: no instance of {level}")
    return found


def worst(values):
    return min(values) if values else None


def read_port_clocks(checks, instances):
    """Setup and hold slack through each partition pin, from the port clock check."""
    slack = {}
    for corner in PORT_CLOCK_CORNERS:
        table = checks / f"port_clocks_{corner}.tsv"
        if not table.is_file():
            raise HandoffError(f"port clock table missing: {table}")
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] not in ("path", "nopath") or fields[1] not in instances:
                continue
            entry = slack.setdefault(fields[2], {"max": [], "min": [], "notes": set()})
            if fields[0] == "nopath":
                entry["notes"].add("no path in func at the top")
            else:
                entry[fields[4]].append(float(fields[6]))
    return slack


def read_flat(flat, instances):
    slack = {}
    for run in FLAT_RUNS:
        table = flat / run / "ports.tsv"
        if not table.is_file():
            raise HandoffError(f"flat timing pin table missing: {table}")
        with open(table) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                if row["instance"] not in instances:
                    continue
                entry = slack.setdefault(row["port"], {"max": [], "min": [], "notes": set()})
                for side, column in (("max", "setup_ps"), ("min", "hold_ps")):
                    if row[column] != "none":
                        entry[side].append(float(row[column]))
                if row.get("note"):
                    entry["notes"].add((row["note"], run))
    return slack


def figure(value):
    return "" if value is None else f"{value:.1f}"


# Why a pin has no slack at the top or in flat timing, from the written
# constraints and the notes of the measurements
def reasons(row, modes):
    common = []
    if row["clock_source"]:
        common.append(f"source of clock {row['clock_source']}")
    constants = [f"{modes[mode]['constants'][row['first']]} in {mode}" for mode in MODES
                 if row["first"] in modes[mode]["constants"]]
    if constants:
        common.append("constant under case analysis, " + " and ".join(constants))
    false_modes = [mode for mode in MODES if row["first"] in modes[mode]["setup_false"]]
    if false_modes:
        common.append(f"setup false in {' and '.join(false_modes)}")
    top = list(common)
    if not row["top_seen"] and not row["clock_source"]:
        top.append("the port clock check times data pins in func alone")
    top += sorted(row["top_notes"])
    flat = list(common)
    runs = {}
    for note, run in row["flat_notes"]:
        runs.setdefault(note, []).append(run)
    for note, found in sorted(runs.items()):
        where = "every flat run" if len(found) == len(FLAT_RUNS) else \
            "flat " + ", ".join(run.replace("_", " ") for run in FLAT_RUNS if run in found)
        flat.append(f"{note} in {where}")
    return top, flat


def port_table(level, lef_file, sdc_dir, config_file, top_netlist, checks, flat):
    ports = lef_ports(lef_file, level)
    modes = {mode: read_constraints(sdc_dir / f"{mode}.sdc") for mode in MODES}
    func = modes["func"]
    limits = port_limits(config_file)
    instances = instances_of(top_netlist, level)
    top = read_port_clocks(checks, instances)
    flat_slack = read_flat(flat, instances)

    unknown = sorted((set(top) | set(flat_slack)) - set(ports))
    if unknown:
        raise HandoffError(f"{level}: measured pins not in the abstract: {', '.join(unknown[:5])}")

    rows = {}
    for port, direction in ports.items():
        name = bus(port)
        row = rows.setdefault(name, {
            "port": name, "first": port, "direction": direction, "width": 0, "clock": "", "clock_source": "",
            "outside_ps": None, "limit_pct": None, "top": {"max": [], "min": []}, "flat": {"max": [], "min": []},
            "top_seen": False, "flat_seen": False, "top_notes": set(), "flat_notes": set()})
        row["width"] += 1
        if port in func["clock_ports"]:
            row["clock_source"] = row["clock"] = func["clock_ports"][port]
        # The last delay of a pin holds, as in the timer; a bus takes its largest
        last = None
        for delay_port, kind, side, clock, value in func["delays"]:
            if delay_port == port and side == "max":
                last = (clock, value)
        if last:
            row["clock"] = last[0]
            row["outside_ps"] = max(row["outside_ps"] or 0.0, last[1])
        elif not row["clock_source"]:
            raise HandoffError(f"{level}/{port}: no input or output delay in the written func.sdc")
        if not row["clock_source"]:
            row["limit_pct"] = limit_pct(limits, port, direction)
        for source, key in ((top, "top"), (flat_slack, "flat")):
            if port in source:
                row[f"{key}_seen"] = True
                row[f"{key}_notes"] |= source[port]["notes"]
                for side in ("max", "min"):
                    row[key][side] += source[port][side]

    table = []
    for row in rows.values():
        outside = row["outside_ps"]
        clock = row["clock"]
        period = func["period"].get(clock)
        uncertainty = func["setup_uncertainty"].get(clock, 0.0)
        entry = {
            "port": row["port"] + (f"[{row['width'] - 1}:0]" if row["width"] > 1 else ""),
            "direction": row["direction"],
            "clock": clock + (" (source)" if row["clock_source"] else ""),
            "budget_outside_ps": figure(outside),
            "budget_inside_ps": figure(None if outside is None or period is None else period - uncertainty - outside),
            "limit_outside_pct": "" if row["limit_pct"] is None else f"{row['limit_pct']:g}",
            "top_setup_ps": figure(worst(row["top"]["max"])),
            "top_hold_ps": figure(worst(row["top"]["min"])),
            "flat_setup_ps": figure(worst(row["flat"]["max"])),
            "flat_hold_ps": figure(worst(row["flat"]["min"])),
        }
        if not row["clock_source"] and not row["flat_seen"]:
            raise HandoffError(f"{level}/{row['port']}: flat timing does not report it")
        if not row["clock_source"] and not row["top_seen"] and not any(
                row["first"] in modes["func"][key] for key in ("constants", "setup_false")):
            raise HandoffError(f"{level}/{row['port']}: the port clock check does not report it")
        why = []
        for source, found in zip(("top", "flat"), reasons(row, modes)):
            if entry[f"{source}_setup_ps"] and entry[f"{source}_hold_ps"]:
                continue
            if not found:
                raise HandoffError(f"{level}/{row['port']}: no {source} slack measured and no reason found")
            why += [reason for reason in found if reason not in why]
        entry["no_slack_because"] = "; ".join(why)
        table.append(entry)
    return table, func["period"], func["setup_uncertainty"]


TABLE_NOTE = """\
Port budgets of {level}
{underline}

Budgets are read from ``sdc/func.sdc`` of this level, as the timer wrote it, at a period of
{period:g} ps with {uncertainty:g} ps setup uncertainty on ``clk``. The outside budget is the
port's input or output delay, counted from the mean clock arrival at the registers (the
reference pin of the delay), and the inside budget is what is left of the period. Shift
scales both with its period. ``limit_outside_pct`` is the sign-off bar on the outside
budget as a share of the period. Slack is the worst over every bit{instances}.
``top_*`` comes from the port clock check (the pool with the partitions' routed netlists,
func mode, SS and FF, data pins only) and ``flat_*`` from the flat timing runs (func and
shift, SS and FF). Where a slack is missing, ``no_slack_because`` gives the reason. The
figures are those of the build that the manifest names.

{table}
"""


def write_port_table(out_dir, level, table, period, uncertainty, instances):
    columns = list(table[0].keys())
    with open(out_dir / f"{level}_ports.csv", "w", newline="") as text:
        writer = csv.DictWriter(text, fieldnames=columns)
        writer.writeheader()
        writer.writerows(table)
    def cell(row, column):
        return row[column] or ("" if column == "no_slack_because" else "none")

    widths = [max(len(column), *(len(cell(row, column)) for row in table)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(cell(row, column).ljust(width) for column, width in zip(columns, widths)).rstrip()
              for row in table]
    lines.append(rule)
    title = f"Port budgets of {level}"
    text = TABLE_NOTE.format(
        level=level, underline="=" * len(title), period=period["clk"], uncertainty=uncertainty.get("clk", 0.0),
        instances=f" and over the instances {', '.join(instances)}" if len(instances) > 1 else "", table="@")
    paragraphs = [paragraph if paragraph.startswith(title) or paragraph == "@" else
                  textwrap.fill(" ".join(paragraph.split()), 92) for paragraph in text.split("\n\n")]
    (out_dir / f"{level}_ports.rst").write_text("\n\n".join(paragraphs).replace("@", "\n".join(lines)))


def copy_views(out_dir, views):
    missing = [str(source) for _, source, _ in views if not Path(source).is_file()]
    if missing:
        raise HandoffError("views missing: " + ", ".join(missing))
    made = []
    for name, source, target in views:
        destination = out_dir / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        made.append((destination, target, source))
    return made


def write_manifest(out, made, commit, root, release):
    manifest = out / "MANIFEST.csv"
    listed = {path.resolve() for path, _, _ in made}
    stray = [path for path in out.rglob("*") if path.is_file() and path.resolve() not in listed and path != manifest]
    if stray:
        raise HandoffError(f"files in {out} that nothing made: {', '.join(map(str, stray[:5]))}")
    with open(manifest, "w", newline="") as text:
        writer = csv.writer(text)
        writer.writerow(["file", "target", "source", "sha256", "commit", "release"])
        for path, target, source in sorted(made, key=lambda entry: str(entry[0])):
            source_name = os.path.relpath(os.path.abspath(source), os.path.abspath(root))
            writer.writerow([path.relative_to(out).as_posix(), target, source_name, sha256(path), commit, release])
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--flow", default="build/flow", help="flow build folder, below the root")
    parser.add_argument("--checks", default="build/checks", help="the project's check outputs, below the root")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder, below the root")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--release", required=True, help="release that the views belong to")
    options = parser.parse_args()

    root = Path(options.root)
    flow = root / options.flow
    out = root / options.out
    try:
        commit = commit_of(root)
        if out.exists():
            shutil.rmtree(out)
        made = []
        for level in options.partitions + [options.top]:
            kinds = ("gds", "lef", "lib", "netlist", "spef") if level in options.partitions else ("gds", "netlist", "spef")
            made += copy_views(out / level, flow_views(level, flow, kinds) + sdc_views(level, flow))
        for macro in options.macros:
            made += copy_views(out / macro, macro_views(macro, root))

        for level in options.partitions:
            instances = instances_of(flow / options.top / "final/final.v", level)
            table, period, uncertainty = port_table(
                level, flow / level / "abstract" / f"{level}.lef", flow / level / "sdc", root / "signoff" / f"{level}.toml",
                flow / options.top / "final/final.v", root / options.checks, flow / "flat")
            write_port_table(out / level, level, table, period, uncertainty, instances)
            made += [(out / level / f"{level}_ports.csv", "handoff", "scripts/handoff.py"),
                     (out / level / f"{level}_ports.rst", "handoff", "scripts/handoff.py")]
        manifest = write_manifest(out, made, commit, root, options.release)
    except (HandoffError, OSError) as error:
        print(f"FAIL handoff: {error}")
        return 1

    print(f"handoff: release {options.release}, {len(made)} files in {out}, commit {commit}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
