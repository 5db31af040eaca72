#!/usr/bin/env python3
"""Close view of a filled GDS: drawn metal and fill of two layers in a window."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window in um")
    parser.add_argument("--layers", nargs=2, default=["10", "30"], metavar=("LOWER", "UPPER"),
                        help="GDS layer numbers; drawn is datatype 0, fill 22")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    lower, upper = args.layers
    # Drawn metal solid, fill hatched, the lower layer blue and the upper green
    for source, color, pattern in ((f"{lower}/0", 0x3060c0, 0), (f"{lower}/22", 0x3060c0, 9),
                                   (f"{upper}/0", 0x30a060, 0), (f"{upper}/22", 0x30a060, 10)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {x1 - x0:g} x {y1 - y0:g} um")


if __name__ == "__main__":
    main()
