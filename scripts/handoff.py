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
import tkinter
import tomllib
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
FLAT_RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
PORT_CLOCK_CORNERS = ("ss", "ff")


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


SOURCE_LINE = re.compile(r"^\s*source\s+(.+?)\s*$")
SCRIPT_RELATIVE = re.compile(r"^\[file join \[file dirname \[info script\]\]\s+(.+)\]$")


def sdc_files(top, constraints):
    """The mode's file and every file it sources, inside constraints/ or not."""
    inside = []
    outside = []
    pending = [top]
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            raise HandoffError(f"constraints file missing: {path}")
        if path in inside:
            continue
        inside.append(path)
        for line in path.read_text().splitlines():
            match = SOURCE_LINE.match(line)
            if not match:
                continue
            argument = match.group(1)
            relative = SCRIPT_RELATIVE.match(argument)
            if relative:
                pending.append(path.parent.joinpath(*relative.group(1).split()).resolve())
            elif argument.startswith("/"):
                outside.append(Path(argument))
            else:
                raise HandoffError(f"{path}: cannot follow '{line.strip()}'")
    for path in inside:
        if constraints.resolve() not in path.parents:
            raise HandoffError(f"{path} lies outside {constraints}")
    return inside, outside


def constraint_views(level, constraints):
    views = []
    external = set()
    for mode in MODES:
        inside, outside = sdc_files((constraints / level / f"{mode}.sdc").resolve(), constraints)
        for path in inside:
            name = "sdc/" + path.relative_to(constraints.resolve()).as_posix()
            if name not in (view[0] for view in views):
                views.append((name, path, "handoff"))
        external.update(outside)
    return views, sorted(external)


# Ports, budgets and clocks from the constraints, read by Tcl with the
# timer's commands reduced to what the table needs
SDC_READER = r"""
set ::delays {}
set ::clock_ports {}
set ::setup_uncertainty 0
rename source tcl_source
proc source {file} {
  if {[string match /* $file] && ![string match $::constraints/* [file normalize $file]]} {
    return
  }
  uplevel 1 [list tcl_source $file]
}
proc unknown {args} { return "" }
proc get_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [dict keys $::ports] {
      if {[string match $pattern $port]} { lappend found $port }
    }
  }
  return $found
}
proc all_inputs {} { dict keys [dict filter $::ports value input] }
proc all_outputs {} { dict keys [dict filter $::ports value output] }
proc get_clocks {names} { return $names }
proc all_clocks {} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  set ::period $period
  foreach port [lindex $args end] { dict set ::clock_ports $port $name }
}
proc set_clock_uncertainty {args} {
  if {[lsearch $args -setup] >= 0} { set ::setup_uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]] }
}
proc record_delay {kind args} {
  set clock ""
  set side both
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { incr index; set clock [lindex $args $index] }
      -reference_pin { incr index }
      -max { set side max }
      -min { set side min }
      default {
        if {![string match -* $word]} { lappend values $word }
      }
    }
  }
  foreach port [lindex $values end] {
    lappend ::delays [list $port $kind $side $clock [lindex $values 0]]
  }
}
proc set_input_delay {args} { record_delay input {*}$args }
proc set_output_delay {args} { record_delay output {*}$args }
"""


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


def read_constraints(sdc_file, ports, constraints):
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_READER)
    interpreter.eval(f"set ::constraints {{{constraints.resolve()}}}")
    interpreter.eval("set ::ports {" + " ".join(f"{{{port}}} {direction}" for port, direction in ports.items()) + "}")
    try:
        interpreter.eval(f"cd {{{constraints.resolve().parent}}}; source {{{sdc_file}}}")
    except tkinter.TclError as error:
        raise HandoffError(f"{sdc_file}: {error}")
    delays = [interpreter.splitlist(entry) for entry in interpreter.splitlist(interpreter.eval("set ::delays"))]
    clock_ports = dict(zip(*[iter(interpreter.splitlist(interpreter.eval("set ::clock_ports")))] * 2))
    period = float(interpreter.eval("set ::period"))
    uncertainty = float(interpreter.eval("set ::setup_uncertainty"))
    return delays, clock_ports, period, uncertainty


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
            if fields[0] == "nopath" and fields[1] in instances:
                slack.setdefault(fields[2], {"max": [], "min": []})
            elif fields[0] == "path" and fields[1] in instances:
                slack.setdefault(fields[2], {"max": [], "min": []})[fields[4]].append(float(fields[6]))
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
                entry = slack.setdefault(row["port"], {"max": [], "min": []})
                for side, column in (("max", "setup_ps"), ("min", "hold_ps")):
                    if row[column] != "none":
                        entry[side].append(float(row[column]))
    return slack


def figure(value):
    return "" if value is None else f"{value:.1f}"


def port_table(level, lef_file, constraints, config_file, top_netlist, checks, flat):
    ports = lef_ports(lef_file, level)
    delays, clock_ports, period, uncertainty = read_constraints(
        (constraints / level / "func.sdc").resolve(), ports, constraints)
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
            "port": name, "direction": direction, "width": 0, "clock": "", "outside_ps": None,
            "limit_pct": None, "top": {"max": [], "min": []}, "flat": {"max": [], "min": []}, "measured": False})
        row["width"] += 1
        if port in clock_ports:
            row["clock"] = f"{clock_ports[port]} (source)"
            row["measured"] = True
        # The last delay of a pin holds, as in the timer; a bus takes its largest
        last = None
        for delay_port, kind, side, clock, value in delays:
            if delay_port == port and side in ("max", "both"):
                last = (clock, float(value))
        if last:
            row["clock"] = last[0]
            row["outside_ps"] = max(row["outside_ps"] or 0.0, last[1])
        if port not in clock_ports:
            row["limit_pct"] = limit_pct(limits, port, direction)
        for source, key in ((top, "top"), (flat_slack, "flat")):
            if port in source:
                row["measured"] = True
                for side in ("max", "min"):
                    row[key][side] += source[port][side]

    table = []
    for row in rows.values():
        if not row["measured"]:
            raise HandoffError(f"{level}/{row['port']}: neither the port clock check nor flat timing reports it")
        if row["outside_ps"] is None and not row["clock"]:
            raise HandoffError(f"{level}/{row['port']}: no input or output delay in {level}/func.sdc")
        outside = row["outside_ps"]
        table.append({
            "port": row["port"] + (f"[{row['width'] - 1}:0]" if row["width"] > 1 else ""),
            "direction": row["direction"],
            "clock": row["clock"],
            "budget_inside_ps": figure(None if outside is None else period - uncertainty - outside),
            "budget_outside_ps": figure(outside),
            "limit_outside_pct": "" if row["limit_pct"] is None else f"{row['limit_pct']:g}",
            "top_setup_ps": figure(worst(row["top"]["max"])),
            "top_hold_ps": figure(worst(row["top"]["min"])),
            "flat_setup_ps": figure(worst(row["flat"]["max"])),
            "flat_hold_ps": figure(worst(row["flat"]["min"])),
        })
    return table, period, uncertainty


TABLE_NOTE = """\
Port budgets of {level}
{underline}

Budgets are those of ``sdc/{level}/func.sdc`` at a period of {period:g} ps with {uncertainty:g} ps
setup uncertainty: the outside budget is the port's input or output delay, counted from the
mean clock arrival at the registers, and the inside budget is what is left of the period.
Shift scales both with its period. ``limit_outside_pct`` is the sign-off bar on the outside
budget as a share of the period. Slack is the worst over every bit{instances}.
``top_*`` comes from the port clock check (the pool with the partitions' routed netlists,
func mode, SS and FF, clock, scan and test-mode pins left out) and ``flat_*`` from the flat
timing runs (func and shift, SS and FF). A slack of none means that no constrained path crosses
the pin. The figures are those of the build that the manifest names.

{table}
"""


def write_port_table(out_dir, level, table, period, uncertainty, instances):
    columns = list(table[0].keys())
    with open(out_dir / f"{level}_ports.csv", "w", newline="") as text:
        writer = csv.DictWriter(text, fieldnames=columns)
        writer.writeheader()
        writer.writerows(table)
    widths = [max(len(column), *(len(row[column] or "none") for row in table)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    lines += ["  ".join((row[column] or "none").ljust(width) for column, width in zip(columns, widths)).rstrip()
              for row in table]
    lines.append(rule)
    title = f"Port budgets of {level}"
    text = TABLE_NOTE.format(
        level=level, underline="=" * len(title), period=period, uncertainty=uncertainty,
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


def write_manifest(out, made, commit, root):
    manifest = out / "MANIFEST.csv"
    listed = {path.resolve() for path, _, _ in made}
    stray = [path for path in out.rglob("*") if path.is_file() and path.resolve() not in listed and path != manifest]
    if stray:
        raise HandoffError(f"files in {out} that nothing made: {', '.join(map(str, stray[:5]))}")
    with open(manifest, "w", newline="") as text:
        writer = csv.writer(text)
        writer.writerow(["file", "target", "source", "sha256", "commit"])
        for path, target, source in sorted(made, key=lambda entry: str(entry[0])):
            source_name = os.path.relpath(os.path.abspath(source), os.path.abspath(root))
            writer.writerow([path.relative_to(out).as_posix(), target, source_name, sha256(path), commit])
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
    options = parser.parse_args()

    root = Path(options.root)
    flow = root / options.flow
    constraints = root / "constraints"
    out = root / options.out
    try:
        commit = commit_of(root)
        if out.exists():
            shutil.rmtree(out)
        made = []
        external = set()
        for level in options.partitions + [options.top]:
            kinds = ("gds", "lef", "lib", "netlist", "spef") if level in options.partitions else ("gds", "netlist", "spef")
            sdc_views, outside = constraint_views(level, constraints)
            external.update(outside)
            made += copy_views(out / level, flow_views(level, flow, kinds) + sdc_views)
        for macro in options.macros:
            made += copy_views(out / macro, macro_views(macro, root))

        for level in options.partitions:
            instances = instances_of(flow / options.top / "final/final.v", level)
            table, period, uncertainty = port_table(
                level, flow / level / "abstract" / f"{level}.lef", constraints, root / "signoff" / f"{level}.toml",
                flow / options.top / "final/final.v", root / options.checks, flow / "flat")
            write_port_table(out / level, level, table, period, uncertainty, instances)
            made += [(out / level / f"{level}_ports.csv", "handoff", "scripts/handoff.py"),
                     (out / level / f"{level}_ports.rst", "handoff", "scripts/handoff.py")]
        manifest = write_manifest(out, made, commit, root)
    except (HandoffError, OSError) as error:
        print(f"FAIL handoff: {error}")
        return 1

    print(f"handoff: {len(made)} files in {out}, commit {commit}, manifest {manifest}")
    for path in sorted(external):
        print(f"note: the constraints source {path}, which the hand-off does not hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
