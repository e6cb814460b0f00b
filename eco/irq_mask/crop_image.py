#!/usr/bin/env python3
"""Cut a region, in microns, out of a picture of a whole layout drawn by the flow's picture script."""
import argparse
import re
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True, help="PNG of the whole layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the picture was drawn from")
    parser.add_argument("--region", required=True, help="file with x0 y0 x1 y1 in microns")
    parser.add_argument("--margin", type=float, default=10.0, help="microns added on every side")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        header = def_file.read(100000)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M).groups()]
    with open(args.region) as region_file:
        x0, y0, x1, y1 = (float(value) for value in region_file.read().split())

    # the renderer draws the design's bounding box grown by 5% of its smaller side; the picture's height tells
    # whether that box is the die, as the mapping below assumes
    image = lay.PixelBuffer.read_png(args.image)
    bloat = 0.05 * min(die[2] - die[0], die[3] - die[1])
    left, bottom = die[0] - bloat, die[1] - bloat
    width, height = die[2] - die[0] + 2 * bloat, die[3] - die[1] + 2 * bloat
    scale = image.width() / width
    if abs(image.height() - height * scale) > 2:
        sys.exit(f"crop: a {image.width()} x {image.height()} picture is not of the die grown by 5%")

    column0 = max(0, int((x0 - args.margin - left) * scale))
    column1 = min(image.width(), int((x1 + args.margin - left) * scale) + 1)
    row0 = max(0, int((bottom + height - y1 - args.margin) * scale))
    row1 = min(image.height(), int((bottom + height - y0 + args.margin) * scale) + 1)
    cut = lay.PixelBuffer(column1 - column0, row1 - row0)
    for row in range(row0, row1):
        for column in range(column0, column1):
            cut.set_pixel(column - column0, row - row0, image.pixel(column, row))
    cut.write_png(args.output)
    print(f"crop: ({x0 - args.margin:.1f}, {y0 - args.margin:.1f}) to ({x1 + args.margin:.1f},"
          f" {y1 + args.margin:.1f}) um, {cut.width()} x {cut.height()} pixels, to {args.output}")


if __name__ == "__main__":
    main()
