#!/usr/bin/env python3
"""Measures IHP's TM2.bR on a GDS: TopMetal2 lines 5 um apart where one is wider than 5 um over a 50 um run."""
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

if len(sys.argv) != 2:
    sys.exit("usage: check_tm2_spacing.py LAYOUT.gds")

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    print(f"TM2 CHECK FAILED: {top.name} has no TopMetal2 layer {TOPMETAL2}")
    sys.exit(1)

# WIDE LINES
lines = kdb.Region(top.begin_shapes_rec(layer)).merged()
half = int(round(WIDE_UM / 2 / dbu))
wide = lines.sized(-half).sized(half)

# SPACING BESIDE WIDE LINES
pairs = lines.separation_check(wide, int(round(SPACE_UM / dbu)), False, kdb.Region.Projection, None,
                               int(round(RUN_UM / dbu)) + 1, None)
print(f"{top.name}: {lines.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um")
for pair in list(pairs.each())[:20]:
    box = pair.bbox()
    print(f"  TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, "
          f"{pair.distance() * dbu:.2f} um apart")
if pairs.count() > 0:
    print(f"TM2 CHECK FAILED: {pairs.count()} places closer than {SPACE_UM} um")
    sys.exit(1)
print(f"TM2 CHECK PASSED: no TopMetal2 line wider than {WIDE_UM} um runs within {SPACE_UM} um of another for over {RUN_UM} um")
