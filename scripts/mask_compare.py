#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the layers that differ."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(tech):
    """Layer names by (layer, datatype), from a KLayout technology file's map."""
    names = {}
    text = open(tech).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    # A layer properties file names each layer and purpose beside its source
    for name, layer, datatype in re.findall(r"<name>([\w.]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--may-change", nargs="*", default=[],
                        help="layer names that may differ; any other that differs fails")
    parser.add_argument("--by-layer", action="store_true",
                        help="a name in --may-change covers every purpose of that layer (Metal1.drawing, Metal1.filler)")
    args = parser.parse_args()

    names = layer_names(args.tech)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    if base.dbu != changed.dbu:
        raise SystemExit(f"database units differ: {base.dbu} and {changed.dbu}")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    differing = []
    print(f"{'layer':<12} {'shapes':>9} {'changed':>9} {'xor um2':>10}")
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * base.dbu * base.dbu
        count = regions[1].count()
        print(f"{name:<12} {count:>9} {'yes' if not difference.is_empty() else 'no':>9} {area:>10.4f}")
        if not difference.is_empty():
            differing.append(name)

    print("layers that differ:", " ".join(differing) if differing else "none")
    outside = [name for name in differing
               if name not in args.may_change and not (args.by_layer and name.split(".")[0] in args.may_change)]
    if outside:
        print(f"FAIL layers outside {' '.join(args.may_change)} differ: {' '.join(outside)}")
        return 1
    print("mask compare: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
