#!/usr/bin/env python3
"""Budget view of a partition: its timing view with every budgeted input's
setup and every budgeted output's late clock-to-output raised to what the
outside budget allows, for the top's layout stages."""
import argparse
import re
import sys

from partition_budgets import BudgetError, port_budget, read_budgets


def read_insertion(file_name):
    values = {}
    with open(file_name) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise BudgetError(f"{file_name}: unparsed line: {line.strip()}")
            values[fields[0]] = fields[1]
    for key in ("corner", "insertion_late", "insertion_early", "clock_port_late"):
        if key not in values:
            raise BudgetError(f"{file_name}: no {key}")
    if float(values["clock_port_late"]) != 0.0:
        raise BudgetError(f"{file_name}: the clock port is not at time zero")
    return values


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def raise_values(line, floor):
    """The values of one table line, each raised to floor at least."""
    def replace(match):
        value = float(match.group(0))
        return match.group(0) if value >= floor else f"{floor:.2f}"
    head, quote, rest = line.partition('"')
    if not quote:
        return line, 0
    body = quote + rest
    raised = sum(1 for match in NUMBER.finditer(body) if float(match.group(0)) < floor)
    return head + NUMBER.sub(replace, body), raised


def write_view(lines, partition, rows, insertion, limits):
    late = float(insertion["insertion_late"])
    early = float(insertion["insertion_early"])
    out = []
    pin = direction = timing_type = table = None
    early_group = False
    floor = None
    counts = {"inputs": 0, "outputs": 0, "values": 0, "unbudgeted": []}
    budgeted = set()
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin, direction, timing_type, table = match.group(1), None, None, None
        elif pin and re.match(r"direction\s*:\s*(\w+)\s*;", stripped):
            direction = re.match(r"direction\s*:\s*(\w+)", stripped).group(1)
        elif stripped.startswith("timing()"):
            timing_type, early_group, table = None, False, None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond"):
            early_group = True
        elif re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped):
            table = stripped.split("(")[0]
            floor = None
            if pin and direction in ("input", "output"):
                budget = port_budget(rows, partition, pin, direction)
                if budget is not None:
                    budgeted.add((pin, direction))
                    if direction == "input" and timing_type == "setup_rising" and table.endswith("_constraint"):
                        floor = limits.period - limits.setup_uncertainty - budget - late + limits.margin
                    elif (direction == "output" and timing_type == "rising_edge" and not early_group
                          and table.startswith("cell_")):
                        floor = limits.period - limits.setup_uncertainty - budget + early + limits.margin
        elif floor is not None and '"' in stripped:
            line, raised = raise_values(line, floor)
            counts["values"] += raised
        if stripped.endswith(");"):
            floor = None
        out.append(line)
    counts["inputs"] = sum(1 for _, d in budgeted if d == "input")
    counts["outputs"] = sum(1 for _, d in budgeted if d == "output")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the partition's timing view of one corner")
    parser.add_argument("--insertion", required=True, help="clock insertion at its port registers, same corner")
    parser.add_argument("--budgets", required=True, help="budget table of the partition pins")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--period", type=float, default=740.7, help="ps")
    parser.add_argument("--setup-uncertainty", type=float, default=22.0, help="ps")
    parser.add_argument("--margin", type=float, default=30.0,
                        help="ps kept back for the top's clock spread at the pin and the wire to the first cell")
    parser.add_argument("--out", required=True)
    limits = parser.parse_args()
    try:
        rows = read_budgets(limits.budgets)
        insertion = read_insertion(limits.insertion)
        with open(limits.lib) as text:
            lines = text.read().split("\n")
        header = [index for index, line in enumerate(lines) if re.match(r"\s*library\s*\(", line)]
        if len(header) != 1:
            raise BudgetError(f"{limits.lib}: expected one library group, found {len(header)}")
        out, counts = write_view(lines, limits.partition, rows, insertion, limits)
    except (OSError, BudgetError) as error:
        print(f"budget_view: {error}")
        return 1
    if not counts["inputs"] or not counts["outputs"]:
        print(f"budget_view: no budgeted {'inputs' if not counts['inputs'] else 'outputs'} in {limits.lib}")
        return 1
    index = header[0]
    name = re.match(r"\s*library\s*\(\s*([^)\s]+)", out[index]).group(1)
    out[index] = out[index].replace(name, f"{name}_budget", 1)
    out.insert(index, f"/* Budget view written by scripts/budget_view.py from {name} "
                      f"(insertion {float(insertion['insertion_late']):.1f} ps late, "
                      f"{float(insertion['insertion_early']):.1f} ps early, margin {limits.margin:g} ps) */")
    with open(limits.out, "w") as text:
        text.write("\n".join(out))
    print(f"budget_view: {limits.partition} {insertion['corner']}: {counts['inputs']} input and "
          f"{counts['outputs']} output pins budgeted, {counts['values']} table values raised")
    return 0


if __name__ == "__main__":
    sys.exit(main())
