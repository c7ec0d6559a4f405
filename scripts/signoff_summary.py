#!/usr/bin/env python3
"""Writes the verdict, the failing and open items and the figures of whole sign-off runs, in reStructuredText."""
import argparse
import json
import sys
from pathlib import Path

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "mutants_percent",
           "control_mutants_percent", "synth_cells", "cell_area_um2", "die_area_um2",
           "wire_length_um", "bench_coded_gbps", "bench_turnaround_cycles", "all_levels_cells"]


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def summary(level, folder, commit):
    path = folder / "report.json"
    if not path.is_file():
        sys.exit(f"signoff_summary: {path} is missing")
    report = json.loads(path.read_text())
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"signoff_summary: {path} has no {key}")
    lines = [level, "-" * len(level), "",
             f"Verdict: {report['verdict']}, from ``{folder}``, a run on the sources of commit {commit}.", ""]
    rows = [("Check", "Item", "Status", "Text")]
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        for item in check.get("items", []):
            if item["status"] != "pass":
                text = item.get("text", "").split("; see ")[0]
                rows.append((name, item["name"], check["status"], text))
    if len(rows) > 1:
        lines += table(rows, [max(len(str(row[column])) for row in rows) for column in range(4)])
    else:
        lines.append("No check failed or stayed open.")
    lines.append("")
    figures = report["figures"]
    rows = [("Figure", "Value")]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            value = value.get("value") if isinstance(value, dict) else value
            rows.append((name, f"{value:.6g}" if isinstance(value, float) else value))
    lines += table(rows, [max(len(str(row[column])) for row in rows) for column in range(2)])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True, metavar="LEVEL=FOLDER:COMMIT")
    args = parser.parse_args()
    title = "Whole sign-off runs"
    lines = [title, "=" * len(title), "",
             "Written by ``scripts/signoff_summary.py`` from each run's report.json.", ""]
    for entry in args.runs:
        level, _, rest = entry.partition("=")
        folder, _, commit = rest.rpartition(":")
        if not folder or not commit:
            sys.exit(f"signoff_summary: {entry} is not LEVEL=FOLDER:COMMIT")
        lines += summary(level, Path(folder), commit)
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
