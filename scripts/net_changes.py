#!/usr/bin/env python3
import argparse
import sys

from def_cells import CheckError, read_components
from def_nets import read_nets


def pin_name(member):
    instance, pin = member
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def special_wiring(path):
    lines = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("SPECIALNETS"):
                inside = True
            if inside:
                lines.append(line.strip())
            if line.startswith("END SPECIALNETS"):
                return lines
    raise CheckError(f"DEF {path} has no complete SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description="Connectivity and component changes between two DEF files.")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("end", metavar="END_DEF")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any component added, removed, resized or moved")
    parser.add_argument("--list", type=int, default=20, help="names printed for each kind of change")
    args = parser.parse_args()

    try:
        start_cells = read_components(args.start)
        end_cells = read_components(args.end)
        start_nets = read_nets(args.start, special=True)
        end_nets = read_nets(args.end, special=True)
        start_special = special_wiring(args.start)
        end_special = special_wiring(args.end)
    except CheckError as error:
        print(f"net-changes: {error}")
        print("NET CHANGES FAIL")
        return 1
    if not start_cells or not start_nets:
        print(f"net-changes: {args.start} has no components or no nets")
        print("NET CHANGES FAIL")
        return 1

    # COMPONENTS
    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    kept = sorted(set(start_cells) & set(end_cells))
    resized = [name for name in kept if start_cells[name].master != end_cells[name].master]
    moved = [name for name in kept if (start_cells[name].x, start_cells[name].y, start_cells[name].orient)
             != (end_cells[name].x, end_cells[name].y, end_cells[name].orient)]
    restated = [name for name in kept if start_cells[name].status != end_cells[name].status]

    # NETS
    nets_added = sorted(set(end_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(end_nets))
    nets_changed = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name] != end_nets[name])

    print(f"net-changes: {args.start} -> {args.end}")
    print(f"{'change':<20}{'count':>8}")
    rows = (("components added", added), ("components removed", removed), ("components resized", resized),
            ("components moved", moved), ("placement status", restated), ("nets added", nets_added),
            ("nets removed", nets_removed), ("nets rewired", nets_changed))
    for label, names in rows:
        print(f"{label:<20}{len(names):>8}")
    special_changed = sum(1 for before, after in zip(start_special, end_special) if before != after) \
        + abs(len(start_special) - len(end_special))
    print(f"{'supply wiring lines':<20}{special_changed:>8}")
    print(f"{'components':<20}{len(end_cells):>8}")
    print(f"{'nets':<20}{len(end_nets):>8}")

    for name in added[:args.list]:
        print(f"net-changes: component added {name} {end_cells[name].master}")
    for name in removed[:args.list]:
        print(f"net-changes: component removed {name} {start_cells[name].master}")
    for name in resized[:args.list]:
        print(f"net-changes: component resized {name} {start_cells[name].master} -> {end_cells[name].master}")
    for name in moved[:args.list]:
        before = start_cells[name]
        after = end_cells[name]
        print(f"net-changes: component moved {name} ({before.x} {before.y}) {before.orient}"
              f" -> ({after.x} {after.y}) {after.orient}")
    for name in restated[:args.list]:
        print(f"net-changes: component {name} {start_cells[name].status} -> {end_cells[name].status}")
    for name in nets_added[:args.list]:
        print(f"net-changes: net added {name}: {' '.join(sorted(map(pin_name, end_nets[name])))}")
    for name in nets_removed[:args.list]:
        print(f"net-changes: net removed {name}: {' '.join(sorted(map(pin_name, start_nets[name])))}")
    for name in nets_changed[:args.list]:
        gained = sorted(map(pin_name, end_nets[name] - start_nets[name]))
        lost = sorted(map(pin_name, start_nets[name] - end_nets[name]))
        print(f"net-changes: net rewired {name}: +[{' '.join(gained)}] -[{' '.join(lost)}]")

    if args.metal_only:
        cell_changes = len(added) + len(removed) + len(resized) + len(moved)
        if cell_changes:
            print(f"net-changes: {cell_changes} component changes, where a metal-only change allows none")
            print("NET CHANGES FAIL")
            return 1
        if special_changed:
            print(f"net-changes: {special_changed} lines of supply wiring differ, where a metal-only change keeps the grid")
            print("NET CHANGES FAIL")
            return 1
    print("NET CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
