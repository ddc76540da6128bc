#!/usr/bin/env python3
# ==========================================================================
# clock_paths.py  Register clock arrivals by place, and the tree above one
# ==========================================================================

# Reads the table of clock_arrivals.tcl. Prints the spread of the register
# clock arrivals of one clock, the latest and earliest arrival in each cell
# of a grid over the die, and, for each register named, the tree's cells
# from the root down with arrival, slew, place and the wire of the net that
# feeds each.

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--clock-root", default="clkbuf_0_clk", help="root cell of the clock's tree")
    parser.add_argument("--grid", nargs=2, type=float, default=(30.0, 60.0), metavar=("DX", "DY"))
    parser.add_argument("--path", action="append", default=[], help="register whose tree is listed")
    args = parser.parse_args()

    feed = {}
    driver = {}
    wire = {}
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"clock_paths: line {number} has {len(fields)} fields, not 9")
            net, source, pin, master, x, y, arrival, slew, length = fields
            try:
                values = (float(arrival), float(x), float(y), float(slew))
            except ValueError:
                sys.exit(f"clock_paths: line {number} is not numeric: {line.strip()}")
            inst = pin.rsplit("/", 1)[0]
            feed[inst] = (net, master) + values
            driver[net] = source
            wire[net] = float(length)

    def chain(inst):
        cells = []
        while inst in feed:
            net = feed[inst][0]
            cells.append((inst, net))
            inst = driver[net]
        return cells[::-1]

    registers = {}
    for inst, (net, master, arrival, x, y, slew) in feed.items():
        if master.startswith("SDFH") and any(cell == args.clock_root for cell, _ in chain(inst)):
            registers[inst] = (arrival, x, y)
    if not registers:
        sys.exit(f"clock_paths: no register below {args.clock_root}")

    arrivals = sorted(value[0] for value in registers.values())
    count = len(arrivals)
    print(f"{count} registers below {args.clock_root}: min {arrivals[0]:.1f}, median "
          f"{arrivals[count // 2]:.1f}, max {arrivals[-1]:.1f} ps")

    dx, dy = args.grid
    cells = collections.defaultdict(list)
    for arrival, x, y in registers.values():
        cells[(int(x // dx), int(y // dy))].append(arrival)
    columns = max(key[0] for key in cells) + 1
    rows = max(key[1] for key in cells) + 1
    for label, pick in (("latest", max), ("earliest", min)):
        print(f"\n{label} arrival (ps) in cells of {dx:g} x {dy:g} um, north at the top")
        for row in range(rows - 1, -1, -1):
            line = " ".join(f"{pick(cells[(column, row)]):5.0f}" if cells[(column, row)] else "    ."
                            for column in range(columns))
            print(f"y {row * dy:5.0f} {line}")

    for name in args.path:
        if name not in feed:
            sys.exit(f"clock_paths: {name} is on no clock net")
        print(f"\ntree above {name}")
        for inst, net in chain(name):
            _, master, arrival, x, y, slew = feed[inst]
            print(f"  {inst[:44]:44s} {master:22s} {arrival:7.1f} ps, slew {slew:5.1f}, "
                  f"at ({x:.1f}, {y:.1f}), fed by {wire[net]:.1f} um")


if __name__ == "__main__":
    main()
