#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Writes the port budgets of one mode and corner as constraints on "
                                 "rast_top's pins in its wrapper, for a timing read-back of its Liberty view.")
parser.add_argument("--config", default="signoff/rast_top.toml")
parser.add_argument("--sdc", required=True, help="the hand-off SDC of the mode and corner")
parser.add_argument("--clocks", required=True, help="rast_top_clocks.tsv of the hand-off")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"PORT BUDGETS FAILED: {message}")
    sys.exit(1)


# BUDGETS
# Each key binds from the first [[timing.port]] entry that names the port and the mode.
def load(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries, allowed = [], []
    for included in ([config["include"]] if isinstance(config.get("include"), str) else config.get("include", [])):
        more, more_allowed = load(included)
        entries += more
        allowed += more_allowed
    entries += config.get("timing", {}).get("port", [])
    allowed += [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
                for name in entry.get("names", [])]
    return entries, allowed


entries, unread = load(arguments.config)


def budget(port, key):
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]) and \
                arguments.mode in entry.get("modes", [arguments.mode]):
            return entry[key]
    return None


# CONSTRAINTS AS SIGNED OFF
with open(arguments.sdc) as stream:
    sdc = stream.read().replace("\\\n", " ")
clocks = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc, re.MULTILINE))
if set(clocks) != {"clk", "reg_clk"}:
    fail(f"{arguments.sdc} creates the clocks {sorted(clocks)}, not clk and reg_clk")
constants = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", sdc, re.MULTILINE))
uncertainty = re.findall(r"^set_clock_uncertainty .*$", sdc, re.MULTILINE)
port_clocks = {}
for kind, clock, port in re.findall(r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*"
                                    r"\[get_ports \{(\S+)\}\]\s*$", sdc, re.MULTILINE):
    port_clocks.setdefault((port, kind), set()).add(clock)
if not port_clocks:
    fail(f"{arguments.sdc} sets no port delay")

# MEAN CLOCK ARRIVAL
# Budgets count from the mean arrival at the block's registers, and the view's arcs from its clock pins.
arrival = {}
with open(arguments.clocks, newline="") as stream:
    for row in csv.reader(stream, delimiter="\t"):
        if row[:2] == [arguments.mode, arguments.corner]:
            arrival[row[2]] = float(row[3])
if set(arrival) != set(clocks):
    fail(f"{arguments.clocks} gives no mean arrival of {sorted(set(clocks) - set(arrival))} "
         f"in {arguments.mode} at {arguments.corner}")

# WRAPPER CONSTRAINTS
lines = [f"create_clock -name {name} -period {period} [get_ports {name}]" for name, period in clocks.items()]
lines += ["set_propagated_clock [all_clocks]"] + uncertainty
lines += [f"set_case_analysis {value} [get_ports {{{port}}}]" for port, value in constants.items()]
# A budget holds against the port's own clock. Paths between the clocks are bounded inside the block.
lines.append("set_clock_groups -asynchronous -group clk -group reg_clk")
checked = []
for (port, kind), port_clock in sorted(port_clocks.items()):
    if port in constants:
        continue
    limit = budget(port, f"{kind}_ns")
    if limit is None:
        fail(f"no [[timing.port]] entry gives {port} an {kind} budget in {arguments.mode}")
    late = limit[1]
    if kind == "input":
        driver = budget(port, "driver")
        if driver:
            lines.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{port}}}]")
    else:
        load_ff = budget(port, "load_ff")
        if load_ff is not None:
            lines.append(f"set_load {load_ff / 1000:.4f} [get_ports {{{port}}}]")
    for clock in sorted(port_clock):
        mean = arrival[clock]
        if kind == "input":
            lines.append(f"set_input_delay -clock {clock} -max {late + mean:.4f} -add_delay [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {clock} -min {limit[0] + mean:.4f} -add_delay [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {late - mean:.4f} -add_delay [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {clock} -min {limit[0] - mean:.4f} -add_delay "
                         f"[get_ports {{{port}}}]")
    # An input that no register reads has no path to time.
    checked.append(f"{{{port}}} {kind} {{{' '.join(sorted(port_clock))}}} {late} {int(port in unread)}")
lines.append("set ::port_budgets {\n  " + "\n  ".join(checked) + "\n}")
with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{arguments.out}: {len(checked)} ports of {arguments.mode} at {arguments.corner}")
