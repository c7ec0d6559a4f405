#!/usr/bin/env python3
"""Picture of a GDS for the README and run records, drawn by KLayout without a screen."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--levels", type=int, default=3, help="hierarchy levels drawn in full")
    parser.add_argument("--layer-properties", help="KLayout .lyp file with the kit's colours")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if args.layer_properties:
        view.load_layer_props(args.layer_properties)
    view.max_hier_levels = args.levels
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
