#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from def_cells import CheckError, read_components, read_lef
from def_nets import read_nets

# LAYERS
# Number, colour and whether the shapes are filled
MACRO = (1, 0x606060, True)
CLUSTER = (2, 0xd02020, True)
USED = (3, 0x20d020, True)
GATE = (4, 0x20c0e0, True)
LINK = (5, 0xe0e020, False)
KEEPOUT = (6, 0xe07020, False)


def die_area(path):
    with open(path) as layout:
        for line in layout:
            fields = line.replace("(", " ").replace(")", " ").split()
            if fields[:1] == ["DIEAREA"]:
                return [int(value) for value in fields[1:5]]
            if fields[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"DEF {path} gives no DIEAREA")


def hard_blockages(path):
    """Boxes of the hard placement blockages, the keep-out among them."""
    boxes = []
    inside = False
    with open(path) as layout:
        for line in layout:
            fields = line.replace("(", " ").replace(")", " ").split()
            if fields[:1] == ["BLOCKAGES"]:
                inside = True
            elif fields[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and fields[:3] == ["-", "PLACEMENT", "RECT"]:
                boxes.append([int(value) for value in fields[3:7]])
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells and the nets that use them.")
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.layout)
        nets = read_nets(args.layout)
        x0, y0, x1, y1 = die_area(args.layout)
        blockages = hard_blockages(args.layout)
    except CheckError as error:
        print(f"spare-picture: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(kind[0], 0) for kind in (MACRO, CLUSTER, USED, GATE, LINK, KEEPOUT)}
    top.shapes(layers[LINK]).insert(db.Box(x0, y0, x1, y1))

    # KEEP-OUT
    # The hard placement blockage at the northeast corner of the die
    keepouts = [box for box in blockages if box[2] == x1 and box[3] == y1]
    if not keepouts:
        print(f"spare-picture: {args.layout} has no hard placement blockage at the northeast corner")
        return 1
    for box in keepouts:
        top.shapes(layers[KEEPOUT]).insert(db.Box(*box))

    # CELLS
    # Spares and gates are drawn larger than life, so that they show at this scale.
    used = set()
    for net_name, members in nets.items():
        if net_name.startswith("spare_"):
            continue
        for instance, _ in members:
            if instance.startswith("spare_"):
                used.add(instance)
    mark = (x1 - x0) // 300
    places = {}
    for name, component in components.items():
        master = masters.get(component.master)
        if master is None:
            continue
        width = int(master.width * 1000)
        height = int(master.height * 1000)
        centre = (component.x + width // 2, component.y + height // 2)
        places[name] = centre
        if master.kind[:1] == ("BLOCK",):
            top.shapes(layers[MACRO]).insert(db.Box(component.x, component.y, component.x + width, component.y + height))
        elif name.startswith("spare_"):
            box = db.Box(centre[0] - mark, centre[1] - mark, centre[0] + mark, centre[1] + mark)
            top.shapes(layers[CLUSTER]).insert(box)
        elif component.master == "sg13g2_slgcp_1":
            box = db.Box(centre[0] - mark, centre[1] - mark, centre[0] + mark, centre[1] + mark)
            top.shapes(layers[GATE]).insert(box)

    # NETS OF THE FIX
    # Every net with a spare pin that is not a holding tie: a line from each
    # spare's output to each load, and the used spares in their own colour.
    for net_name, members in nets.items():
        if net_name.startswith("spare_"):
            continue
        spares = [instance for instance, _ in members if instance.startswith("spare_")]
        if not spares:
            continue
        points = [places[instance] for instance, _ in members if instance in places]
        for instance in spares:
            centre = places[instance]
            top.shapes(layers[USED]).insert(db.Box(centre[0] - 2 * mark, centre[1] - 2 * mark,
                                                   centre[0] + 2 * mark, centre[1] + 2 * mark))
        origin = places[spares[0]]
        for point in points:
            if point != origin:
                top.shapes(layers[LINK]).insert(db.Path([db.Point(*origin), db.Point(*point)], mark // 2))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.show_layout(layout, False)
    for number, colour, filled in (MACRO, KEEPOUT, CLUSTER, LINK, GATE, USED):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.output, args.width, height)
    print(f"spare-picture: {len(used)} spares in use, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
