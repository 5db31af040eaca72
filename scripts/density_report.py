#!/usr/bin/env python3
"""Layer densities of an IHP SG13G2 layout against the kit's density rules."""

import argparse
import math
import sys

import klayout.db as db

# Bounds in percent as (global min, global max, local min, local max), None
# where the rules set no bound. Sources, SG13G2 layout rules:
# 5.6 Activ:Filler (AFil.g, AFil.g1, AFil.g2, AFil.g3),
# 5.9 GatPoly:Filler (GFil.g), 5.16 Metal1 (M1.j, M1.k),
# 5.17 Metaln (Mn.j, Mn.k), 5.18 Metaln:Filler (MFil.h, MFil.k),
# 5.22 TopMetal1 (TM1.c, TM1.d) and 5.25 TopMetal2 (TM2.c, TM2.d).
LAYERS = [
    # name, GDS layer, extra drawn datatypes, bounds
    ("Activ", 1, [20], (35, 55, 25, 65)),
    ("GatPoly", 5, [], (15, None, None, None)),
    ("Metal1", 8, [], (35, 60, 25, 75)),
    ("Metal2", 10, [], (35, 60, 25, 75)),
    ("Metal3", 30, [], (35, 60, 25, 75)),
    ("Metal4", 50, [], (35, 60, 25, 75)),
    ("Metal5", 67, [], (35, 60, 25, 75)),
    ("TopMetal1", 126, [], (25, 70, None, None)),
    ("TopMetal2", 134, [], (25, 70, None, None)),
]
FILLER = 22
SLIT = 24

# Local windows of 5.6 and 5.18
WINDOW = 800.0
STEP = 400.0


def flat(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def chip_region(layout, top):
    """prBoundary, else EdgeSeal boundary, else the layout extent."""
    for layer, datatype, source in ((189, 0, "prBoundary"), (39, 4, "EdgeSeal boundary")):
        region = flat(layout, top, layer, datatype)
        if not region.is_empty():
            return region.merged(), source
    return db.Region(top.bbox()), "layout extent"


def windows(box, dbu):
    """Window boxes placed as the kit's density deck places them, with its
    extra row and column where the regular steps fall short of the top and
    right edges. Windows overhang a chip smaller than a window."""
    left, bottom = box.left * dbu, box.bottom * dbu
    width, height = box.width() * dbu, box.height() * dbu
    origin_x = left + ((WINDOW - STEP) / 2 if width >= WINDOW else 0)
    origin_y = bottom + ((WINDOW - STEP) / 2 if height >= WINDOW else 0)
    count_x = max(1 + math.floor((width - WINDOW) / STEP), 1)
    count_y = max(1 + math.floor((height - WINDOW) / STEP), 1)
    need_top = height > WINDOW + (count_y - 1) * STEP
    need_right = width > WINDOW + (count_x - 1) * STEP
    top_y = origin_y + max(height - WINDOW, 0)
    right_x = origin_x + max(width - WINDOW, 0)

    grids = [(origin_x, origin_y, count_x, count_y)]
    if need_top:
        grids.append((origin_x, top_y, max(2, count_x), 1))
    if need_right:
        grids.append((right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > WINDOW) or (need_right and height > WINDOW):
        grids.append((right_x, top_y, 1, 2))

    boxes = []
    margin = (WINDOW - STEP) / 2
    for x0, y0, nx, ny in grids:
        for i in range(nx):
            for j in range(ny):
                x = x0 + i * STEP - margin
                y = y0 + j * STEP - margin
                boxes.append(db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    dbu = layout.dbu
    chip, source = chip_region(layout, top)
    chip_area = chip.area()
    local_boxes = [box for box in windows(chip.bbox(), dbu) if chip.area(box) > 0]
    print(f"{args.gds}: chip area {chip_area * dbu * dbu:.2f} um2 from the {source}, "
          f"{len(local_boxes)} local windows")

    header = ("layer", "drawn", "fill", "total", "win min", "win max", "global", "local")
    print("%-10s %7s %7s %7s %8s %8s  %-9s %s" % header)
    failures = []
    for name, layer, extra, (global_min, global_max, local_min, local_max) in LAYERS:
        drawn = flat(layout, top, layer, 0)
        for datatype in extra:
            drawn += flat(layout, top, layer, datatype)
        drawn.merge()
        filler = flat(layout, top, layer, FILLER).merged()
        total = ((drawn + filler) - flat(layout, top, layer, SLIT)).merged()

        drawn_percent, fill_percent, total_percent = [
            100.0 * region.area() / chip_area for region in (drawn, filler, total)]
        cells = f"{drawn_percent:7.2f} {fill_percent:7.2f} {total_percent:7.2f}"
        # A window's density is taken over its part inside the chip. The kit's
        # deck divides by the whole window and then drops every window not
        # inside the chip, so on a die under 800 um tall it flags none.
        if local_min is not None:
            ratios = [100.0 * total.area(box) / chip.area(box) for box in local_boxes]
            cells += f" {min(ratios):8.2f} {max(ratios):8.2f}"
            local_text = f"{local_min}-{local_max}"
        else:
            cells += f" {'-':>8} {'-':>8}"
            local_text = "-"
        global_text = f"{global_min}-{global_max or ''}"
        print(f"{name:<10} {cells}  {global_text:<9} {local_text}")

        if total_percent < global_min:
            failures.append(f"{name} global {total_percent:.2f}% below {global_min}%")
        if global_max is not None and total_percent > global_max:
            failures.append(f"{name} global {total_percent:.2f}% above {global_max}%")
        if local_min is not None:
            if min(ratios) < local_min:
                failures.append(f"{name} local window {min(ratios):.2f}% below {local_min}%")
            if max(ratios) > local_max:
                failures.append(f"{name} local window {max(ratios):.2f}% above {local_max}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("DENSITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
