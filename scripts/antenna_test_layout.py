#!/usr/bin/env python3
"""Usage: antenna_test_layout.py OUT.gds"""

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(__doc__)

# IHP SG13G2 drawing layers
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_test")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))


def stack(x, y, layers):
    """A cut or pad of 0.2 um on each named layer, centred on x, y."""
    for layer in layers:
        half = 0.08 if layer in ("Cont", "Via1", "Via2") else 0.15
        box(layer, x - half, y - half, x + half, y + half)


# One transistor gate whose net reaches a source or drain only through
# Metal3. The gate is 0.13 x 0.5 um (0.065 um2) and its Metal2 line
# 0.2 x 400 um (80 um2), so the net carries a Metal2 ratio of about 1,230
# while Metal2 is etched, against the limit of 200 without a diode. The
# drain of 1 um2 joins the line through a Metal3 jumper at its far end, so
# the whole net does have a diode.
box("Activ", 0.0, 0.0, 1.0, 0.5)
box("GatPoly", 0.435, -0.4, 0.565, 0.9)
box("GatPoly", 0.35, 0.9, 0.65, 1.2)
stack(0.5, 1.05, ["Cont", "Metal1", "Via1"])
box("Metal2", 0.4, 0.95, 400.4, 1.15)

box("Activ", 401.5, 3.0, 402.5, 4.0)
stack(402.0, 3.5, ["Cont", "Metal1", "Via1", "Metal2", "Via2"])
box("Metal3", 399.9, 0.95, 402.1, 3.6)
stack(400.0, 1.05, ["Via2"])

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}: one gate whose drain joins above Metal2")
