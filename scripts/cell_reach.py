#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from check_abstract import CheckError, kit_layers

OUTLINE_LAYERS = ["prBoundary.boundary", "prBoundary.drawing"]


# REACH
# How far each layer of the kit's standard cells reaches past the cell's
# outline, in the cell's own orientation (N). Rows alternate N and FS, so a
# row's upper edge sees the top of its cells or their bottom.
EDGES = ["west", "east", "top", "bottom"]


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
            values = (outline.left - extent.left, extent.right - outline.right,
                      extent.top - outline.top, outline.bottom - extent.bottom)
            entry = table.setdefault(name, [(None, "")] * len(EDGES))
            for position, value in enumerate(values):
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
    print(f"{'Layer':<18}" + "".join(f" {edge:>8} {'widest':<18}" for edge in EDGES))
    for name in sorted(table):
        entry = table[name]
        if all(value <= 0 for value, cell in entry):
            continue
        print(f"{name:<18}" + "".join(f" {value * layout.dbu:>8.3f} {cell:<18}" for value, cell in entry))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  reach: {error}")
        sys.exit(1)
