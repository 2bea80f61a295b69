#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from check_abstract import CheckError, kit_layers

OUTLINE_LAYERS = ["prBoundary.boundary", "prBoundary.drawing"]
SIDES = ["side", "top or bottom"]


# REACH
# How far each layer of the kit's standard cells reaches past the cell's
# outline. East and west count as one side, because a row may hold a cell
# mirrored, and so do north and south, because rows alternate flipped.
def reaches(layout, layers):
    names = {number: name for name, number in layers.items()}
    outline_indexes = [layout.find_layer(*layers[name]) for name in OUTLINE_LAYERS]
    outline_indexes = [index for index in outline_indexes if index is not None]
    if not outline_indexes:
        raise CheckError("the kit's cells draw no outline boundary")
    table = {}
    cells = 0
    for cell in layout.each_cell():
        if not cell.name.startswith("sg13g2_"):
            continue
        outline = db.Box()
        for index in outline_indexes:
            outline += cell.bbox(index)
        if outline.empty():
            raise CheckError(f"cell {cell.name} draws no outline boundary")
        cells += 1
        for index in layout.layer_indexes():
            extent = cell.bbox(index)
            if extent.empty() or index in outline_indexes:
                continue
            info = layout.get_info(index)
            name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            side = max(outline.left - extent.left, extent.right - outline.right)
            vertical = max(extent.top - outline.top, outline.bottom - extent.bottom)
            entry = table.setdefault(name, [(None, ""), (None, "")])
            for position, value in enumerate((side, vertical)):
                if entry[position][0] is None or value > entry[position][0]:
                    entry[position] = (value, cell.name)
    return cells, table


def main():
    parser = argparse.ArgumentParser()
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser.add_argument("--gds", default=os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        raise CheckError(f"no GDS {arguments.gds}")

    layout = db.Layout()
    layout.read(arguments.gds)
    cells, table = reaches(layout, kit_layers())
    print(f"reach: {cells} cells of {arguments.gds}")
    print(f"{'Layer':<22} {'Past a side (um)':>18}  {'Cell':<18} {'Past top or bottom (um)':>24}  Cell")
    for name in sorted(table):
        (side, side_cell), (vertical, vertical_cell) = table[name]
        if side <= 0 and vertical <= 0:
            continue
        print(f"{name:<22} {side * layout.dbu:>18.3f}  {side_cell:<18} {vertical * layout.dbu:>24.3f}  {vertical_cell}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  reach: {error}")
        sys.exit(1)
