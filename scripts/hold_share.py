#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_cells import CheckError, master_of, read_components, read_lef


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers as a share of the standard-cell area.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF; repeat for each file")
    parser.add_argument("--limit", type=float, required=True, help="largest share passed, in percent")
    parser.add_argument("--name", action="append",
                        help=r"regular expression for a hold buffer's instance name (default hold\d+)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file)
    except CheckError as error:
        print(f"hold-share: {error}")
        print("HOLD SHARE FAIL")
        return 1

    # Hold repair names its buffers hold1, hold2 and so on.
    patterns = [re.compile(pattern) for pattern in (args.name or [r"hold\d+"])]

    cell_count = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = Counter()
    try:
        for component in components.values():
            master = master_of(masters, component, args.def_file)
            if not master.standard:
                continue
            cell_count += 1
            cell_area += master.area
            if any(pattern.fullmatch(component.name) for pattern in patterns):
                hold_area += master.area
                hold_masters[master.name] += 1
    except CheckError as error:
        print(f"hold-share: {error}")
        print("HOLD SHARE FAIL")
        return 1

    hold_count = sum(hold_masters.values())
    print(f"hold-share: {args.def_file}")
    print(f"hold-share: standard cells {cell_count}, {cell_area:.1f} um2 (fill, tap and decap excluded)")
    print(f"hold-share: hold buffers {hold_count}, {hold_area:.1f} um2")
    for name, count in sorted(hold_masters.items()):
        print(f"hold-share:   {name} {count}")

    # No match means a changed naming, not a design without hold buffers.
    if cell_count == 0 or hold_count == 0:
        print("hold-share: no standard cells or no instance named as a hold buffer")
        print("HOLD SHARE FAIL")
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"hold-share: share {share:.2f}% against a limit of {args.limit:.2f}%")
    if share > args.limit:
        print("HOLD SHARE FAIL")
        return 1
    print("HOLD SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
