#!/usr/bin/env python3
"""Levels after the ECO stage against router DRC, the flow's own slack and unrouted nets."""

import argparse
import pathlib
import re
import sys

CHECKS = ("drc", "slack", "unrouted")

TIMING_LINE = re.compile(
    r"^(?P<level>\S+) (?P<stage>\S+) \((?P<corners>[A-Z,]+)\): "
    r"setup WNS (?P<setup>-?[\d.]+) ps, TNS -?[\d.]+ ps, (?P<setup_failing>\d+) failing; "
    r"hold WNS (?P<hold>-?[\d.]+) ps, TNS -?[\d.]+ ps, (?P<hold_failing>\d+) failing$")
VIOLATION_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
UNCOUNTED = re.compile(r"\[WARNING DRT-9916\] (\d+) violation\(s\) among cells.*\(first: (\S+) on (\S+)\)")
ROUTE_DONE = "[INFO DRT-0198] Complete detail routing."
ECO_CHANGES = re.compile(r"^eco changes: (\d+);")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# Router reports: blocks of a type line, its sources and its box
def drc_items(path):
    items = {}
    lines = [line for line in read(path).splitlines() if line.strip()]
    if len(lines) % 3:
        raise Unreadable(f"{path}: {len(lines)} lines do not make whole violations")
    for index in range(0, len(lines), 3):
        kind = re.fullmatch(r"violation type: (.+)", lines[index].strip())
        sources = lines[index + 1].strip().startswith("srcs:")
        box = re.fullmatch(r"bbox = \(.*\) - \(.*\) on Layer (\S+)", lines[index + 2].strip())
        if not (kind and sources and box):
            raise Unreadable(f"{path}:{index + 1}: not a violation: {lines[index].strip()}")
        item = kind.group(1).strip().replace(" ", "_") + "/" + box.group(1)
        items[item] = items.get(item, 0) + 1
    return items


# The last detailed route of the log: its count, and what it left uncounted
def route_log(path):
    text = read(path)
    if ROUTE_DONE not in text:
        raise Unreadable(f"{path}: detailed routing did not complete")
    lines = text.splitlines()
    counts = [number for number, line in enumerate(lines) if VIOLATION_COUNT.search(line)]
    if not counts:
        raise Unreadable(f"{path}: no violation count")
    last = counts[-1]
    start = counts[-2] + 1 if len(counts) > 1 else 0
    count = int(VIOLATION_COUNT.search(lines[last]).group(1))
    uncounted = {}
    for line in lines[start:last]:
        match = UNCOUNTED.search(line)
        if match:
            uncounted[f"uncounted/{match.group(2)}/{match.group(3)}"] = int(match.group(1))
    return count, uncounted


# The ECO stage's database: the reports of its own routing where it changed
# cells, else the copies of the routed stage's that it passed on
def eco_changes(eco_dir):
    lines = read(eco_dir / "timing.txt").splitlines()
    match = ECO_CHANGES.match(lines[-1]) if lines else None
    if not match:
        raise Unreadable(f"{eco_dir / 'timing.txt'}: no line of ECO changes at its end")
    return int(match.group(1))


def check_drc(eco_dir):
    changes = eco_changes(eco_dir)
    items = drc_items(eco_dir / "drc_final.rpt")
    drc_items(eco_dir / "drc.rpt")
    log = eco_dir / ("eco.log" if changes else "routed.log")
    count, uncounted = route_log(log)
    reported = sum(items.values())
    if count and not reported or reported > count:
        raise Unreadable(f"{eco_dir}: {log.name} counts {count} violations and drc_final.rpt holds {reported}")
    items.update(uncounted)
    source = f"routed again after {changes} ECO changes" if changes else "no ECO changes, the routed reports"
    return items, f"{count} violations, {sum(uncounted.values())} uncounted by the router ({source})"


def check_slack(level_dir, level, final):
    reports = {"eco": level_dir / "eco/timing.txt"}
    if final:
        reports["final"] = level_dir / "final/timing.txt"
        for name in ("shift_ss_ff", "func_tt"):
            reports[name] = level_dir / f"final/timing_{name}/timing.txt"
    items = {}
    worst = {}
    for name, path in reports.items():
        text = read(path)
        first = text.splitlines()[0] if text else ""
        match = TIMING_LINE.match(first)
        if not match:
            raise Unreadable(f"{path}:1: not a timing summary: {first}")
        if match.group("level") != level:
            raise Unreadable(f"{path}: the summary is of {match.group('level')}, not {level}")
        for kind in ("setup", "hold"):
            slack = float(match.group(kind))
            worst[kind] = min(worst.get(kind, slack), slack)
            if slack < 0 or int(match.group(f"{kind}_failing")):
                items[f"{kind}/{name}"] = slack
    return items, f"setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps over {', '.join(reports)}"


# A net of two or more connections with no wire in the DEF
def check_unrouted(path):
    items = {}
    nets = 0
    section = False
    statement = []
    try:
        stream = path.open()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            if not section:
                if re.match(r"NETS \d+ ;", line):
                    section = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = re.match(r"\s*-\s+(\S+)", text)
            if not name:
                raise Unreadable(f"{path}: not a net: {text[:80].strip()}")
            nets += 1
            head = text.split("+", 1)[0]
            if len(CONNECTION.findall(head)) >= 2 and not WIRING.search(text):
                items[name.group(1).replace("\\", "")] = 1
    if not section or not nets:
        raise Unreadable(f"{path}: no NETS section")
    return items, f"{nets} nets"


# Open items of this check: route/LEVEL:CHECK[:ITEM] and a reason
def pending_rows(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith("route/"):
            continue
        parts = words[0].removeprefix("route/").split(":", 2)
        level, check, item = (parts + ["", ""])[:3]
        if check not in CHECKS:
            raise Unreadable(f"{path}:{number}: {words[0]} names no check of {', '.join(CHECKS)}")
        if len(words) < 2 or len(words[1].split()) < 3:
            raise Unreadable(f"{path}:{number}: {words[0]} needs a reason of three words or more")
        rows.append({"key": words[0], "level": level, "check": check, "item": item or "*",
                     "reason": words[1].strip(), "used": False})
    return rows


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the flow's build folder")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--final", action="store_true", help="the final stage's timing is read too")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = False
    try:
        rows = pending_rows(args.pending)
    except Unreadable as error:
        print(f"FAIL pending list: {error}")
        return 1

    for level in args.levels:
        level_dir = args.build / level
        runs = {
            "drc": lambda: check_drc(level_dir / "eco"),
            "slack": lambda: check_slack(level_dir, level, args.final),
            "unrouted": lambda: check_unrouted(level_dir / "eco/eco.def"),
        }
        for check, run in runs.items():
            try:
                items, summary = run()
            except (Unreadable, IndexError, ValueError) as error:
                print(f"FAIL {level} {check}: can't be judged: {error}")
                failed = True
                continue
            open_items = []
            missed = []
            for item, figure in sorted(items.items()):
                covering = [row for row in rows if row["check"] == check
                            and matches(row["level"], level) and matches(row["item"], item)]
                for row in covering:
                    row["used"] = True
                (open_items if covering else missed).append(f"{item} ({figure})")
            if missed:
                failed = True
                shown = ", ".join(missed[:5]) + (f" and {len(missed) - 5} more" if len(missed) > 5 else "")
                print(f"FAIL {level} {check}: {summary}: {shown}")
            elif open_items:
                print(f"OPEN {level} {check}: {summary}: {', '.join(open_items[:5])} (pending)")
            else:
                print(f"PASS {level} {check}: {summary}")

    # A row that covers nothing on the levels judged here must go
    for row in rows:
        if not row["used"] and any(matches(row["level"], level) for level in args.levels):
            print(f"FAIL pending row {row['key']}: nothing fails under it, remove the row")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
