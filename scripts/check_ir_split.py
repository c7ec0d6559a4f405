#!/usr/bin/env python3
"""Static drop added up across the levels, from each level's sign-off report."""

import argparse
import json
import re
import sys

PERCENT = re.compile(r"\s*(\d+(?:\.\d+)?) %")


class CheckError(Exception):
    pass


def level_drops(name, report_file):
    """Drop of every supply net of one level, in percent of its supply."""
    try:
        with open(report_file) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{name}: {report_file} is not JSON ({error})")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CheckError(f"{name}: {report_file} has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        raise CheckError(f"{name}: the ir check did not run ({ir.get('status')})")

    # One item a supply net, drop/NET, whose text begins with the drop
    drops = {}
    for item in ir.get("items", []):
        name_words = item.get("name", "").split("/")
        if name_words[0] != "drop":
            continue
        match = PERCENT.match(item.get("text", ""))
        if len(name_words) != 2 or not match:
            raise CheckError(f"{name}: unreadable ir item: {item}")
        drops[name_words[1]] = float(match.group(1))
    if not drops:
        raise CheckError(f"{name}: the ir check names no supply net")
    return drops, ir["status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, required=True, metavar=("NAME", "REPORT"), help="the top level")
    parser.add_argument("--partition", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a hardened partition")
    parser.add_argument("--whole", nargs=2, action="append", required=True, metavar=("NET", "PCT"),
                        help="limit on a net's drop summed over the top and its worst partition")
    args = parser.parse_args()

    try:
        top_drops, top_status = level_drops(*args.top)
        partitions = {name: level_drops(name, report) for name, report in args.partition}
        limits = {net: float(limit) for net, limit in args.whole}
    except OSError as error:
        print(f"FAIL ir_split: cannot read {error.filename} ({error.strerror})")
        return 1
    except (CheckError, ValueError) as error:
        print(f"FAIL ir_split: {error}")
        return 1

    # A partition's cells see the top's drop at its supply pins plus its own
    results = []
    misses = []
    for net, limit in limits.items():
        if net not in top_drops:
            print(f"FAIL ir_split: the top's report has no drop on {net}")
            return 1
        inner = {name: drops[net] for name, (drops, _) in partitions.items() if net in drops}
        worst_name = max(inner, key=inner.get) if inner else None
        total = top_drops[net] + (inner[worst_name] if worst_name else 0.0)
        parts = f"top {top_drops[net]:.2f}%" + (f" + {worst_name} {inner[worst_name]:.2f}%" if worst_name else "")
        results.append(f"{net} {total:.2f}% ({parts}, limit {limit:g}%)")
        if total > limit:
            misses.append(net)

    statuses = ", ".join(f"{name} {status}" for name, (_, status) in partitions.items())
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} ir_split: {'; '.join(results)}; level checks: {args.top[0]} {top_status}, {statuses}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
