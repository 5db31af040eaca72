#!/usr/bin/env python3
"""Metal fill for the IHP SG13G2 layout, added to the top cell of the GDS."""

import argparse
import sys
import time

import klayout.db as db

# Fill per layer in um: GDS layer, clearance to drawn metal, tile size, tile
# space (also the least filler space) and least fill width. Fill beside a
# wire adds to its capacitance, so each clearance is the largest that still
# leaves the layer near 40% on the released layout. Metal2 would reach only
# 31% at 1 um.
FILL = {
    "Metal1": (8, 0.8, 5.0, 0.42, 1.0),
    "Metal2": (10, 0.7, 5.0, 0.42, 1.0),
    "Metal3": (30, 0.7, 5.0, 0.42, 1.0),
    "Metal4": (50, 1.5, 5.0, 0.42, 1.0),
    "Metal5": (67, 1.5, 5.0, 0.42, 1.0),
    "TopMetal1": (126, 3.0, 10.0, 3.0, 5.0),
    "TopMetal2": (134, 3.0, 10.0, 3.0, 5.0),
}
DRAWN = (0, 2)
NOFILL = 23
FILLER = 22
EDGE = 1.0


def die_region(layout, top):
    """Die outline from the top cell's boundary shapes, else its extent."""
    for datatype in (0, 4):
        index = layout.find_layer(189, datatype)
        if index is not None and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).merged()
    return db.Region(top.bbox())


def tiles(box, size, pitch):
    """Square tiles on a grid that starts at the die's lower left corner."""
    rows, columns = db.Region(), db.Region()
    for y in range(box.bottom, box.top, pitch):
        rows.insert(db.Box(box.left, y, box.right, y + size))
    for x in range(box.left, box.right, pitch):
        columns.insert(db.Box(x, box.bottom, x + size, box.top))
    return rows & columns


def layer_fill(layout, top, die, spec):
    """Fill of one layer, from its own drawn and pin shapes only."""
    layer = spec[0]
    clearance, size, space, width = [round(value / layout.dbu) for value in spec[1:]]
    blocked = db.Region()
    for datatype in DRAWN + (NOFILL,):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    # The die's edge keeps the layer's clearance too, so that a chip's shape
    # along it, or a second block abutted, sees the kit's spacing.
    edge = max(round(EDGE / layout.dbu), clearance)
    free = die.sized(-edge) - blocked.sized(clearance)

    # Tiles cut to the free area, less any part narrower than the least width
    pieces = tiles(die.bbox(), size, size + space) & free
    pieces = pieces.sized(-width // 2).sized(width // 2)

    # Some cut tiles keep a diagonal neck, or two of their parts meet corner
    # to corner, and the kit's filler width and space checks flag these.
    # Such pieces are dropped. They hold about 2% of the Metal2 fill and
    # less on the other layers.
    pieces.min_coherence = True
    flaws = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)
    return pieces.not_interacting(flaws)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="GDS without fill")
    parser.add_argument("output")
    parser.add_argument("--layers", default=",".join(FILL),
                        help="comma-separated layers to fill, by default all of " + ",".join(FILL))
    parser.add_argument("--keep-from", metavar="BASE_GDS",
                        help="copy the top-cell fill of every other layer from this GDS")
    args = parser.parse_args()

    names = args.layers.split(",")
    unknown = [name for name in names if name not in FILL]
    if unknown:
        sys.exit(f"no fill rule for {', '.join(unknown)}; known layers: {', '.join(FILL)}")

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    die = die_region(layout, top)
    area = die.area()

    # Fill of the listed layers
    for name in names:
        start = time.time()
        fill = layer_fill(layout, top, die, FILL[name])
        shapes = top.shapes(layout.layer(FILL[name][0], FILLER))
        shapes.clear()
        shapes.insert(fill)
        print(f"{name}: {fill.count()} fill shapes, {100.0 * fill.area() / area:.2f}% of the die, "
              f"{time.time() - start:.1f} s")

    # Fill of the other layers as it stands in the base layout
    if args.keep_from:
        base = db.Layout()
        base.read(args.keep_from)
        base_top = base.top_cell()
        if base.dbu != layout.dbu or not (die_region(base, base_top) ^ die).is_empty():
            sys.exit(f"{args.keep_from} has another die or database unit than {args.input}")
        refilled = {FILL[name][0] for name in names}
        kept = 0
        for index in base.layer_indexes():
            info = base.get_info(index)
            if info.datatype != FILLER or info.layer in refilled:
                continue
            shapes = top.shapes(layout.layer(info.layer, FILLER))
            shapes.clear()
            shapes.insert(base_top.shapes(index))
            kept += base_top.shapes(index).size()
            print(f"{info.layer}/{info.datatype}: {base_top.shapes(index).size()} fill shapes kept")
        if kept == 0:
            sys.exit(f"{args.keep_from} has no fill to keep")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)


if __name__ == "__main__":
    main()
