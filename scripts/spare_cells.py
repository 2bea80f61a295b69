#!/usr/bin/env python3
import argparse
import os
import re
import sys

from def_cells import CheckError, master_of, read_components, read_lef
from def_nets import PORT, read_nets, read_pin_directions

# Regions of the 6-lane floorplan, the pair channels of the 8-lane derivative,
# then the north lane regions of the compact outline
REGIONS = ("west", "spine", "east", "lower_w", "lower_e", "pair_w", "pair_e", "band_w", "band_e",
           "pair0", "pair1", "pair2", "pair3", "north_w", "north_e")
MASTERS = {
    "inv": "sg13g2_inv_2",
    "buf_small": "sg13g2_buf_2",
    "buf_large": "sg13g2_buf_8",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "ao21": "sg13g2_a21o_1",
    "oa21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "flop": "sg13g2_sdfrbpq_1",
    "tie_hold": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
    "tielo": "sg13g2_tielo",
}
FREE_TIES = ("tiehi", "tielo")
SPARE_NAME = re.compile(rf"^spare_({'|'.join(REGIONS)})_(\d+)_({'|'.join(MASTERS)})(\d+)$")


class Spare:
    def __init__(self, name, region, cluster, kind, master):
        self.name = name
        self.region = region
        self.cluster = int(cluster)
        self.kind = kind
        self.master = master
        self.used = False


def default_lef():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


def distance_units(path):
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(fields[3])
            if fields[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"DEF {path} gives no UNITS DISTANCE MICRONS")


def find_spares(path, components, masters):
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise CheckError(f"DEF {path}: spare name {name} does not parse as spare_<region>_<cluster>_<kind><index>")
        region, cluster, kind, _ = match.groups()
        if component.master != MASTERS[kind]:
            raise CheckError(f"DEF {path}: {name} is a {component.master}, where {kind} spares must be {MASTERS[kind]}")
        master = master_of(masters, component, path)
        spares[name] = Spare(name, region, cluster, kind, master)
    if not spares:
        raise CheckError(f"DEF {path} has no spare cells")
    return spares


def connections(path, spares, directions):
    """Each spare's pins as {pin: (direction, net or None)}, with the nets' members."""
    nets = read_nets(path)
    pin_net = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance in spares:
                pin_net[(instance, pin)] = net
    pins = {}
    for name, spare in spares.items():
        pins[name] = {pin: (direction, pin_net.get((name, pin)))
                      for pin, direction in directions[spare.master.name].items()}
    return pins, nets


def classify(spares, pins, nets):
    """Mark used spares. Returns warnings for open inputs and holds from another cluster."""
    holds = {}
    for name, spare in spares.items():
        if spare.kind == "tie_hold":
            for direction, net in pins[name].values():
                if direction == "OUTPUT" and net is not None:
                    holds[net] = spare
    warnings = []
    for name, spare in spares.items():
        for pin, (direction, net) in sorted(pins[name].items()):
            loads = set() if net is None else nets[net] - {(name, pin)}
            if direction == "OUTPUT":
                if spare.kind == "tie_hold":
                    loads = {(instance, load) for instance, load in loads if instance not in spares}
                if loads:
                    spare.used = True
                continue
            if net is None:
                warnings.append(f"{name} input {pin} is open")
            elif net not in holds:
                spare.used = True
            elif (holds[net].region, holds[net].cluster) != (spare.region, spare.cluster):
                warnings.append(f"{name} input {pin} is held by {holds[net].name} of another cluster")
    return warnings


def signature(name, pins, nets, spares):
    """Input pins by net name, output pins by the pins they drive."""
    result = {}
    for pin, (direction, net) in pins.items():
        if direction == "OUTPUT":
            loads = set() if net is None else nets[net] - {(name, pin)}
            names = sorted(f"port {load}" if instance == PORT else f"{instance}/{load}"
                           for instance, load in loads if instance not in spares)
            held = len([instance for instance, _ in loads if instance in spares])
            if held:
                names.append(f"{held} spare pins")
            result[pin] = ",".join(names) or "open"
        else:
            result[pin] = net or "open"
    return result


def summarise(label, groups, spares):
    print(f"{label:<10}{'cells':>7}{'area_um2':>11}{'used':>6}{'left':>6}")
    for group in groups:
        members = [spare for spare in spares.values() if getattr(spare, label) == group]
        if label == "region" and not members:
            continue
        used = sum(spare.used for spare in members)
        area = sum(spare.master.area for spare in members)
        print(f"{group:<10}{len(members):>7}{area:>11.2f}{used:>6}{len(members) - used:>6}")
    used = sum(spare.used for spare in spares.values())
    area = sum(spare.master.area for spare in spares.values())
    print(f"{'total':<10}{len(spares):>7}{area:>11.2f}{used:>6}{len(spares) - used:>6}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF by kind and region, used and left.")
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--start", metavar="START_DEF", help="earlier layout to list the rewired spares against")
    parser.add_argument("--lef", action="append", help="cell LEF, repeat for each file (default: the kit's)")
    args = parser.parse_args()
    lefs = args.lef or [default_lef()]

    try:
        masters = read_lef(lefs)
        directions = read_pin_directions(lefs)
        components = read_components(args.layout)
        spares = find_spares(args.layout, components, masters)
        pins, nets = connections(args.layout, spares, directions)
        warnings = classify(spares, pins, nets)
        if args.start:
            start_components = read_components(args.start)
            start_spares = find_spares(args.start, start_components, masters)
            start_pins, start_nets = connections(args.start, start_spares, directions)
    except CheckError as error:
        print(f"spare-cells: {error}")
        print("SPARE CELLS FAIL")
        return 1

    # TABLES
    print(f"spare-cells: {args.layout}")
    summarise("kind", MASTERS, spares)
    print()
    summarise("region", REGIONS, spares)
    print()

    # SHARE OF THE STANDARD CELLS
    standard = [component for component in components.values()
                if master_of(masters, component, args.layout).standard]
    standard_area = sum(masters[component.master].area for component in standard)
    spare_area = sum(spare.master.area for spare in spares.values())
    print(f"spare-cells: {len(spares)} of {len(standard)} standard-cell instances "
          f"({100.0 * len(spares) / len(standard):.2f}%)")
    print(f"spare-cells: {spare_area:.2f} of {standard_area:.2f} um2 standard-cell area "
          f"({100.0 * spare_area / standard_area:.2f}%), fill and decap excluded")

    # REACH
    units = distance_units(args.layout)
    # Farthest standard cell from its nearest cluster, x plus y, from the
    # cells' origins, in database units of the DEF.
    clusters = {}
    for spare in spares.values():
        component = components[spare.name]
        clusters.setdefault((spare.region, spare.cluster), []).append((component.x, component.y))
    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in clusters.values()]
    farthest = max((min(abs(component.x - x) + abs(component.y - y) for x, y in centres), component.name)
                   for component in standard if not component.name.startswith("spare_"))
    print(f"spare-cells: {len(centres)} clusters; farthest cell from a cluster {farthest[0] / units:.0f} um "
          f"(x plus y, {farthest[1]})")
    for warning in warnings:
        print(f"spare-cells: warning: {warning}")

    # REWIRED SINCE THE START LAYOUT
    if args.start:
        changed = 0
        for name in sorted(set(spares) | set(start_spares)):
            if name not in start_spares or name not in spares:
                print(f"spare-cells: {name} {'added' if name in spares else 'removed'} since {args.start}")
                changed += 1
                continue
            before = signature(name, start_pins[name], start_nets, start_spares)
            after = signature(name, pins[name], nets, spares)
            moves = [f"{pin} {before.get(pin)} -> {after.get(pin)}" for pin in sorted(set(before) | set(after))
                     if before.get(pin) != after.get(pin)]
            if moves:
                print(f"spare-cells: rewired {name}: {'; '.join(moves)}")
                changed += 1
        print(f"spare-cells: {changed} spare cells changed against {args.start}")

    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
