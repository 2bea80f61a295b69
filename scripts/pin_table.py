#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise PinError(f"{path} does not read: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")

    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for port in entry.split("+ PORT")[1:]:
            shapes = [(layer, tuple(int(value) for value in box))
                      for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                raise PinError(f"{path}: pin {name} has a port without a shape or a location")
            ports.append((tuple(shapes), (int(place.group(1)), int(place.group(2))), place.group(3)))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "ports": tuple(ports),
        }
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def pin_centre(port):
    shapes, (x, y), orientation = port
    layer, (left, bottom, right, top) = shapes[0]
    dx, dy = ORIENTATIONS[orientation]((left + right) / 2, (bottom + top) / 2)
    return layer, x + dx, y + dy, right - left, top - bottom


def edge_of(die, x, y):
    left, bottom, right, top = die
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def along(edge, x, y):
    return x if edge in ("north", "south") else y


def format_micron(value, units):
    return f"{value / units:,.2f}" if value % (units // 100) == 0 else f"{value / units:,.3f}"


def main():
    parser = argparse.ArgumentParser(description="Pin table of the block from the final DEF of each revision.")
    parser.add_argument("--base", required=True, metavar="DEF", help="final DEF of the base revision")
    parser.add_argument("--production", metavar="DEF", help="final DEF of the production revision, if it has one")
    parser.add_argument("--part", default="Draytonite-ASR", help="name of the part in the title line")
    parser.add_argument("--target", default="pin-table", help="make target named in the header")
    parser.add_argument("-o", "--output", required=True, metavar="RST")
    args = parser.parse_args()

    try:
        units, die, base = read_pins(args.base)
        if args.production:
            production_units, production_die, production = read_pins(args.production)
    except PinError as error:
        print(f"pin-table: {error}")
        return 1

    # SAME PINS IN BOTH REVISIONS
    if args.production:
        differences = sorted(name for name in base.keys() | production.keys()
                             if base.get(name) != production.get(name))
        if (units, die) != (production_units, production_die) or differences:
            print(f"pin-table: the revisions differ in {len(differences)} pins, {differences[:5]} first, "
                  f"or in their units or die")
            return 1

    # ROWS BY EDGE
    rows = {edge: [] for edge in EDGES}
    supplies = []
    sizes = set()
    for name, pin in base.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if len(pin["ports"]) != 1:
            print(f"pin-table: signal pin {name} has {len(pin['ports'])} ports")
            return 1
        layer, x, y, width, height = pin_centre(pin["ports"][0])
        edge = edge_of(die, x, y)
        sizes.add((layer, min(width, height), max(width, height)))
        rows[edge].append((along(edge, x, y), name, pin["direction"].lower(), layer, round(x), round(y)))

    signal_count = sum(len(edge_rows) for edge_rows in rows.values())
    if args.production:
        introduction = (
            f"{args.part} has {signal_count} signal pins. The tables give the centre of each pin, read from "
            f"the PINS section of the final DEF of the base revision (``{os.path.relpath(args.base)}``) and of "
            f"the production revision (``{os.path.relpath(args.production)}``). The two sections are identical, "
            f"because the production ECO keeps the pins frozen, so the tables hold for both revisions.")
    else:
        introduction = (
            f"The {args.part} has {signal_count} signal pins. The tables give the centre of each pin, read from "
            f"the PINS section of its final DEF (``{os.path.relpath(args.base)}``).")
    placement = (
        f"Coordinates are in um from the southwest corner of the die, which is "
        f"{format_micron(die[2] - die[0], units)} x {format_micron(die[3] - die[1], units)} um. Pins on the "
        f"north and south edges are listed west to east, and pins on the west and east edges south to north. "
        f"Every pin is a rectangle that touches the die edge:")
    lines = [
        f".. This file is generated by scripts/pin_table.py (make {args.target}). Do not edit it.",
        "",
        "Pin order" if args.part == "Draytonite-ASR" else f"Pin order of the {args.part}",
        "=" * len("Pin order" if args.part == "Draytonite-ASR" else f"Pin order of the {args.part}"),
        "",
        *textwrap.wrap(introduction, 78, break_on_hyphens=bool(args.production)),
        "",
        *textwrap.wrap(placement, 78),
        "",
    ]
    for layer, short, long in sorted(sizes):
        lines.append(f"- {layer}: {format_micron(short, units)} um along the edge and "
                     f"{format_micron(long, units)} um deep")
    lines += ["", *textwrap.wrap(f"The supply pins {' and '.join(sorted(supplies))} are TopMetal1 straps, "
                                 f"given under Power in the integration notes.", 78), ""]

    header = ("Order", "Pin", "Direction", "Layer", "x (um)", "y (um)")
    for edge in EDGES:
        table = [header]
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(rows[edge]), start=1):
            table.append((str(order), f"``{name}``", direction, layer,
                          format_micron(x, units), format_micron(y, units)))
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [edge.capitalize(), "-" * len(edge), "", rule,
                  "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        for row in table[1:]:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines += [rule, ""]

    with open(args.output, "w") as file:
        file.write("\n".join(lines))
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    same = "; the PINS sections of both revisions are identical" if args.production else ""
    print(f"pin-table: {counts}{same}; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
