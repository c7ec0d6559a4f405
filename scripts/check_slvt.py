#!/usr/bin/env python3
"""Share of SLVT cells at every level and over the whole pool, from the final DEFs."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: |$)")


class CheckError(Exception):
    pass


def read_masters(lef_files):
    """Map each macro of the LEF files to its class and area (um2)."""
    masters = {}
    for lef in lef_files:
        name = None
        kind = size = None
        for number, line in enumerate(Path(lef).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    size = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{lef}:{number}: unreadable SIZE line: {line.strip()}")
            elif name and words[:2] == ["END", name]:
                if kind is None or size is None:
                    raise CheckError(f"{lef}: macro {name} has no CLASS or SIZE")
                masters[name] = (kind, size)
                name = None
    return masters


def read_components(def_file):
    """Yield the master of every component of a DEF, and check the count."""
    declared = None
    found = 0
    with open(def_file) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;$", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line == "END COMPONENTS":
                break
            match = COMPONENT.match(line)
            if match:
                found += 1
                yield match.group(2)
            elif not line.startswith("+"):
                raise CheckError(f"{def_file}:{number}: unparsed line in COMPONENTS: {line[:80]}")
        else:
            raise CheckError(f"{def_file}: no complete COMPONENTS section")
    if found != declared:
        raise CheckError(f"{def_file}: COMPONENTS declares {declared}, found {found}")


def count_level(def_file, masters):
    """Cells and area by threshold flavour, fillers, taps, decaps and macros left out."""
    cells = dict.fromkeys(FLAVOURS, 0)
    area = dict.fromkeys(FLAVOURS, 0.0)
    for master in read_components(def_file):
        if master not in masters:
            raise CheckError(f"{def_file}: master {master} is in no LEF given")
        kind, size = masters[master]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise CheckError(f"{def_file}: cell {master} has no threshold flavour in its name")
        cells[flavour.group(1)] += 1
        area[flavour.group(1)] += size
    if not sum(cells.values()):
        raise CheckError(f"{def_file}: no standard cells")
    return cells, area


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DEF", "COPIES"), help="a level, its final DEF and its instance count")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of cells, percent")
    parser.add_argument("--report", help="table of every level")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        levels = []
        for name, def_file, copies in args.level:
            if not copies.isdigit() or int(copies) < 1:
                raise CheckError(f"level {name}: copies must be a positive number, not {copies}")
            cells, area = count_level(def_file, masters)
            levels.append((name, int(copies), cells, area))
    except OSError as error:
        print(f"FAIL slvt: cannot read {error.filename} ({error.strerror})")
        return 1
    except CheckError as error:
        print(f"FAIL slvt: {error}")
        return 1

    # Whole pool: every copy of a partition counts
    whole_cells = {flavour: sum(copies * cells[flavour] for _, copies, cells, _ in levels) for flavour in FLAVOURS}
    whole_area = {flavour: sum(copies * area[flavour] for _, copies, _, area in levels) for flavour in FLAVOURS}
    rows = levels + [("whole", 1, whole_cells, whole_area)]

    if args.report:
        with open(args.report, "w") as report:
            report.write("level\tcopies\tcells\tslvt_cells\tslvt_cells_pct\tcell_area_um2\tslvt_area_um2\tslvt_area_pct\n")
            for name, copies, cells, area in rows:
                report.write(f"{name}\t{copies}\t{sum(cells.values())}\t{cells['SL']}\t{share(cells):.2f}\t"
                             f"{sum(area.values()):.1f}\t{area['SL']:.1f}\t{share(area):.2f}\n")

    # The requirement counts cells; the area share is printed beside it
    worst = max(rows, key=lambda row: share(row[2]))
    over = [row[0] for row in rows if share(row[2]) > args.limit]
    verdict = "FAIL" if over else "PASS"
    levels_text = ", ".join(f"{name} {share(cells):.1f}%" for name, _, cells, _ in rows)
    print(f"{verdict} slvt: SLVT share of cells {levels_text} (limit {args.limit:g}%, worst {worst[0]}); "
          f"by area whole {share(whole_area):.1f}%" + (f"; over the limit: {', '.join(over)}" if over else ""))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
