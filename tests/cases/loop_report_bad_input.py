#!/usr/bin/env python3
"""Feeds the loop report a complete pair of corner reports, then copies with an instance dropped, no loop
endpoint, a missing corner and a setup miss. Only the first may pass."""
import csv
import json
import os
import shutil
import subprocess
import sys
import tempfile

COLUMNS = ["corner", "mode", "instance", "flops", "setup_ns", "setup_from", "setup_to", "setup_endpoints",
           "setup_violators", "hold_ns", "hold_from", "hold_to", "hold_endpoints", "hold_violators",
           "clock_pin_early_ns", "clock_pin_late_ns", "loop_clock_early_ns", "loop_clock_late_ns"]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
work = tempfile.mkdtemp(prefix="loop_report_")


def rows(corner):
    for engine in range(4):
        tile = f"g_tile[{engine}].u_tile"
        word = f"{tile}/g_bank[0].u_bank/g_word[1].value[0]$_DFF_P_"
        yield dict(zip(COLUMNS, [corner, "func", tile, "1024", "1.244", word, word, "1024", "0", "0.362", word,
                                 word, "1024", "0", "2.190", "2.457", "3.835", "4.597"]))


def write(name, table):
    path = os.path.join(work, name)
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS, delimiter="\t")
        writer.writeheader()
        writer.writerows(table)
    return path


for run in ("top_run", "tile_run"):
    os.makedirs(os.path.join(work, run))
    with open(os.path.join(work, run, "report.json"), "w") as stream:
        json.dump({"verdict": "PASS", "inputs": {}}, stream)
    with open(os.path.join(work, run, "final.odb"), "w") as stream:
        stream.write(run)

good = {corner: list(rows(corner)) for corner in ("slow", "fast")}
dropped = [row for row in good["fast"] if row["instance"] != "g_tile[2].u_tile"]
no_endpoints = [dict(row, setup_endpoints="0") if row["instance"] == "g_tile[1].u_tile" else row
                for row in good["slow"]]
missed = [dict(row, setup_ns="-0.020") if row["instance"] == "g_tile[3].u_tile" else row for row in good["slow"]]
cases = [
    ("complete", write("slow.tsv", good["slow"]), write("fast.tsv", good["fast"]), 0, "met in every instance"),
    ("instance dropped", write("slow.tsv", good["slow"]), write("fast_dropped.tsv", dropped), 1,
     "g_tile[2].u_tile is not in the fast corner's report"),
    ("no loop endpoint", write("slow_none.tsv", no_endpoints), write("fast.tsv", good["fast"]), 1,
     "g_tile[1].u_tile times 0 loop endpoints for setup at the slow corner"),
    ("fast corner missing", write("slow.tsv", good["slow"]), os.path.join(work, "absent.tsv"), 1,
     "the fast corner's report"),
    ("setup missed", write("slow_missed.tsv", missed), write("fast.tsv", good["fast"]), 1,
     "the loop misses timing (g_tile[3].u_tile setup -0.020 ns)"),
]

failed = 0
for name, slow, fast, status, message in cases:
    out = os.path.join(work, "loop_report.txt")
    result = subprocess.run([sys.executable, os.path.join(root, "scripts/handoff/loop_report.py"),
                             "--slow", slow, "--fast", fast, "--rtl", os.path.join(root, "rtl/rast_top.sv"),
                             "--top-run", os.path.join(work, "top_run"), "--tile-run", os.path.join(work, "tile_run"),
                             "--top-db", os.path.join(work, "top_run", "final.odb"),
                             "--tile-db", os.path.join(work, "tile_run", "final.odb"),
                             "--run", "loop-test", "--out", out], capture_output=True, text=True, cwd=root)
    seen = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
    written = os.path.exists(out)
    good_case = result.returncode == status and message in result.stdout and written == (status == 0)
    print(f"{'as expected' if good_case else 'WRONG':12} {name}: exit {result.returncode}, {seen}")
    failed += not good_case
    if written:
        os.remove(out)
shutil.rmtree(work)
if failed:
    sys.exit(f"LOOP REPORT TEST FAILED: {failed} cases")
print("LOOP REPORT TEST PASSED: the complete input passes and every bad input fails")
