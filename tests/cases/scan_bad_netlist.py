#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist with one scan flop rewired, for the scan shift runner to reject."""
import argparse
import re
from pathlib import Path

FLOP = re.compile(r"(\bsg13g2_sdf\w+\s+(\\\S+|\S+)\s*\()(.*?)(\);)", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--mode", choices=["skip", "clock"], required=True,
                    help="skip: a flop takes its SCD from the flop before its predecessor; "
                         "clock: a flop on the chain gets a constant clock")
args = parser.parse_args()

text = Path(args.netlist).read_text()
flops = []
for match in FLOP.finditer(text):
    pins = dict(PIN.findall(match.group(3)))
    flops.append((match, pins))
by_q = {pins["Q"].strip(): (match, pins) for match, pins in flops if "Q" in pins}

# Pick the first flop whose SCD comes straight from another flop's Q.
for match, pins in flops:
    before = by_q.get(pins.get("SCD", "").strip())
    if before and before[1].get("SCD", "").strip() in by_q:
        break
else:
    raise SystemExit("no flop takes its SCD straight from another flop")

name = match.group(2)
if args.mode == "skip":
    old, new = f".SCD({pins['SCD']})", f".SCD({before[1]['SCD']})"
    print(f"{name}: SCD moved from {pins['SCD']} to {before[1]['SCD']}, skipping {before[0].group(2)}")
else:
    tie = re.search(r"sg13g2_tiehi\s+\S+\s*\(\.L_HI\(([^()]*)\)\)", text).group(1)
    old, new = f".CLK({pins['CLK']})", f".CLK({tie})"
    print(f"{name}: CLK moved from {pins['CLK']} to the constant {tie}")

body = match.group(3)
assert body.count(old) == 1
start, end = match.span(3)
Path(args.output).write_text(text[:start] + body.replace(old, new) + text[end:])
