#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with each cell's layout from the library GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to itself; they are given
    # here with full paths instead, or the DEF's vias would be lost
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # The LEF views of the cells give way to their layouts. Via cells made
    # from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only what the design uses goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout, as allowed (black box)")
            else:
                print(f"stream_gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is used by no cell")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, nothing written")

    result.write(args.out)
    print(f"stream_gds: wrote {args.out} ({sum(1 for _ in result.each_cell())} cells)")


if __name__ == "__main__":
    main()
