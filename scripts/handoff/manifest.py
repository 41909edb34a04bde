#!/usr/bin/env python3
import argparse
import os
import sys

from provenance import commit, run_report, sha256

parser = argparse.ArgumentParser(description="Lists every hand-off file with its size and sha256.")
parser.add_argument("folder")
parser.add_argument("--variant", required=True)
parser.add_argument("--run", action="append", default=[], help="sign-off run folder the views come from")
parser.add_argument("--skip", action="append", default=["logs"], help="subfolder that is not handed off")
arguments = parser.parse_args()

out = os.path.join(arguments.folder, "MANIFEST.txt")
files = []
for root, folders, names in os.walk(arguments.folder):
    folders[:] = sorted(folder for folder in folders
                        if os.path.relpath(os.path.join(root, folder), arguments.folder) not in arguments.skip)
    for name in sorted(names):
        path = os.path.join(root, name)
        if os.path.abspath(path) != os.path.abspath(out):
            files.append(path)
if not files:
    sys.exit(f"MANIFEST FAILED: {arguments.folder} holds no file")

head, tree = commit()
lines = [f"rast_top hand-off, FLOW_VARIANT {arguments.variant}",
         f"commit {head} ({tree})"]
for run in arguments.run:
    lines.append(f"sign-off run {os.path.basename(os.path.normpath(run))}: {run_report(run).get('verdict')}")
lines.append("")
width = max(len(str(os.path.getsize(path))) for path in files)
for path in files:
    lines.append(f"{os.path.getsize(path):>{width}}  {sha256(path)}  {os.path.relpath(path, arguments.folder)}")
with open(out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
