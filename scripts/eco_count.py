#!/usr/bin/env python3
import argparse
import sys

from def_cells import CheckError, master_of, read_components, read_lef


def standard_cells(masters, path):
    components = read_components(path)
    return {name: component for name, component in components.items()
            if master_of(masters, component, path).standard}


def main():
    parser = argparse.ArgumentParser(description="Standard cells that an ECO added, removed, resized or moved.")
    parser.add_argument("base", metavar="BASE_DEF")
    parser.add_argument("eco", metavar="ECO_DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF; repeat for each file")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest share of added or moved cells passed, in percent of the base's cells")
    parser.add_argument("--list", type=int, default=10, help="names printed for each kind of change")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        base = standard_cells(masters, args.base)
        eco = standard_cells(masters, args.eco)
    except CheckError as error:
        print(f"eco-count: {error}")
        print("ECO COUNT FAIL")
        return 1
    if not base:
        print(f"eco-count: {args.base} has no standard cells")
        print("ECO COUNT FAIL")
        return 1

    # CHANGES
    # A cell that is resized in place is not moved. One that changed both
    # counts under each.
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    resized = [name for name in kept if base[name].master != eco[name].master]
    moved = [name for name in kept
             if (base[name].x, base[name].y, base[name].orient) != (eco[name].x, eco[name].y, eco[name].orient)]
    added_or_moved = len(added) + len(moved)

    total = len(base)
    print(f"eco-count: base {args.base}, {total} standard cells (fill, tap and decap excluded)")
    print(f"eco-count: ECO {args.eco}, {len(eco)} standard cells")
    print(f"{'change':<16}{'cells':>8}{'share':>10}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:<16}{len(names):>8}{100.0 * len(names) / total:>9.2f}%")
    share = 100.0 * added_or_moved / total
    print(f"{'added or moved':<16}{added_or_moved:>8}{share:>9.2f}%")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:args.list]:
            detail = ""
            if label == "resized":
                detail = f" {base[name].master} -> {eco[name].master}"
            elif label == "moved":
                detail = (f" ({base[name].x} {base[name].y}) {base[name].orient}"
                          f" -> ({eco[name].x} {eco[name].y}) {eco[name].orient}")
            print(f"eco-count: {label} {name}{detail}")

    print(f"eco-count: added or moved {share:.2f}% against a limit of {args.limit:.2f}%")
    if share > args.limit:
        print("ECO COUNT FAIL")
        return 1
    print("ECO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
