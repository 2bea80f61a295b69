#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

from check_abstract import CheckError
from check_keepout_gds import def_die, keepout_square, open_layout

LAYERS = ["NWell.drawing", "pSD.drawing", "Activ.drawing", "Metal1.drawing", "Metal2.drawing",
          "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing"]


# PICTURE
# The southwest corner of the keep-out square, WINDOW um on a side, with the
# square drawn as a box on a layer of its own.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="draytonite")
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    properties = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        raise CheckError(f"no layer properties {properties}")
    layout, cell = open_layout(arguments.gds, arguments.top)
    square = keepout_square(def_die(arguments.def_path).to_itype(layout.dbu))
    marker = layout.layer(1000, 0)
    cell.shapes(marker).insert(db.Path([square.p1, db.Point(square.left, square.top)], 40))
    cell.shapes(marker).insert(db.Path([square.p1, db.Point(square.right, square.bottom)], 40))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.load_layer_props(properties)
    view.add_missing_layers()
    wanted = set(LAYERS)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.name in wanted or node.source_layer == 1000
        iterator.next()
    view.max_hier()
    half = arguments.window / 2.0
    corner = db.DPoint(square.left * layout.dbu, square.bottom * layout.dbu)
    view.zoom_box(db.DBox(corner.x - half, corner.y - half, corner.x + half, corner.y + half))
    view.save_image(arguments.output, arguments.size, arguments.size)
    print(f"corner: {arguments.output}, {arguments.window:.0f} um around ({corner.x:.2f}, {corner.y:.2f}) um, layout view {index}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  corner: {error}")
        sys.exit(1)
