#!/usr/bin/env python3
"""Usage: congestion_map.py GUIDES DEF OUT.png --pitch LAYER=UM ... [--adjustment A]

Draws the global routes' wire demand over the adjusted track capacity of
each gcell, the larger of the horizontal and the vertical layers, from a
routing guide file. A guide that spans several gcells on a layer is a wire
there and uses one track of each; guides of one gcell (pin access and vias)
are left out. Prints the share of gcells above 80% and 100%, and the worst.

This is demand per gcell against the pitch's tracks, not the router's
overflow, which counts wires crossing each gcell edge against that edge's
own capacity; a guide that ends or turns in a gcell counts here and crosses
no edge there.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def colour(usage):
    """Blue under 40%, through green and yellow to red at 100%, magenta above."""
    if usage > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 40, 120)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (230, 210, 40)),
             (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--pitch", nargs="+", required=True, help="LAYER=UM with H or V, e.g. M2=0.039H")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    layers = {}
    for entry in args.pitch:
        name, value = entry.split("=")
        layers[name] = (float(value[:-1]), value[-1])

    rects = []
    size = None
    with open(args.guides) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5 and words[4] in layers:
                box = list(map(int, words[:4]))
                rects.append((box, words[4]))
                side = min(box[2] - box[0], box[3] - box[1])
                size = side if size is None else min(size, side)
    if not rects:
        raise SystemExit(f"FAIL no guides on {' '.join(layers)} in {args.guides}")
    columns = (x1 - x0 + size - 1) // size
    rows = (y1 - y0 + size - 1) // size
    demand = {"H": defaultdict(int), "V": defaultdict(int)}
    capacity = {"H": 0.0, "V": 0.0}
    for name, (pitch, direction) in layers.items():
        capacity[direction] += size / units / pitch * (1 - args.adjustment)
    for (left, bottom, right, top), name in rects:
        direction = layers[name][1]
        first_column, last_column = (left - x0) // size, (right - x0 - 1) // size
        first_row, last_row = (bottom - y0) // size, (top - y0 - 1) // size
        if (direction == "H" and last_column == first_column) or (direction == "V" and last_row == first_row):
            continue
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                demand[direction][(column, row)] += 1

    usage = {}
    for column in range(columns):
        for row in range(rows):
            usage[(column, row)] = max(demand[direction][(column, row)] / capacity[direction]
                                       for direction in ("H", "V"))
    scale = args.scale
    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(usage[(column, row)]) * scale)
        image.extend([line] * scale)
    write_png(args.out, columns * scale, rows * scale, image)
    values = sorted(usage.values())
    worst = max(usage, key=usage.get)
    over80 = sum(value > 0.8 for value in values) / len(values)
    over100 = sum(value > 1.0 for value in values) / len(values)
    print(f"gcells {columns} x {rows} of {size / units:.2f} um; above 80%: {100 * over80:.2f}%, "
          f"above 100%: {100 * over100:.2f}%; worst {100 * usage[worst]:.0f}% at "
          f"({(worst[0] + 0.5) * size / units:.1f}, {(worst[1] + 0.5) * size / units:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
