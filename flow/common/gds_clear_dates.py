#!/usr/bin/env python3
# ==========================================================================
# gds_clear_dates.py  Zero the dates of a GDS library and its cells
# ==========================================================================

import sys

BGNLIB = 0x01
BGNSTR = 0x05


def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            break
        if data[at + 2] in (BGNLIB, BGNSTR):
            data[at + 4:at + length] = bytes(length - 4)
        at += length
    with open(path, "wb") as stream:
        stream.write(data)


if __name__ == "__main__":
    for name in sys.argv[1:]:
        clear_dates(name)
