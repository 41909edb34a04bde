#!/usr/bin/env python3
"""Fails if any Metal1 to Metal5 shape of a layout lies in the process monitor's keep-out corner."""
import sys

import klayout.db as kdb

METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}

if len(sys.argv) != 4:
    sys.exit("usage: check_keepout.py LAYOUT.gds WIDTH_UM HEIGHT_UM")

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
keepout = kdb.Box(die.left, die.bottom, die.left + int(round(float(sys.argv[2]) / dbu)),
                  die.bottom + int(round(float(sys.argv[3]) / dbu)))
print(f"{top.name}: keep-out ({keepout.left * dbu:.2f}, {keepout.bottom * dbu:.2f}) to "
      f"({keepout.right * dbu:.2f}, {keepout.top * dbu:.2f}) um")

found = 0
for name, (number, datatype) in METALS.items():
    layer = layout.find_layer(number, datatype)
    if layer is None:
        print(f"KEEP-OUT CHECK FAILED: {top.name} has no {name} layer")
        sys.exit(1)
    inside = kdb.Region(top.begin_shapes_rec_touching(layer, keepout)) & kdb.Region(keepout)
    count = inside.count()
    print(f"  {name}: {count} shapes inside")
    found += count
if found:
    print(f"KEEP-OUT CHECK FAILED: {found} metal shapes in the keep-out")
    sys.exit(1)
print("KEEP-OUT CHECK PASSED: no Metal1 to Metal5 shape in the keep-out")
