#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
METAL_PURPOSES = ["drawing", "pin", "filler"]
DBU = 1000


class CheckError(Exception):
    pass


# LEF
def units(text):
    return int(round(float(text) * DBU))


def read_abstract(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    abstract = {"size": None, "pins": {}, "pin_order": [], "pin_shapes": {}, "obstructions": {}}
    pin = None
    pin_layer = None
    in_obstructions = False
    obstruction_layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if pin is not None:
            abstract["pins"][pin].append(line.strip())
            if words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "LAYER":
                pin_layer = words[1]
            elif words[0] == "RECT":
                box = db.Box(*[units(value) for value in words[1:5]])
                abstract["pin_shapes"].setdefault(pin_layer, []).append(box)
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                raise CheckError(f"{path}:{number}: pin geometry {words[0]} is not read by this check")
            continue
        if in_obstructions:
            if words[0] == "END":
                in_obstructions = False
            elif words[0] == "LAYER":
                obstruction_layer = words[1]
                abstract["obstructions"].setdefault(obstruction_layer, db.Region())
            elif words[0] == "RECT" and obstruction_layer is not None:
                box = db.Box(*[units(value) for value in words[1:5]])
                abstract["obstructions"][obstruction_layer].insert(box)
            elif words[0] == "POLYGON" and obstruction_layer is not None:
                values = [units(value) for value in words[1:-1]]
                points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                abstract["obstructions"][obstruction_layer].insert(db.Polygon(points))
            else:
                raise CheckError(f"{path}:{number}: obstruction line not understood: {line.strip()}")
            continue
        if words[0] == "SIZE":
            abstract["size"] = (units(words[1]), units(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pin_layer = None
            abstract["pins"][pin] = [line.strip()]
            abstract["pin_order"].append(pin)
        elif words[0] == "OBS":
            in_obstructions = True
    if abstract["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    if not abstract["pins"]:
        raise CheckError(f"{path}: no PIN")
    for region in abstract["obstructions"].values():
        region.merge()
    return abstract


# GDS
def kit_layers():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer table {path}: {error}")
    layers = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if "." in name and "/" in source:
            layer, datatype = source.split("/", 1)
            layers[name] = (int(layer), int(datatype))
    return layers


def open_metal(path, top_name, abstract):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if abs(layout.dbu * DBU - 1.0) > 1e-9:
        raise CheckError(f"{path}: database unit {layout.dbu} um, where the abstract is read in 0.001 um")
    cell = layout.cell(top_name)
    if cell is None:
        raise CheckError(f"{path}: no cell {top_name}")
    layers = kit_layers()
    width, height = abstract["size"]
    world = db.Box(0, 0, width, height) + cell.bbox()
    world = world.enlarged(DBU, DBU)
    result = {}
    for name in ROUTING_LAYERS:
        covered = abstract["obstructions"].get(name, db.Region()).dup()
        for box in abstract["pin_shapes"].get(name, []):
            covered.insert(box)
        # Only shapes that reach into what the abstract leaves open are read
        probe = db.Region(world) - covered
        found = db.Region()
        for purpose in METAL_PURPOSES:
            key = f"{name}.{purpose}"
            if key not in layers:
                raise CheckError(f"the kit's layer table has no {key}")
            index = layout.find_layer(*layers[key])
            if index is None:
                continue
            iterator = db.RecursiveShapeIterator(layout, cell, index, probe, True)
            found.insert(iterator)
        drawing = layout.find_layer(*layers[f"{name}.drawing"])
        if drawing is None or cell.bbox(drawing).empty():
            raise CheckError(f"{path}: nothing drawn on {name}, so the layer table does not fit the GDS")
        open_area = (probe & db.Region(db.Box(0, 0, width, height))).area()
        result[name] = (found & probe, open_area)
    return result


def where(region):
    box = region.bbox()
    return f"({box.left / DBU:.3f}, {box.bottom / DBU:.3f}) to ({box.right / DBU:.3f}, {box.top / DBU:.3f}) um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="the layout tool's abstract over the whole outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="draytonite")
    arguments = parser.parse_args()

    abstract = read_abstract(arguments.lef)
    reference = read_abstract(arguments.reference)
    faults = []

    # OUTLINE AND KEEP-OUT
    # The specification's square at the northeast corner, a quarter of the outline height on a side
    width, height = abstract["size"]
    if reference["size"] != abstract["size"]:
        faults.append(f"size {abstract['size']} differs from the reference's {reference['size']}")
    side = int(round(height / 4.0))
    outline = db.Region(db.Box(0, 0, width, height))
    keepout = db.Region(db.Box(width - side, height - side, width, height))
    footprint = outline - keepout
    print(f"abstract: outline {width / DBU:.3f} x {height / DBU:.3f} um, keep-out {where(keepout)}")

    # FOOTPRINT
    overlap = abstract["obstructions"].get("OVERLAP")
    if overlap is None or overlap.is_empty():
        faults.append("no OVERLAP footprint")
    else:
        if not (overlap ^ footprint).is_empty():
            faults.append(f"the OVERLAP footprint differs from the outline less the keep-out, at {where(overlap ^ footprint)}")

    # KEEP-OUT OPEN BELOW METAL5
    for name in CHIP_LAYERS:
        region = abstract["obstructions"].get(name, db.Region())
        inside = region & keepout
        if not inside.is_empty():
            faults.append(f"{name} obstruction meets the keep-out, {inside.area() / DBU / DBU:.2f} um2 at {where(inside)}")
        shapes = db.Region()
        for box in abstract["pin_shapes"].get(name, []):
            shapes.insert(box)
        inside = shapes & keepout
        if not inside.is_empty():
            faults.append(f"a {name} pin lies in the keep-out at {where(inside)}")

    # EVERY DRAWN SHAPE COVERED
    uncovered = open_metal(arguments.gds, arguments.top, abstract)
    for name in ROUTING_LAYERS:
        region, open_area = uncovered[name]
        if region.is_empty():
            print(f"abstract: {name}: no drawn shape in the {open_area / DBU / DBU:.2f} um2 that the abstract leaves open in the outline")
        else:
            faults.append(f"{name}: drawn shapes outside every obstruction and pin, "
                          f"{region.area() / DBU / DBU:.3f} um2 within {where(region)}")

    # PINS AND STRAPS
    if abstract["pin_order"] != reference["pin_order"]:
        faults.append(f"pins {len(abstract['pin_order'])}, reference {len(reference['pin_order'])}, or in another order")
    changed = [pin for pin in reference["pin_order"] if abstract["pins"].get(pin) != reference["pins"][pin]]
    if changed:
        faults.append(f"{len(changed)} pins differ from the reference, {changed[0]} first")
    else:
        supply = sum(1 for pin in ("VDD", "VSS") for line in abstract["pins"].get(pin, []) if line.startswith("RECT"))
        print(f"abstract: {len(abstract['pin_order'])} pins equal to the reference, {supply} supply strap shapes among them")

    for fault in faults:
        print(f"FAIL  abstract: {fault}")
    if faults:
        return 1
    print("abstract: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  abstract: {error}")
        sys.exit(1)
