#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of Raisin-DEC."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Tie cells of both kits
TIE_CELLS = r"TIE|sg13g2_tie"


def statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif word.endswith(";") and not word.startswith("("):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)


def header(path):
    """Units, die and core boxes of a DEF, in microns."""
    units = 1000.0
    die = None
    rows = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / units for value in numbers[:4]]
            elif words[:1] == ["ROW"]:
                rows.append([float(words[3]) / units, float(words[4]) / units,
                             int(words[7]), float(words[11]) / units])
            elif words[:1] == ["COMPONENTS"]:
                break
    return units, die, rows


def lef_cells(paths):
    """Size and pin directions of every cell in the LEF files."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = pin = None
    return sizes, directions


def layer_level(name):
    """The routing level of a metal layer name (M5, Metal3, TopMetal1)."""
    match = re.fullmatch(r"(?:M|Metal)(\d+)", name)
    if match:
        return int(match.group(1))
    match = re.fullmatch(r"TopMetal(\d+)", name)
    return 100 + int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--utilization", type=float, nargs=2, default=[0.55, 0.70],
                        metavar=("LEAST", "MOST"), help="overall cell utilization of the core")
    parser.add_argument("--region-utilization", type=float, default=0.70,
                        help="most that any region may hold")
    parser.add_argument("--aspect", type=float, default=5.0, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.02,
                        help="largest relative error of the die's aspect ratio")
    parser.add_argument("--top-signal-layer", required=True, help="highest layer for signal pins and wires")
    parser.add_argument("--plain-flops", required=True,
                        help="regular expression of the flops that scan flops replace")
    parser.add_argument("--scan-enable-pin", required=True)
    parser.add_argument("--synchronizers", default="",
                        help="glob patterns of the synchronizer flops, which stay plain")
    parser.add_argument("--spares", help="glob pattern of the spare cells, named CLUSTER_KIND_INDEX")
    parser.add_argument("--spare-area", type=float, default=0.03,
                        help="largest share of the cell area that the spares may take")
    parser.add_argument("--spare-distance", type=float,
                        help="largest distance in um from a register to the nearest spare cluster")
    parser.add_argument("--registers", default=r"(S?DFF|SDF).*|sg13g2_s?dfrbpq?_\d",
                        help="regular expression of the register masters")
    parser.add_argument("--reference-def",
                        help="a layout whose die and signal pins this one must repeat exactly")
    parser.add_argument("--order-reference-def",
                        help="a layout whose signal pins this one must repeat by side, layer and order "
                             "along each edge, wherever they stand")
    args = parser.parse_args()

    faults = []
    sizes, directions = lef_cells(args.lef)
    units, die, rows = header(args.def_file)
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows)]
    row_height = sorted({row[1] for row in rows})
    core[3] += row_height[1] - row_height[0]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Cells
    # Taps and the few cells that the floorplan fixes don't make a placement.
    masters = {}
    places = {}
    placed = False
    fixed = {}
    for tokens in statements(args.def_file, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        masters[name] = master
        for status in ("PLACED", "FIXED"):
            if status in tokens:
                at = tokens.index(status)
                places[name] = (float(tokens[at + 2]) / units, float(tokens[at + 3]) / units)
                placed |= status == "PLACED"
                fixed[name] = status == "FIXED"
    unplaced = [name for name in masters if name not in places]
    if placed and unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    cell_area = sum(sizes[master] for master in masters.values())
    utilization = cell_area / (core_width * core_height)
    print(f"core {core_width:.2f} x {core_height:.2f} um, {len(masters)} cells, "
          f"utilization {100 * utilization:.1f}%")
    least, most = args.utilization
    if not least <= utilization <= most:
        faults.append(f"utilization {100 * utilization:.1f}% lies outside {100 * least:.0f}-{100 * most:.0f}%")
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect / args.aspect - 1) > args.aspect_tolerance:
        faults.append(f"the die is {aspect:.3f} times as wide as high, not {args.aspect:g} "
                      f"within {100 * args.aspect_tolerance:g}%")

    # Regions
    boxes = {}
    for tokens in statements(args.def_file, "REGIONS"):
        numbers = [float(token) / units for token in tokens if re.fullmatch(r"-?\d+", token)]
        boxes[tokens[1]] = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]

    def inside(place, region):
        return any(x0 <= place[0] < x1 and y0 <= place[1] < y1 for x0, y0, x1, y1 in boxes[region])

    for tokens in statements(args.def_file, "GROUPS"):
        members = tokens[2:tokens.index("+")] if "+" in tokens else tokens[2:]
        region = tokens[tokens.index("REGION") + 1]
        area = sum(sizes[masters[member]] for member in members)
        local = area / sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes[region])
        outside = [member for member in members if member in places and not inside(places[member], region)]
        print(f"region {region:12s} {len(members):6d} cells  {100 * local:5.1f}%")
        if local > args.region_utilization:
            faults.append(f"region {region} holds {100 * local:.1f}%, over {100 * args.region_utilization:.0f}%")
        if outside:
            faults.append(f"{len(outside)} cells of region {region} lie outside it, such as {outside[0]}")
    for name in ("control", "front", "lane0", "lane1", "lane2", "lane3", "correlators",
                 "sinc4", "halfband1", "halfband2", "output"):
        if name not in boxes:
            faults.append(f"region {name} is missing")
    if "output" in boxes:
        middle = ((boxes["output"][0][0] + boxes["output"][0][2]) / 2 - core[0]) / core_width
        if not 0.85 <= middle <= 0.95:
            faults.append(f"the output region stands at {100 * middle:.0f}% of the length, not 85-95%")

    # Pins
    top_level = layer_level(args.top_signal_layer)
    sides = {}
    for tokens in statements(args.def_file, "PINS"):
        name = tokens[1]
        if "SPECIAL" in tokens:
            continue
        layer = tokens[tokens.index("LAYER") + 1]
        if layer_level(layer) is None or layer_level(layer) > top_level:
            faults.append(f"pin {name} is on {layer}, above {args.top_signal_layer}")
        at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
        x = float(tokens[at + 2]) / units
        y = float(tokens[at + 3]) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = (min(distances, key=distances.get), (x - core[0]) / core_width)

    def expect(pattern, side, span=(0.0, 1.0)):
        found = [name for name in sides if re.fullmatch(pattern, name)]
        if not found:
            faults.append(f"no pin matches {pattern}")
        for name in found:
            edge, along = sides[name]
            if edge != side or (side in ("north", "south") and not span[0] <= along <= span[1]):
                faults.append(f"pin {name} is on the {edge} edge at {100 * along:.0f}%, "
                              f"not on the {side} edge at {100 * span[0]:.0f}-{100 * span[1]:.0f}%")

    expect(r"(apb_.*|pclk|presetn|test_mode|scan_.*)", "west")
    expect(r"(mod_.*|rst_adc_n)", "south")
    expect(r"clk_adc", "south", (0.48, 0.52))
    expect(r"ddc_.*", "north", (0.85, 0.95))
    for lane in range(4):
        if f"lane{lane}" not in boxes:
            continue
        x0, _, x1, _ = boxes[f"lane{lane}"][0]
        span = ((x0 - core[0]) / core_width, (x1 - core[0]) / core_width)
        bits = [f"mod_coarse[{5 * lane + bit}]" for bit in range(5)]
        bits += [f"mod_fine[{6 * lane + bit}]" for bit in range(6)] + [f"mod_dither[{lane}]"]
        for bit in bits:
            expect(re.escape(bit), "south", span)

    # Another layout's slot: the same die and the same signal pins
    if args.reference_def:
        _, reference_die, _ = header(args.reference_def)
        if reference_die != die:
            faults.append(f"the die {die} differs from the reference's {reference_die}")

        def pin_shapes(path):
            shapes = {}
            for tokens in statements(path, "PINS"):
                if "SPECIAL" not in tokens:
                    shapes[tokens[1]] = tokens[tokens.index("LAYER"):]
            return shapes

        reference_pins = pin_shapes(args.reference_def)
        pins = pin_shapes(args.def_file)
        for name in sorted(set(reference_pins) | set(pins)):
            if reference_pins.get(name) != pins.get(name):
                faults.append(f"pin {name} is {' '.join(pins.get(name, ['missing']))}, "
                              f"the reference's {' '.join(reference_pins.get(name, ['missing']))}")
        print(f"reference {args.reference_def}: {len(reference_pins)} signal pins compared")

    # Another layout's pin order: each signal pin on the same edge and layer,
    # and each edge's pins in the same order along it
    if args.order_reference_def:
        def pin_edges(path):
            _, box, _ = header(path)
            edges = {}
            for tokens in statements(path, "PINS"):
                if "SPECIAL" in tokens:
                    continue
                layer = tokens[tokens.index("LAYER") + 1]
                at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                x, y = (float(tokens[at + index]) / units for index in (2, 3))
                distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
                edge = min(distances, key=distances.get)
                edges[tokens[1]] = (edge, layer, x if edge in ("north", "south") else y)
            return edges

        reference_edges = pin_edges(args.order_reference_def)
        edges = pin_edges(args.def_file)
        for name in sorted(set(reference_edges) | set(edges)):
            if name not in edges or name not in reference_edges:
                faults.append(f"pin {name} is in one layout only")
            elif edges[name][:2] != reference_edges[name][:2]:
                faults.append(f"pin {name} is on the {edges[name][0]} edge on {edges[name][1]}, the reference's "
                              f"on the {reference_edges[name][0]} edge on {reference_edges[name][1]}")
        for edge in ("west", "south", "east", "north"):
            def along(table):
                return [name for name, entry in sorted(table.items(), key=lambda item: (item[1][2], item[0]))
                        if entry[0] == edge and name in edges and name in reference_edges]
            order, reference_order = along(edges), along(reference_edges)
            if order != reference_order:
                first = next(index for index, (one, other) in enumerate(zip(order, reference_order))
                             if one != other)
                faults.append(f"the {edge} edge's pins leave the reference's order at position {first}: "
                              f"{order[first]} where the reference has {reference_order[first]}")
            elif order:
                print(f"{edge} edge: {len(order)} pins in the reference's order")
        print(f"order reference {args.order_reference_def}: {len(reference_edges)} signal pins compared")

    # Signal wires and the scan enable
    drivers = {}
    loads = defaultdict(list)
    for tokens in statements(args.def_file, "NETS"):
        net = tokens[1]
        for index, token in enumerate(tokens):
            if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                instance, pin = tokens[index + 1], tokens[index + 2]
                if instance == "PIN":
                    if net == pin:
                        drivers[net] = ("PIN", pin)
                    continue
                if directions[masters[instance]].get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[instance].append((pin, net))
            elif token in ("ROUTED", "NEW") and index + 1 < len(tokens):
                level = layer_level(tokens[index + 1])
                if level is not None and level > top_level:
                    faults.append(f"net {net} has wires on {tokens[index + 1]}")
    net_of = {(instance, pin): net for instance, pins in loads.items() for pin, net in pins}

    def reaches_scan_enable(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return False
            instance, pin = drivers[net]
            if instance == "PIN":
                return pin == "scan_en" and not inverted
            master = masters[instance].lower()
            if "inv" in master:
                inverted = not inverted
            elif "buf" not in master:
                return False
            inputs = [pin for pin, _ in loads[instance]]
            if len(inputs) != 1:
                return False
            net = net_of[(instance, inputs[0])]
        return False

    # Spares
    # Each stands fixed with every input on a tie cell and every output open,
    # until a change wires it in, and keeps off the scan chains.
    spares = set()
    if args.spares:
        spares = {name for name in masters if fnmatch.fnmatchcase(name, args.spares)}
        if not spares:
            faults.append(f"no cell matches the spare pattern {args.spares}")
        spare_area = sum(sizes[masters[name]] for name in spares)
        clusters = {}
        for name in spares:
            clusters.setdefault(name.rsplit("_", 2)[0], []).append(name)
        print(f"spares {len(spares)} cells in {len(clusters)} clusters, "
              f"{spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the cell area")
        if spare_area > args.spare_area * cell_area:
            faults.append(f"spares take {100 * spare_area / cell_area:.2f}% of the cell area, "
                          f"more than {100 * args.spare_area:g}%")
        loose = [name for name in spares if not fixed.get(name)]
        if loose:
            faults.append(f"{len(loose)} spare cells are not fixed, such as {loose[0]}")
        ties = {net for net, (instance, _) in drivers.items()
                if instance != "PIN" and re.match(TIE_CELLS, masters[instance])}
        untied = [f"{name}/{pin}" for name in spares if not re.match(TIE_CELLS, masters[name])
                  for pin, net in loads.get(name, []) if net not in ties]
        if untied:
            faults.append(f"{len(untied)} spare inputs are not tied, such as {untied[0]}")
        driving = [f"{instance}/{pin}" for net, (instance, pin) in drivers.items()
                   if instance in spares and not re.match(TIE_CELLS, masters[instance])]
        if driving:
            faults.append(f"{len(driving)} spare outputs drive a net, such as {driving[0]}")
        if args.spare_distance is not None and clusters:
            centres = []
            for cells in clusters.values():
                xs = [places[name][0] for name in cells]
                ys = [places[name][1] for name in cells]
                centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
            registers = [name for name, master in masters.items()
                         if name not in spares and re.fullmatch(args.registers, master) and name in places]
            farthest, register = max((min(abs(places[name][0] - x) + abs(places[name][1] - y)
                                          for x, y in centres), name) for name in registers)
            print(f"spares: {len(registers)} registers, the farthest ({register}) lies {farthest:.1f} um "
                  f"from the nearest cluster")
            if farthest > args.spare_distance:
                faults.append(f"register {register} lies {farthest:.1f} um from the nearest spare cluster, "
                              f"more than {args.spare_distance:g} um")

    synchronizers = args.synchronizers.split()
    plain = [name for name, master in masters.items() if re.fullmatch(args.plain_flops, master)
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in synchronizers)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin yet, such as {plain[0]}")
    scan_flops = [name for name in masters
                  if args.scan_enable_pin in directions[masters[name]]
                  and "gclk" not in [pin.lower() for pin in directions[masters[name]]]]
    astray = [name for name in scan_flops if name not in spares
              and not reaches_scan_enable(net_of.get((name, args.scan_enable_pin), ""))]
    print(f"scan flops {len(scan_flops)}, {len(astray)} without scan_en")
    if astray:
        faults.append(f"{len(astray)} scan flops are not enabled by scan_en, such as {astray[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("layout check:", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
