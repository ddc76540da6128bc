#!/usr/bin/env python3
# ==========================================================================
# ir_map.py  Static drop map picture from sign-off's voltages
# ==========================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_voltages(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir_map: no voltages in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


# Blue through green and yellow to red
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("picture")
    parser.add_argument("--nominal", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, the top of the scale")
    args = parser.parse_args()

    xs, ys, volts = read_voltages(args.voltages)
    drop = volts if args.ground else args.nominal - volts
    percent = 100.0 * drop / args.nominal

    # Worst drop in each bin, north up
    columns = int(numpy.ceil((xs.max() + args.bin) / args.bin))
    rows = int(numpy.ceil((ys.max() + args.bin) / args.bin))
    grid = numpy.full((rows, columns), numpy.nan)
    column = (xs / args.bin).astype(int)
    row = rows - 1 - (ys / args.bin).astype(int)
    order = numpy.argsort(percent)
    grid[row[order], column[order]] = percent[order]

    pixels = colour(numpy.nan_to_num(grid / args.limit, nan=0.0))
    pixels[numpy.isnan(grid)] = 255

    # Scale bar along the bottom, 0 to the limit
    bar = colour(numpy.linspace(0.0, 1.0, columns))[None, :, :].repeat(max(2, rows // 50), axis=0)
    write_png(args.picture, numpy.concatenate([pixels, bar]))

    print(f"ir_map: {len(volts)} nodes, worst drop {percent.max():.3f}% "
          f"at ({xs[percent.argmax()]:.1f}, {ys[percent.argmax()]:.1f}) um, scale 0 to {args.limit}%")


if __name__ == "__main__":
    main()
