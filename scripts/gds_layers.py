#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


def layer_names():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError):
        return names
    for properties in tree.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0]
        if "/" in source and properties.findtext("name"):
            layer, datatype = source.split("/", 1)
            if layer.isdigit() and datatype.isdigit():
                names[(int(layer), int(datatype))] = properties.findtext("name")
    return names


def parse_layers(text):
    layers = set()
    for word in text.replace(",", " ").split():
        layer, _, datatype = word.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            raise CheckError(f"layer {word} is not LAYER/DATATYPE")
        layers.add((int(layer), int(datatype)))
    if not layers:
        raise CheckError("the allowed list is empty")
    return layers


def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read GDS {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"GDS {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"GDS {path} has {len(tops)} top cells: give --top")
        top = tops[0]
    if top.is_empty():
        raise CheckError(f"GDS {path}: top cell {top.name} is empty")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def cell_layers(layout, layers):
    """Layers that each cell holds, its children included."""
    result = {}
    for cell in layout.each_cell():
        result[cell.cell_index()] = {key for key, index in layers.items() if not cell.bbox(index).empty()}
    return result


class Screen:
    """Differences of the two hierarchies, as windows of change on each layer."""

    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.start_held = cell_layers(start[0], start[2])
        self.end_held = cell_layers(end[0], end[2])
        self.cell = None
        self.layer = None
        self.instances = collections.defaultdict(lambda: [0, 0])
        self.shapes = collections.defaultdict(lambda: [0, 0])
        self.windows = collections.defaultdict(list)
        self.nested = collections.defaultdict(set)
        self.lost = 0
        self.gained = 0

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_in_a_only = lambda info: self.whole_layer(info)
        diff.on_layer_in_b_only = lambda info: self.whole_layer(info)
        diff.on_instance_in_a_only = lambda instance, _: self.instance(instance, 0)
        diff.on_instance_in_b_only = lambda instance, _: self.instance(instance, 1)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, _: self.shape(shape, 0))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, _: self.shape(shape, 1))
        return diff.compare(self.start[1], self.end[1], db.LayoutDiff.Verbose)

    def begin_cell(self, start_cell, end_cell):
        self.cell = (start_cell or end_cell).name
        self.layer = None

    def begin_layer(self, info, start_index, end_index):
        self.layer = (info.layer, info.datatype)

    def whole_layer(self, info):
        self.nested[(info.layer, info.datatype)].add(self.cell)

    def instance(self, instance, side):
        layout = (self.start, self.end)[side][0]
        held = (self.start_held, self.end_held)[side][instance.cell_index]
        if self.cell != self.start[1].name:
            for key in held:
                self.nested[key].add(self.cell)
            return
        if side:
            self.gained += 1
        else:
            self.lost += 1
        box = instance.bbox(layout)
        for key in held:
            self.instances[key][side] += 1
            self.windows[key].append(box)

    def shape(self, shape, side):
        if self.cell != self.start[1].name:
            self.nested[self.layer].add(self.cell)
            return
        self.shapes[self.layer][side] += 1
        self.windows[self.layer].append(shape.bbox())


def flat_difference(start, end, key, window):
    """Area and texts that differ on one layer inside the window, flattened."""
    result = []
    for layout, top, layers in (start, end):
        if key not in layers:
            result.append((db.Region(), collections.Counter()))
            continue
        shapes = db.RecursiveShapeIterator(layout, top, layers[key], window)
        region = db.Region(shapes) & window
        texts = collections.Counter()
        labels = db.RecursiveShapeIterator(layout, top, layers[key], window)
        labels.shape_flags = db.Shapes.STexts
        while not labels.at_end():
            text = labels.shape().text.transformed(labels.trans())
            texts[(text.string, text.x, text.y)] += 1
            labels.next()
        result.append((region, texts))
    (start_region, start_texts), (end_region, end_texts) = result
    xor = start_region ^ end_region
    text_changes = sum(((start_texts - end_texts) + (end_texts - start_texts)).values())
    return xor.area(), xor.count(), text_changes


def main():
    parser = argparse.ArgumentParser(description="Layers on which two GDS files differ, compared flat under the top cell.")
    parser.add_argument("start", metavar="START_GDS")
    parser.add_argument("end", metavar="END_GDS")
    parser.add_argument("--top", help="top cell name (default: the single top cell of each file)")
    parser.add_argument("--allow", metavar="LIST",
                        help="layers allowed to differ, as LAYER/DATATYPE separated by spaces or commas")
    args = parser.parse_args()
    clock = time.time()

    try:
        allowed = parse_layers(args.allow) if args.allow is not None else None
        start = load(args.start, args.top)
        end = load(args.end, args.top)
    except CheckError as error:
        print(f"gds-layers: {error}")
        print("GDS LAYERS FAIL")
        return 1
    start_layout, start_top, start_layers = start
    end_layout, end_top, end_layers = end
    if start_layout.dbu != end_layout.dbu:
        print(f"gds-layers: database units differ ({start_layout.dbu} and {end_layout.dbu} um)")
        print("GDS LAYERS FAIL")
        return 1
    loaded = time.time()

    # HIERARCHICAL SCREEN
    # A layer on which the child cells, the top's instances and the top's own
    # shapes are all equal is equal flat too. Only the windows around what
    # changed are flattened and compared below.
    screen = Screen(start, end)
    screen.run()
    whole = db.Region(start_top.bbox()) + db.Region(end_top.bbox())
    keys = sorted(set(start_layers) | set(end_layers))
    screened = time.time()

    # FLAT COMPARISON IN THE WINDOWS
    names = layer_names()
    print(f"gds-layers: {args.start} -> {args.end}, top cell {start_top.name}")
    print(f"{'layer':<8}{'name':<18}{'cells -/+':>14}{'shapes -/+':>14}{'xor_um2':>14}{'xor_polys':>10}"
          f"{'texts':>7}  result")
    differing = []
    for key in keys:
        nested = sorted(screen.nested.get(key, ()))
        windows = screen.windows.get(key, [])
        if not nested and not windows:
            continue
        window = whole if nested else db.Region([box.enlarged(1, 1) for box in windows]).merged()
        area, polygons, texts = flat_difference(start, end, key, window)
        area *= start_layout.dbu ** 2
        label = f"{key[0]}/{key[1]}"
        if polygons or texts:
            differing.append(key)
            result = "differs" if allowed is None else ("differs, allowed" if key in allowed else "DIFFERS")
        else:
            result = "same flat"
        instances = "{}/{}".format(*screen.instances[key])
        shapes = "{}/{}".format(*screen.shapes[key])
        print(f"{label:<8}{names.get(key, ''):<18}{instances:>14}{shapes:>14}"
              f"{area:>14.3f}{polygons:>10}{texts:>7}  {result}")
        for name in nested:
            print(f"gds-layers: {label}: cell {name} differs between the files")
    finished = time.time()

    same = len(keys) - len(differing)
    print(f"gds-layers: {len(differing)} layers differ, {same} of {len(keys)} layers equal")
    print(f"gds-layers: {screen.lost} instances only in the start, {screen.gained} only in the end")
    print(f"gds-layers: read {loaded - clock:.1f} s, screen {screened - loaded:.1f} s, "
          f"flat compare {finished - screened:.1f} s")
    if allowed is None:
        return 0
    refused = [f"{key[0]}/{key[1]}" for key in differing if key not in allowed]
    if refused:
        print(f"gds-layers: layers outside the allowed list differ: {' '.join(refused)}")
        print("GDS LAYERS FAIL")
        return 1
    print("GDS LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
