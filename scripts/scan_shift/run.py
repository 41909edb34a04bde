#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib"
SRAM_VERILOG = PDK / "sg13g2_sram" / "verilog"
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
HAND_MODELS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_slgcp_1"]
MAX_LENGTH = 2000
LOG_LINE = re.compile(r"Scan chain (\d+) on (\S+): (\d+) flops")


class ScanError(Exception):
    pass


def run(command, log, cwd=None):
    started = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    seconds = time.time() - started
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))
    return seconds


def read_log(path):
    chains = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = LOG_LINE.search(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


# NETLIST
class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.driver = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.driver[bit] = ("port", port, index)
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                if directions.get(pin) in ("output", "inout"):
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", cell, pin, index)

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def through_buffers(self, bit):
        """Follow a net back through buffers and inverters; return its first other driver and the inversions."""
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return driver, bit, inversions
            cell = driver[1]
            kind = self.cells[cell]["type"]
            if re.match(r"sg13g2_(buf|dlygate)", kind):
                bit = self.pin_bit(cell, "A")
            elif kind.startswith("sg13g2_inv"):
                bit = self.pin_bit(cell, "A")
                inversions += 1
            else:
                return driver, bit, inversions
        raise ScanError(f"{self.name}: buffer loop at net bit {bit}")


def is_scan_flop(kind):
    return kind.startswith("sg13g2_sdf")


def trace_chains(module, blocks, scan_enable="scan_en"):
    """Walk every scan_out bit back to a scan_in bit; return {bit: chain} with flops from scan_in side."""
    chains = {}
    width = len(module.ports["scan_out"]["bits"])
    for out_index in range(width):
        flops, inversions, used_blocks = [], 0, []
        bit = module.port_bit("scan_out", out_index)
        if not isinstance(bit, int):
            raise ScanError(f"{module.name}: scan_out[{out_index}] is tied to {bit}")
        visited = set()
        while True:
            driver, bit, flipped = module.through_buffers(bit)
            inversions += flipped
            if bit in visited:
                raise ScanError(f"{module.name}: chain {out_index} loops")
            visited.add(bit)
            if driver is None:
                raise ScanError(f"{module.name}: chain {out_index} reaches an undriven net after {len(flops)} flops")
            if driver[0] == "port":
                if driver[1] != "scan_in":
                    raise ScanError(f"{module.name}: chain {out_index} starts at input {driver[1]}[{driver[2]}]")
                in_index = driver[2]
                break
            _, cell, pin, pin_index = driver
            kind = module.cells[cell]["type"]
            if is_scan_flop(kind) and pin == "Q":
                flops.append(cell)
                bit = module.pin_bit(cell, "SCD")
                if not isinstance(bit, int):
                    raise ScanError(f"{module.name}: chain {out_index} ends at {cell} SCD tied to {bit}")
            elif kind in blocks and pin == "scan_out":
                inner = blocks[kind]["chains"][pin_index]
                used_blocks.append((cell, pin_index))
                flops.extend((cell, flop) for flop in inner["flops"][::-1])
                inversions += inner["inversions"]
                bit = module.pin_bit(cell, "scan_in", inner["scan_in"])
            else:
                raise ScanError(f"{module.name}: chain {out_index} breaks at {cell} ({kind}) pin {pin} "
                                f"after {len(flops)} flops")
        chains[out_index] = {"flops": flops[::-1], "scan_in": in_index, "inversions": inversions,
                             "blocks": used_blocks}

    # shift enable and coverage
    on_chain = set()
    for chain in chains.values():
        on_chain.update(flop for flop in chain["flops"] if isinstance(flop, str))
    loose, unenabled = [], []
    for cell, info in module.cells.items():
        if not is_scan_flop(info["type"]):
            continue
        if cell not in on_chain:
            loose.append(cell)
        driver, _, inversions = module.through_buffers(module.pin_bit(cell, "SCE"))
        if driver is None or driver[0] != "port" or driver[1] != scan_enable or inversions % 2:
            unenabled.append(cell)
    problems = []
    if loose:
        problems.append(f"{module.name}: {len(loose)} scan flops on no chain, e.g. {loose[:3]}")
    if unenabled:
        problems.append(f"{module.name}: {len(unenabled)} scan flops whose SCE is not {scan_enable}, "
                        f"e.g. {unenabled[:3]}")
    return chains, problems


def clock_port(module, cell, pin):
    driver, _, _ = module.through_buffers(module.pin_bit(cell, pin))
    while driver and driver[0] == "cell" and module.cells[driver[1]]["type"].startswith("sg13g2_slgcp"):
        driver, _, _ = module.through_buffers(module.pin_bit(driver[1], "CLK"))
    if driver is None or driver[0] != "port":
        raise ScanError(f"{module.name}: clock pin {pin} of {cell} does not come from a port")
    return driver[1]


# CHECKS AGAINST THE FLOW
def check_chains(name, chains, logged, blocks, module):
    """Compare traced lengths with the log; return {bit: (length, clock port)} or raise."""
    problems, result, used = [], {}, set()
    for bit, chain in sorted(chains.items()):
        length = len(chain["flops"])
        if chain["scan_in"] != bit:
            problems.append(f"chain {bit} starts at scan_in[{chain['scan_in']}]")
        if chain["inversions"] % 2:
            problems.append(f"chain {bit} inverts ({chain['inversions']} inverters)")
        if length > MAX_LENGTH:
            problems.append(f"chain {bit} holds {length} flops, over {MAX_LENGTH}")
        if chain["blocks"]:
            if len(chain["blocks"]) != 1:
                problems.append(f"chain {bit} passes {len(chain['blocks'])} blocks")
                continue
            cell, inner = chain["blocks"][0]
            kind = module.cells[cell]["type"]
            block = blocks[kind]
            used.add((cell, inner))
            if inner not in block["logged"]:
                problems.append(f"chain {bit}: {kind} log has no line for its chain {inner}")
                continue
            clock, expected = block["logged"][inner]
            clock = clock_port(module, cell, clock)
            where = f"{cell} chain {inner}"
        else:
            if bit not in logged:
                problems.append(f"chain {bit}: log has no line for it")
                continue
            clock, expected = logged[bit]
            where = "own flops"
        if length != expected:
            problems.append(f"chain {bit} ({where}): traced {length} flops, log says {expected}")
        if clock not in module.ports:
            problems.append(f"chain {bit}: clock {clock} is no port of {module.name}")
        result[bit] = (length, clock)
        print(f"{name} chain {bit:2d} on {clock:8s} {length:5d} flops ({where}), log {expected}")
    for bit in logged:
        if bit not in chains:
            problems.append(f"log names chain {bit}, which has no scan_out bit")
    for cell, info in module.cells.items():
        if info["type"] in blocks:
            for inner in blocks[info["type"]]["chains"]:
                if (cell, inner) not in used:
                    problems.append(f"{cell} chain {inner} reaches no scan_out bit")
    return result, [f"{name}: {problem}" for problem in problems]


# SIMULATION SOURCES
def write_wrapper(path, module, lengths, high):
    clocks = sorted({clock for _, clock in lengths.values()}, key=lambda clock: (clock != "clk", clock))
    for extra in ("clk", "reg_clk"):
        if extra in module.ports and module.ports[extra]["direction"] == "input" and extra not in clocks:
            clocks.append(extra)
    width = len(module.ports["scan_out"]["bits"])
    pins = []
    for port, info in module.ports.items():
        size = len(info["bits"])
        if port in clocks:
            pins.append(f".{port}(clock[{clocks.index(port)}])")
        elif port in ("scan_in", "scan_out"):
            pins.append(f".{port}({port})")
        elif info["direction"] == "input":
            value = f"{{{size}{{1'b1}}}}" if port in high else f"{size}'b0"
            pins.append(f".{port}({value})")
        else:
            pins.append(f".{port}()")
    text = (f"// Generated by scripts/scan_shift/run.py: {module.name} in shift mode.\n"
            f"module scan_dut (input [{len(clocks) - 1}:0] clock, input [{width - 1}:0] scan_in,\n"
            f"                 output [{width - 1}:0] scan_out);\n"
            f"  {module.name} dut (\n    " + ",\n    ".join(pins) + ");\nendmodule\n")
    Path(path).write_text(text)
    return clocks


def sram_sources(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\S", Path(netlist).read_text(errors="replace")))
    files = []
    for name in sorted(names):
        files.append(SRAM_VERILOG / f"{name}.v")
        core = SRAM_VERILOG / SRAM_CORES[name.split("_")[2]]
        if core not in files:
            files.append(core)
    return names, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final gate-level netlist of the design")
    parser.add_argument("--log", required=True, help="flow log holding the 'Scan chain' lines")
    parser.add_argument("--top", required=True, help="module name of the design")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:NETLIST:LOG",
                        help="hardened block instantiated by the design, with its own chains")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--high", default="rst_n,reg_rst_n,scan_en,test_mode",
                        help="inputs held at 1 during shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        for path in [args.netlist, args.log] + [part for block in args.block for part in block.split(":")[1:]]:
            if not Path(path).is_file():
                raise ScanError(f"missing file {path}")
        blocks_given = [block.split(":") for block in args.block]
        netlists = [netlist for _, netlist, _ in blocks_given] + [args.netlist]

        # netlist to JSON
        srams, sram_files = sram_sources(netlists)
        liberty = [str(CELL_LIBERTY)] + [str(next(SRAM_LIBERTY.glob(f"{name}_typ_*.lib"))) for name in sorted(srams)]
        script = (f"read_liberty -lib {' '.join(liberty)}; "
                  + "".join(f"read_verilog {netlist}; " for netlist in netlists)
                  + f"hierarchy -check -top {args.top}; write_json {work}/netlist.json")
        seconds = run(["yosys", "-q", "-p", script], work / "yosys_netlist.log")
        print(f"netlist read in {seconds:.1f} s")
        design = json.loads((work / "netlist.json").read_text())["modules"]

        # trace chains
        # A length or log mismatch is reported at the end, after the shift, which still runs.
        blocks, problems = {}, []
        for name, _, log in blocks_given:
            module = Module(name, design[name])
            chains, found = trace_chains(module, {})
            blocks[name] = {"chains": chains, "logged": read_log(log)}
            problems += found
            _, found = check_chains(name, chains, blocks[name]["logged"], {}, module)
            problems += found
        top = Module(args.top, design[args.top])
        chains, found = trace_chains(top, blocks)
        problems += found
        lengths, found = check_chains(args.top, chains, read_log(args.log), blocks, top)
        problems += found
        print(f"chains traced and checked against the logs in {time.time() - started:.1f} s")
        if len(lengths) != len(chains):
            raise ScanError("; ".join(problems))
        for problem in problems:
            print(f"check failed: {problem}")

        # models
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
             f"delete {' '.join(HAND_MODELS)}; write_verilog -noattr {work}/liberty_cells.v"],
            work / "yosys_cells.log")
        clocks = write_wrapper(work / "scan_dut.v", top, lengths, args.high.split(","))
        sources = ([str(HERE / "scan_shift_tb.sv"), str(work / "scan_dut.v"), str(HERE / "cells.v"),
                    str(work / "liberty_cells.v")] + [str(path) for path in sram_files] + netlists)
        parameters = {"CHAINS": len(lengths), "CLOCKS": len(clocks)}
        plusargs = [f"+seed={args.seed}"]
        for bit, (length, clock) in lengths.items():
            plusargs += [f"+length{bit}={length}", f"+clock{bit}={clocks.index(clock)}"]
        print("clocks: " + ", ".join(f"{clock} {10 + 4 * index} ns" for index, clock in enumerate(clocks)))

        # build and shift
        if args.simulator == "verilator":
            build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
                     "--Mdir", str(work / "obj"), "-o", "scan_shift", "--timescale", "1ns/1ps",
                     "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "-DSCAN_Q_DELAY=", "-CFLAGS", "-O1"]
            build += [f"-G{key}={value}" for key, value in parameters.items()] + sources
            seconds = run(build, work / "build.log")
            print(f"verilator build {seconds:.0f} s")
            simulate = [str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2",
                        f"+verilator+seed+{args.seed}"] + plusargs
        else:
            build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
                     "-DFUNCTIONAL"] + [f"-Pscan_shift_tb.{key}={value}" for key, value in parameters.items()]
            seconds = run(build + sources, work / "build.log")
            print(f"icarus build {seconds:.0f} s")
            simulate = ["vvp", "-n", str(work / "scan_shift.vvp")] + plusargs
        (work / "simulate.cmd").write_text(" ".join(simulate) + "\n")
        shift_started = time.time()
        with open(work / "simulate.log", "w") as out:
            result = subprocess.run(simulate, stdout=out, stderr=subprocess.STDOUT, cwd=work)
        report = (work / "simulate.log").read_text(errors="replace")
        print("\n".join(line for line in report.splitlines() if "chain" in line or "SCAN" in line
                        or "rror" in line or "atal" in line))
        print(f"shift simulation {time.time() - shift_started:.0f} s")
        passed = [line for line in report.splitlines() if line.startswith("SCAN PASS")]
        if result.returncode != 0 or len(passed) != 1 or "SCAN FAIL" in report:
            raise ScanError(f"shift simulation failed (exit {result.returncode}), see {work}/simulate.log")
        if problems:
            raise ScanError(f"shift passed, but {len(problems)} checks failed: " + "; ".join(problems))
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        print(f"total {time.time() - started:.0f} s")
        return 1
    print(f"SCAN SHIFT PASS: {args.top}, {len(lengths)} chains, total {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
