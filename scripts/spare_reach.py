#!/usr/bin/env python3
"""Delay that a spare AND-OR gate at a routed distance d adds to a path, at
one Liberty corner: the path's gate now also drives the wire to the spare,
and the spare, with the slew that gate gives it, drives the wire back to
the register. Prints the added delay for each distance.

Usage: spare_reach.py LIB DRIVER SPARE --wire-ff-um C --wire-ohm-um R
       [--pin-ff 3] [--load-ff 5] [--slew-ns 0.1] [--from 100 --to 400 --step 10]
"""
import argparse
import bisect
import re


def table(text, cell, kind):
    found = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not found:
        raise SystemExit(f"no cell {cell}")
    end = text.find("cell (", found.end())
    body = text[found.start():end]
    found = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', body)
    if not found:
        raise SystemExit(f"no {kind} table in {cell}")
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
    return slews, loads, rows


def lookup(data, slew, load):
    slews, loads, rows = data

    def place(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_part = place(slews, slew)
    column, column_part = place(loads, load)
    low = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    high = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("driver")
    parser.add_argument("spare")
    parser.add_argument("--wire-ff-um", type=float, required=True)
    parser.add_argument("--wire-ohm-um", type=float, required=True)
    parser.add_argument("--pin-ff", type=float, default=3.0)
    parser.add_argument("--load-ff", type=float, default=5.0)
    parser.add_argument("--slew-ns", type=float, default=0.1)
    parser.add_argument("--from", dest="first", type=int, default=100)
    parser.add_argument("--to", dest="last", type=int, default=400)
    parser.add_argument("--step", type=int, default=10)
    args = parser.parse_args()

    text = open(args.lib).read()
    driver_delay = table(text, args.driver, "cell_rise")
    driver_slew = table(text, args.driver, "rise_transition")
    spare_delay = table(text, args.spare, "cell_rise")
    base = args.load_ff / 1000
    print(f"{'route_um':>8} {'driver_ns':>9} {'slew_ns':>8} {'spare_ns':>8} {'rc_ns':>7} {'added_ns':>8}")
    for distance in range(args.first, args.last + 1, args.step):
        leg = (args.wire_ff_um * distance + args.pin_ff) / 1000
        driver = lookup(driver_delay, args.slew_ns, base + leg) - lookup(driver_delay, args.slew_ns, base)
        slew = lookup(driver_slew, args.slew_ns, base + leg)
        spare = lookup(spare_delay, slew, leg)
        # Two legs, each a distributed line: half of R times C
        rc = 2 * 0.5 * args.wire_ohm_um * args.wire_ff_um * distance ** 2 * 1e-6
        print(f"{distance:>8} {driver:>9.3f} {slew:>8.3f} {spare:>8.3f} {rc:>7.4f} {driver + spare + rc:>8.3f}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
