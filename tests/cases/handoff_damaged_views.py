#!/usr/bin/env python3
"""Reads back copies of the hand-off with one view damaged: the top's LEF cut off halfway, its GDS with
the top cell renamed, its slow functional Liberty view with rd_ready 10 ns late, one clock-tree arc of
clk 20 ps off in the tile's slow view and in the top's fast functional view, the first gate area of
each abstract 0.5 um2 too large, the first partial metal area of each abstract 10% too large, and the
tile's abstract without its first partial cut area. Each part must pass on the undamaged copy and fail
on the damaged one. The clock-tree arcs, antenna values and partial areas are measured on the sign-off
runs named by RAST_HANDOFF_TOP_RUN and RAST_HANDOFF_TILE_RUN."""
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
handoff = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build/handoff"))
work = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "build/handoff_try/damaged"))
check = os.path.join(root, "scripts/handoff/check_views.sh")


def copy(name):
    """A copy of the hand-off made of links, in which single files can be replaced."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    for level in ("rast_top", "rast_tile"):
        os.makedirs(os.path.join(folder, level))
        for view in os.listdir(os.path.join(handoff, level)):
            os.symlink(os.path.join(handoff, level, view), os.path.join(folder, level, view))
    return folder


def truncate_lef(folder):
    lef = os.path.join(folder, "rast_top", "rast_top.lef")
    with open(os.path.realpath(lef)) as stream:
        text = stream.read()
    os.remove(lef)
    with open(lef, "w") as stream:
        stream.write(text[: len(text) // 2])


def rename_top_cell(folder):
    gds = os.path.join(folder, "rast_top", "rast_top.gds")
    layout = kdb.Layout()
    layout.read(os.path.realpath(gds))
    layout.top_cell().name = "rast_top_old"
    os.remove(gds)
    layout.write(gds)


def delay_rd_ready(folder):
    view = os.path.join(folder, "rast_top", "rast_top_func_slow.lib")
    with open(os.path.realpath(view)) as stream:
        text = stream.read()
    start = text.index('pin("rd_ready")')
    end = text.index("pin(", start + 1)

    def later(match):
        return "values(\"" + ",".join(f"{float(value) + 10.0:.5f}" for value in match.group(2).split(",")) + "\")"

    block = re.sub(r'(?<=cell_(?:rise|fall)\(template_1\) \{\n)(\s*index_1\("[^"]*"\);\n\s*)values\("([^"]*)"\)',
                   lambda match: match.group(1) + later(match), text[start:end])
    if block == text[start:end]:
        sys.exit("DAMAGED VIEW TEST FAILED: rd_ready has no delay table to change")
    os.remove(view)
    with open(view, "w") as stream:
        stream.write(text[:start] + block + text[end:])


def replace_file(path, text):
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def shift_arc(view, arc, transition, delta):
    with open(os.path.realpath(view)) as stream:
        text = stream.read()
    start = text.index('pin("clk")')
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    at = text.index(f"timing_type : {arc};", start)
    table = re.compile(r'cell_%s\(scalar\) \{\s*values\("([^"]*)"\)' % transition)
    match = table.search(text, at)
    if at > end or not match or match.start() > end:
        sys.exit(f"DAMAGED VIEW TEST FAILED: clk in {view} has no {arc} cell_{transition} to change")
    value = f"{float(match.group(1)) + delta:.5f}"
    replace_file(view, text[: match.start(1)] + value + text[match.end(1):])


def tile_arc_late(folder):
    shift_arc(os.path.join(folder, "rast_tile", "rast_tile_slow.lib"), "max_clock_tree_path", "rise", 0.020)


def top_arc_early(folder):
    shift_arc(os.path.join(folder, "rast_top", "rast_top_func_fast.lib"), "min_clock_tree_path", "fall", -0.020)


def larger_gate(lef):
    with open(os.path.realpath(lef)) as stream:
        text = stream.read()
    match = re.search(r"ANTENNAGATEAREA (\S+)", text)
    if not match:
        sys.exit(f"DAMAGED VIEW TEST FAILED: {lef} has no ANTENNAGATEAREA to change")
    replace_file(lef, text[: match.start(1)] + f"{float(match.group(1)) + 0.5:.4f}" + text[match.end(1):])


def tile_gate_larger(folder):
    larger_gate(os.path.join(folder, "rast_tile", "rast_tile.lef"))


def top_gate_larger(folder):
    larger_gate(os.path.join(folder, "rast_top", "rast_top.lef"))


def larger_partial(lef):
    with open(os.path.realpath(lef)) as stream:
        text = stream.read()
    match = re.search(r"ANTENNAPARTIALMETALAREA (\S+)", text)
    if not match:
        sys.exit(f"DAMAGED VIEW TEST FAILED: {lef} has no ANTENNAPARTIALMETALAREA to change")
    replace_file(lef, text[: match.start(1)] + f"{float(match.group(1)) * 1.1:.4f}" + text[match.end(1):])


def tile_partial_larger(folder):
    larger_partial(os.path.join(folder, "rast_tile", "rast_tile.lef"))


def top_partial_larger(folder):
    larger_partial(os.path.join(folder, "rast_top", "rast_top.lef"))


def tile_cut_missing(folder):
    lef = os.path.join(folder, "rast_tile", "rast_tile.lef")
    with open(os.path.realpath(lef)) as stream:
        text = stream.read()
    match = re.search(r"\n[ \t]*ANTENNAPARTIALCUTAREA [^\n]*", text)
    if not match:
        sys.exit(f"DAMAGED VIEW TEST FAILED: {lef} has no ANTENNAPARTIALCUTAREA to remove")
    replace_file(lef, text[: match.start()] + text[match.end():])


for name in ("RAST_HANDOFF_TOP_RUN", "RAST_HANDOFF_TILE_RUN"):
    if not os.environ.get(name):
        sys.exit(f"DAMAGED VIEW TEST FAILED: {name} does not name a sign-off run")

cases = [
    ("top LEF cut off halfway", "ports", truncate_lef, "PORT CHECK FAILED"),
    ("top GDS with its top cell renamed", "gds", rename_top_cell, "top cells are ['rast_top_old'], not exactly rast_top"),
    ("top Liberty with rd_ready 10 ns late", "ports", delay_rd_ready, "PORT CHECK FAILED: rd_ready misses its 4.7 ns"),
    ("tile slow view with clk's max rise arc 20 ps late", "arcs_tile", tile_arc_late, "CLOCK ARC CHECK FAILED"),
    ("top fast functional view with clk's min fall arc 20 ps early", "arcs_top", top_arc_early, "CLOCK ARC CHECK FAILED"),
    ("tile abstract with its first gate area 0.5 um2 larger", "antenna_tile", tile_gate_larger, "ANTENNA VALUES FAILED"),
    ("top abstract with its first gate area 0.5 um2 larger", "antenna_top", top_gate_larger, "ANTENNA VALUES FAILED"),
    ("tile abstract with its first partial metal area 10% larger", "antenna_tile", tile_partial_larger,
     "ANTENNA PARTIAL AREAS FAILED"),
    ("top abstract with its first partial metal area 10% larger", "antenna_top", top_partial_larger,
     "ANTENNA PARTIAL AREAS FAILED"),
    ("tile abstract without its first partial cut area", "antenna_tile", tile_cut_missing, "ANTENNA PARTIAL AREAS FAILED"),
]
failed = 0
for name, part, damage, message in cases:
    for damaged in (False, True):
        folder = copy(f"{damage.__name__}_{'damaged' if damaged else 'intact'}")
        if damaged:
            damage(folder)
        result = subprocess.run([check, folder, os.path.join(folder, "logs"), part], capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        if damaged:
            expected = result.returncode == 1 and message in result.stdout
        else:
            expected = result.returncode == 0
        first = next((line.strip() for line in lines if "FAILED" in line), lines[-1] if lines else "no output")
        print(f"{'as expected' if expected else 'WRONG':12} {name if damaged else 'intact copy'} ({part}): "
              f"exit {result.returncode}, {first}")
        failed += not expected
if failed:
    sys.exit(f"DAMAGED VIEW TEST FAILED: {failed} cases")
print("DAMAGED VIEW TEST PASSED: the intact copies read back and every damaged view fails")
