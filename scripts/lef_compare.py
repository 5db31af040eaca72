#!/usr/bin/env python3
"""Usage: lef_compare.py [--order] REFERENCE.lef CANDIDATE.lef

Fails unless the two abstracts have the same macro outline and the same pins:
names, direction, use, layers and every rectangle. Obstructions may differ.
With --order the outline and the rectangles may differ: every pin must keep
its name, direction, use and layers, each signal pin its edge, and each
edge's signal pins their order along it. The outlines and the pins' places
are listed.
"""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"FAIL {path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL {path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            # Antenna figures are the router's business, not the outline's
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE") or words[0].startswith("ANTENNA"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and words[-1] == ";":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            else:
                raise SystemExit(f"FAIL {path}: pin {pin}: line not understood: {line.strip()}")
        if not direction or not use or not shapes:
            raise SystemExit(f"FAIL {path}: pin {pin} lacks a direction, a use or a shape")
        pins[pin] = (direction.group(1), use.group(1), sorted(shapes))
    return name, (float(size.group(1)), float(size.group(2))), pins


def edge_places(size, pins):
    """The edge of each signal pin and its place along that edge."""
    width, height = size
    places = {}
    for pin, (_, use, shapes) in pins.items():
        if use not in ("SIGNAL", "CLOCK"):
            continue
        _, (x0, y0, x1, y1) = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        places[pin] = (edge, x if edge in ("south", "north") else y)
    return places


def compare_order(reference, ref_size, ref_pins, new_size, new_pins, faults):
    print(f"outline {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    for pin in sorted(set(ref_pins) & set(new_pins)):
        (ref_direction, ref_use, ref_shapes), (direction, use, shapes) = ref_pins[pin], new_pins[pin]
        if (ref_direction, ref_use) != (direction, use):
            faults.append(f"{pin}: {direction} {use}, reference {ref_direction} {ref_use}")
        ref_layers = sorted({layer for layer, _ in ref_shapes})
        layers = sorted({layer for layer, _ in shapes})
        if ref_layers != layers:
            faults.append(f"{pin}: on {' '.join(layers)}, reference on {' '.join(ref_layers)}")
    ref_places = edge_places(ref_size, ref_pins)
    places = edge_places(new_size, new_pins)
    for pin in sorted(set(ref_places) & set(places)):
        if ref_places[pin][0] != places[pin][0]:
            faults.append(f"{pin}: on the {places[pin][0]} edge, reference on the {ref_places[pin][0]}")
    for edge in ("west", "south", "east", "north"):
        def along(table):
            return [pin for pin, (side, at) in sorted(table.items(), key=lambda item: (item[1][1], item[0]))
                    if side == edge and pin in ref_places and pin in places]
        order, ref_order = along(places), along(ref_places)
        if order != ref_order:
            first = next(index for index, (one, other) in enumerate(zip(order, ref_order)) if one != other)
            faults.append(f"{edge} edge: {order[first]} at position {first}, reference {ref_order[first]}")
        elif order:
            moves = [places[pin][1] - ref_places[pin][1] for pin in order]
            print(f"{edge} edge: {len(order)} pins in the reference's order, "
                  f"from {places[order[0]][1]:.3f} to {places[order[-1]][1]:.3f} um "
                  f"(reference {ref_places[ref_order[0]][1]:.3f} to {ref_places[ref_order[-1]][1]:.3f}), "
                  f"moved {min(moves):.3f} to {max(moves):.3f} um")
    for pin in sorted(set(new_pins) - set(places)):
        print(f"{pin}: {new_pins[pin][1]}, {len(new_pins[pin][2])} shapes "
              f"(reference {len(ref_pins.get(pin, (0, 0, []))[2])})")


def main():
    order = "--order" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--order"]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    reference, candidate = arguments
    ref_name, ref_size, ref_pins = read_abstract(reference)
    new_name, new_size, new_pins = read_abstract(candidate)
    faults = []
    if ref_name != new_name:
        faults.append(f"macro {new_name}, reference {ref_name}")
    for pin in sorted(set(ref_pins) ^ set(new_pins)):
        faults.append(f"{pin}: {'missing' if pin in ref_pins else 'not in the reference'}")
    if order:
        compare_order(reference, ref_size, ref_pins, new_size, new_pins, faults)
        for fault in faults:
            print(f"FAULT {fault}")
        if faults:
            print(f"LEF COMPARE FAIL {len(faults)} differences in pins, layers, edges or order against {reference}")
            return 1
        print(f"LEF COMPARE PASS pins, layers, edges and order against {reference}")
        return 0
    if ref_size != new_size:
        faults.append(f"outline {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    for pin in sorted(set(ref_pins) & set(new_pins)):
        (ref_direction, ref_use, ref_shapes), (direction, use, shapes) = ref_pins[pin], new_pins[pin]
        if (ref_direction, ref_use) != (direction, use):
            faults.append(f"{pin}: {direction} {use}, reference {ref_direction} {ref_use}")
        if ref_shapes != shapes:
            faults.append(f"{pin}: shapes {shapes[:2]}, reference {ref_shapes[:2]}")
    layers = sorted({layer for _, _, shapes in new_pins.values() for layer, _ in shapes})
    print(f"outline {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins on {' '.join(layers)}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"LEF COMPARE FAIL {len(faults)} differences against {reference}")
        return 1
    print(f"LEF COMPARE PASS against {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
