#!/usr/bin/env python3
"""Scan shift simulation of the final netlists"""

# Traces every chain in the netlists, then shifts a known pattern through all
# chains at once with the kit's cell models, checks each output, and, at the
# top, runs one chunk after a cold reset. Exits 1 on any fault. Verilator runs
# the bench unless --simulator gives the command line of another simulator
# (see tools/sim.mk), which the top needs: Verilator did not build the top's
# netlists within 30 minutes.

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MAX_CHAIN = 700
SLICE_CHAINS = 16
TOP_CHAINS = 89


def say(text):
    print(f"scan-sim: {text}", flush=True)


def trace_chains(level, slice_netlist, top_netlist):
    """Give the chain table of a level and the cell masters it uses."""
    started = time.time()
    say(f"reading {slice_netlist}")
    block = scan_chains.Netlist(slice_netlist)
    masters = {master for master, _ in block.cells.values()}
    chains = scan_chains.trace(block, SLICE_CHAINS)
    on_chains = sum(length for length, _ in chains)
    flops = scan_chains.count_scan_flops(block)
    say(f"dce_slice: {SLICE_CHAINS} chains, {on_chains} of {flops} scan flops on them")
    problems = []
    if on_chains != flops:
        problems.append(f"dce_slice: {flops - on_chains} scan flops on no chain")
    if level == "top":
        say(f"reading {top_netlist}")
        top = scan_chains.Netlist(top_netlist)
        masters |= {master for master, _ in top.cells.values()}
        block_chains = {index: chain for index, chain in enumerate(chains)}
        chains = scan_chains.trace(top, TOP_CHAINS, block_chains)
        own = sum(length for length, _ in chains[64:])
        flops = scan_chains.count_scan_flops(top)
        say(f"dce_top: {TOP_CHAINS} chains, {own} of {flops} own scan flops on chains 64 to 88")
        if own != flops:
            problems.append(f"dce_top: {flops - own} scan flops on no chain")
    for bit, (length, _) in enumerate(chains):
        if length > MAX_CHAIN:
            problems.append(f"chain {bit}: {length} flops, more than {MAX_CHAIN}")
    say(f"traced in {time.time() - started:.1f} s")
    return chains, masters, problems


def read_chain_table(path, width):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                word = int(line, 16)
                chains.append((word & 0xFFFF, (word >> 16) & 1))
    if len(chains) != width:
        raise SystemExit(f"scan-sim: {path} has {len(chains)} chains, expected {width}")
    return chains


def write_chain_table(path, chains):
    with open(path, "w") as handle:
        handle.write("// chain table: bit 16 inverted, bits 15:0 length\n")
        for length, inverted in chains:
            handle.write(f"{(inverted << 16) | length:05X}\n")


def write_vt_cells(path, masters):
    """Write a model of each L and SL cell from its R twin in the kit."""
    headers = {}
    for name in CELL_FILES:
        with open(os.path.join(CELL_DIR, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^\s*(?:reg|wire|//|\w+\s*\()",
                                 text, re.S | re.M):
            ports = [port.strip() for port in match.group(2).split(",")]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            headers[match.group(1)] = (ports, directions)
    lines = ["// L and SL cells, each the kit's R model of the same function", ""]
    count = 0
    for master in sorted(masters):
        found = re.match(r"^(\w+)_ASAP7_75t_(L|SL)$", master)
        if not found:
            continue
        base = found.group(1)
        if base not in headers:
            raise SystemExit(f"scan-sim: no kit model for {master}")
        ports, directions = headers[base]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        count += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", default="build/dce_slice/final.v")
    parser.add_argument("--top-netlist", default="build/dce_top/final.v")
    parser.add_argument("--chains", help="expected chain table, in place of the one traced")
    parser.add_argument("--case", default="limits")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="",
                        help="command line of a simulator that compiles and runs at once")
    args = parser.parse_args()
    os.chdir(ROOT)

    build = os.path.join(args.build, args.level)
    os.makedirs(build, exist_ok=True)
    width = TOP_CHAINS if args.level == "top" else SLICE_CHAINS
    for path in [args.slice_netlist] + ([args.top_netlist] if args.level == "top" else []):
        if not os.path.exists(path):
            say(f"FAIL: no netlist {path}")
            return 1

    # trace the chains in the netlists
    failures = []
    try:
        chains, masters, problems = trace_chains(args.level, args.slice_netlist, args.top_netlist)
    except RuntimeError as error:
        say(f"FAIL: trace: {error}")
        if not args.chains:
            return 1
        failures.append(f"trace: {error}")
        chains, masters, problems = None, set(), []
        for path in [args.slice_netlist, args.top_netlist][: 2 if args.level == "top" else 1]:
            masters |= {master for master, _ in scan_chains.Netlist(path).cells.values()}
    for problem in problems:
        say(f"FAIL: trace: {problem}")
        failures.append(f"trace: {problem}")

    # take the expected table from the netlist, or compare it with a given one
    table = os.path.join(build, "chains.hex")
    if args.chains:
        expected = read_chain_table(args.chains, width)
        if chains is not None:
            for bit, (got, want) in enumerate(zip(chains, expected)):
                if got != want:
                    say(f"FAIL: chain {bit}: traced {got[0]} flops, inverted {got[1]}; "
                        f"expected {want[0]}, inverted {want[1]}")
                    failures.append(f"chain {bit} differs from {args.chains}")
        chains = expected
    write_chain_table(table, chains)
    say(f"chain table {table}: lengths {min(c[0] for c in chains)} to {max(c[0] for c in chains)}, "
        f"{sum(c[1] for c in chains)} chains inverted")

    # build the bench with the kit's cell models
    vt_cells = os.path.join(build, "cells_vt.v")
    say(f"{write_vt_cells(vt_cells, masters)} L and SL cells modelled by their R twins")
    sources = [os.path.join(CELL_DIR, name) for name in CELL_FILES] + [vt_cells]
    sources += sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
    sources.append(args.slice_netlist)
    if args.level == "top":
        sources.append(args.top_netlist)
    sources.append("tests/scan/scan_tb.sv")
    if args.simulator:
        return run_simulator(args, build, sources, table, failures, width)
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "--top-module", "scan_tb", "-Mdir", obj, "-o", "scan_tb",
               "-CFLAGS", "-O0"]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    command += sources
    with open(os.path.join(build, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say(f"building the bench in {obj} (log {build}/build.log)")
    started = time.time()
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"FAIL: bench build, exit {result.returncode}; see {build}/build.log")
        return 1
    say(f"built in {time.time() - started:.0f} s")

    # run it from a random start state
    run = [os.path.join(obj, "scan_tb"), f"+chains={table}", "+verilator+rand+reset+2",
           f"+verilator+seed+{args.seed}"]
    run += chunk_plusargs(args)
    say(f"running (log {build}/run.log)")
    started = time.time()
    passed = False
    with open(os.path.join(build, "run.log"), "w") as log:
        process = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.strip() == "SCAN PASS":
                passed = True
        process.wait()
    say(f"ran in {time.time() - started:.0f} s, exit {process.returncode}")
    if process.returncode != 0 or not passed:
        failures.append("simulation")
    if failures:
        say(f"FAIL: {args.level}: " + "; ".join(failures))
        return 1
    say(f"PASS: {args.level}: {width} chains shifted" + (", chunk written after cold reset" if args.level == "top" else ""))
    return 0


def chunk_plusargs(args):
    if args.level != "top":
        return []
    return [f"+stream=tests/cases/{args.case}.stream.hex", f"+expect=tests/cases/{args.case}.expect.hex"]


def run_simulator(args, build, sources, table, failures, width):
    """Compile and run the bench in one call of the given simulator."""
    files = os.path.join(build, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = args.simulator.split() + ["-f", files, "--top", "scan_tb"]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    command += [f"+chains={table}"] + chunk_plusargs(args)
    with open(os.path.join(build, "run.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say(f"compiling and running the bench (log {build}/run.log)")
    started = time.time()
    passed = False
    with open(os.path.join(build, "run.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.strip() == "SCAN PASS":
                passed = True
        process.wait()
    say(f"ran in {time.time() - started:.0f} s, exit {process.returncode}")
    if process.returncode != 0 or not passed:
        failures.append("simulation")
    if failures:
        say(f"FAIL: {args.level}: " + "; ".join(failures))
        return 1
    say(f"PASS: {args.level}: {width} chains shifted" + (", chunk written after cold reset" if args.level == "top" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
