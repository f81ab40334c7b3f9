#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_time.py  Clears the write times of a GDS file
# -----------------------------------------------------------------------------
"""Set the modification and access times of the library and of every cell in
a GDS file to zero, in place, so that two builds of one commit give equal
bytes."""

import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
INT16 = 0x02
TIME_BYTES = 24


def clear_times(data):
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_time: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_time: record of {length} bytes at byte {position} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if data[position + 3] != INT16 or length != 4 + TIME_BYTES:
                sys.exit(f"gds_time: malformed time record at byte {position}")
            data[position + 4:position + length] = bytes(TIME_BYTES)
            cleared += 1
        position += length
        if kind == 0x04:
            break
    else:
        sys.exit("gds_time: no end-of-library record")
    return cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        data = bytearray(open(path, "rb").read())
        cleared = clear_times(data)
        if cleared == 0:
            sys.exit(f"gds_time: {path} has no library or cell record")
        with open(path, "wb") as out:
            out.write(data)
        print(f"gds_time: {path}, {cleared} time records cleared")


if __name__ == "__main__":
    main()
