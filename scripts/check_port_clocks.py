#!/usr/bin/env python3
"""Clock insertion and port budgets at the partition boundaries, judged across the levels.

Reads the tables that check_port_clocks.tcl writes, one a corner.
"""

import argparse
import fnmatch
import math
import statistics
import sys
from collections import defaultdict

from partition_budgets import BudgetError, port_budget, read_budgets

PATH_FIELDS = 16


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")
    if math.isnan(value):
        raise CheckError(f"{where}: no value")
    return value


def read_table(file_name):
    table = {"corner": None, "period": None, "clock_pins": {}, "paths": [], "untimed": []}
    with open(file_name) as text:
        for line_number, line in enumerate(text, 1):
            where = f"{file_name}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "corner" and len(fields) == 2:
                table["corner"] = fields[1]
            elif kind == "period_ps" and len(fields) == 2:
                table["period"] = number(fields[1], where)
            elif kind == "clock" and len(fields) == 4:
                table["clock_pins"][fields[1]] = number(fields[2], where)
            elif kind == "nopath" and len(fields) == 5:
                table["untimed"].append(f"{fields[1]}/{fields[2]}")
            elif kind == "path" and len(fields) == PATH_FIELDS:
                (_, instance, port, direction, check, arrival, slack, launch_clock, capture_clock,
                 inside, inside_late, inside_early, outside, outside_late, outside_early, inside_kind) = fields
                if inside_kind not in ("register", "clock_gate", "other"):
                    raise CheckError(f"{where}: unknown kind of the partition's cell: {inside_kind}")
                if direction not in ("input", "output") or check not in ("max", "min"):
                    raise CheckError(f"{where}: unknown direction or check: {direction} {check}")
                table["paths"].append({
                    "instance": instance, "port": port, "direction": direction, "check": check,
                    "arrival": number(arrival, where), "slack": number(slack, where),
                    "clocks": (launch_clock, capture_clock),
                    "inside": (inside, number(inside_late, where), number(inside_early, where)),
                    "inside_kind": inside_kind,
                    "outside": (outside, number(outside_late, where), number(outside_early, where)),
                })
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()[:80]}")
    if table["corner"] is None or table["period"] is None or not table["paths"]:
        raise CheckError(f"{file_name}: no corner, period or paths")
    for path in table["paths"]:
        if path["instance"] not in table["clock_pins"]:
            raise CheckError(f"{file_name}: no clock pin arrival for {path['instance']}")
    return table


def pin_budgets(limits):
    """The budget of one partition pin: from the budget table where one is
    given, else the flat input and output budgets."""
    if not limits.budgets:
        return lambda instance, port, direction: (limits.input_budget if direction == "input"
                                                   else limits.output_budget)
    rows = read_budgets(limits.budgets)
    partitions = []
    for entry in limits.instance:
        pattern, _, partition = entry.partition("=")
        if not pattern or not partition:
            raise CheckError(f"--instance {entry}: expected PATTERN=PARTITION")
        partitions.append((pattern, partition))

    def budget(instance, port, direction):
        matches = [partition for pattern, partition in partitions if fnmatch.fnmatchcase(instance, pattern)]
        if not matches:
            raise CheckError(f"{instance}: no partition given for this instance")
        value = port_budget(rows, matches[0], port, direction)
        if value is None:
            raise CheckError(f"{instance}/{port}: no {direction} budget in {limits.budgets}")
        return value
    return budget


def judge_corner(table, limits, budget_of):
    """Rows of figures for every partition instance, and the misses."""
    period = table["period"]
    by_instance = defaultdict(list)
    for path in table["paths"]:
        by_instance[path["instance"]].append(path)

    rows = []
    misses = []
    for instance, paths in sorted(by_instance.items()):
        # Port registers are the flops at the partition's end of each path;
        # a clock gate's enable or a bank's pin also ends some, but their
        # clocks come earlier in the tree and set no mean
        inside = {path["inside"][0]: path["inside"][1:] for path in paths if path["inside_kind"] == "register"}
        if not inside:
            raise CheckError(f"{instance} {table['corner']}: no port registers")
        outside = {path["outside"][0]: path["outside"][1:] for path in paths}
        inside_late = statistics.mean(late for late, _ in inside.values())
        inside_early = statistics.mean(early for _, early in inside.values())
        outside_late = statistics.mean(late for late, _ in outside.values())
        pin_latency = table["clock_pins"][instance]

        # Clock pin against its budget: the latency that puts the partition's
        # port registers at the mean arrival of the registers that they face
        insertion = inside_late - pin_latency
        budget = outside_late - insertion
        offset = pin_latency - budget
        skew_limit = limits.skew_pct / 100.0 * period
        if abs(offset) > skew_limit:
            misses.append(f"{instance} {table['corner']}: clock pin at {pin_latency:.1f} ps, budget {budget:.1f} ps")

        # Skew at the port registers: the spread of their late arrivals, and
        # the farthest from their mean
        lates = [late for late, _ in inside.values()]
        register_skew = max(lates) - min(lates)
        register_offset = max(abs(late - inside_late) for late in lates)
        if register_offset > skew_limit:
            misses.append(f"{instance} {table['corner']}: a port register is clocked {register_offset:.1f} ps "
                          f"from the mean of the port registers")

        # Budgets of the partition's own constraints, measured from its port
        # registers' mean arrival in the flat design
        worst = {"input_max": -math.inf, "input_min": math.inf, "output_max": -math.inf, "output_min": -math.inf}
        crossings = 0
        least_margin = (math.inf, "")
        for path in paths:
            if path["clocks"] != ("clk", "clk"):
                crossings += 1
                misses.append(f"{instance}/{path['port']}: launched by {path['clocks'][0]}, captured by {path['clocks'][1]}")
                continue
            key = f"{path['direction']}_{path['check']}"
            port_budget_ps = budget_of(instance, path["port"], path["direction"])
            if key == "input_max":
                used = path["arrival"] - inside_late
                worst[key] = max(worst[key], used)
                least_margin = min(least_margin, (port_budget_ps - used, f"{instance}/{path['port']} {table['corner']}"))
                if used > port_budget_ps:
                    misses.append(f"{instance}/{path['port']} {table['corner']}: outside takes {used:.1f} ps of {port_budget_ps:g}")
            elif key == "input_min":
                used = path["arrival"] - inside_early
                worst[key] = min(worst[key], used)
                if used < 0:
                    misses.append(f"{instance}/{path['port']} {table['corner']}: data arrives {-used:.1f} ps before the clock")
            elif key == "output_max":
                required = path["arrival"] + path["slack"]
                used = inside_early + period - limits.setup_uncertainty - required
                worst[key] = max(worst[key], used)
                least_margin = min(least_margin, (port_budget_ps - used, f"{instance}/{path['port']} {table['corner']}"))
                if used > port_budget_ps:
                    misses.append(f"{instance}/{path['port']} {table['corner']}: outside needs {used:.1f} ps of {port_budget_ps:g}")
            else:
                required = path["arrival"] - path["slack"]
                demand = required - inside_late - limits.hold_uncertainty
                worst[key] = max(worst[key], demand)
                if demand > 0:
                    misses.append(f"{instance}/{path['port']} {table['corner']}: outside holds {demand:.1f} ps past the clock")
        rows.append({
            "instance": instance, "corner": table["corner"], "pin_latency": pin_latency, "pin_budget": budget,
            "insertion": insertion, "offset": offset, "inside_registers": len(inside),
            "register_skew": register_skew, "register_offset": register_offset,
            "outside_registers": len(outside), "crossings": crossings, **worst,
            "least_margin": least_margin,
        })
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables written by check_port_clocks.tcl")
    parser.add_argument("--input-budget", type=float, default=320.0, help="partition input delay, ps")
    parser.add_argument("--output-budget", type=float, default=518.7, help="partition output delay, ps")
    parser.add_argument("--setup-uncertainty", type=float, default=22.0, help="ps")
    parser.add_argument("--hold-uncertainty", type=float, default=8.0, help="ps")
    parser.add_argument("--skew-pct", type=float, default=5.0, help="largest clock offset, percent of the period")
    parser.add_argument("--budgets", help="budget table of the partition pins, which replaces the flat budgets")
    parser.add_argument("--instance", action="append", default=[], metavar="PATTERN=PARTITION",
                        help="partition of the instances that match PATTERN, for the budget table")
    parser.add_argument("--report", help="table of every partition instance and corner")
    limits = parser.parse_args()

    rows = []
    misses = []
    untimed = set()
    try:
        budget_of = pin_budgets(limits)
        for file_name in limits.tables:
            table = read_table(file_name)
            corner_rows, corner_misses = judge_corner(table, limits, budget_of)
            rows += corner_rows
            misses += corner_misses
            untimed.update(table["untimed"])
            period = table["period"]
    except OSError as error:
        print(f"FAIL port_clocks: cannot read {error.filename} ({error.strerror})")
        return 1
    except (CheckError, BudgetError) as error:
        print(f"FAIL port_clocks: {error}")
        return 1

    if limits.report:
        columns = ["instance", "corner", "pin_latency", "pin_budget", "insertion", "offset", "inside_registers",
                   "register_skew", "register_offset",
                   "outside_registers", "crossings", "input_max", "input_min", "output_max", "output_min"]
        with open(limits.report, "w") as report:
            report.write("\t".join(columns) + "\n")
            for row in rows:
                report.write("\t".join(f"{row[column]:.1f}" if isinstance(row[column], float) else str(row[column])
                                       for column in columns) + "\n")
            for miss in misses:
                report.write(f"miss\t{miss}\n")
            for pin in sorted(untimed):
                report.write(f"untimed\t{pin}\n")

    def largest(key):
        values = [row[key] for row in rows if math.isfinite(row[key])]
        return f"{max(values):.1f}" if values else "none"

    worst = max(rows, key=lambda row: abs(row["offset"]))
    least = min(row["least_margin"] for row in rows)
    skewed = max(rows, key=lambda row: row["register_skew"])
    verdict = f"FAIL port_clocks: {len(misses)} misses, first {misses[0]};" if misses else "PASS port_clocks:"
    print(f"{verdict} clock pins within {abs(worst['offset']):.1f} ps of their budgets "
          f"(limit {limits.skew_pct / 100.0 * period:.1f}, worst {worst['instance']} {worst['corner']}); "
          f"skew at the port registers up to {skewed['register_skew']:.1f} ps ({skewed['instance']} {skewed['corner']}), "
          f"none farther than {max(row['register_offset'] for row in rows):.1f} ps from their mean; "
          f"port budgets used up to {largest('input_max')} ps in and {largest('output_max')} ps out, "
          f"least margin {least[0]:.1f} ps at {least[1]}; "
          f"{sum(row['crossings'] for row in rows)} paths from another clock; {len(untimed)} ports untimed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
