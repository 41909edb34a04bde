#!/usr/bin/env python3
"""Writes a GDS that breaks TM2.bR: a 6 um TopMetal2 line 4 um beside another over 60 um, and one that keeps it."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
layer = layout.layer(134, 0)
top.shapes(layer).insert(kdb.DBox(0, 0, 60, 6))
top.shapes(layer).insert(kdb.DBox(0, 10, 60, 12))
top.shapes(layer).insert(kdb.DBox(0, 30, 60, 36))
top.shapes(layer).insert(kdb.DBox(0, 41, 60, 47))
layout.write(sys.argv[1])
