#!/usr/bin/env python3
"""Standard-cell area of a DEF by region, counted by cell centre."""

import argparse
import sys

from def_cells import CheckError, master_of, read_components, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeat for each file")
    parser.add_argument("--region", nargs=5, action="append", required=True,
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"), help="box in um; the first box that holds a centre counts it")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.layout)
    except CheckError as error:
        print(f"region-areas: {error}")
        return 1
    with open(args.layout) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
        else:
            print(f"region-areas: no UNITS line in {args.layout}")
            return 1

    regions = [(name, *map(float, box)) for name, *box in args.region]
    areas = {name: 0.0 for name, *_ in regions}
    outside = 0.0
    for component in components.values():
        master = master_of(masters, component, args.layout)
        if not master.standard:
            continue
        x = component.x / units + master.width / 2
        y = component.y / units + master.height / 2
        for name, x0, y0, x1, y1 in regions:
            if x0 <= x < x1 and y0 <= y < y1:
                areas[name] += master.area
                break
        else:
            outside += master.area
    for name, area in areas.items():
        print(f"{name:<12}{area:>12,.0f}")
    print(f"{'elsewhere':<12}{outside:>12,.0f}")
    print(f"{'total':<12}{sum(areas.values()) + outside:>12,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
