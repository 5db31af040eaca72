#!/usr/bin/env python3
"""Picture of a layout with its spare cells marked: free ones red, those in use yellow."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", nargs=3, default=["100/0", "20/0", "30/0"], metavar=("OUTLINE", "LOWER", "UPPER"),
                        help="the cell outline layer and two routing layers (ASAP7's by default)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S).group(1)
    in_use = set()
    for entry in re.split(r"\n(?=    - )", nets):
        if entry.split()[1].endswith("_tie"):
            continue
        for instance, pin in re.findall(r"\( (spare_\S+) (Y|QN|H|X|Q) \)", entry.split("+ ROUTED")[0]):
            in_use.add(instance)

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    free_layer = layout.layer(1000, 0)
    used_layer = layout.layer(1001, 0)
    scale = 1.0 / units / layout.dbu
    # Each mark is its cell's box, taller by half a row so that it shows
    for name, master, x, y in re.findall(r"\n    - (spare_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \)", text):
        box = layout.cell(master).bbox()
        x0, y0 = round(int(x) * scale), round(int(y) * scale)
        mark = db.Box(x0, y0 - box.height() // 2, x0 + box.width(), y0 + box.height() + box.height() // 2)
        top.shapes(used_layer if name in in_use else free_layer).insert(mark)

    # Cell outlines, two routing layers, then the marks
    view.clear_layers()
    outline, lower, upper = args.layers
    for source, color, pattern in ((outline, 0x808080, 5), (lower, 0x3060c0, 5), (upper, 0x30a060, 5),
                                   ("1000/0", 0xff2020, 0), ("1001/0", 0xffff00, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.width, args.width // 4)
    print(f"{args.output}: {len(in_use)} spares in use")


if __name__ == "__main__":
    main()
