#!/usr/bin/env python3
import argparse
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description="Top cell and extent of a hand-off GDS.")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("top", metavar="TOP_CELL")
    args = parser.parse_args()

    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  {args.gds} does not read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  {args.gds} has the top cells {tops}, not {args.top} alone")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds: top cell {args.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{top.child_cells()} child cells, {layout.layers()} layers")
    if top.child_cells() == 0 or box.empty():
        print(f"FAIL  {args.gds} has an empty top cell")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
