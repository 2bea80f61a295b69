#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import check_keepout_gds  # noqa: E402
from check_abstract import kit_layers  # noqa: E402

CHECK = os.path.join(SCRIPTS, "check_keepout_gds.py")


def interior(box, square):
    return not (db.Region(box) & db.Region(square)).is_empty()


# CLEAN COPY
# Cells that overlap the square are flattened into the top cell, and every
# shape there off the supply layers is cut back to the square's edge. The
# copy is the passing input that each fault below starts from.
def clean_copy(source, top_name, path):
    layers = kit_layers()
    allowed = {layers[f"{layer}.{purpose}"] for layer in check_keepout_gds.SUPPLY_LAYERS
               for purpose in check_keepout_gds.SUPPLY_PURPOSES if f"{layer}.{purpose}" in layers}
    layout = db.Layout(True)
    layout.read(source)
    top = layout.cell(top_name)
    die = check_keepout_gds.drawn_outline(layout, top, layers)
    if die.empty():
        raise SystemExit(f"faults: {source} draws no outline boundary to clean against")
    square = check_keepout_gds.keepout_square(die)

    instances = [instance for instance in top.each_overlapping_inst(square) if interior(instance.bbox(), square)]
    for instance in instances:
        instance.flatten()

    clipped = 0
    square_region = db.Region(square)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in allowed:
            continue
        shapes = top.shapes(index)
        inside = []
        for shape in shapes.each_overlapping(square):
            if shape.bbox() == die:
                continue
            if shape.is_text():
                if square.left < shape.text.x < square.right and square.bottom < shape.text.y < square.top:
                    inside.append((shape, None))
            elif shape.polygon is not None and interior(shape.polygon, square):
                inside.append((shape, db.Region(shape.polygon) - square_region))
        for shape, remainder in inside:
            shapes.erase(shape)
            if remainder is not None:
                shapes.insert(remainder)
        clipped += len(inside)
    layout.write(path)
    print(f"clean: {len(instances)} cells flattened and {clipped} shapes cut back to the square's edge")
    return die, square


def with_box(source, top_name, path, layer, box):
    layout = db.Layout()
    layout.read(source)
    layout.cell(top_name).shapes(layout.layer(*layer)).insert(box)
    layout.write(path)


# A standard cell placed whole in the square, so the check must look below
# the top cell.
def with_cell(source, top_name, path, point):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    names = [layout.cell(index).name for index in top.each_child_cell()]
    name = next((name for name in ("sg13g2_inv_1", "sg13g2_buf_1") if name in names), None)
    if name is None:
        raise SystemExit(f"faults: {source} places no inverter or buffer to copy into the square")
    top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(point.x, point.y)))
    layout.write(path)
    return name


def moved_outline(source, top_name, path, die, shift):
    layout = db.Layout(True)
    layout.read(source)
    top = layout.cell(top_name)
    layers = kit_layers()
    for name in check_keepout_gds.OUTLINE_LAYERS:
        index = layout.find_layer(*layers[name])
        if index is None:
            continue
        shapes = top.shapes(index)
        for shape in [shape for shape in shapes.each() if shape.bbox() == die]:
            shapes.erase(shape)
            shapes.insert(die.moved(-shift, 0))
    layout.write(path)


def empty_top(top_name, path):
    layout = db.Layout()
    layout.create_cell(top_name)
    layout.write(path)


def run(name, out, gds, options, environment=None):
    command = [sys.executable, CHECK, gds] + options
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="draytonite")
    parser.add_argument("--out", required=True)
    parser.add_argument("--well-space", type=float, metavar="UM",
                        help="also check the clean copy with this NWell space, and a well that stands nearer")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    layers = kit_layers()
    top = ["--top", arguments.top]

    # UNCHANGED INPUT
    result = run("input", arguments.out, arguments.gds, top)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print(f"input: exit {result.returncode}")
    for line in lines:
        print(f"input: {line}")

    # FAULTED COPIES
    clean = os.path.join(arguments.out, "clean.gds")
    die, square = clean_copy(arguments.gds, arguments.top, clean)
    depth = 100
    nwell = db.Box(square.left - 2000, square.bottom + 10000, square.left + depth, square.bottom + 20000)
    center = square.center()
    metal2 = db.Box(center.x - 500, center.y - 500, center.x + 500, center.y + 500)
    with_box(clean, arguments.top, os.path.join(arguments.out, "nwell_edge.gds"), layers["NWell.drawing"], nwell)
    with_box(clean, arguments.top, os.path.join(arguments.out, "metal2_inside.gds"), layers["Metal2.drawing"], metal2)
    cell = with_cell(clean, arguments.top, os.path.join(arguments.out, "cell_inside.gds"), center)
    moved_outline(clean, arguments.top, os.path.join(arguments.out, "moved_outline.gds"), die, 20000)
    empty_top(arguments.top, os.path.join(arguments.out, "empty_top.gds"))
    wrong_height = f"{(die.height() + 2000) / 1000:.3f}"

    cases = [
        ("clean", "clean.gds", top, None, "PASS  keepout"),
        ("nwell_edge", "nwell_edge.gds", top, None, "NWell.drawing (31/0): 1 shape in the square, reaching 0.100 um"),
        ("metal2_inside", "metal2_inside.gds", top, None, "Metal2.drawing (10/0): 1 shape in"),
        ("cell_inside", "cell_inside.gds", top, None, "Metal1.drawing (8/0)"),
        ("moved_outline", "moved_outline.gds", top, None, "the layout reaches outside the die"),
        ("wrong_die", "clean.gds", top + ["--die", f"{die.width() / 1000:.3f}", wrong_height], None, "is not the die"),
        ("missing_top", "clean.gds", ["--top", f"{arguments.top}_missing"], None, "no cell"),
        ("missing_file", "absent.gds", top, None, "no GDS"),
        ("empty_top", "empty_top.gds", top, None, "no shape read"),
        ("no_layer_map", "clean.gds", top, dict(os.environ, PDK_ROOT=os.path.join(arguments.out, "no_kit")), "layer table"),
    ]

    # WELL SPACE
    # An NWell box 10 um high, outside the square but half the space from its
    # west edge.
    if arguments.well_space is not None:
        space = ["--well-space", f"{arguments.well_space:.3f}"]
        gap = int(round(arguments.well_space * 500))
        near = db.Box(square.left - gap - 1000, square.bottom + 10000, square.left - gap, square.bottom + 20000)
        with_box(clean, arguments.top, os.path.join(arguments.out, "nwell_near.gds"), layers["NWell.drawing"], near)
        cases += [
            ("clean_space", "clean.gds", top + space, None, "PASS  keepout"),
            ("nwell_near", "nwell_near.gds", top + space, None, f"NWell stands {gap / 1000:.3f} um from the square"),
        ]
    print(f"cell_inside: one {cell} placed at the middle of the square")
    failures = 0
    for name, gds, options, environment, expected in cases:
        result = run(name, arguments.out, os.path.join(arguments.out, gds), options, environment)
        wanted = 0 if expected.startswith("PASS") else 1
        found = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL")) and expected in line]
        if result.returncode == wanted and found:
            print(f"{name}: exit {result.returncode} as expected, {found[0]}")
        else:
            print(f"{name}: the check gave exit {result.returncode} without '{expected}'")
            failures += 1
    if failures:
        print(f"faults: {failures} of {len(cases)} cases not as expected")
        return 1
    print("faults: the clean copy passed and every faulted case failed the keep-out check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
