#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_abstract  # noqa: E402


def write(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# OPEN WIRE
# One routed Metal2 wire of the block, away from every pin, is cut out of
# the Metal2 obstruction.
def open_wire(lines, abstract, gds, top):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    layers = check_abstract.kit_layers()
    index = layout.find_layer(*layers["Metal2.drawing"])
    pins = db.Region()
    for boxes in abstract["pin_shapes"].values():
        for box in boxes:
            pins.insert(box)
    wire = None
    for shape in cell.shapes(index).each():
        box = shape.bbox()
        if box.width() > 0 and box.height() > 0 and db.Region(box).interacting(pins).is_empty():
            wire = box
            break
    if wire is None:
        raise SystemExit("faults: the top cell draws no Metal2 wire away from the pins")
    start = lines.index("    LAYER Metal2 ;")
    end = lines.index("    LAYER Metal3 ;")
    pieces = []
    for line in lines[start + 1:end]:
        values = [int(round(float(value) * 1000)) for value in line.split()[1:5]]
        rectangle = db.Box(*values)
        if not rectangle.contains(wire.p1) or not rectangle.contains(wire.p2):
            pieces.append(rectangle)
            continue
        pieces += [
            db.Box(rectangle.left, rectangle.bottom, wire.left, rectangle.top),
            db.Box(wire.right, rectangle.bottom, rectangle.right, rectangle.top),
            db.Box(wire.left, rectangle.bottom, wire.right, wire.bottom),
            db.Box(wire.left, wire.top, wire.right, rectangle.top),
        ]
    rects = [f"     RECT  {p.left / 1000:.3f} {p.bottom / 1000:.3f} {p.right / 1000:.3f} {p.top / 1000:.3f} ;"
             for p in pieces if not p.empty() and p.width() > 0 and p.height() > 0]
    print(f"open_wire: Metal2 wire ({wire.left / 1000:.3f}, {wire.bottom / 1000:.3f}) to "
          f"({wire.right / 1000:.3f}, {wire.top / 1000:.3f}) um left out of the obstruction")
    return lines[:start + 1] + rects + lines[end:]


# MOVED PIN
# The first pin shape goes one Metal4 track east.
def moved_pin(lines):
    moved = list(lines)
    for number, line in enumerate(moved):
        words = line.split()
        if words and words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            values[0] += 0.48
            values[2] += 0.48
            moved[number] = "        RECT  " + " ".join(f"{value:g}" for value in values) + " ;"
            print(f"moved_pin: {line.strip()} -> {moved[number].strip()}")
            return moved
    raise SystemExit("faults: no pin shape to move")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="draytonite")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        lines = file.read().splitlines()
    abstract = check_abstract.read_abstract(arguments.lef)
    os.makedirs(arguments.out, exist_ok=True)

    cases = {
        "whole_outline": (None, "obstruction meets the keep-out"),
        "open_wire": (open_wire(lines, abstract, arguments.gds, arguments.top), "Metal2: drawn shapes outside"),
        "moved_pin": (moved_pin(lines), "pins differ from the reference"),
    }
    failures = 0
    for name, (faulted, expected) in cases.items():
        if faulted is None:
            path = arguments.reference
        else:
            path = os.path.join(arguments.out, f"{name}.lef")
            write(path, faulted)
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(check_abstract.__file__), "check_abstract.py"),
                              path, "--reference", arguments.reference, "--gds", arguments.gds, "--top", arguments.top],
                             capture_output=True, text=True)
        with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        found = [line for line in run.stdout.splitlines() if line.startswith("FAIL") and expected in line]
        if run.returncode != 0 and found:
            print(f"{name}: failed as expected, {found[0]}")
        else:
            print(f"{name}: the check gave exit {run.returncode} without '{expected}'")
            failures += 1
    if failures:
        print(f"faults: {failures} cases not caught")
        return 1
    print("faults: every case failed the abstract check as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
