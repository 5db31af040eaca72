#!/usr/bin/env python3
"""Usage: pin_table.py DEF OUT.rst  (the block's pins by edge, as reStructuredText tables)"""

import os
import re
import sys

SIDES = ("west", "south", "north", "east")

# Orientation of a placed pin as (x, y) -> new (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))

    pins = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            sys.exit(f"{path}: unparsed pin entry {entry[:80]}")
        pin = {"name": name.group(1), "direction": "", "use": "SIGNAL", "shapes": []}
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        pin["direction"] = direction.group(1) if direction else ""
        pin["use"] = use.group(1) if use else "SIGNAL"
        # A pin may have several ports, each with its shapes and one placement.
        ports = re.split(r"\+\s*PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not placed:
                sys.exit(f"{path}: pin {pin['name']} is not placed")
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                left = min(x for x, _ in corners) + origin_x
                right = max(x for x, _ in corners) + origin_x
                bottom = min(y for _, y in corners) + origin_y
                top = max(y for _, y in corners) + origin_y
                pin["shapes"].append((layer, (left, bottom, right, top)))
        if not pin["shapes"]:
            sys.exit(f"{path}: pin {pin['name']} has no shape")
        pins.append(pin)
    if len(pins) != int(section.group(1)):
        sys.exit(f"{path}: PINS says {section.group(1)}, found {len(pins)}")
    return scale, outline, pins


def side_of(box, outline):
    left, bottom, right, top = box
    for side, touches in (("west", left <= outline[0]), ("east", right >= outline[2]),
                          ("south", bottom <= outline[1]), ("north", top >= outline[3])):
        if touches:
            return side
    return None


def bus_name(base, bits):
    """base[high:low] with its bit order along the side, gaps as more ranges"""
    indices = sorted(index for index, _ in bits)
    if len(indices) == 1:
        return f"{base}[{indices[0]}]", ""
    ranges = []
    for index in reversed(indices):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    name = base + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"
    along = [index for index, _ in bits]
    if along == sorted(along):
        return name, "ascending"
    if along == sorted(along, reverse=True):
        return name, "descending"
    return name, "mixed"


def rows_for_side(pins, side, outline, scale):
    """(position, row) of each pin or bus on one side"""
    length = (outline[3] - outline[1]) if side in ("west", "east") else (outline[2] - outline[0])
    start = outline[1] if side in ("west", "east") else outline[0]
    groups = {}
    for pin in pins:
        for layer, box in pin["shapes"]:
            if side_of(box, outline) != side:
                continue
            middle = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
            base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
            key = (base, layer, pin["direction"], index is None)
            groups.setdefault(key, []).append((index, middle - start))
    rows = []
    for (base, layer, direction, scalar), bits in groups.items():
        bits.sort(key=lambda bit: bit[1])
        low, high = bits[0][1], bits[-1][1]
        name, order = (base, "") if scalar else bus_name(base, bits)
        if low == high:
            where, share = f"{low / scale:.3f}", f"{100 * low / length:.1f}"
        else:
            where = f"{low / scale:.3f} to {high / scale:.3f}"
            share = f"{100 * low / length:.1f} to {100 * high / length:.1f}"
        rows.append((low, [name, direction.lower(), layer, where, share, order]))
    rows.sort()
    return [row for _, row in rows], length / scale


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def stage_of(path):
    folder, name = os.path.split(os.path.abspath(path))
    stem = os.path.splitext(name)[0]
    return os.path.basename(folder) if stem == "raisin_dec" else stem


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1], sys.argv[2]
    scale, outline, pins = read_def(source)
    width, height = (outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale

    lines = [f".. Generated by scripts/pin_table.py from the {stage_of(source)} DEF {source}; do not edit.", "",
             f"Positions are pin centres along each edge of the {width:g} x {height:g} um die, from its south-west",
             "corner. A bus row gives the span of its bits and their order from that corner.", ""]
    header = ["pin", "direction", "layer", "position (um)", "position (% of edge)", "bit order"]
    for side in SIDES:
        rows, length = rows_for_side(pins, side, outline, scale)
        if rows:
            lines += table(f"{side.capitalize()} edge, {length:g} um", header, rows, [24, 11, 9, 22, 18, 14])

    # Supply stripes, which cross the die rather than meet an edge
    supplies = {}
    for pin in pins:
        for layer, box in pin["shapes"]:
            if side_of(box, outline) is None:
                supplies.setdefault((pin["name"], pin["use"].lower(), layer), []).append(box)
    if supplies:
        rows = []
        for (name, use, layer), boxes in sorted(supplies.items()):
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            rows.append([name, use, layer, str(len(boxes)), "vertical" if vertical else "horizontal",
                         ", ".join(f"{value / scale:g}" for value in widths)])
        lines += table("Supply pins",
                       ["pin", "use", "layer", "stripes", "direction", "width (um)"], rows, [16, 12, 12, 12, 18, 16])

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    print(f"{out}: {len(pins)} pins from {source}")


if __name__ == "__main__":
    main()
