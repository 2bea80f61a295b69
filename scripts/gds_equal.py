#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from the dates that streaming writes."""

import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            if length == 0 and not data[offset:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, b"" if kind in DATED else body
        offset += length
        if kind == 0x0400:
            return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = list(records(args.first))
        second = list(records(args.second))
    except (OSError, ValueError) as error:
        print(f"gds-equal: {error}")
        print("GDS EQUAL FAIL")
        return 1
    if not first or first[-1][0] != 0x0400:
        print(f"gds-equal: {args.first} has no ENDLIB record")
        print("GDS EQUAL FAIL")
        return 1
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            print(f"gds-equal: record {index} differs (kinds {a[0]:#06x} and {b[0]:#06x})")
            print("GDS EQUAL FAIL")
            return 1
    if len(first) != len(second):
        print(f"gds-equal: {len(first)} records against {len(second)}")
        print("GDS EQUAL FAIL")
        return 1
    dated = sum(1 for kind, _ in first if kind in DATED)
    print(f"gds-equal: {len(first)} records equal, the dates of {dated} left out")
    print("GDS EQUAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
