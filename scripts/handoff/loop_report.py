#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from provenance import commit, run_report, sha256

parser = argparse.ArgumentParser(description="Accumulate-loop report of every tile instance from the flat timing "
                                 "of the slow and the fast corner.")
parser.add_argument("--slow", required=True, help="flat_slow_func_loop.tsv")
parser.add_argument("--fast", required=True, help="flat_fast_func_loop.tsv")
parser.add_argument("--rtl", default="rtl/rast_top.sv")
parser.add_argument("--top-run", required=True)
parser.add_argument("--tile-run", required=True)
parser.add_argument("--top-db", required=True)
parser.add_argument("--tile-db", required=True)
parser.add_argument("--run", required=True, help="name of this run, e.g. loop-lead")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"LOOP REPORT FAILED: {message}")
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    sys.exit(1)


# INSTANCES
# One tile per engine, named by the generate loop of rast_top.
with open(arguments.rtl) as stream:
    found = re.search(r"parameter\s+int\s+NUM_ENGINES\s*=\s*(\d+)", stream.read())
if not found:
    fail(f"{arguments.rtl} sets no NUM_ENGINES")
instances = [f"g_tile[{engine}].u_tile" for engine in range(int(found.group(1)))]

# CORNER REPORTS
rows = {}
for corner in ("slow", "fast"):
    path = getattr(arguments, corner)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"the {corner} corner's report {path} is missing")
    with open(path, newline="") as stream:
        table = list(csv.DictReader(stream, delimiter="\t"))
    rows[corner] = {}
    for row in table:
        if row.get("corner") != corner or row.get("mode") != "func":
            fail(f"{path} holds a row of corner {row.get('corner')} and mode {row.get('mode')}, not {corner} func")
        rows[corner][row["instance"]] = row
    for instance in instances:
        if instance not in rows[corner]:
            fail(f"{instance} is not in the {corner} corner's report {path}")
    for instance in rows[corner]:
        if instance not in instances:
            fail(f"the {corner} corner's report names {instance}, which rast_top does not have")

# ENDPOINTS
# Every word flop's data input ends a loop path, so fewer endpoints than flops mean lost paths.
for corner, check in (("slow", "setup"), ("fast", "hold")):
    for instance in instances:
        row = rows[corner][instance]
        flops = int(row["flops"])
        endpoints = int(row[f"{check}_endpoints"])
        if endpoints == 0:
            fail(f"{instance} times 0 loop endpoints for {check} at the {corner} corner")
        if endpoints != flops:
            fail(f"{instance} times {endpoints} loop endpoints for {check} at the {corner} corner, "
                 f"not one for each of its {flops} word flops")

# REPORT
head, tree = commit()
top = run_report(arguments.top_run)
tile = run_report(arguments.tile_run)
top_name = os.path.basename(os.path.normpath(arguments.top_run))
tile_name = os.path.basename(os.path.normpath(arguments.tile_run))
lines = [
    "Accumulate loop of each rast_tile instance in rast_top, mode func",
    "",
    f"run          {arguments.run}",
    f"commit       {head} ({tree})",
    f"top          sign-off run {top_name} ({top.get('verdict')}), "
    f"{os.path.relpath(arguments.top_db)} sha256 {sha256(arguments.top_db)[:16]}",
    f"tile         sign-off run {tile_name} ({tile.get('verdict')}), "
    f"{os.path.relpath(arguments.tile_db)} sha256 {sha256(arguments.tile_db)[:16]}",
    "method       flat timing of both netlists and SPEFs, one corner in each session, propagated clocks",
    "",
    "Clock arrival (ns, early / late) at the gates on each instance's clk pin and at its 1,024 word flops,",
    "setup slack at the slow corner and hold slack at the fast corner (ns), and the loop endpoints timed:",
    "",
]
header = ("instance", "clk pin slow", "clk pin fast", "flops slow", "flops fast", "setup", "endpoints",
          "hold", "endpoints")
table = [header]
for instance in instances:
    slow = rows["slow"][instance]
    fast = rows["fast"][instance]
    table.append((instance,
                  f"{slow['clock_pin_early_ns']} / {slow['clock_pin_late_ns']}",
                  f"{fast['clock_pin_early_ns']} / {fast['clock_pin_late_ns']}",
                  f"{slow['loop_clock_early_ns']} / {slow['loop_clock_late_ns']}",
                  f"{fast['loop_clock_early_ns']} / {fast['loop_clock_late_ns']}",
                  f"{float(slow['setup_ns']):+.3f}", slow["setup_endpoints"],
                  f"{float(fast['hold_ns']):+.3f}", fast["hold_endpoints"]))
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
for row in table:
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
lines += ["", "Worst paths (start and end register):", ""]
for instance in instances:
    slow = rows["slow"][instance]
    fast = rows["fast"][instance]
    for label, row, check in (("setup, slow", slow, "setup"), ("hold, fast ", fast, "hold")):
        start = row[f"{check}_from"].removeprefix(instance + "/")
        end = row[f"{check}_to"].removeprefix(instance + "/")
        lines.append(f"{instance}  {label}  {float(row[f'{check}_ns']):+.3f}  {start} -> {end}")

missed = [f"{instance} {check} {float(row[f'{check}_ns']):+.3f} ns" for instance in instances
          for row, check in ((rows["slow"][instance], "setup"), (rows["fast"][instance], "hold"))
          if float(row[f"{check}_ns"]) < 0]
lines += ["", "result       " + ("missed: " + ", ".join(missed) if missed else "met in every instance")]
text = "\n".join(lines) + "\n"
print(text, end="")
if missed:
    fail(f"the loop misses timing ({', '.join(missed)})")
with open(arguments.out + ".tmp", "w") as stream:
    stream.write(text)
os.replace(arguments.out + ".tmp", arguments.out)
