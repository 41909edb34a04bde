#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

# IHP SG13G2 drawing layers (GDS number, datatype)
LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
    "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
}
FILL_DATATYPE = 22
STACKS = {
    "tile": ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
             "Metal5"],
}
STACKS["top"] = STACKS["tile"] + ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

parser = argparse.ArgumentParser(description="Reads a hand-off GDS back and compares it with its LEF abstract.")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("top")
parser.add_argument("--stack", choices=sorted(STACKS), required=True)
parser.add_argument("--density", action="store_true", help="print the density of each layer over the whole outline")
parser.add_argument("--macro", action="append", default=[],
                    help="NAME or NAME=LEF: a macro that the GDS must hold with its layout, and its LEF size")
arguments = parser.parse_args()
failures = []


def lef_size(path, name):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^MACRO\s+" + re.escape(name) + r"\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text,
                      re.MULTILINE | re.DOTALL)
    if not found:
        failures.append(f"{path} has no SIZE for macro {name}")
        return None
    return float(found.group(1)), float(found.group(2))


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


def matches(box, size, dbu):
    expected = kdb.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu)))
    return box == expected


layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"GDS CHECK FAILED: {arguments.gds} cannot be read: {error}")
    sys.exit(1)
dbu = layout.dbu

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    failures.append(f"top cells are {tops}, not exactly {arguments.top}")
top = layout.cell(arguments.top)
if top is None:
    for failure in failures + [f"no cell {arguments.top}"]:
        print(f"GDS CHECK FAILED: {arguments.gds}: {failure}")
    sys.exit(1)
size = lef_size(arguments.lef, arguments.top)
print(f"{arguments.top}: bounding box {box_text(top.bbox(), dbu)}")
if size and not matches(top.bbox(), size, dbu):
    failures.append(f"bounding box {box_text(top.bbox(), dbu)} differs from the LEF's SIZE {size[0]} BY {size[1]}")

# LAYERS
present = []
for name in STACKS[arguments.stack]:
    index = layout.find_layer(*LAYERS[name])
    if index is None or kdb.RecursiveShapeIterator(layout, top, index).at_end():
        failures.append(f"no {name} shape")
    else:
        present.append(name)
print(f"{arguments.top}: layers {' '.join(present)}")
fill = [f"{info.layer}/{info.datatype}" for info in layout.layer_infos() if info.datatype == FILL_DATATYPE]
print(f"{arguments.top}: fill layers {' '.join(fill) if fill else 'none'}")

# DENSITY
# Fill is the chip's, so the global density of each drawn layer is printed and not judged. The area is
# merged in 200 um tiles on four threads, since merging the SRAM arrays whole takes minutes a layer.
class Area(kdb.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


if arguments.density:
    for name in STACKS[arguments.stack]:
        if name in present and not name.startswith(("Via", "TopVia", "Cont")):
            processor = kdb.TilingProcessor()
            processor.input("shapes", layout, top.cell_index(), layout.find_layer(*LAYERS[name]))
            processor.tile_size(200.0, 200.0)
            processor.threads = 4
            area = Area()
            processor.output("area", area)
            processor.queue("_output(area, (shapes & _tile).area)")
            processor.execute(f"density of {name}")
            print(f"{arguments.top}: density {name} {100.0 * area.total / top.bbox().area():.1f}%")

# MACROS
for entry in arguments.macro:
    name, _, lef = entry.partition("=")
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        failures.append(f"macro {name} has no layout in the GDS")
        continue
    instances = sum(parent.inst().size() for parent in cell.each_parent_inst())
    text = f"{name}: {instances} placed, bounding box {box_text(cell.bbox(), dbu)}"
    if not instances:
        failures.append(f"macro {name} is never placed in {arguments.top}")
    if lef:
        macro_size = lef_size(lef, name)
        if macro_size and not matches(cell.bbox(), macro_size, dbu):
            failures.append(f"macro {name}'s bounding box differs from its LEF's SIZE "
                            f"{macro_size[0]} BY {macro_size[1]}")
        text += f", LEF {macro_size[0]} BY {macro_size[1]}" if macro_size else ""
    print(text)

for failure in failures:
    print(f"GDS CHECK FAILED: {arguments.gds}: {failure}")
if failures:
    sys.exit(1)
print(f"GDS CHECK PASSED: {arguments.gds}")
