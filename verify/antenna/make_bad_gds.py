#!/usr/bin/env python3
"""Writes a GDS that an antenna deck must flag, to see the check fail once:
one transistor gate joined by a 200 um Metal1 wire and no diode (ratio about
920 on Metal1). Layers are the kit's drawing layers (Activ 1, GatPoly 5,
Cont 6, Metal1 8)."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 0.5)
box(5, 0.935, -0.3, 1.065, 1.2)
box(5, 0.8, 0.8, 1.2, 1.2)
box(6, 0.92, 0.92, 1.08, 1.08)
box(8, 0.85, 0.85, 201.0, 1.15)
layout.write(sys.argv[1])
