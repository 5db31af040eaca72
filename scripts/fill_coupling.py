#!/usr/bin/env python3
"""How much signal wiring on Metal2 to Metal5 of a filled IHP SG13G2 GDS runs
beside, over or under fill."""

import argparse

import klayout.db as db

# Routing layers with the layers below and above them
STACK = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
         ("Metal5", 67), ("TopMetal1", 126)]
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--distance", type=float, default=1.0,
                        help="fill nearer than this to a wire edge counts as beside it, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    distance = round(args.distance / layout.dbu)
    half_micron = round(0.5 / layout.dbu)

    def fill(layer):
        return db.Region(top.shapes(layout.layer(layer, FILLER))).merged()

    print(f"{'layer':<8} {'wire um':>10} {'beside':>8} {'above':>8} {'below':>8} {'either':>8}")
    for position in range(1, len(STACK) - 1):
        name, layer = STACK[position]
        # Routing is drawn in the top cell. Polygons with parts at least 1 um
        # wide are power stripes and are left out.
        metal = db.Region(top.shapes(layout.layer(layer, 0))).merged()
        wide = metal.sized(-half_micron).sized(half_micron)
        signal = metal.not_interacting(wide)

        # Wire edge facing same-layer fill within the distance
        pairs = signal.separation_check(fill(layer), distance, False, db.Metrics.Projection)
        edges = signal.edges()
        beside = pairs.first_edges().merged().length() / edges.length()

        below = fill(STACK[position - 1][1])
        above = fill(STACK[position + 1][1])
        area = signal.area()
        shares = [beside] + [(signal & fill_region).area() / area
                             for fill_region in (above, below, above + below)]
        wire_length = edges.length() * layout.dbu / 2
        print(f"{name:<8} {wire_length:10.0f}" + "".join(f" {100 * share:7.1f}%" for share in shares))
    print(f"beside: share of wire edge length with fill of the same layer within {args.distance} um; "
          "above, below: share of wire area with fill on the layer above, below")


if __name__ == "__main__":
    main()
