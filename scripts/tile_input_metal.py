"""Metal behind each input pin of the tile, as antenna ratios, for the top's last ECO.

Run with `openroad -python -no_init -exit scripts/tile_input_metal.py`, with the environment
    RAST_TILE_DB    the tile's routed database
    RAST_TILE_LEF   the tile's abstract LEF with its antenna values (scripts/antenna_lef.py)
    RAST_TILE_OUT   the table to write

The tile's abstract gives each input the gate area behind it but no metal, so check_antennas at the
top counts the top's wiring only, while the strict antenna deck, reading the flat GDS, adds the tile's
own wiring from the pin to its gates. For each input pin the table gives the gate area of the LEF and
the ratio of the tile's metal on the pin's net to it, summed over Metal1 up to each metal layer:
    pin  gate_area  Metal1  Metal2  Metal3  Metal4  Metal5
Each wire segment counts with its layer's default width and its length between the centres of its
ends, and the whole net counts on every layer, whether or not that layer's pieces join the gate before
a higher one does, so the figures bound the deck's from above. A pin without a gate area in the LEF,
a net without a wire or a wire that cannot be read stops the script.
"""

import os
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"TILE INPUT METAL FAILED: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def gate_areas(lef):
    areas = {}
    pin = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*PIN (\S+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*ANTENNAGATEAREA ([0-9.]+)", line)
            if match and pin is not None:
                areas[pin] = areas.get(pin, 0.0) + float(match.group(1))
    return areas


def metal_areas(wire):
    """Area in um2 of each routing layer's paths in a wire."""
    areas = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if layer is None:
                fail("a wire point before any layer")
            if previous is not None:
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                name = layer.getName()
                areas[name] = areas.get(name, 0.0) + length * layer.getWidth() / 1e6
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            previous = None
    return areas


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, setting("RAST_TILE_DB"))
    block = database.getChip().getBlock()
    gates = gate_areas(setting("RAST_TILE_LEF"))
    rows = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT":
            continue
        name = bterm.getName()
        if name not in gates or gates[name] <= 0.0:
            fail(f"input {name} has no gate area in the LEF")
        net = bterm.getNet()
        if net is None or net.getWire() is None:
            fail(f"input {name} has no routed net")
        areas = metal_areas(net.getWire())
        if not areas:
            fail(f"no metal read on the net of input {name}")
        running = 0.0
        ratios = []
        for layer in LAYERS:
            running += areas.get(layer, 0.0)
            ratios.append(running / gates[name])
        rows.append((name, gates[name], ratios))
    if not rows:
        fail("no input pin found")
    with open(setting("RAST_TILE_OUT"), "w") as out:
        out.write("# pin\tgate_area\t" + "\t".join(LAYERS) + "\n")
        for name, gate, ratios in rows:
            out.write(f"{name}\t{gate:.4f}\t" + "\t".join(f"{ratio:.2f}" for ratio in ratios) + "\n")
    worst = max(rows, key=lambda row: row[2][2])
    print(f"TILE INPUT METAL: {len(rows)} inputs, highest ratio up to Metal3 {worst[2][2]:.2f} at {worst[0]}")


main()
