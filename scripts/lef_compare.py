#!/usr/bin/env python3
"""Usage: lef_compare.py REFERENCE.lef CANDIDATE.lef

Fails unless the two abstracts have the same macro outline and the same pins:
names, direction, use, layers and every rectangle. Obstructions may differ.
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
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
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


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, candidate = sys.argv[1:]
    ref_name, ref_size, ref_pins = read_abstract(reference)
    new_name, new_size, new_pins = read_abstract(candidate)
    faults = []
    if ref_name != new_name:
        faults.append(f"macro {new_name}, reference {ref_name}")
    if ref_size != new_size:
        faults.append(f"outline {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    for pin in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"{pin}: missing")
    for pin in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"{pin}: not in the reference")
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
