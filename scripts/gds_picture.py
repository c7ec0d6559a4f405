#!/usr/bin/env python3
"""Picture of the routed top for the README, drawn from its final GDS and DEF by KLayout without a screen."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE_AREA = (235, 0)
BOUNDARY = (100, 0)
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Fill, frame, frame width and dither pattern (0 solid, 1 hollow, 5 hatched)
# of each layer, drawn in this order
STYLES = {
    "die": ("#f4f4f4", "#404040", 2, 0),
    "decoder": ("#dde9f6", "#dde9f6", 1, 0),
    "window": ("#dff1df", "#dff1df", 1, 0),
    "decoder cells": ("#bfd2e8", "#bfd2e8", 1, 0),
    "window cells": ("#c2e3c2", "#c2e3c2", 1, 0),
    "decoder edge": ("#2b5c8a", "#2b5c8a", 3, 1),
    "window edge": ("#2e7d32", "#2e7d32", 3, 1),
    "top cells": ("#4a4a4a", "#4a4a4a", 1, 0),
    "keep-out": ("#e74c3c", "#c0392b", 2, 5),
    "sensor": ("#c0392b", "#7b241c", 1, 0),
    "bank": ("#f39c12", "#a04000", 1, 0),
    "label box": ("#ffffff", "#ffffff", 1, 0),
    "text": ("#202020", "#202020", 0, 0),
}

# Pin groups by name, each drawn and labelled in its own colour
PIN_GROUPS = [
    ("ingress", re.compile(r"^in_"), "#1a9850"),
    ("egress", re.compile(r"^out_"), "#2166ac"),
    ("scan", re.compile(r"^(scan_|test_mode$)"), "#8e44ad"),
    ("clk", re.compile(r"^clk$"), "#d7191c"),
    ("resets, sensor_clk", re.compile(r"^(rst_n|sensor_rst_n|sensor_clk)$"), "#b35806"),
]

TEXT_SIZE = 7.0
LEGEND_TEXT_SIZE = 6.5
CHARACTER_WIDTH = 0.8
PIN_TICK = 4.0
SCALE_BAR = 50.0


def fail(message):
    sys.exit(f"gds_picture: {message}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Fixed components, pins and placement blockages of a DEF, in um."""
    units = None
    components = []
    pins = []
    blockages = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words:
                at = words.index("FIXED")
                components.append((words[1], words[2], float(words[at + 2]) / units, float(words[at + 3]) / units))
            elif section == "PINS" and words[0] == "-":
                pins.append({"name": words[1]})
            elif section == "PINS" and words[:2] == ["+", "LAYER"]:
                pins[-1]["rect"] = [float(words[i]) / units for i in (4, 5, 8, 9)]
            elif section == "PINS" and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pins[-1]["at"] = (float(words[3]) / units, float(words[4]) / units)
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                blockages.append(db.DBox(*(float(words[i]) / units for i in (4, 5, 8, 9))))
    if units is None:
        fail(f"no UNITS in {path}")
    return components, pins, blockages


def text_width(string, size):
    return CHARACTER_WIDTH * size * len(string)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros that have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for path in [args.gds, args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    sizes = macro_sizes(args.lef)
    components, pins, blockages = read_def(args.def_file)
    if not pins:
        fail(f"no pins in {args.def_file}")

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    styles = dict(STYLES)
    for group, _, colour in PIN_GROUPS:
        styles[group] = (colour, colour, 1, 0)
        styles[group + " text"] = (colour, colour, 0, 0)
    layers = {name: picture.layer(number, 0) for number, name in enumerate(styles, 1)}

    def draw(layer, shape):
        canvas.shapes(layers[layer]).insert(shape)

    def label(layer, string, x, y, size=TEXT_SIZE, align="center", upright=False, box=False):
        turn = db.DTrans.R90 if upright else db.DTrans.R0
        shape = db.DText(string, db.DTrans(turn, db.DVector(x, y)))
        shape.size = size
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        shape.valign = db.VAlign.VAlignCenter
        draw(layer, shape)
        if box:
            width = text_width(string, size)
            left = {"left": x, "center": x - width / 2, "right": x - width}[align]
            draw("label box", db.DBox(left - 1, y - 0.7 * size, left + width + 1, y + 0.7 * size))

    # Die
    die_layer = source.find_layer(*DIE_AREA)
    if die_layer is None or top.shapes(die_layer).is_empty():
        fail(f"no die area on {DIE_AREA[0]}/{DIE_AREA[1]} in {args.gds}")
    die = top.dbbox_per_layer(die_layer)
    draw("die", die)

    # Hardened blocks carry a die area of their own, standard cells a
    # boundary, and the macros without layout are empty
    boundary_layer = source.find_layer(*BOUNDARY)
    blocks = {}
    logic = set()
    black_boxes = set()
    for cell in source.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            if cell.name not in sizes:
                fail(f"{cell.name} has no layout and no SIZE in the LEFs given")
            black_boxes.add(cell.cell_index())
        elif not cell.shapes(die_layer).is_empty():
            blocks[cell.cell_index()] = cell.dbbox_per_layer(die_layer)
        elif boundary_layer is not None and not cell.shapes(boundary_layer).is_empty():
            if not PHYSICAL_ONLY.match(cell.name):
                logic.add(cell.cell_index())
    if not blocks:
        fail(f"no partitions in {args.gds}")

    # Partitions with their own cells
    outlines = {}
    for index, outline in blocks.items():
        cells = db.Region()
        for instance in source.cell(index).each_inst():
            if instance.cell_index in logic:
                cells.insert(instance.bbox())
        cells.merge()
        name = source.cell(index).name
        kind = "decoder" if "decoder" in name else "window"
        for parent in source.cell(index).each_parent_inst():
            instance = parent.child_inst()
            placed = instance.dcplx_trans * outline
            outlines.setdefault(name, []).append(placed)
            draw(kind, placed)
            draw(kind + " cells", cells.transformed(instance.cplx_trans))
            draw(kind + " edge", placed)

    # Top cells, without fill and tap cells
    top_cells = db.Region()
    top_cell_count = 0
    for instance in top.each_inst():
        if instance.cell_index in logic:
            top_cells.insert(instance.bbox())
            top_cell_count += 1
    draw("top cells", top_cells.merged())

    # Banks and sensor, at any level, sized from their LEFs
    macros = {}
    walk = db.RecursiveInstanceIterator(source, top)
    walk.targets = list(black_boxes)
    for item in walk.each():
        width, height = sizes[item.inst_cell().name]
        box = item.dtrans() * item.inst_dtrans() * db.DBox(0, 0, width, height)
        macros.setdefault(item.inst_cell().name, []).append(box)
    sensors = [box for name, boxes in macros.items() if "sensor" in name for box in boxes]
    banks = [box for name, boxes in macros.items() if "sensor" not in name for box in boxes]
    if len(sensors) != 1 or not banks:
        fail(f"{len(sensors)} sensors and {len(banks)} banks in {args.gds}")
    if not blockages:
        fail(f"no placement blockage around the sensor in {args.def_file}")
    sensor = sensors[0]
    keep_out = next((box for box in blockages if sensor.inside(box)), None)
    if keep_out is None:
        fail(f"no placement blockage of {args.def_file} covers the sensor at {sensor}")
    margin = min(sensor.left - keep_out.left, keep_out.right - sensor.right,
                 sensor.bottom - keep_out.bottom, keep_out.top - sensor.top)
    draw("keep-out", keep_out)
    draw("sensor", sensor)
    for box in banks:
        draw("bank", box)

    # Instance names from the DEF, the sensor's in the legend
    sensor_name = "sensor"
    for name, master, x, y in components:
        for box in outlines.get(master, []):
            if abs(box.left - x) < 0.01 and abs(box.bottom - y) < 0.01:
                label("text", name, box.center().x, box.center().y)
        if master in macros and "sensor" in master:
            sensor_name = name

    # Pins as ticks outside the die
    extents = {}
    for pin in pins:
        group = next((name for name, pattern, _ in PIN_GROUPS if pattern.match(pin["name"])), None)
        if group is None:
            fail(f"pin {pin['name']} is in no pin group")
        if "at" not in pin or "rect" not in pin:
            fail(f"pin {pin['name']} has no placed shape in {args.def_file}")
        x, y = pin["at"]
        left, bottom, right, top_edge = pin["rect"]
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        if side in ("west", "east"):
            half = max((top_edge - bottom) / 2, 0.15)
            edge = die.left if side == "west" else die.right
            outer = edge - PIN_TICK if side == "west" else edge + PIN_TICK
            draw(group, db.DBox(min(edge, outer), y - half, max(edge, outer), y + half))
            along = y
        else:
            half = max((right - left) / 2, 0.15)
            edge = die.bottom if side == "south" else die.top
            outer = edge - PIN_TICK if side == "south" else edge + PIN_TICK
            draw(group, db.DBox(x - half, min(edge, outer), x + half, max(edge, outer)))
            along = x
        extents.setdefault((group, side), []).append(along)

    # Groups of a few pins on the west or east edge are named inside the die
    # beside their pins, to keep their labels clear of the long groups'
    # labels on the same edge
    offset = PIN_TICK + 2 + TEXT_SIZE / 2
    for (group, side), members in extents.items():
        middle = (min(members) + max(members)) / 2
        string = group if len(members) <= 3 else f"{group} ({len(members)})"
        layer = group + " text"
        if side in ("west", "east") and len(members) <= 3:
            x = die.left + 2 if side == "west" else die.right - 2
            label(layer, string, x, middle, align="left" if side == "west" else "right", box=True)
        elif side == "west":
            label(layer, string, die.left - offset, middle, upright=True)
        elif side == "east":
            label(layer, string, die.right + offset, middle, upright=True)
        elif side == "south":
            label(layer, string, middle, die.bottom - offset)
        else:
            label(layer, string, middle, die.top + offset)

    # Legend below the die, two rows, and a scale bar
    rows = [
        [("decoder", "decoder edge", f"fec_decoder partition ({len(outlines.get('fec_decoder', []))})"),
         ("window", "window edge", "fec_window partition"),
         ("bank", None, f"SRAM bank ({len(banks)})")],
        [("sensor", None, f"thermal sensor ({sensor_name})"),
         ("keep-out", None, f"{margin:g} um keep-out"),
         ("top cells", None, "top-level cells")],
    ]
    swatch = LEGEND_TEXT_SIZE
    columns = [max(swatch + 3 + text_width(row[column][2], LEGEND_TEXT_SIZE) for row in rows) + 14
               for column in range(3)]
    y = die.bottom - 2 * offset - 4
    for row in rows:
        x = die.left
        for (fill, edge, string), column in zip(row, columns):
            box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
            draw(fill, box)
            if edge:
                draw(edge, box)
            label("text", string, x + swatch + 3, y, size=LEGEND_TEXT_SIZE, align="left")
            x += column
        y -= 1.8 * LEGEND_TEXT_SIZE
    bar_y = y + 1.8 * LEGEND_TEXT_SIZE
    draw("text", db.DBox(x, bar_y - 0.6, x + SCALE_BAR, bar_y + 0.6))
    label("text", f"{SCALE_BAR:g} um", x + SCALE_BAR + 3, bar_y, size=LEGEND_TEXT_SIZE, align="left")
    bottom = y + 1.8 * LEGEND_TEXT_SIZE - LEGEND_TEXT_SIZE

    # View, with thick strokes for the text
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for name, (fill, frame, width, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    side_margin = offset + TEXT_SIZE / 2 + 3
    extent = db.DBox(die.left - side_margin, bottom, die.right + side_margin, die.top + side_margin)
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.out, args.width, height, 5, 2, 0, extent, False)

    counts = ", ".join(f"{group} {len(members)} ({side})" for (group, side), members in extents.items())
    print(f"gds_picture: {sum(len(boxes) for boxes in outlines.values())} partitions, {len(banks)} banks, "
          f"sensor with {margin:g} um keep-out, {top_cell_count} top cells; pins: {counts}")
    print(f"gds_picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
