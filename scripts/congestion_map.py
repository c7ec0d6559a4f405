#!/usr/bin/env python3
"""Congestion map of a global route, from its guide file, as a PNG heat map.

Each guide segment that spans several gcells on a layer counts one track on
every gcell edge that it crosses. An edge's capacity is its layer's tracks
across it, less the routing obstructions of the macros (the layers of each
macro's OBS, M1 to M4 over the banks), the DEF's routing blockages (the
sensor's keep-out at the top) and the capacity cut of the global route. The
picture shows, for each gcell, the fuller of its horizontal and vertical
edges: blue under half, green to yellow to red at 100% and over, white where
a macro stands.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# ASAP7 routing tracks: direction and pitch in um
TRACKS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}


def read_def(path):
    """Die size in um, DEF units, and macro boxes (name, x0, y0, x1, y1) in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    return width, height, units


def macro_boxes(path, units, sizes):
    boxes = []
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", open(path).read(), re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master in sizes:
            w, h, obstructed = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((obstructed, x0, y0, x0 + w, y0 + h))
    return boxes


def layer_blockages(path, units):
    """Routing blockages of the DEF as (layer, x0, y0, x1, y1) in um."""
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", open(path).read(), re.S)
    if not section:
        return []
    return [(layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
            for layer, x0, y0, x1, y1 in re.findall(
                r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1))]


def lef_sizes(paths):
    """Size and obstructed layers of each macro; a macro without OBS blocks M1 to M4."""
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1\b", open(path).read(), re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obs = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", body, re.S)
            layers = set(re.findall(r"LAYER (M\d+)", obs.group(1))) if obs else set()
            sizes[name] = (float(size.group(1)), float(size.group(2)), layers or {"M1", "M2", "M3", "M4"})
    return sizes


def read_guides(path, units):
    """Segments (layer, x0, y0, x1, y1) in DEF units that span more than one gcell."""
    segments = {layer: [] for layer in TRACKS}
    gcell = None
    with open(path) as guides:
        for line in guides:
            parts = line.split()
            if len(parts) != 5:
                continue
            x0, y0, x1, y1 = map(int, parts[:4])
            layer = parts[4]
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
            if layer in segments:
                segments[layer].append((x0, y0, x1, y1))
    return {layer: np.array(boxes, dtype=np.int64).reshape(-1, 4) for layer, boxes in segments.items()}, gcell


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fill):
    """Blue below 50%, then green, yellow and red at 100% and over."""
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 150, 60)), (0.8, (230, 220, 40)), (1.0, (220, 30, 30))]
    fill = np.clip(fill, 0.0, 1.0)
    out = np.zeros(fill.shape + (3,))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        inside = (fill >= f0) & (fill <= f1)
        t = ((fill - f0) / (f1 - f0))[..., None]
        out[inside] = (np.array(c0) + t * (np.array(c1) - np.array(c0)))[inside]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros")
    parser.add_argument("--adjust", nargs="*", default=[], help="LAYER=SHARE capacity cuts of the global route")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, units = read_def(args.def_file)
    segments, gcell = read_guides(args.guide, units)
    if gcell is None:
        sys.exit("congestion_map: no guides")
    columns = int(np.ceil(width * units / gcell))
    rows = int(np.ceil(height * units / gcell))
    adjust = {item.split("=")[0]: float(item.split("=")[1]) for item in args.adjust}
    layers = [layer for layer in TRACKS if int(layer[1:]) <= int(args.top_layer[1:])]
    boxes = macro_boxes(args.def_file, units, lef_sizes(args.lef))

    def cells(x0, y0, x1, y1):
        c0, c1 = int(x0 * units // gcell), int(np.ceil(x1 * units / gcell))
        r0, r1 = int(y0 * units // gcell), int(np.ceil(y1 * units / gcell))
        return slice(r0, r1), slice(c0, c1)

    # Gcells under a macro, and those closed on a layer by a macro or a blockage
    under = np.zeros((rows, columns), dtype=bool)
    blocked = {layer: np.zeros((rows, columns), dtype=bool) for layer in layers}
    for obstructed, x0, y0, x1, y1 in boxes:
        under[cells(x0, y0, x1, y1)] = True
        for layer in obstructed & set(layers):
            blocked[layer][cells(x0, y0, x1, y1)] = True
    for layer, x0, y0, x1, y1 in layer_blockages(args.def_file, units):
        if layer in blocked:
            blocked[layer][cells(x0, y0, x1, y1)] = True

    usage = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    capacity = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    for layer in layers:
        direction, pitch = TRACKS[layer]
        tracks = gcell / units / pitch * (1.0 - adjust.get(layer, 0.0))
        open_here = (~blocked[layer]).astype(float)
        capacity[direction] += tracks * open_here
        for x0, y0, x1, y1 in segments[layer]:
            c0, c1 = x0 // gcell, (x1 - 1) // gcell
            r0, r1 = y0 // gcell, (y1 - 1) // gcell
            if direction == "H" and c1 > c0:
                usage["H"][r0:r1 + 1, c0:c1 + 1] += 1
            elif direction == "V" and r1 > r0:
                usage["V"][r0:r1 + 1, c0:c1 + 1] += 1

    with np.errstate(divide="ignore", invalid="ignore"):
        fill = np.maximum(np.where(capacity["H"] > 0, usage["H"] / capacity["H"], usage["H"] > 0),
                          np.where(capacity["V"] > 0, usage["V"] / capacity["V"], usage["V"] > 0))
    rgb = colour(fill)
    rgb[under & (fill < 0.5)] = (235, 235, 235)
    rgb = np.repeat(np.repeat(rgb[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, rgb)
    over = (fill > 1.0).mean() * 100
    print(f"congestion_map: {columns} x {rows} gcells of {gcell / units:.2f} um; "
          f"fullest {fill.max() * 100:.0f}%, {over:.1f}% of the gcells over 100%, "
          f"{(fill > 0.8).mean() * 100:.1f}% over 80%; wrote {args.out}")


if __name__ == "__main__":
    main()
