#!/usr/bin/env python3
"""Derive the block outline from the area of a synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def read_liberty(path):
    """Return {cell: {"area", "flop", "function", "inputs", "outputs"}}."""
    cells = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"area": 0.0, "flop": False, "functions": {}, "inputs": []}
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and depth == cell_depth + 1:
                cells[cell]["area"] = float(match.group(1))
            if re.match(r"^\s*ff\s*\(", line):
                cells[cell]["flop"] = True
            match = re.match(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
                direction = None
            if pin is not None:
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].append(pin)
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and direction == "output":
                    cells[cell]["functions"][pin] = match.group(1).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def read_netlist(path, top):
    """Return {master: count} for the instances of the top module."""
    counts = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            inside = re.match(r"module\s+\\?([\w$]+)", stripped).group(1) == top
            continue
        if stripped.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def is_buffer(info):
    functions = list(info["functions"].values())
    return len(info["inputs"]) == 1 and len(functions) == 1 and functions[0] == info["inputs"][0]


def scan_twin(master, library):
    prefix, _, rest = master.partition("_")
    twin = f"{prefix}_s{rest}"
    if twin not in library or not library[twin]["flop"]:
        raise SystemExit(f"outline.py: flip-flop {master} has no scan twin {twin} in the libraries")
    return twin


def ceil_to(value, step):
    return round(math.ceil(round(value / step, 9)) * step, 6)


def floor_to(value, step):
    return round(math.floor(round(value / step, 9)) * step, 6)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="draytonite")
    parser.add_argument("--cells", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--utilization", type=float, default=0.5)
    parser.add_argument("--at-least", action="store_true",
                        help="round the core down, so that the utilization is the target or more")
    parser.add_argument("--margin", type=float, default=10.0, help="least core margin inside the die, um")
    parser.add_argument("--keepout-share", type=float, default=0.25, help="keep-out side over die height")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this die, um, and only report the utilization")
    parser.add_argument("--json", required=True)
    parser.add_argument("--mk")
    args = parser.parse_args()

    # LIBRARIES
    standard = read_liberty(args.cells)
    macros = {}
    for path in args.macros:
        macros.update(read_liberty(path))
    library = {**standard, **macros}

    # CELL COUNTS
    counts = read_netlist(args.netlist, args.top)
    unknown = sorted(master for master in counts if master not in library)
    if unknown:
        raise SystemExit(f"outline.py: cells missing from the libraries: {' '.join(unknown)}")

    figures = {kind: {"cells": 0, "area_um2": 0.0} for kind in ("logic", "tie", "buffer", "macro", "flop")}
    scan_area = 0.0
    twins = {}
    for master, number in sorted(counts.items()):
        info = library[master]
        if master in macros and master not in standard:
            kind = "macro"
        elif master.startswith("sg13g2_tie"):
            kind = "tie"
        elif is_buffer(info):
            kind = "buffer"
        else:
            kind = "logic"
        figures[kind]["cells"] += number
        figures[kind]["area_um2"] += number * info["area"]
        # Every flop is counted at its scan twin's area, since the flow swaps them after the floorplan.
        if info["flop"] and kind == "logic":
            twin = scan_twin(master, standard)
            twins[master] = twin
            figures["flop"]["cells"] += number
            figures["flop"]["area_um2"] += number * info["area"]
            scan_area += number * (standard[twin]["area"] - info["area"])

    standard_area = sum(figures[kind]["area_um2"] for kind in ("logic", "tie", "buffer"))
    standard_scan_area = standard_area + scan_area
    macro_area = figures["macro"]["area_um2"]
    needed = (standard_scan_area + macro_area) / args.utilization

    # OUTLINE
    # The margins are whole sites and whole rows, so that rows and tracks start on one grid. The keep-out
    # is a square at the northeast corner of the die, and only its part inside the core counts:
    # (aspect H - 2 mx)(H - 2 my) - (share H - mx)(share H - my) = needed, solved for the die height H.
    mx = ceil_to(args.margin, SITE_WIDTH)
    my = ceil_to(args.margin, ROW_HEIGHT)
    share = args.keepout_share
    a = args.aspect - share * share
    b = -(2 * args.aspect * my + 2 * mx - share * (mx + my))
    c = 3 * mx * my - needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    core_width = ceil_to(args.aspect * height - 2 * mx, SITE_WIDTH)
    core_height = ceil_to(height - 2 * my, ROW_HEIGHT)
    if args.at_least:
        core_height = floor_to(height - 2 * my, ROW_HEIGHT)
        core_width = floor_to(args.aspect * (core_height + 2 * my) - 2 * mx, SITE_WIDTH)
    if args.die:
        core_width = round(args.die[0] - 2 * mx, 3)
        core_height = round(args.die[1] - 2 * my, 3)
    die_width = round(core_width + 2 * mx, 3)
    die_height = round(core_height + 2 * my, 3)
    keepout_side = round(share * die_height, 3)
    free_area = core_width * core_height - max(keepout_side - mx, 0.0) * max(keepout_side - my, 0.0)
    achieved = (standard_scan_area + macro_area) / free_area
    if args.at_least and achieved < args.utilization:
        raise SystemExit(f"outline.py: the rounded core gives {achieved:.2%}, under {args.utilization:.2%}")

    result = {
        "netlist": args.netlist,
        "cells": {kind: figures[kind]["cells"] for kind in ("logic", "tie", "buffer", "macro")},
        "flops": figures["flop"]["cells"],
        "scan_twins": twins,
        "area_um2": {
            "logic": round(figures["logic"]["area_um2"], 1),
            "tie": round(figures["tie"]["area_um2"], 1),
            "buffer": round(figures["buffer"]["area_um2"], 1),
            "standard": round(standard_area, 1),
            "standard_scan": round(standard_scan_area, 1),
            "macro": round(macro_area, 1),
        },
        "aspect": args.aspect,
        "utilization_target": args.utilization,
        "utilization": round(achieved, 4),
        "margin_um": [round(mx, 3), round(my, 3)],
        "die_um": [0.0, 0.0, die_width, die_height],
        "core_um": [round(mx, 3), round(my, 3), round(mx + core_width, 3), round(my + core_height, 3)],
        "keepout_side_um": keepout_side,
        "keepout_um": [round(die_width - keepout_side, 3), round(die_height - keepout_side, 3), die_width, die_height],
    }
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")

    if args.mk:
        die = " ".join(f"{value:g}" for value in result["die_um"])
        core = " ".join(f"{value:g}" for value in result["core_um"])
        Path(args.mk).write_text(
            f"# Written by scripts/outline.py from {args.netlist}\n"
            f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"
        )

    print(f"logic {result['cells']['logic']}  ties {result['cells']['tie']}  buffers {result['cells']['buffer']}  "
          f"flops {result['flops']}  macros {result['cells']['macro']}")
    print(f"standard cells {standard_area:.0f} um2, {standard_scan_area:.0f} um2 after scan substitution, "
          f"macros {macro_area:.0f} um2")
    print(f"die {die_width:g} x {die_height:g} um, core margins {mx:g} and {my:g} um, keep-out {keepout_side:g} um, "
          f"utilization {achieved:.2%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
