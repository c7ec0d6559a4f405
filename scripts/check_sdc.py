#!/usr/bin/env python3
"""Written constraints of a level and mode: standalone, and timed alike when read back."""

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(
    r"^(?P<level>\S+) (?P<mode>\S+) (?P<session>written|read) \((?P<corners>[A-Z,]+)\): "
    r"setup WNS (?P<setup>-?[\d.]+|INF) ps, hold WNS (?P<hold>-?[\d.]+|INF) ps$")

# What only the flow's own installation can give
FORBIDDEN = (
    (re.compile(r"^\s*source\b", re.MULTILINE), "a source command"),
    (re.compile(r"/opt/signoff"), "a path into the sign-off installation"),
    (re.compile(r"\bat_mean_arrival\b"), "at_mean_arrival"),
)


class Unreadable(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def summary(path):
    lines = read(path).splitlines()
    match = SUMMARY.match(lines[0]) if lines else None
    if not match:
        raise Unreadable(f"{path}:1: not a slack summary")
    return match


def check(sdc, written, readback, tolerance):
    problems = []
    text = read(sdc)
    if not re.search(r"^\s*create_clock\b", text, re.MULTILINE):
        raise Unreadable(f"{sdc}: no create_clock")
    for pattern, name in FORBIDDEN:
        found = pattern.search(text)
        if found:
            line = text.count("\n", 0, found.start()) + 1
            problems.append(f"{sdc}:{line}: {name}")

    before = summary(written)
    after = summary(readback)
    for key in ("level", "mode", "corners"):
        if before.group(key) != after.group(key):
            raise Unreadable(f"{readback}: {key} {after.group(key)}, the written session has {before.group(key)}")
    figures = []
    for kind in ("setup", "hold"):
        first, second = before.group(kind), after.group(kind)
        figures.append(f"{kind} {first} / {second} ps")
        if "INF" in (first, second):
            if first != second:
                problems.append(f"{kind} WNS {first} ps written, {second} ps read back")
        elif abs(float(first) - float(second)) > tolerance:
            problems.append(f"{kind} WNS {first} ps written, {second} ps read back")
    return problems, f"{before.group('level')} {before.group('mode')}: " + ", ".join(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the written constraints")
    parser.add_argument("--written", required=True, help="slack summary of the session that wrote them")
    parser.add_argument("--readback", required=True, help="slack summary of a fresh session that read them")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps")
    args = parser.parse_args()
    try:
        problems, figures = check(args.sdc, args.written, args.readback, args.tolerance)
    except Unreadable as error:
        print(f"FAIL sdc: can't be judged: {error}")
        return 1
    if problems:
        print(f"FAIL sdc {figures}: " + "; ".join(problems))
        return 1
    print(f"PASS sdc {figures}, written and read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
