#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from check_abstract import CheckError, kit_layers

SUPPLY_LAYERS = ["Metal5", "TopVia1", "TopMetal1"]
SUPPLY_PURPOSES = ["drawing", "pin", "label", "text"]
OUTLINE_LAYERS = ["prBoundary.boundary", "prBoundary.drawing"]
FITTING_LAYERS = ["Metal1.drawing", "TopMetal1.drawing"]


# DIE
def def_die(path):
    scale = None
    try:
        with open(path) as file:
            for line in file:
                fields = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    if scale is None:
                        raise CheckError(f"{path}: DIEAREA comes before UNITS")
                    values = [float(value) / scale for value in fields[1:]]
                    return db.DBox(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif fields[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    raise CheckError(f"{path}: no DIEAREA")


def drawn_outline(layout, cell, layers):
    box = db.Box()
    for name in OUTLINE_LAYERS:
        index = layout.find_layer(*layers[name])
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            box += shape.bbox()
    return box


def keepout_square(die):
    side = int(round(die.height() / 4.0))
    return db.Box(die.right - side, die.top - side, die.right, die.top)


# GDS
def open_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    cell = layout.cell(top_name)
    if cell is None:
        tops = [top.name for top in layout.top_cells()]
        raise CheckError(f"{path}: no cell {top_name} (top cells {tops})")
    if cell.bbox().empty():
        raise CheckError(f"{path}: no shape read under {top_name}")
    return layout, cell


def um(value, layout):
    return f"{value * layout.dbu:.3f}"


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def where(box, layout):
    return (f"({um(box.left, layout)}, {um(box.bottom, layout)}) to "
            f"({um(box.right, layout)}, {um(box.top, layout)}) um")


# SHAPES IN THE SQUARE
# The reach of a shape is how far it gets in from the square's west or south
# edge, which face the block. North and east are the die's own edges.
def scan(layout, cell, index, square, outline=None):
    square_region = db.Region(square)
    count = 0
    reach = 0
    inside = db.Region()
    iterator = db.RecursiveShapeIterator(layout, cell, index, square, True)
    while not iterator.at_end():
        shape = iterator.shape()
        trans = iterator.trans()
        if outline is not None and iterator.cell_index() == cell.cell_index() and shape.bbox() == outline:
            iterator.next()
            continue
        if shape.is_text():
            text = shape.text.transformed(trans)
            point = db.Point(text.x, text.y)
            if square.left < point.x < square.right and square.bottom < point.y < square.top:
                count += 1
                reach = max(reach, min(point.x - square.left, point.y - square.bottom))
                inside.insert(db.Box(point, point).enlarged(1, 1))
        else:
            polygon = shape.polygon
            if polygon is not None:
                piece = db.Region(polygon.transformed(trans)) & square_region
                if not piece.is_empty():
                    count += 1
                    inside += piece
                    for part in piece.each():
                        for trapezoid in part.decompose_trapezoids():
                            box = trapezoid.bbox()
                            reach = max(reach, min(box.right - square.left, box.top - square.bottom))
        iterator.next()
    return count, reach, inside


# GAPS
# How far the nearest shape of each layer off the supply layers stands from
# the square, within a band of BAND um: west of it (level with the square),
# south of it (below the square) or at its southwest corner. A shape counts by
# its bounding box, which can only bring it nearer.
BAND = 5.0


def gaps(layout, cell, indexes, square):
    band = int(round(BAND / layout.dbu))
    region = square.enlarged(band, band)
    nearest = {}
    for index, name in indexes:
        iterator = db.RecursiveShapeIterator(layout, cell, index, region, True)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                box = shape.bbox().transformed(iterator.trans())
                west = max(0, square.left - box.right)
                south = max(0, square.bottom - box.top)
                if box.overlaps(region) and (west > 0 or south > 0 or box.overlaps(square)):
                    side = "west" if south == 0 else "south" if west == 0 else "corner"
                    gap = (west * west + south * south) ** 0.5
                    key = (side, name)
                    if key not in nearest or gap < nearest[key]:
                        nearest[key] = gap
            iterator.next()
    return nearest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="draytonite")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", metavar="DEF", help="take the die from the DIEAREA of this DEF")
    source.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, lower left at the origin")
    parser.add_argument("--well-space", type=float, metavar="UM",
                        help="fail where the block's NWell stands nearer the square than this")
    arguments = parser.parse_args()

    layers = kit_layers()
    for name in OUTLINE_LAYERS + FITTING_LAYERS + [f"{layer}.drawing" for layer in SUPPLY_LAYERS]:
        if name not in layers:
            raise CheckError(f"the kit's layer table has no {name}")
    names = {number: name for name, number in layers.items()}
    allowed = {layers[f"{layer}.{purpose}"] for layer in SUPPLY_LAYERS for purpose in SUPPLY_PURPOSES
               if f"{layer}.{purpose}" in layers}

    layout, cell = open_layout(arguments.gds, arguments.top)
    for name in FITTING_LAYERS:
        index = layout.find_layer(*layers[name])
        if index is None or cell.bbox(index).empty():
            raise CheckError(f"{arguments.gds}: nothing drawn on {name}, so the kit's layer table does not fit the GDS")
    faults = []

    # DIE AND SQUARE
    boundary = drawn_outline(layout, cell, layers)
    if arguments.def_path:
        die = def_die(arguments.def_path).to_itype(layout.dbu)
        origin = arguments.def_path
    elif arguments.die:
        die = db.DBox(0, 0, *arguments.die).to_itype(layout.dbu)
        origin = "the command line"
    elif not boundary.empty():
        die = boundary
        origin = "the outline boundary"
    else:
        raise CheckError(f"{arguments.gds}: {arguments.top} draws no outline boundary, so give the die with --def or --die")
    if die.empty() or die.width() <= 0 or die.height() <= 0:
        raise CheckError(f"the die from {origin} is empty")
    if not boundary.empty() and boundary != die:
        faults.append(f"the outline boundary {where(boundary, layout)} is not the die from {origin}")
    extent = cell.bbox()
    if not die.contains(extent.p1) or not die.contains(extent.p2):
        faults.append(f"the layout reaches outside the die, over {where(extent, layout)}")

    square = keepout_square(die)
    print(f"keepout: die {um(die.width(), layout)} x {um(die.height(), layout)} um from {origin}, "
          f"square of {um(square.width(), layout)} um over {where(square, layout)}")

    # EVERY LAYER
    # The top cell's outline boundary spans the square by definition and is
    # left out. Any other boundary shape there is reported.
    supply_shapes = 0
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        outline = die if number in [layers[name] for name in OUTLINE_LAYERS] else None
        count, reach, inside = scan(layout, cell, index, square, outline)
        if count == 0:
            continue
        label = f"{names.get(number, 'unmapped')} ({info.layer}/{info.datatype})"
        if number in allowed:
            supply_shapes += count
            print(f"keepout: {label}: {counted(count, 'shape')} in the square, allowed")
            continue
        found += 1
        faults.append(f"{label}: {counted(count, 'shape')} in the square, reaching {um(reach, layout)} um in, "
                      f"within {where(inside.bbox(), layout)}")

    # GAPS TO THE BLOCK
    outside = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        if number not in allowed and number not in [layers[name] for name in OUTLINE_LAYERS]:
            outside.append((index, f"{names.get(number, 'unmapped')} ({info.layer}/{info.datatype})"))
    nearest = gaps(layout, cell, outside, square)
    for side in ("west", "south", "corner"):
        found_gaps = sorted((gap, name.split(" ")[0]) for (where_from, name), gap in nearest.items() if where_from == side)
        if found_gaps:
            listed = ", ".join(f"{name} {um(gap, layout)}" for gap, name in found_gaps)
            print(f"keepout: gaps {side} of the square off the supply layers (um): {listed}")
        else:
            print(f"keepout: no shape off the supply layers within {BAND:.1f} um {side} of the square")

    # WELL SPACE
    if arguments.well_space is not None:
        if arguments.well_space > BAND:
            raise CheckError(f"a well space of {arguments.well_space} um lies beyond the {BAND} um that the gaps cover")
        well = [gap for (side, name), gap in nearest.items() if name.startswith("NWell.drawing ")]
        if well and min(well) * layout.dbu < arguments.well_space - 1e-6:
            faults.append(f"NWell stands {um(min(well), layout)} um from the square, nearer than {arguments.well_space:.3f} um")
        else:
            nearest_well = f"{um(min(well), layout)} um" if well else f"beyond {BAND:.1f} um"
            print(f"keepout: NWell {nearest_well} from the square, at least {arguments.well_space:.3f} um")

    for fault in faults:
        print(f"FAIL  keepout: {fault}")
    if faults:
        if found:
            print(f"keepout: {counted(found, 'layer')} besides {', '.join(SUPPLY_LAYERS)} in the square")
        return 1
    print(f"PASS  keepout: no shape in the square other than {counted(supply_shapes, 'shape')} on {', '.join(SUPPLY_LAYERS)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  keepout: {error}")
        sys.exit(1)
