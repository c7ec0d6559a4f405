#!/usr/bin/env python3
"""Global route overflow of a router congestion report, and optionally the placed
cells of a DEF, summed over named regions."""

import argparse
import collections
import re
import sys

ITEM = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def region_box(text):
    name, _, corners = text.partition("=")
    values = [float(value) for value in corners.split(",")]
    if not name or len(values) != 4:
        raise argparse.ArgumentTypeError(f"not NAME=X0,Y0,X1,Y1: {text}")
    return name, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="congestion report of global_route")
    parser.add_argument("--region", type=region_box, action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1 in um; a gcell counts in the first region that holds its center")
    parser.add_argument("--def", dest="def_file", help="DEF whose placed cells are counted too (taps and fillers left out)")
    args = parser.parse_args()

    def region_of(x, y):
        return next((name for name, (rx0, ry0, rx1, ry1) in args.region if rx0 <= x < rx1 and ry0 <= y < ry1),
                    "elsewhere")

    if not (args.report or args.def_file):
        sys.exit("congestion_regions: give a congestion report, a DEF or both")
    text = open(args.report).read() if args.report else ""
    items = ITEM.findall(text)
    if not items and "violation type" in text:
        sys.exit(f"congestion_regions: {args.report} holds no item of the expected form")
    totals = collections.defaultdict(lambda: [0, 0])
    for direction, _capacity, _usage, over, x0, y0, x1, y1 in items:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        name = region_of(x, y)
        totals[(name, direction)][0] += 1
        totals[(name, direction)][1] += int(over)
    overflow = sum(over for _, over in totals.values())
    order = [name for name, _ in args.region] + ["elsewhere"]
    if args.report:
        print(f"{len(items)} gcell edges over capacity by {overflow} tracks")
    for name in order:
        for direction in ("Horizontal", "Vertical"):
            if (name, direction) in totals:
                edges, over = totals[(name, direction)]
                print(f"{name:32s} {direction:10s} {edges:6d} edges {over:6d} tracks {100 * over / overflow:5.1f}%")

    if args.def_file:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
        cells = collections.Counter()
        for master, x, y in re.findall(r"- \S+ (\S+)[^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", section):
            if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                cells[region_of(int(x) / units, int(y) / units)] += 1
        print(f"{sum(cells.values())} placed cells")
        for name in order:
            print(f"{name:32s} {cells[name]:6d} cells")


if __name__ == "__main__":
    main()
