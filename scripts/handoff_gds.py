#!/usr/bin/env python3
"""Usage: handoff_gds.py --gds FILE --lef FILE --tech-lef FILE --lyt FILE [--map FILE]  (in a Python with klayout)"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_KEYWORDS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


class Unparsed(Exception):
    pass


def statements(path, name):
    """The statements of one MACRO as (line number, words), comments and semicolons dropped"""
    openers = {"MACRO", "PIN", "PORT", "OBS", "END"}
    inside = False
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if not inside:
                inside = line.split() == ["MACRO", name]
                continue
            words += line.rstrip(";").split()
            if line.endswith(";") or words[0] in openers:
                yield number, words
                if words == ["END", name]:
                    return
                words = []
    if inside:
        raise Unparsed(f"{path}: MACRO {name} has no END")
    raise Unparsed(f"{path}: no MACRO {name}")


def corners(words):
    """Bounding box of the coordinates of a RECT or POLYGON, past an optional MASK"""
    if words[0] == "MASK":
        words = words[2:]
    numbers = [float(word) for word in words]
    if len(numbers) < 4 or len(numbers) % 2:
        raise ValueError(f"odd coordinates {' '.join(words)}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_macro(path, name):
    macro = {"origin": (0.0, 0.0), "foreign": (0.0, 0.0), "pins": {}, "obstructions": set()}
    inside = "macro"
    pin = None
    layer = None
    for number, words in statements(path, name):
        keyword = words[0]
        if inside == "macro":
            if words == ["END", name]:
                break
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN":
                if len(words) >= 4:
                    macro["foreign"] = (float(words[2]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
                macro["pins"][pin["name"]] = pin
                inside = "pin"
            elif keyword == "OBS":
                inside = "obs"
            elif keyword not in {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}:
                raise Unparsed(f"{path}:{number}: {' '.join(words)}")
        elif inside == "pin":
            if words == ["END", pin["name"]]:
                inside = "macro"
            elif keyword == "PORT":
                inside = "port"
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
                raise Unparsed(f"{path}:{number}: {' '.join(words)}")
        else:
            if keyword == "END":
                inside = "pin" if inside == "port" else "macro"
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
                if inside == "obs":
                    macro["obstructions"].add(layer)
            elif keyword in {"RECT", "POLYGON"}:
                if inside == "port":
                    pin["shapes"].append((layer, corners(words[1:])))
            elif keyword not in {"CLASS", "WIDTH", "VIA", "PATH", "DESIGNRULEWIDTH", "SPACING"}:
                raise Unparsed(f"{path}:{number}: {' '.join(words)}")
    if "size" not in macro:
        raise Unparsed(f"{path}: MACRO {name} has no SIZE")
    return macro


def manufacturing_grid(path):
    with open(path) as source:
        match = re.search(r"^\s*MANUFACTURINGGRID\s+([0-9.]+)", source.read(), re.MULTILINE)
    if not match:
        raise Unparsed(f"{path}: no MANUFACTURINGGRID")
    return float(match.group(1))


def layer_map(lyt, map_file):
    """{LEF layer: ({(gds layer, datatype)} of pins, {(gds layer, datatype)} of labels)}"""
    pins, labels = {}, {}
    if map_file:
        # Columns: layer name, purposes, GDS layer, datatype. A label row
        # reads NAME LAYER/PIN.
        mixed = {}
        with open(map_file) as source:
            for line in source:
                words = line.split("#", 1)[0].split()
                if len(words) != 4:
                    continue
                name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
                if name == "NAME":
                    labels.setdefault(purposes[0].split("/")[0], set()).add((number, datatype))
                elif set(purposes) <= {"PIN", "LEFPIN"}:
                    pins.setdefault(name, set()).add((number, datatype))
                elif "PIN" in purposes:
                    mixed.setdefault(name, set()).add((number, datatype))
        for name, pairs in mixed.items():
            pins.setdefault(name, pairs)
    else:
        tree = ElementTree.parse(lyt)
        text = tree.findtext("reader-options/lefdef/layer-map") or ""
        for name, suffix, number, datatype in re.findall(r"'(\w+)(\.PIN|\.LABEL)?\s*:\s*(\d+)/(\d+)'", text):
            if suffix == ".PIN":
                pins.setdefault(name, set()).add((int(number), int(datatype)))
            elif suffix == ".LABEL":
                labels.setdefault(name, set()).add((int(number), int(datatype)))
    if not pins:
        raise Unparsed(f"no pin layers in {map_file or lyt}")
    return pins, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", default="")
    parser.add_argument("--top", default="raisin_dec")
    options = parser.parse_args()

    macro = read_macro(options.lef, options.top)
    grid = manufacturing_grid(options.tech_lef)
    pin_layers, label_layers = layer_map(options.lyt, options.map)

    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(options.top)
    if cell is None:
        raise Unparsed(f"{options.gds}: no cell {options.top}")
    dbu = layout.dbu
    tolerance = round(grid / dbu)
    faults = []

    # LEF coordinates into the GDS cell's own
    shift_x = macro["foreign"][0]
    shift_y = macro["foreign"][1]

    def box(left, bottom, right, top):
        return db.Box(round((left - shift_x) / dbu), round((bottom - shift_y) / dbu),
                      round((right - shift_x) / dbu), round((top - shift_y) / dbu))

    def near(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(
            (first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top)))

    # Outline
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    outline = box(-origin_x, -origin_y, width - origin_x, height - origin_y)
    extent = cell.bbox()
    if not near(outline, extent):
        faults.append(f"GDS extent {extent.to_dtype(dbu)} against LEF SIZE {width} BY {height}")
    print(f"outline: LEF {width} x {height} um, GDS {extent.width() * dbu:.4f} x {extent.height() * dbu:.4f} um")

    # Pin shapes and labels of the top cell, by GDS layer
    shapes = {}
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            key = (info.layer, info.datatype)
            if shape.is_text():
                texts.setdefault(key, []).append((shape.text_string, db.Point(shape.text.x, shape.text.y)))
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                shapes.setdefault(key, []).append(shape.bbox())

    # Each shape needs a pin shape in the GDS, and each pin a label of its
    # name inside one of its shapes. The supply nets carry one label each.
    matched = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
        labelled = []
        for layer, (left, bottom, right, top) in pin["shapes"]:
            where = box(left, bottom, right, top)
            if layer not in pin_layers:
                faults.append(f"{name}: layer {layer} has no pin layer in the map")
                continue
            candidates = [shape for key in pin_layers[layer] for shape in shapes.get(key, [])]
            if not any(near(where, shape) for shape in candidates):
                faults.append(f"{name}: no GDS pin shape at {layer} ({left:g} {bottom:g}) ({right:g} {top:g})")
                continue
            matched += 1
            if layer in label_layers:
                inside = where.enlarged(tolerance, tolerance)
                labelled.append(any(text == name and inside.contains(position)
                                    for key in label_layers[layer] for text, position in texts.get(key, [])))
        if labelled and not any(labelled):
            faults.append(f"{name}: no GDS label of that name inside its shapes")

    # Labels that name no LEF pin
    for key in set().union(*label_layers.values()) if label_layers else ():
        for text, position in texts.get(key, []):
            if text not in macro["pins"]:
                faults.append(f"GDS label {text} on {key[0]}/{key[1]} names no LEF pin")

    count = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"pins: {len(macro['pins'])} in the LEF, {matched} of {count} shapes found in the GDS")
    print(f"obstructions: {' '.join(sorted(macro['obstructions']))}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"HANDOFF GDS FAIL: {len(faults)} faults")
        return 1
    print("HANDOFF GDS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unparsed, OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"HANDOFF GDS FAIL: {error}")
        sys.exit(1)
