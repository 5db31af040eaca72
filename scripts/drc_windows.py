#!/usr/bin/env python3
"""Usage: drc_windows.py --def DEF [--gds GDS] [--tsv FILE] FOLDER...  (ASAP7 sign-off DRC draws)"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

parser = argparse.ArgumentParser(description="Tells which of the die's DRC windows the sign-off draws judged.")
parser.add_argument("folders", nargs="+", help="--out folders of sign-off runs with --only drc")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die area")
parser.add_argument("--gds", help="the layout's GDS; with it, each draw must have read this GDS and DEF")
parser.add_argument("--tsv", help="file for every judged window of every draw")
args = parser.parse_args()

errors = []


def stop(message):
    print(f"DRC WINDOWS ERROR: {message}")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Die grid
# The sign-off DRC splits each side of the die into equal windows of at most
# 10 um, so a 177.8 um side gives 18 windows of 9.879 um. This matches the
# windows of its runs, where a plain 10 um grid does not.
for path in (args.def_file, args.gds):
    if path is not None and not os.path.isfile(path):
        stop(f"missing {path}")
units = None
die = None
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[:1] == ["COMPONENTS"]:
            break
if units is None or die is None:
    stop(f"no UNITS or DIEAREA in {args.def_file}")
die = [value / units for value in die]
width, height = die[2] - die[0], die[3] - die[1]
columns = math.ceil(width / 10 - 1e-9)
rows = math.ceil(height / 10 - 1e-9)
pitch_x, pitch_y = width / columns, height / rows
window_count = columns * rows


def window_name(column, row):
    return f"x{column}y{row}"


def window_box(column, row):
    return (die[0] + column * pitch_x, die[1] + row * pitch_y,
            die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)


# Window placement
# Routing vias (V1 to V9) are copied into a window shape by shape, so their
# extent is the window plus its margin of about 0.6 um. Cells are copied
# whole and can reach several um further, so their layers are not used.
ROUTING_VIAS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
SLACK = 1.0


def place(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{len(top)} top cells")
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    for number in ROUTING_VIAS:
        layer = layout.find_layer(number, 0)
        if layer is None:
            continue
        shapes = top[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            low_x, high_x = min(low_x, box.right), max(high_x, box.left)
            low_y, high_y = min(low_y, box.top), max(high_y, box.bottom)
            shapes.next()
    if low_x == math.inf:
        raise ValueError("no routing vias")
    scale = layout.dbu
    low_x, high_x, low_y, high_y = low_x * scale, high_x * scale, low_y * scale, high_y * scale
    fits = [(column, row) for column in range(columns) for row in range(rows)
            if window_box(column, row)[0] - SLACK <= low_x and high_x <= window_box(column, row)[2] + SLACK
            and window_box(column, row)[1] - SLACK <= low_y and high_y <= window_box(column, row)[3] + SLACK]
    if len(fits) != 1:
        raise ValueError(f"vias from ({low_x:.3f}, {low_y:.3f}) to ({high_x:.3f}, {high_y:.3f}) "
                         f"fit {len(fits)} windows of the grid")
    return fits[0]


def count_markers(lyrdb):
    items = ET.parse(lyrdb).getroot().find("items")
    if items is None:
        raise ValueError("no items")
    return sum(1 for item in items if item.tag == "item")


# Draws
draws = []
for folder in args.folders:
    folder = folder.rstrip("/")
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as data:
            report = json.load(data)
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        errors.append(f"{folder}: no DRC result ({type(error).__name__}: {error})")
        continue
    if drc.get("status") not in ("pass", "fail"):
        errors.append(f"{folder}: DRC ended as {drc.get('status')!r}")
        continue

    # Same layout as given
    # A run records the files that it read only where they lie inside the
    # project, so a draw on a layout outside it cannot be checked and fails.
    if args.gds:
        inputs = report.get("inputs", {})
        for path, suffix in ((args.def_file, ".def"), (args.gds, ".gds")):
            recorded = [value for key, value in inputs.items() if key.endswith(suffix)]
            if not recorded:
                errors.append(f"{folder}: the run records no {suffix[1:].upper()}")
            elif recorded != [sha256(path)]:
                errors.append(f"{folder}: its {suffix[1:].upper()} is not {path}")

    # Sample size as the run states it
    sample = None
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            sample = int(found.group(1)), int(found.group(2))
    if sample is None:
        errors.append(f"{folder}: no note of the windows judged")
        continue
    if sample[1] != window_count:
        errors.append(f"{folder}: the run counts {sample[1]} windows, the DEF's grid {columns} x {rows}")

    judged = {}
    if not os.path.isdir(os.path.join(folder, "drc")):
        errors.append(f"{folder}: no drc folder")
        continue
    numbers = sorted(int(found.group(1)) for name in os.listdir(os.path.join(folder, "drc"))
                     for found in [re.fullmatch(r"window(\d+)\.gds", name)] if found)
    if len(numbers) != sample[0]:
        errors.append(f"{folder}: {len(numbers)} window layouts for {sample[0]} windows judged")
    for number in numbers:
        stem = os.path.join(folder, "drc", f"window{number}")
        try:
            spot = place(stem + ".gds")
            markers = count_markers(stem + ".lyrdb")
        except (OSError, RuntimeError, ValueError, ET.ParseError) as error:
            errors.append(f"{stem}: cannot be parsed ({error})")
            continue
        if spot in judged:
            errors.append(f"{stem}: window {window_name(*spot)} appears twice")
        judged[spot] = markers

    figures = drc.get("figures", {})
    seed = re.search(r"seed_(\d+)$", folder)
    draws.append({
        "folder": folder,
        "seed": seed.group(1) if seed else "-",
        "windows": judged,
        "judged": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    })

# Coverage table
print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {window_count} windows "
      f"of {pitch_x:.3f} x {pitch_y:.3f} um")
if not args.gds:
    print("note: without --gds the draws are not held to one layout")
print()
print(f"{'draw':>4} {'seed':>5}  {'windows':>7} {'markers':>8} {'judged':>6} {'stock':>6} {'new':>4} {'covered':>12}  folder")
covered = {}
for index, draw in enumerate(draws, 1):
    new = [spot for spot in draw["windows"] if spot not in covered]
    for spot in draw["windows"]:
        covered[spot] = covered.get(spot, 0) + 1
    share = f"{len(covered)}/{window_count}"
    print(f"{index:>4} {draw['seed']:>5}  {len(draw['windows']):>7} {sum(draw['windows'].values()):>8} "
          f"{draw['judged'] if draw['judged'] is not None else '-':>6} {draw['stock'] if draw['stock'] is not None else '-':>6} "
          f"{len(new):>4} {share:>6} {100 * len(covered) / window_count:>4.0f}%  {draw['folder']}")

print("markers: all in the windows' own reports, margins included; judged and stock: the run's figures")
print()
print("windows judged by each draw, with the markers in each window's report:")
for index, draw in enumerate(draws, 1):
    listed = " ".join(f"{window_name(*spot)}:{count}" for spot, count in sorted(draw["windows"].items()))
    print(f"  {index} (seed {draw['seed']}): {listed}")

print()
print("draws per window, top row first:")
for row in reversed(range(rows)):
    print(f"  y{row:<2} " + " ".join(f"{covered.get((column, row), 0) or '.':>2}" for column in range(columns)))
print("      " + " ".join(f"{column:>2}" for column in range(columns)))

missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
print()
if missing:
    print(f"never judged ({len(missing)}): " + " ".join(window_name(*spot) for spot in missing))
else:
    print("every window was judged at least once")

if args.tsv:
    with open(args.tsv, "w") as table:
        table.write("draw\tseed\tfolder\twindow\tx0_um\ty0_um\tx1_um\ty1_um\tmarkers\n")
        for index, draw in enumerate(draws, 1):
            for spot, count in sorted(draw["windows"].items()):
                box = "\t".join(f"{value:.3f}" for value in window_box(*spot))
                table.write(f"{index}\t{draw['seed']}\t{draw['folder']}\t{window_name(*spot)}\t{box}\t{count}\n")

if errors:
    print()
    for error in errors:
        print(f"DRC WINDOWS ERROR: {error}")
    sys.exit(1)
