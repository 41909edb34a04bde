import os
import re
import sys

import klayout.db as kdb
import odb

TOLERANCE = 0.0005  # um2, values are written to 0.0001 um2
RECT_OPCODE = 14  # raw wire opcodes of odb, low five bits
OPERAND_OPCODE = 11


def fail(message):
    print(f"ANTENNA PARTIAL AREAS FAILED: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


# SHAPES OF ONE NET
def via_boxes(shape, net_name):
    if shape.getType() == odb.dbShape.TECH_VIA:
        via = shape.getTechVia()
    else:
        via = shape.getVia()
        if via.isViaRotated():
            fail(f"net {net_name} has the rotated via {via.getName()}, whose boxes are not read")
    x, y = shape.getViaXY()[:2]
    boxes = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
             for box in via.getBoxes()]
    if not boxes:
        fail(f"net {net_name} has the via {via.getName()} without boxes")
    outline = (min(box[1] for box in boxes), min(box[2] for box in boxes),
               max(box[3] for box in boxes), max(box[4] for box in boxes))
    if outline != (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
        fail(f"net {net_name}: the boxes of via {via.getName()} at ({x}, {y}) do not fill its outline")
    return boxes


# The path iterator leaves out the patches (RECT) that the router adds for minimum area. The decoder
# gives each patch's layer and the point it hangs on but cannot hand out its offsets in Python, so the
# offsets are read from the wire's raw words and matched to the decoder's patches in order.
def patch_boxes(wire, net_name):
    offsets = []
    length = wire.length()
    for index in range(length):
        if wire.getOpcode(index) & 0x1F != RECT_OPCODE:
            continue
        words = range(index + 1, index + 4)
        if index + 3 >= length or any(wire.getOpcode(word) & 0x1F != OPERAND_OPCODE for word in words):
            fail(f"net {net_name}: a patch at word {index} is not followed by its three offsets")
        offsets.append([wire.getData(index)] + [wire.getData(word) for word in words])

    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.VWIRE:
            fail(f"net {net_name} has a virtual wire")
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if layer is None or point is None:
                fail(f"net {net_name} has a patch without a point")
            patches.append((layer, point))
    if len(patches) != len(offsets):
        fail(f"net {net_name}: the decoder gives {len(patches)} patches and the raw wire {len(offsets)}")
    boxes = []
    for (layer, (x, y)), (dx1, dy1, dx2, dy2) in zip(patches, offsets):
        boxes.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
    return boxes


def net_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    net = bterm.getNet()
    if net is None:
        return boxes
    name = net.getName()
    if any(True for _ in net.getSWires()):
        fail(f"net {name} of pin {bterm.getName()} has special wiring")
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                boxes.extend(via_boxes(shape, name))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    boxes.extend(patch_boxes(wire, name))
    return boxes


# AREAS OF EVERY SIGNAL PIN
# A pin's area on a layer is that of the merged shapes of the pin itself, its net's wires with their end
# extensions, the via boxes and the patches, so overlaps at bends and via enclosures count once. Metal
# inside cells and macros is not read, so a pin whose net reaches a macro stops the script.
def layout_areas(db_path):
    if not os.path.isfile(db_path):
        fail(f"no database {db_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{db_path} holds no block")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        for iterm in net.getITerms() if net is not None else []:
            if iterm.getInst().getMaster().isBlock():
                fail(f"pin {bterm.getName()} reaches {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                     f"of the macro {iterm.getInst().getMaster().getName()}, whose own metal is not read")
        regions = {}
        for layer, x1, y1, x2, y2 in net_boxes(bterm):
            if layer.getType() not in ("ROUTING", "CUT"):
                fail(f"pin {bterm.getName()} has a shape on {layer.getName()}, neither a routing nor a cut layer")
            regions.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))
        if not regions:
            fail(f"pin {bterm.getName()} has no shape")
        values = {}
        for layer in sorted(regions, key=lambda layer: (layer.getType() == "CUT", layer.getNumber())):
            kind = "METAL" if layer.getType() == "ROUTING" else "CUT"
            values[(kind, layer.getName())] = regions[layer].merged().area() / scale
        areas[bterm.getName()] = values
    if not areas:
        fail(f"{db_path} has no signal pins")
    return areas


# PINS OF THE ABSTRACT
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END = re.compile(r"^\s*END\s+(\S+)\s*$")
PARTIAL = re.compile(r"^\s*ANTENNAPARTIAL(METAL|CUT)AREA\s+(\d+\.\d+)\s+LAYER\s+(\S+)\s*;\s*$")
FIRST = re.compile(r"^\s*(ANTENNAMODEL|ANTENNAGATEAREA|ANTENNADIFFAREA|PORT)\b")


def lef_pins(lines):
    pins = {}
    current = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match and current is None:
            current = {"name": match.group(1), "use": "SIGNAL", "insert": None, "partial": {}}
            continue
        if "ANTENNAPARTIAL" in line:
            match = PARTIAL.match(line)
            if current is None or not match:
                fail(f"line {number + 1} is not read: {line.strip()}")
            key = (match.group(1), match.group(3))
            if key in current["partial"]:
                fail(f"PIN {current['name']} gives {key[1]} twice")
            current["partial"][key] = float(match.group(2))
            continue
        if current is None:
            continue
        match = END.match(line)
        if match and match.group(1) == current["name"]:
            pins[current["name"]] = current
            current = None
            continue
        if line.strip().startswith("USE "):
            current["use"] = line.split()[1]
        if FIRST.match(line) and current["insert"] is None:
            current["insert"] = number
    if current is not None:
        fail(f"PIN {current['name']} has no END")
    return pins


def totals(areas):
    sums = {}
    for values in areas.values():
        for key, area in values.items():
            count, total = sums.get(key, (0, 0.0))
            sums[key] = (count + 1, total + area)
    order = sorted(sums, key=lambda key: (key[0] == "CUT", key[1]))
    return ", ".join(f"{key[1]} {sums[key][1]:.4f} um2 on {sums[key][0]} pins" for key in order)


def compare(pins, areas):
    errors = []
    for name in sorted(pins):
        have = pins[name]["partial"]
        want = areas.get(name, {})
        if pins[name]["use"] in ("POWER", "GROUND"):
            errors.extend(f"{name} {kind} {layer}: LEF {value:.4f} on a supply pin"
                          for (kind, layer), value in have.items())
            continue
        if not have:
            errors.append(f"{name}: no partial area in the LEF")
        for key in sorted(set(have) | set(want)):
            kind, layer = key
            if key not in have:
                errors.append(f"{name} {kind} {layer}: LEF none, layout {want[key]:.4f}")
            elif key not in want:
                errors.append(f"{name} {kind} {layer}: LEF {have[key]:.4f}, layout none")
            elif abs(have[key] - want[key]) > TOLERANCE:
                errors.append(f"{name} {kind} {layer}: LEF {have[key]:.4f}, layout {want[key]:.4f}")
    return errors


def main():
    db_path = setting("RAST_ANTENNA_DB")
    lef_path = setting("RAST_ANTENNA_LEF")
    check = os.environ.get("RAST_ANTENNA_CHECK", "") == "1"
    areas = layout_areas(db_path)
    if not os.path.isfile(lef_path):
        fail(f"no LEF {lef_path}")
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    pins = lef_pins(lines)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(areas) - signals)
    extra = sorted(signals - set(areas))
    if missing or extra:
        fail(f"the LEF and the database disagree on the signal pins: {len(missing)} only in the "
             f"database ({' '.join(missing[:5])}), {len(extra)} only in the LEF ({' '.join(extra[:5])})")

    if check:
        errors = compare(pins, areas)
        for error in errors[:20]:
            print(f"ANTENNA PARTIAL {error}")
        print(f"ANTENNA PARTIAL {len(signals)} signal pins of {lef_path} against {db_path}: {totals(areas)}")
        if errors:
            fail(f"{len(errors)} partial areas are missing, extra or differ from the layout by more than "
                 f"{TOLERANCE} um2")
        print("ANTENNA PARTIAL AREAS PASSED")
        return

    inserts = {}
    for name in signals:
        pin = pins[name]
        if pin["partial"]:
            fail(f"PIN {name} of {lef_path} already carries partial areas")
        if pin["insert"] is None:
            fail(f"PIN {name} of {lef_path} has no PORT")
        indent = re.match(r"^(\s*)", lines[pin["insert"]]).group(1)
        inserts[pin["insert"]] = [f"{indent}ANTENNAPARTIAL{kind}AREA {area:.4f} LAYER {layer} ;"
                                  for (kind, layer), area in areas[name].items()]
    out = []
    for number, line in enumerate(lines):
        out.extend(inserts.get(number, []))
        out.append(line)
    errors = compare(lef_pins(out), areas)
    if errors:
        fail(f"the written LEF does not read back: {errors[0]}")
    with open(setting("RAST_ANTENNA_OUT"), "w") as handle:
        handle.write("\n".join(out))
    print(f"ANTENNA PARTIAL AREAS WRITTEN: {len(signals)} signal pins, {totals(areas)}")


main()
