#!/usr/bin/env python3
# ==========================================================================
# band_crossings.py  Routed nets that cross a line in a window, by layer
# ==========================================================================

# Reads a routed DEF and counts the nets with a vertical wire on the named
# layers that crosses the line y = Y between x = X1 and X2, such as the
# channel between the keep-out and the engines.

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(M\d+) (?:\S+ )?\( (\d+) (\d+)(?: \d+)? \) \( \* (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--x", nargs=2, type=float, required=True, metavar=("X1", "X2"))
    parser.add_argument("--layers", default="M3,M5,M7")
    args = parser.parse_args()
    layers = set(args.layers.split(","))

    units = None
    crossing = collections.Counter()
    nets = 0
    in_nets = False
    net = None
    counted = set()
    with open(args.def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                nets += 1
            for layer, x, y1, y2 in SEGMENT.findall(line):
                if layer not in layers or net in counted:
                    continue
                x, y1, y2 = (float(value) / units for value in (x, y1, y2))
                if args.x[0] <= x <= args.x[1] and min(y1, y2) <= args.y <= max(y1, y2):
                    counted.add(net)
                    crossing[layer] += 1
    if units is None or not nets:
        sys.exit(f"band_crossings: no units or no nets in {args.def_file}")
    total = sum(crossing.values())
    detail = ", ".join(f"{layer} {crossing[layer]}" for layer in sorted(crossing))
    print(f"{total} of {nets} nets cross y = {args.y:g} um between x = {args.x[0]:g} and "
          f"{args.x[1]:g} um ({detail or 'none'})")


if __name__ == "__main__":
    main()
