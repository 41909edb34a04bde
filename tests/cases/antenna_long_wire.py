#!/usr/bin/env python3
"""Writes a layout that breaks the antenna rule: one transistor gate with a long Metal1 line and no diode."""
import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

if len(sys.argv) != 2:
    sys.exit("usage: antenna_long_wire.py OUT.gds")

layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))


# GATE
# A 0.13 x 1.0 um gate, its poly carried out onto the field to a contact.
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.3, 0.565, 2.0)
box(GATPOLY, 0.3, 1.5, 0.7, 2.0)
box(CONT, 0.41, 1.66, 0.59, 1.84)

# ANTENNA
# 400 um of Metal1 on the gate alone, a ratio of about 3,000.
box(METAL1, 0.3, 1.55, 0.7, 1.95)
box(METAL1, 0.3, 1.55, 400.0, 2.55)

layout.write(sys.argv[1])
