#!/usr/bin/env python3
import argparse
import os
import sys

from provenance import run_report, sha256

parser = argparse.ArgumentParser(description="Fails unless a sign-off run read each file as it is now.")
parser.add_argument("run", help="sign-off output folder, e.g. build/signoff/rast_top-lead")
parser.add_argument("files", nargs="+", help="FILE, or FILE=NAME for a copy of what the run read as NAME")
arguments = parser.parse_args()

report = run_report(arguments.run)
inputs = report.get("inputs", {})
name = os.path.basename(os.path.normpath(arguments.run))
failed = 0
for entry in arguments.files:
    path, _, key = entry.partition("=")
    relative = os.path.relpath(os.path.abspath(path), os.getcwd())
    key = key or relative
    if key not in inputs:
        print(f"HANDOFF FAILED: sign-off run {name} did not read {key}")
        failed += 1
    elif not os.path.isfile(path):
        print(f"HANDOFF FAILED: {path} is missing")
        failed += 1
    elif sha256(path) != inputs[key]:
        print(f"HANDOFF FAILED: {path} is not the {key} that sign-off run {name} read")
        failed += 1
    else:
        print(f"{name}: {relative} as signed off" + (f" ({key})" if relative != key else ""))
print(f"{name}: verdict {report.get('verdict')}")
sys.exit(1 if failed else 0)
