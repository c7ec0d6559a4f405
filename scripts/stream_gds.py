#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with each cell's layout from the library GDS."""

import argparse
import re
import sys

import klayout.db as db


# DEF orientations as KLayout's rotation (in steps of 90 degrees) and mirror
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FS": (0, True)}


def block_sizes(lef_files, names):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro in names and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    missing = set(names) - set(sizes)
    if missing:
        sys.exit(f"stream_gds: no SIZE in the LEFs for {', '.join(sorted(missing))}")
    return sizes


def place_blocks(layout, top, names, def_file, lef_files):
    """The reader places a hardened block's layout at its DEF location turned about
    its own origin, which puts a mirrored or turned block off its site. Each block
    instance is placed again so that its outline's lower left corner lies on the
    DEF location, as DEF means it."""
    if not names:
        return
    sizes = block_sizes(lef_files, names)
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    placements = [m.groups() for m in pattern.finditer(components) if m.group(2) in names]

    for name in names:
        index = layout.cell(name).cell_index()
        removed = [inst for inst in top.each_inst() if inst.cell_index == index]
        for inst in removed:
            inst.delete()
        placed = [p for p in placements if p[1] == name]
        if len(placed) != len(removed):
            sys.exit(f"stream_gds: {len(placed)} placements of {name} in the DEF, {len(removed)} in the layout")
        width, height = sizes[name]
        for _, _, x, y, orientation in placed:
            if orientation not in ORIENTATIONS:
                sys.exit(f"stream_gds: orientation {orientation} of {name} is not handled")
            rotation, mirror = ORIENTATIONS[orientation]
            turn = db.DCplxTrans(1.0, 90.0 * rotation, mirror, 0.0, 0.0)
            corner = (turn * db.DBox(0, 0, width, height)).p1
            shift = db.DVector(int(x) / units - corner.x, int(y) / units - corner.y)
            top.insert(db.DCellInstArray(index, db.DCplxTrans(1.0, 90.0 * rotation, mirror, shift)))
        print(f"stream_gds: {len(placed)} instances of {name} placed from the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, placed again from the DEF")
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
    place_blocks(layout, top, args.blocks, args.def_file, args.lef)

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

    # No time stamps, so that the same database always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"stream_gds: wrote {args.out} ({sum(1 for _ in result.each_cell())} cells)")


if __name__ == "__main__":
    main()
