#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SHOWN = 5
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRE_STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"}
PIN_IGNORED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
COMPONENT_IGNORED = {"EEQMASTER", "SOURCE", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE", "FOREIGN"}
NET_IGNORED = {"SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.sections = set()
        self.units = None
        self.diearea = None
        self.rows = {}
        self.tracks = Counter()
        self.vias = {}
        self.pins = {}
        self.pin_order = []
        self.macros = {}
        self.blockages = Counter()
        self.supplies = {}
        self.ended = False


class Supply:
    def __init__(self):
        self.use = None
        self.voltage = None
        self.connections = set()
        self.wiring = Counter()


# READING

class Reader:
    def __init__(self, path, handle):
        self.path = path
        self.lines = enumerate(handle, 1)
        self.number = 0

    def fail(self, message, number=None):
        raise DefError(f"{self.path}:{number or self.number}: {message}")

    def words(self):
        for self.number, line in self.lines:
            words = line.split()
            if words and not words[0].startswith("#"):
                yield words

    def statements(self, section):
        statement = []
        start = 0
        for words in self.words():
            if not statement:
                if words[:2] == ["END", section] and len(words) == 2:
                    return
                if words[0] != "-":
                    self.fail(f"unparsed line in {section}: {' '.join(words)[:80]}")
                start = self.number
            elif words[0] == "-" or words[:2] == ["END", section]:
                self.fail(f"statement of {section} from line {start} does not end with ';'")
            statement.extend(words)
            if statement[-1] == ";":
                yield start, statement
                statement = []
        self.fail(f"file ends inside {section}")

    def skip(self, section):
        for self.number, line in self.lines:
            if line.lstrip().startswith("END") and line.split() == ["END", section]:
                return
        self.fail(f"file ends inside {section}")


def number(reader, word, line):
    try:
        return int(word)
    except ValueError:
        reader.fail(f"'{word}' is not an integer", line)


def point(reader, words, index, previous, line):
    """One point ( x y [extension] ) at index, with '*' taking the previous value."""
    if words[index:index + 1] != ["("]:
        reader.fail(f"expected '(' at '{' '.join(words[index:index + 4])}'", line)
    try:
        close = words.index(")", index)
    except ValueError:
        reader.fail("unclosed point", line)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        reader.fail(f"unparsed point ( {' '.join(values)} )", line)
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2 and previous is not None:
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(reader, value, line))
    if len(coordinates) == 2:
        coordinates.append(None)
    return tuple(coordinates), close + 1


def rectangle(reader, words, index, line):
    first, index = point(reader, words, index, None, line)
    second, index = point(reader, words, index, first, line)
    box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
    return box, index


def points(reader, words, index, line):
    found = []
    while index < len(words) and words[index] == "(":
        found_point, index = point(reader, words, index, found[-1] if found else None, line)
        found.append(found_point[:2])
    return tuple(found), index


def options(words, start):
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif word != ";" and groups:
            groups[-1].append(word)
    return groups


def read_top(reader, layout, words, line):
    head = words[0]
    if head == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
            reader.fail("unparsed UNITS", line)
        if layout.units is not None:
            reader.fail("second UNITS", line)
        layout.units = number(reader, words[3], line)
    elif head == "DIEAREA":
        if layout.diearea is not None:
            reader.fail("second DIEAREA", line)
        corners, index = points(reader, words, 1, line)
        if len(corners) < 2 or words[index:] != [";"]:
            reader.fail("unparsed DIEAREA", line)
        layout.diearea = corners
    elif head == "ROW":
        body = words[1:-1]
        if "+" in body:
            body = body[:body.index("+")]
        if len(body) not in (5, 9, 12) or body[4] not in ORIENTATIONS:
            reader.fail(f"unparsed ROW: {' '.join(words)[:80]}", line)
        if len(body) > 5 and (body[5], body[7]) != ("DO", "BY") or len(body) == 12 and body[9] != "STEP":
            reader.fail(f"unparsed ROW: {' '.join(words)[:80]}", line)
        for index in (2, 3, 6, 8, 10, 11):
            if index < len(body):
                number(reader, body[index], line)
        if body[0] in layout.rows:
            reader.fail(f"row {body[0]} appears twice", line)
        layout.rows[body[0]] = " ".join(body[1:])
    elif head == "TRACKS":
        if "DO" not in words or "STEP" not in words or "LAYER" not in words:
            reader.fail(f"unparsed TRACKS: {' '.join(words)[:80]}", line)
        layout.tracks[" ".join(words[1:-1])] += 1


def read_vias(reader, layout):
    listed = 0
    for line, words in reader.statements("VIAS"):
        layout.vias[words[1]] = " ".join(words[2:-1])
        listed += 1
    return listed


def read_pin(reader, words, line):
    pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL"}
    ports = []
    shapes = []
    placement = ("UNPLACED",)
    for group in options(words, 2):
        keyword = group[0] if group else ""
        if keyword == "NET" and len(group) == 2:
            pin["net"] = group[1]
        elif keyword == "SPECIAL" and len(group) == 1:
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE") and len(group) == 2:
            pin[keyword.lower()] = group[1]
        elif keyword == "PORT" and len(group) == 1:
            if shapes or ports:
                ports.append((tuple(sorted(shapes)), placement))
            shapes = []
            placement = ("UNPLACED",)
        elif keyword in ("LAYER", "POLYGON"):
            index = 2
            rule = []
            while index < len(group) and group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rule += group[index:index + 2]
                index += 2
            if keyword == "LAYER":
                shape, index = rectangle(reader, group, index, line)
            else:
                shape, index = points(reader, group, index, line)
            if index != len(group):
                reader.fail(f"unparsed {keyword} of pin {words[1]}", line)
            shapes.append((keyword, group[1], " ".join(rule), shape))
        elif keyword == "VIA" and len(group) >= 5:
            index = 2
            rule = []
            if group[index] == "MASK":
                rule = group[index:index + 2]
                index += 2
            where, index = point(reader, group, index, None, line)
            if index != len(group):
                reader.fail(f"unparsed VIA of pin {words[1]}", line)
            shapes.append(("VIA", group[1], " ".join(rule), where[:2]))
        elif keyword in PLACEMENTS and len(group) == 6 and group[5] in ORIENTATIONS:
            where, index = point(reader, group, 1, None, line)
            placement = (keyword, where[0], where[1], group[5])
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            continue
        else:
            reader.fail(f"unparsed option of pin {words[1]}: + {' '.join(group)[:60]}", line)
    if shapes or placement != ("UNPLACED",) or not ports:
        ports.append((tuple(sorted(shapes)), placement))
    pin["ports"] = tuple(sorted(ports))
    return pin


def read_pins(reader, layout):
    for line, words in reader.statements("PINS"):
        name = words[1]
        if name in layout.pins:
            reader.fail(f"pin {name} appears twice", line)
        layout.pins[name] = read_pin(reader, words, line)
        layout.pin_order.append(name)
    return len(layout.pin_order)


def read_component(reader, words, line):
    macro = {"master": words[2], "placement": ("UNPLACED",), "halo": None, "route halo": None}
    for group in options(words, 3):
        keyword = group[0] if group else ""
        if keyword in PLACEMENTS and len(group) == 6 and group[5] in ORIENTATIONS:
            where, index = point(reader, group, 1, None, line)
            macro["placement"] = (keyword, where[0], where[1], group[5])
        elif keyword == "UNPLACED" and len(group) == 1:
            macro["placement"] = ("UNPLACED",)
        elif keyword == "HALO" and len(group) in (5, 6):
            macro["halo"] = " ".join(group[1:])
        elif keyword == "ROUTEHALO" and len(group) == 4:
            macro["route halo"] = " ".join(group[1:])
        elif keyword not in COMPONENT_IGNORED:
            reader.fail(f"unparsed option of component {words[1]}: + {' '.join(group)[:60]}", line)
    return macro


def read_components(reader, layout, masters, names):
    listed = 0
    for line, words in reader.statements("COMPONENTS"):
        if len(words) < 4:
            reader.fail(f"unparsed component: {' '.join(words)[:80]}", line)
        if masters.fullmatch(words[2]) or words[1] in names:
            if words[1] in layout.macros:
                reader.fail(f"component {words[1]} appears twice", line)
            layout.macros[words[1]] = read_component(reader, words, line)
        listed += 1
    return listed


def read_blockages(reader, layout):
    for line, words in reader.statements("BLOCKAGES"):
        if len(words) < 4 or words[1] not in ("LAYER", "PLACEMENT"):
            reader.fail(f"unparsed blockage: {' '.join(words)[:80]}", line)
        layout.blockages[" ".join(words[1:-1])] += 1
    return sum(layout.blockages.values())


def read_wiring(reader, supply, words, index, status, line):
    while True:
        if index + 1 >= len(words):
            reader.fail("special wiring cut off", line)
        layer = words[index]
        width = number(reader, words[index + 1], line)
        index += 2
        shape = style = ""
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            else:
                style = words[index + 2]
            index += 3
        previous = None
        mask = ""
        alone = True
        while True:
            word = words[index]
            if word == "(":
                current, index = point(reader, words, index, previous, line)
                if previous is not None:
                    ends = tuple(sorted((previous, current), key=lambda end: (end[0], end[1], end[2] or 0)))
                    supply.wiring[("wire", status, layer, width, shape, style, mask, ends)] += 1
                    alone = False
                previous = current
                mask = ""
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word in ("NEW", "+", ";"):
                break
            else:
                if previous is None:
                    reader.fail(f"via {word} before any point", line)
                index += 1
                orient = ""
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                array = ""
                if words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        reader.fail(f"unparsed via array after {word}", line)
                    array = " ".join(words[index:index + 7])
                    index += 7
                supply.wiring[("via", status, word, shape, previous[:2], orient, array, mask)] += 1
                mask = ""
                alone = False
        if alone and previous is not None:
            supply.wiring[("point", status, layer, width, shape, style, previous)] += 1
        if previous is None:
            reader.fail(f"special wiring on {layer} without points", line)
        if words[index] != "NEW":
            return index
        index += 1


def read_geometry(reader, supply, words, index, status, shape, line):
    keyword = words[index]
    name = words[index + 1]
    index += 2
    mask = ""
    if words[index:index + 2] == ["+", "MASK"]:
        mask = words[index + 2]
        index += 3
    if keyword == "RECT":
        box, index = rectangle(reader, words, index, line)
        supply.wiring[("rect", status, name, shape, mask, box)] += 1
    elif keyword == "POLYGON":
        corners, index = points(reader, words, index, line)
        if len(corners) < 3:
            reader.fail("polygon with fewer than three points", line)
        supply.wiring[("polygon", status, name, shape, mask, corners)] += 1
    else:
        orient = ""
        if words[index] in ORIENTATIONS:
            orient = words[index]
            index += 1
        places, index = points(reader, words, index, line)
        if not places:
            reader.fail(f"via {name} without points", line)
        for place in places:
            supply.wiring[("via", status, name, shape, place, orient, "", mask)] += 1
    return index


def read_supply(reader, supply, words, line):
    index = 2
    while words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            reader.fail(f"unclosed connection of {words[1]}", line)
        supply.connections.add(" ".join(words[index + 1:close]))
        index = close + 1
    status = ""
    shape = ""
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            reader.fail(f"unparsed special net {words[1]} at '{' '.join(words[index:index + 6])[:60]}'", line)
        keyword = words[index + 1]
        index += 2
        if keyword in WIRE_STATUSES:
            status = keyword
            if keyword == "SHIELD":
                status += " " + words[index]
                index += 1
            shape = ""
            if words[index:index + 2] == ["+", "SHAPE"]:
                shape = words[index + 2]
                index += 3
            if words[index] != "+":
                index = read_wiring(reader, supply, words, index, status, line)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            index = read_geometry(reader, supply, words, index - 1, status, shape, line)
        elif keyword in ("USE", "VOLTAGE"):
            setattr(supply, keyword.lower(), words[index])
            index += 1
        elif keyword in NET_IGNORED:
            while words[index] not in ("+", ";"):
                index += 1
        else:
            reader.fail(f"unparsed option of special net {words[1]}: + {keyword}", line)


def read_special_nets(reader, layout, nets):
    listed = 0
    for line, words in reader.statements("SPECIALNETS"):
        name = words[1]
        if name in nets:
            if name in layout.supplies:
                reader.fail(f"special net {name} appears twice", line)
            supply = layout.supplies[name] = Supply()
            read_supply(reader, supply, words, line)
        listed += 1
    return listed


def read_def(path, masters, nets, names):
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    layout = Layout(path)
    with handle:
        reader = Reader(path, handle)
        pending = []
        start = 0
        for words in reader.words():
            if not pending:
                start = reader.number
                head = words[0]
                if words == ["END", "DESIGN"]:
                    layout.ended = True
                    break
                if head == "BEGINEXT":
                    reader.skip("EXT")
                    continue
                if head == "PROPERTYDEFINITIONS":
                    reader.skip(head)
                    continue
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and head.isalpha() and head.isupper():
                    if head in layout.sections:
                        reader.fail(f"second {head} section")
                    layout.sections.add(head)
                    declared = int(words[1])
                    if head not in READ_SECTIONS:
                        reader.skip(head)
                        continue
                    if head == "VIAS":
                        listed = read_vias(reader, layout)
                    elif head == "PINS":
                        listed = read_pins(reader, layout)
                    elif head == "COMPONENTS":
                        listed = read_components(reader, layout, masters, names)
                    elif head == "BLOCKAGES":
                        listed = read_blockages(reader, layout)
                    else:
                        listed = read_special_nets(reader, layout, nets)
                    if listed != declared:
                        reader.fail(f"{head} declares {declared} and lists {listed}")
                    continue
            elif words[0] == "-":
                reader.fail(f"statement from line {start} does not end with ';'")
            pending.extend(words)
            if pending[-1] == ";":
                read_top(reader, layout, pending, start)
                pending = []
        if pending:
            reader.fail(f"statement from line {start} does not end with ';'")
    if not layout.ended:
        raise DefError(f"{path}: file ends before END DESIGN")
    return layout


def resolve_vias(layout):
    """Key each via of the special wiring by its definition, so that renamed but equal vias match."""
    names = {}
    for supply in layout.supplies.values():
        resolved = Counter()
        for item, count in supply.wiring.items():
            if item[0] == "via":
                key = layout.vias.get(item[2], item[2])
                names[key] = item[2]
                item = item[:2] + (key,) + item[3:]
            resolved[item] += count
        supply.wiring = resolved
    return names


# COMPARISON

class Kind:
    def __init__(self, name):
        self.name = name
        self.compared = 0
        self.differences = []
        self.count = 0

    def differ(self, text):
        self.count += 1
        if len(self.differences) < SHOWN:
            self.differences.append(text)


def show(value):
    if isinstance(value, tuple):
        return " ".join(show(part) for part in value if part not in ("", None))
    return str(value)


def show_wiring(net, item, names):
    kind = item[0]
    if kind == "via":
        text = f"{net} via {names.get(item[2], item[2])} {item[1]} {item[3]} at {show(item[4])} {item[5]} {item[6]}"
    elif kind == "wire":
        text = f"{net} {item[1]} {item[2]} {item[3]} {item[4]} {item[5]} {show(item[7][0])} to {show(item[7][1])}"
    else:
        text = f"{net} {' '.join(show(part) for part in item)}"
    return " ".join(text.split())


def compare_maps(kind, label, reference, candidate):
    kind.compared = len(reference)
    for name, value in reference.items():
        if name not in candidate:
            kind.differ(f"{label} {name} is missing")
        elif candidate[name] != value:
            kind.differ(f"{label} {name}: {show(value)} | {show(candidate[name])}")
    for name in candidate:
        if name not in reference:
            kind.differ(f"{label} {name} is extra: {show(candidate[name])}")


def compare_counts(kind, reference, candidate, text):
    kind.compared = sum(reference.values())
    for item, count in (reference - candidate).items():
        kind.differ(f"missing {text(item)}" + (f" ({count} times)" if count > 1 else ""))
    for item, count in (candidate - reference).items():
        kind.differ(f"extra {text(item)}" + (f" ({count} times)" if count > 1 else ""))


def port_difference(ports, others):
    placements = Counter(port[1] for port in ports)
    other_placements = Counter(port[1] for port in others)
    if placements != other_placements:
        return f"placement: {show(tuple(placements))} | {show(tuple(other_placements))}"
    shapes = Counter(shape for port in ports for shape in port[0])
    other_shapes = Counter(shape for port in others for shape in port[0])
    missing = list(shapes - other_shapes)[:1]
    extra = list(other_shapes - shapes)[:1]
    if missing or extra:
        return f"shapes: {show(tuple(missing)) or 'none missing'} | {show(tuple(extra)) or 'none extra'}"
    return "shapes are grouped into other ports"


def compare_pins(kind, reference, candidate):
    kind.compared = len(reference.pins)
    for name in reference.pin_order:
        pin = reference.pins[name]
        other = candidate.pins.get(name)
        if other is None:
            kind.differ(f"pin {name} is missing")
            continue
        for field in ("net", "special", "direction", "use"):
            if pin[field] != other[field]:
                kind.differ(f"pin {name} {field}: {show(pin[field])} | {show(other[field])}")
        if pin["ports"] != other["ports"]:
            kind.differ(f"pin {name} {port_difference(pin['ports'], other['ports'])}")
    for name in candidate.pin_order:
        if name not in reference.pins:
            kind.differ(f"pin {name} is extra")
    common = [name for name in reference.pin_order if name in candidate.pins]
    order = [name for name in candidate.pin_order if name in reference.pins]
    for position, (expected, found) in enumerate(zip(common, order)):
        if expected != found:
            kind.differ(f"pin order: position {position + 1} holds {expected} | {found}")


def compare_macros(kind, reference, candidate):
    kind.compared = len(reference.macros)
    for name, macro in reference.macros.items():
        other = candidate.macros.get(name)
        if other is None:
            kind.differ(f"macro {name} is missing")
            continue
        for field, value in macro.items():
            if other[field] != value:
                kind.differ(f"macro {name} {field}: {show(value)} | {show(other[field])}")
    for name, other in candidate.macros.items():
        if name not in reference.macros:
            kind.differ(f"macro {name} is extra: {other['master']} {show(other['placement'])}")


def compare_supplies(kind, reference, candidate, nets, names):
    for net in nets:
        supply = reference.supplies[net]
        other = candidate.supplies.get(net)
        if other is None:
            kind.differ(f"special net {net} is missing")
            kind.compared += sum(supply.wiring.values())
            continue
        for field in ("use", "voltage"):
            if getattr(supply, field) != getattr(other, field):
                kind.differ(f"special net {net} {field}: {getattr(supply, field)} | {getattr(other, field)}")
        if supply.connections != other.connections:
            missing = sorted(supply.connections - other.connections)
            extra = sorted(other.connections - supply.connections)
            kind.differ(f"special net {net} connections: missing {missing}, extra {extra}")
        part = Kind(net)
        compare_counts(part, supply.wiring, other.wiring, lambda item: show_wiring(net, item, names))
        kind.compared += part.compared
        for text in part.differences:
            kind.differ(text)
        kind.count += part.count - len(part.differences)


def unusable(reference, masters, nets, blockages):
    """Reasons why the reference cannot serve, since a check on nothing is no check."""
    reasons = []
    if reference.units is None:
        reasons.append("no UNITS")
    if reference.diearea is None:
        reasons.append("no DIEAREA")
    if not reference.rows:
        reasons.append("no ROW")
    if not reference.tracks:
        reasons.append("no TRACKS")
    if not reference.pins:
        reasons.append("no pins")
    if not reference.macros:
        reasons.append(f"no component whose master matches {masters.pattern}")
    for net in nets:
        if net not in reference.supplies:
            reasons.append(f"no special net {net}")
        elif not reference.supplies[net].wiring:
            reasons.append(f"no special wiring on {net}")
    if blockages and not reference.blockages:
        reasons.append("no BLOCKAGES")
    return reasons


def compare(reference, candidate, nets, blockages, names):
    kinds = []

    die = Kind("units and die area")
    die.compared = 2
    if reference.units != candidate.units:
        die.differ(f"UNITS {reference.units} | {candidate.units}")
    if reference.diearea != candidate.diearea:
        die.differ(f"DIEAREA {show(reference.diearea)} | {show(candidate.diearea)}")
    kinds.append(die)

    rows = Kind("rows")
    compare_maps(rows, "row", reference.rows, candidate.rows)
    kinds.append(rows)

    tracks = Kind("tracks")
    compare_counts(tracks, reference.tracks, candidate.tracks, lambda item: f"TRACKS {item}")
    kinds.append(tracks)

    pins = Kind("pins")
    compare_pins(pins, reference, candidate)
    kinds.append(pins)

    macros = Kind("macros")
    compare_macros(macros, reference, candidate)
    kinds.append(macros)

    supplies = Kind("supply wiring")
    compare_supplies(supplies, reference, candidate, nets, names)
    kinds.append(supplies)

    if blockages:
        keepout = Kind("blockages")
        compare_counts(keepout, reference.blockages, candidate.blockages, lambda item: f"blockage {item}")
        kinds.append(keepout)

    for section in sorted(reference.sections & (READ_SECTIONS - {"VIAS"}) - candidate.sections):
        if section == "BLOCKAGES" and not blockages:
            continue
        absent = Kind(f"section {section}")
        absent.compared = 1
        absent.differ(f"candidate has no {section} section")
        kinds.append(absent)
    return kinds


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Require a DEF to keep the floorplan of a reference DEF.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro-master", action="append", required=True, metavar="PATTERN",
                        help="regular expression for the masters of block macros, repeatable")
    parser.add_argument("--supply-net", action="append", metavar="NET",
                        help="special net to compare, repeatable (default VDD and VSS)")
    parser.add_argument("--blockages", action="store_true", help="also compare the BLOCKAGES section")
    arguments = parser.parse_args()

    masters = re.compile("|".join(f"(?:{pattern})" for pattern in arguments.macro_master))
    nets = arguments.supply_net or ["VDD", "VSS"]
    try:
        reference = read_def(arguments.reference, masters, set(nets), set())
        reasons = unusable(reference, masters, nets, arguments.blockages)
        if reasons:
            raise DefError(f"{arguments.reference} cannot serve as reference: {', '.join(reasons)}")
        candidate = read_def(arguments.candidate, masters, set(nets), set(reference.macros))
    except DefError as error:
        print(f"same-floorplan: {error}")
        print("same-floorplan: FAIL")
        return 1
    names = resolve_vias(candidate)
    names.update(resolve_vias(reference))

    kinds = compare(reference, candidate, nets, arguments.blockages, names)
    for kind in kinds:
        if kind.count == 0:
            print(f"{kind.name}: {kind.compared} equal")
            continue
        plural = "" if kind.count == 1 else "s"
        print(f"{kind.name}: {kind.count} difference{plural} in {kind.compared} compared (reference | candidate)")
        for text in kind.differences:
            print(f"  {text}")
        if kind.count > len(kind.differences):
            print(f"  and {kind.count - len(kind.differences)} more")
    failed = any(kind.count for kind in kinds)
    print(f"same-floorplan: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
