"""Antenna values of an abstract LEF, from the level's layout.

Run with `openroad -python -no_init -exit scripts/antenna_lef.py`, with the environment
    RAST_ANTENNA_DB   the level's routed database
    RAST_ANTENNA_LEF  the abstract LEF written from it
    RAST_ANTENNA_OUT  the LEF to write (not read in check mode)
    RAST_ANTENNA_CHECK=1 to compare the values in RAST_ANTENNA_LEF with the database instead.

For each signal pin, the gate area is the sum of the gate areas (default oxide model) of the cell and
macro pins on the pin's net inside the level, and the diffusion area the sum of their diffusion areas:
the net's driver for an output, and any diode on it. Each value is written in the form of the kit's
cell LEF, on the layer of the pin's first port:
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA value LAYER layer ;
    ANTENNADIFFAREA value LAYER layer ;
before the pin's first PORT. No partial metal areas are written, so a chip's checker counts the
wires inside the level as absent.
"""

import os
import re
import sys

import odb

TOLERANCE = 0.0005  # um2, half of the last digit that the kit's LEF gives


def fail(message):
    print(f"ANTENNA VALUES FAILED: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def area_sum(pairs):
    return sum(area for area, _layer in pairs)


def layout_values(db_path):
    """Pin name -> (gate area, diffusion area, gate pins, diffusion pins) for every signal pin."""
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    values = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        gate = diff = 0.0
        gates = diffs = 0
        if net is not None:
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    area = area_sum(model.getGateArea())
                    if area > 0:
                        gate += area
                        gates += 1
                area = area_sum(mterm.getDiffArea())
                if area > 0:
                    diff += area
                    diffs += 1
        values[bterm.getName()] = (gate, diff, gates, diffs)
    if not values:
        fail(f"{db_path} has no signal pins")
    return values


PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END_PIN = re.compile(r"^\s*END\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
GATE = re.compile(r"^\s*ANTENNAGATEAREA\s+(\S+)(\s+LAYER\s+\S+)?\s*;")
DIFF = re.compile(r"^\s*ANTENNADIFFAREA\s+(\S+)(\s+LAYER\s+\S+)?\s*;")


def lef_pins(lines):
    """Pin name -> dict(start, end, port, layer, use, gate, diff) of each PIN group of the macro."""
    pins = {}
    current = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match and current is None:
            current = {"name": match.group(1), "start": number, "port": None, "layer": None,
                       "use": "SIGNAL", "gate": [], "diff": []}
            continue
        if current is None:
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == current["name"]:
            current["end"] = number
            pins[current["name"]] = current
            current = None
            continue
        stripped = line.strip()
        if stripped.startswith("USE "):
            current["use"] = stripped.split()[1]
        if stripped == "PORT" and current["port"] is None:
            current["port"] = number
        match = LAYER.match(line)
        if match and current["port"] is not None and current["layer"] is None:
            current["layer"] = match.group(1)
        match = GATE.match(line)
        if match:
            current["gate"].append(float(match.group(1)))
        match = DIFF.match(line)
        if match:
            current["diff"].append(float(match.group(1)))
    if current is not None:
        fail(f"PIN {current['name']} has no END")
    return pins


def main():
    db_path = setting("RAST_ANTENNA_DB")
    lef_path = setting("RAST_ANTENNA_LEF")
    check = os.environ.get("RAST_ANTENNA_CHECK", "") == "1"
    values = layout_values(db_path)
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    pins = {name: pin for name, pin in lef_pins(lines).items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(values) - set(pins))
    extra = sorted(set(pins) - set(values))
    if missing or extra:
        fail(f"the LEF and the database disagree on the signal pins: {len(missing)} only in the "
             f"database ({' '.join(missing[:5])}), {len(extra)} only in the LEF ({' '.join(extra[:5])})")
    gate_total = sum(value[0] for value in values.values())
    diff_total = sum(value[1] for value in values.values())
    gate_pins = sum(1 for value in values.values() if value[0] > 0)
    diff_pins = sum(1 for value in values.values() if value[1] > 0)

    if check:
        errors = 0
        for name in sorted(pins):
            gate, diff, _gates, _diffs = values[name]
            for kind, want, have in (("ANTENNAGATEAREA", gate, pins[name]["gate"]),
                                     ("ANTENNADIFFAREA", diff, pins[name]["diff"])):
                expected = [want] if want > 0 else []
                if len(have) != len(expected) or any(abs(h - w) > TOLERANCE for h, w in zip(have, expected)):
                    errors += 1
                    if errors <= 20:
                        print(f"ANTENNA {name} {kind}: LEF {have or 'none'}, layout "
                              f"{f'{want:.4f}' if expected else 'none'}")
        print(f"ANTENNA {len(pins)} signal pins of {lef_path} against {db_path}: {gate_pins} with gate "
              f"area ({gate_total:.4f} um2 in all), {diff_pins} with diffusion area ({diff_total:.4f} um2)")
        if errors:
            fail(f"{errors} values differ from the layout by more than {TOLERANCE} um2")
        print("ANTENNA VALUES PASSED")
        return

    for pin in pins.values():
        if pin["gate"] or pin["diff"]:
            fail(f"PIN {pin['name']} of {lef_path} already carries antenna values")
        if pin["port"] is None or pin["layer"] is None:
            fail(f"PIN {pin['name']} of {lef_path} has no PORT with a LAYER")
    inserts = {}
    for name, pin in pins.items():
        gate, diff, _gates, _diffs = values[name]
        indent = re.match(r"^(\s*)", lines[pin["port"]]).group(1)
        added = []
        if gate > 0:
            added.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            added.append(f"{indent}ANTENNAGATEAREA {gate:.4f} LAYER {pin['layer']} ;")
        if diff > 0:
            added.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {pin['layer']} ;")
        if added:
            inserts[pin["port"]] = added
    out = []
    for number, line in enumerate(lines):
        out.extend(inserts.get(number, []))
        out.append(line)
    with open(setting("RAST_ANTENNA_OUT"), "w") as handle:
        handle.write("\n".join(out))
    print(f"ANTENNA VALUES WRITTEN: {len(pins)} signal pins, {gate_pins} with gate area "
          f"({gate_total:.4f} um2 in all), {diff_pins} with diffusion area ({diff_total:.4f} um2)")


main()
