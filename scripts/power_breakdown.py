#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["flops", "macros", "clock tree", "other logic"]

FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
UNIT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")

# Pins through which a clock passes, and pins that end it
PASSING = {"A": ("X", "Y"), "A0": ("X",), "A1": ("X",), "CLK": ("GCLK",)}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


# POWER TABLE
def read_table(path):
    try:
        text = open(path, newline="").read()
    except OSError as error:
        raise InputError(f"no table at {path} ({error.strerror})")
    if not text:
        raise InputError(f"{path} is empty")
    lines = text.split("\n")
    if lines[-1] != "":
        raise InputError(f"{path}: line {len(lines)} is cut (the file does not end with a line end)")
    lines.pop()
    header = lines[0].rstrip("\r").split("\t")
    if header != HEADER:
        raise InputError(f"{path}: unknown header {lines[0]!r}, expected {chr(9).join(HEADER)!r}")

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise InputError(f"{path}: line {number} has {len(fields)} fields, not {len(HEADER)}: {line[:120]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}: line {number} holds a value that is not a number: {line[:120]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise InputError(f"{path}: line {number} holds a value that is not finite")
        # A number cut short still parses, but no longer adds up.
        parts = internal + switching + leakage
        if abs(total - parts) > 1e-5 * max(abs(total), abs(parts)) + 1e-15:
            raise InputError(f"{path}: line {number}: total {total:g} W is not the sum of its parts {parts:g} W")
        if fields[0] in rows:
            raise InputError(f"{path}: line {number} repeats instance {fields[0]}")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path} has a header but no rows")
    return rows


# NETLIST
def net_name(tokens):
    """Name of a single bit, or None for a constant or an empty connection."""
    if not tokens or tokens[0][0].isdigit() or tokens[0] == "{":
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += f"[{tokens[2]}]"
    return name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"no netlist at {path} ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = []
    ports = {}
    instances = {}
    aliases = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "endmodule":
            position += 1
            continue
        end = position
        while end < len(tokens) and tokens[end] not in (";", "endmodule"):
            end += 1
        statement = tokens[position:end]
        position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules.append(statement[1].lstrip("\\"))
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token not in ("[", "]", ":", ",", "wire")
                     and not token[0].isdigit()]
            for name in names:
                ports[name.lstrip("\\")] = keyword
            continue
        if keyword == "assign":
            equals = statement.index("=")
            left = net_name(statement[1:equals])
            right = net_name(statement[equals + 1:])
            if left and right:
                aliases.append((left, right))
            continue
        if len(statement) >= 3 and statement[2] == "(":
            cell = keyword.lstrip("\\")
            name = statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                    depth = 1
                    close = index + 3
                    while close < len(statement) and depth:
                        depth += {"(": 1, ")": -1}.get(statement[close], 0)
                        close += 1
                    net = net_name(statement[index + 3:close - 1])
                    if net:
                        pins[statement[index + 1]] = net
                    index = close
                else:
                    index += 1
            if name in instances:
                raise InputError(f"{path}: instance {name} is declared twice")
            instances[name] = (cell, pins)
            continue
        raise InputError(f"{path}: a statement that is not understood: {' '.join(statement[:8])}")

    if not modules:
        raise InputError(f"{path} holds no module")
    if len(modules) > 1:
        raise InputError(f"{path} holds {len(modules)} modules; give the flat netlist of the top alone")
    if not instances:
        raise InputError(f"{path} holds no instance")
    return modules[0], ports, instances, aliases


# CLOCK NETWORK
def clock_network(ports, instances, aliases, roots):
    """Buffers, inverters, clock gates and clock muxes reached from the clock ports, and the clock pins at the end."""
    same = defaultdict(set)
    for left, right in aliases:
        same[left].add(right)
        same[right].add(left)
    connections = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            connections[net].append((name, pin))

    missing = [root for root in roots if root not in ports]
    if missing:
        raise InputError(f"the netlist has no clock port {', '.join(missing)}")
    tree = set()
    ends = defaultdict(int)
    seen = set()
    queue = deque(roots)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        queue.extend(same[net])
        for name, pin in connections[net]:
            cell, pins = instances[name]
            passes = (BUFFER.match(cell) or CLOCK_MUX.match(cell) or CLOCK_GATE.match(cell)) and pin in PASSING
            if CLOCK_GATE.match(cell) and pin != "CLK":
                passes = False
            if passes:
                tree.add(name)
                queue.extend(pins[output] for output in PASSING[pin] if output in pins)
            elif pin in ("X", "Y", "GCLK") and name in tree:
                continue
            elif pin in CLOCK_PINS and (FLOP.match(cell) or MACRO.match(cell)):
                ends["macro" if MACRO.match(cell) else "register"] += 1
            else:
                ends["other"] += 1
    return tree, ends


def classify(cell, name, tree):
    if MACRO.match(cell):
        return "macros"
    if name in tree or CLOCK_GATE.match(cell):
        return "clock tree"
    if FLOP.match(cell):
        return "flops"
    return "other logic"


def unit_of(name, top):
    head, dot, _ = name.partition(".")
    return head if dot and UNIT.match(head) else top


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Power by unit and by class from a per-instance power table.")
    parser.add_argument("table", metavar="TABLE", help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--clock", action="append", help="clock port; repeat for each (default core_clk, ring_clk)")
    parser.add_argument("--json", metavar="OUT", help="also write the figures as JSON")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        top, ports, instances, aliases = read_netlist(args.netlist)
        tree, ends = clock_network(ports, instances, aliases, args.clock or ["core_clk", "ring_clk"])
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1

    # The netlist may leave out fill, tap and antenna cells, but no cell that draws power.
    absent = [name for name in instances if name not in rows]
    extra = [name for name, row in rows.items() if name not in instances and not PHYSICAL.match(row[0])]
    changed = [name for name, (cell, _) in instances.items() if name in rows and rows[name][0] != cell]
    faults = []
    if absent:
        faults.append(f"{len(absent)} instances of the netlist are not in the table (first {absent[0]})")
    if extra:
        faults.append(f"{len(extra)} instances of the table are not in the netlist (first {extra[0]})")
    if changed:
        faults.append(f"{len(changed)} instances have another cell in the table (first {changed[0]})")
    if faults:
        for fault in faults:
            print(f"power_breakdown: error: {args.table} and {args.netlist} differ: {fault}", file=sys.stderr)
        return 1

    units = defaultdict(lambda: {"flop count": 0, **{name: 0.0 for name in CLASSES}, "total": 0.0})
    classes = {name: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for name in CLASSES}
    physical = {"cells": 0, "total": 0.0}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind = classify(cell, name, tree)
        unit = units[unit_of(name, top)]
        unit[kind] += total
        unit["total"] += total
        unit["flop count"] += kind == "flops"
        group = classes[kind]
        group["cells"] += 1
        group["internal"] += internal
        group["switching"] += switching
        group["leakage"] += leakage
        group["total"] += total
        if PHYSICAL.match(cell):
            physical["cells"] += 1
            physical["total"] += total
    total = sum(group["total"] for group in classes.values())

    order = sorted(units, key=lambda unit: (unit == top, -units[unit]["total"]))
    milliwatts = 1e3
    lines = [f"power: {args.table}", ""]
    lines.append(f"{'unit':<18}{'flops':>7}{'flops mW':>11}{'clock mW':>11}{'macro mW':>11}{'other mW':>11}"
                 f"{'total mW':>11}{'share':>8}")
    for name in order:
        unit = units[name]
        lines.append(f"{name:<18}{unit['flop count']:>7}{unit['flops'] * milliwatts:>11.3f}"
                     f"{unit['clock tree'] * milliwatts:>11.3f}{unit['macros'] * milliwatts:>11.3f}"
                     f"{unit['other logic'] * milliwatts:>11.3f}{unit['total'] * milliwatts:>11.3f}"
                     f"{100 * unit['total'] / total:>7.1f}%")
    lines.append("")
    lines.append(f"{'class':<18}{'cells':>7}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}"
                 f"{'total mW':>11}{'share':>8}")
    for name in CLASSES:
        group = classes[name]
        lines.append(f"{name:<18}{group['cells']:>7}{group['internal'] * milliwatts:>13.3f}"
                     f"{group['switching'] * milliwatts:>14.3f}{group['leakage'] * milliwatts:>12.3f}"
                     f"{group['total'] * milliwatts:>11.3f}{100 * group['total'] / total:>7.1f}%")
    lines.append("")
    lines.append(f"total {total * milliwatts:.3f} mW over {len(rows)} instances")
    lines.append(f"clock tree: {len(tree)} buffers, inverters, gates and muxes reached from "
                 f"{', '.join(args.clock or ['core_clk', 'ring_clk'])}, ending on {ends['register']} register "
                 f"and {ends['macro']} SRAM clock pins, and {ends['other']} other pins")
    lines.append(f"fill, tap, decap and antenna cells: {physical['cells']}, counted in other logic "
                 f"({physical['total'] * milliwatts:.3g} mW)")
    print("\n".join(lines))

    if args.json:
        record = {
            "table": args.table,
            "netlist": args.netlist,
            "top": top,
            "total_mw": total * milliwatts,
            "classes": {name: {(key if key == "cells" else f"{key}_mw"): value * (1 if key == "cells" else milliwatts)
                               for key, value in group.items()}
                        for name, group in classes.items()},
            "units": {name: {(key.replace(" ", "_") if key == "flop count" else f"{key.replace(' ', '_')}_mw"):
                             value * (1 if key == "flop count" else milliwatts) for key, value in units[name].items()}
                      for name in order},
            "clock_tree_cells": len(tree),
            "clock_ends": dict(ends),
        }
        with open(args.json, "w") as file:
            json.dump(record, file, indent=1)
            file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
