#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py  Global-route overflow map from a congestion report
# ==========================================================================

import argparse
import re
import sys

import numpy

from ir_map import colour, write_png

ENTRY = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=10.0, help="overflow in tracks at the top of the scale")
    args = parser.parse_args()

    width, height = (int(numpy.ceil(value)) + 1 for value in args.die)
    grid = numpy.zeros((height, width))
    entries = 0
    with open(args.report) as handle:
        for match in ENTRY.finditer(handle.read()):
            overflow = int(match.group(1))
            x, y = float(match.group(2)), float(match.group(3))
            grid[height - 1 - int(y), int(x)] += overflow
            entries += 1
    if entries == 0:
        sys.exit(f"congestion_map: no overflow entries in {args.report}")

    # One pixel a micron, white where nothing overflows, north up
    pixels = colour(numpy.clip(grid / args.scale, 0.0, 1.0))
    pixels[grid == 0] = 255
    write_png(args.picture, pixels)

    rows = grid.sum(axis=1)[::-1]
    worst = int(numpy.argmax(rows))
    print(f"congestion_map: {entries} overflowing edges, {int(grid.sum())} tracks over, "
          f"worst micron row at y = {worst} um with {int(rows[worst])}")


if __name__ == "__main__":
    main()
