#!/usr/bin/env python3
"""Write a port-only Verilog module for every cell of the given Liberty files."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
BUS_TYPE = re.compile(r'^\s*bus_type\s*:\s*"?(\w+)"?')
TYPE = re.compile(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)')
BIT_FROM = re.compile(r'^\s*bit_from\s*:\s*(\d+)')
BIT_TO = re.compile(r'^\s*bit_to\s*:\s*(\d+)')


def read_cells(path):
    cells = {}
    types = {}
    cell = None
    depth = 0
    cell_depth = None
    pin = None
    pin_depth = None
    type_name = None
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        match = TYPE.match(line)
        if match:
            type_name = match.group(1)
            types[type_name] = [0, 0]
        if type_name:
            for pattern, index in ((BIT_FROM, 0), (BIT_TO, 1)):
                found = pattern.match(line)
                if found:
                    types[type_name][index] = int(found.group(1))
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            cells[cell] = {}
            cell_depth = depth
        elif cell and pin is None:
            match = PIN.match(line)
            if match and depth == cell_depth + 1:
                pin = match.group(2)
                pin_depth = depth
                cells[cell][pin] = {"direction": None, "range": None}
        elif cell and pin:
            match = DIRECTION.match(line)
            if match and depth == pin_depth + 1:
                cells[cell][pin]["direction"] = match.group(1)
            match = BUS_TYPE.match(line)
            if match:
                cells[cell][pin]["range"] = match.group(1)
        depth += line.count("{") - line.count("}")
        if type_name and depth == 1 and "}" in line:
            type_name = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells, types


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    seen = set()
    for path in args.liberty:
        cells, types = read_cells(path)
        for name, pins in cells.items():
            if name in seen:
                continue
            seen.add(name)
            ports = []
            for pin, info in pins.items():
                if info["direction"] not in ("input", "output", "inout"):
                    continue
                width = ""
                if info["range"] in types:
                    high, low = types[info["range"]]
                    width = f"[{high}:{low}] "
                ports.append(f"  {info['direction']} {width}{pin}")
            lines.append(f"module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
    Path(args.output).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
