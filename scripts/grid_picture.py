#!/usr/bin/env python3
"""A close picture of the supply grid's M7, M8, V8 and M9 in a window of a merged GDS.

usage: grid_picture.py --tech LYT GDS X0 Y0 X1 Y1 PNG   (window in um)

It draws M9 as an outline, M8 filled, V8 cuts in black and M7 faintly, 1,000 pixels wide.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

STYLE = {  # layer: (fill colour, frame colour, dither pattern index, drawn width)
    "M7": (0xd8d8d8, 0xb0b0b0, 0, 1),
    "M9": (0xffffff, 0x2060c0, 1, 2),
    "M8": (0xe07020, 0xa04000, 0, 1),
    "V8": (0x000000, 0x000000, 0, 1),
}


def read_layers(tech_path):
    layers = {}
    for entry in ElementTree.parse(tech_path).getroot().iter("symbols"):
        name, separator, value = (entry.text or "").partition("=")
        match = re.fullmatch(r"'?(\d+)/(\d+)'?", value.strip())
        if separator and match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("gds")
    parser.add_argument("window", nargs=4, type=float)
    parser.add_argument("png")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit("grid_picture: the GDS %s is missing" % args.gds)
    layers = read_layers(args.tech)
    missing = [name for name in STYLE if name not in layers]
    if missing:
        sys.exit("grid_picture: %s gives no layer for %s" % (args.tech, ", ".join(missing)))

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, (fill, frame, dither, width) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@1" % layers[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1000
    height = round(width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, width, height)
    print("grid_picture: %s, window (%.3f, %.3f) to (%.3f, %.3f) um, %d x %d pixels"
          % (args.png, x0, y0, x1, y1, width, height))


if __name__ == "__main__":
    main()
