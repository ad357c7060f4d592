#!/usr/bin/env python3
# Chip current model of the peak run

import argparse
import concurrent.futures
import io
import json
import math
import os
import re
import subprocess
import sys
import time
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
OPENROAD = os.environ.get("OPENROAD", "openroad")
THREADS = 4

# supply of the typical corner, which sign-off's power uses
VDD = 0.7
CORE_PERIOD_NS = 1.176
IR_FACTOR = 1.25

# specification's power per macro at one access per cycle, mW
MACRO_MW = {
    "fakeram_256x64": 3.0,
    "fakeregfile_128x64": 2.0,
    "fakeregfile_64x64": 1.5,
    "fakeram7_256x256": 7.0,
}

# access strobes of each macro model
MACRO_STROBES = {
    "fakeram_256x64": ["ce_in"],
    "fakeram7_256x256": ["ce_in"],
    "fakeregfile_128x64": ["ren_in", "wen_in"],
    "fakeregfile_64x64": ["ren_in", "wen_in"],
}

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# floorplan sizes from the levels' settings, um
def setting(level, name):
    with open(os.path.join(ROOT, "flow", level, "setup.tcl")) as text:
        match = re.search(rf"^set {name} (\S+)", text.read(), re.M)
    return float(match.group(1))


SLICE_CORE = (setting("dce_slice", "core_width"), setting("dce_slice", "core_height"))
BANK_HEIGHT = 42.0
HALF = SLICE_CORE[0] / 2
SLICE_REGIONS = {
    "bank rows": 2 * HALF * BANK_HEIGHT,
    "crossbar stripe": HALF * (SLICE_CORE[1] - 2 * BANK_HEIGHT),
    "east half": HALF * SLICE_CORE[1],
}
SLICE_REGION_OF = {"banks": "bank rows", "crossbar": "crossbar stripe"}
SLICE_AREA = SLICE_CORE[0] * SLICE_CORE[1]
TOP_DIE = (2 * (SLICE_CORE[0] + 0.432) + setting("dce_top", "slice_channel") + 2 * 1.08,
           2 * (SLICE_CORE[1] + 0.54) + setting("dce_top", "band_height") + 2 * 1.08)
TOP_BAND = TOP_DIE[0] * setting("dce_top", "band_height")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def log(message):
    print(f"current_model: {message}", flush=True)


def run(command, log_file, cwd=ROOT, env=None):
    with open(log_file, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log_file) as text:
            tail = text.readlines()[-30:]
        sys.stdout.write("".join(tail))
        raise SystemExit(f"current_model: {command[0]} failed, log in {log_file}")


# bench with a dump window
def build_bench(work):
    wrapper = os.path.join(work, "power_dump.sv")
    binary = os.path.join(work, "obj", "power_dump")
    write_if_changed(wrapper, WRAPPER)
    sources = ["tb/dce_tb.sv"]
    for folder in ["rtl/common", "rtl/decoder", "rtl/slice", "rtl/top"]:
        sources += sorted(os.path.join(folder, name) for name in os.listdir(os.path.join(ROOT, folder))
                          if name.endswith(".sv"))
    sources += sorted(os.path.join("models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                      if name.endswith(".v"))
    for cells in ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
                  "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]:
        sources.append(os.path.join(PLATFORM, "verilog", "stdcell", cells))
    newest = max(os.path.getmtime(os.path.join(ROOT, name)) for name in sources + [wrapper])
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        log(f"bench is up to date: {binary}")
        return binary
    log("building the bench with a dump window")
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1", "--trace",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
         "--top-module", "power_dump", "-Mdir", os.path.join(work, "obj"), "-o", "power_dump",
         wrapper] + sources, os.path.join(work, "bench_build.log"))
    return binary


WRAPPER = """// Peak window dump
`timescale 1ns/1ps
module power_dump;
  dce_tb tb ();

  // dump between the two plusargs
  initial begin : window
    real from_ns;
    real to_ns;
    string file_name;
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("dump_to_ns=%f", to_ns))
      to_ns = 0.0;
    if (!$value$plusargs("dump_file=%s", file_name))
      file_name = "peak.vcd";
    if (to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
    end
  end
endmodule
"""


# keep the date of a file whose content stays, so that later steps can reuse their results
def write_if_changed(file_name, text):
    if os.path.exists(file_name):
        with open(file_name) as old:
            if old.read() == text:
                return
    with open(file_name, "w") as out:
        out.write(text)


def figures(log_file):
    found = {}
    with open(log_file) as text:
        lines = text.read().splitlines()
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if not verdict or verdict[-1] != "BENCH PASS":
        raise SystemExit(f"current_model: the peak run failed, log in {log_file}")
    return found


# peak run, twice: find the window, then dump it
def peak_run(work, binary):
    first = os.path.join(work, "peak.log")
    run([binary, "+test=peak", f"+period_ns={CORE_PERIOD_NS}"], first)
    window = figures(first)
    start, end = window["peak_start_ns"], window["peak_end_ns"]
    log(f"peak window {start:.0f} to {end:.0f} ns")
    vcd = os.path.join(work, "peak.vcd")
    second = os.path.join(work, "peak_dump.log")
    run([binary, "+test=peak", f"+period_ns={CORE_PERIOD_NS}", f"+dump_from_ns={start}",
         f"+dump_to_ns={end}", f"+dump_file={vcd}"], second)
    again = figures(second)
    if (again["peak_start_ns"], again["peak_end_ns"]) != (start, end):
        raise SystemExit("current_model: the dumped run moved its window")
    return vcd, start, end


class BitCounter:
    """Counts set bits per position of wide integers, one bit plane per power of two"""

    def __init__(self):
        self.planes = []

    def add(self, mask):
        carry = mask
        for index, plane in enumerate(self.planes):
            if not carry:
                return
            self.planes[index] = plane ^ carry
            carry = plane & carry
        while carry:
            self.planes.append(carry)
            carry = 0

    def count(self, bit):
        return sum(((plane >> bit) & 1) << index for index, plane in enumerate(self.planes))


# toggles and high samples per bit over the window
def read_vcd(vcd_file, start_ns, end_ns):
    variables = {}
    scope = []
    codes = {}
    clock_code = None
    with open(vcd_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                code = words[3]
                name = words[4]
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    lsb = int(bounds[-1])
                # keep the engine's signals only, named from its top
                if len(scope) < 3 or scope[2] != "dut":
                    continue
                path = ".".join(scope[3:] + [name])
                variables.setdefault(code, []).append((path, width, lsb))
                if path == "core_clk":
                    clock_code = code
            elif words[0] == "$enddefinitions":
                break
        if clock_code is None:
            raise SystemExit("current_model: no core_clk at the engine's ports in the dump")
        value = {code: 0 for code in variables}
        toggles = {code: BitCounter() for code in variables}
        highs = {code: BitCounter() for code in variables}
        first_ps = None
        started = False
        samples = 0
        for line in text:
            head = line[0]
            if head == "#":
                # the first time step holds the initial values
                time_ps = int(line[1:])
                if time_ps > end_ns * 1000.0:
                    break
                if first_ps is None:
                    first_ps = time_ps
                started = time_ps != first_ps
                continue
            if head == "b":
                bits, code = line[1:].split()
                new = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in "01xz":
                code = line[1:].strip()
                new = 1 if head == "1" else 0
            else:
                continue
            if code not in value:
                continue
            old = value[code]
            if started and old != new:
                toggles[code].add(old ^ new)
            value[code] = new
            # sample every signal at each rising core clock edge
            if started and code == clock_code and new == 1 and old == 0:
                samples += 1
                for other, level in value.items():
                    if level:
                        highs[other].add(level)
    cycles = (end_ns - start_ns) / CORE_PERIOD_NS
    log(f"read {len(variables)} signals, {samples} core clock edges, {cycles:.1f} cycles in the window")
    return variables, toggles, highs, samples, cycles


# activity of every RTL bit under one scope: (toggles per core cycle, duty)
def bit_activity(variables, toggles, highs, samples, cycles, scope):
    prefix = scope + "." if scope else ""
    bits = {}
    for code, names in variables.items():
        for path, width, lsb in names:
            if not path.startswith(prefix):
                continue
            local = path[len(prefix):]
            for bit in range(width):
                count = toggles[code].count(bit)
                high = highs[code].count(bit)
                bits[f"{local}[{bit + lsb}]"] = (count / cycles, high / max(samples, 1))
                if width == 1:
                    bits[local] = bits[f"{local}[{bit + lsb}]"]
    return bits


# netlist instances: name, master, pins to nets
def read_netlist(netlist_file, module):
    instances = {}
    inside = False
    current = None
    with open(netlist_file) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = stripped.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if stripped == "endmodule":
                inside = False
                continue
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($", stripped)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current = {"master": match.group(1), "pins": {}}
                instances[name] = current
                continue
            if current is not None:
                pin = re.match(r"^\.(\w+)\((.*)\),?$", stripped)
                if pin:
                    current["pins"][pin.group(1)] = pin.group(2).strip()
                elif stripped == ");":
                    current = None
    return instances


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_macro(master):
    return master in MACRO_MW or master == "dce_slice"


# register instance name to its RTL bit
def register_bit(name):
    base = name.split("$")[0]
    return base


# block of a register or macro, from its instance name
def block_of(name, level):
    base = name.split("$")[0]
    parts = re.split(r"\.(?![^\[]*\])", base)
    if level == "slice":
        head = parts[0]
        if head.startswith("g_copy"):
            return "copy units"
        if head.startswith("g_fill"):
            return "fill packers"
        if head.startswith("g_bank"):
            return "banks"
        if head.startswith("g_offset_ram"):
            return "offset queues"
        if head == "u_bank_xbar":
            return "crossbar"
        if head == "u_drain":
            return "drain"
        if head == "u_offset_queue":
            return "offset queues"
        if head == "u_tile_ctrl":
            return "tile control"
        if head == "u_mbist":
            return "memory BIST"
        if len(parts) == 1:
            return "port registers"
        return head
    head = parts[0]
    if head.startswith("g_decoder"):
        if len(parts) > 1 and parts[1] == "u_table":
            return "decoder tables"
        return "decoders"
    if head.startswith("g_staging_sram") or head == "u_staging":
        return "staging"
    if head == "u_dispatch":
        return "dispatch"
    if head == "u_write":
        return "write engine"
    if head == "u_stream":
        return "stream input"
    if head in ("u_regs", "u_tap", "u_mbist", "u_reset", "u_jtag"):
        return "registers, TAP and BIST"
    if head == "u_lanes":
        return "lane routing"
    if head.startswith("u_slice"):
        return "slice port buffers"
    if len(parts) == 1:
        return "port registers"
    return head


# give each gate the block of the nearest register or macro that it feeds
def attribute(instances, level):
    driver = {}
    loads = {}
    for name, inst in instances.items():
        for pin, net in inst["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)
    label = {}
    frontier = []
    for name, inst in instances.items():
        if is_register(inst["master"]) or is_macro(inst["master"]):
            label[name] = block_of(name, level)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name]["pins"].items():
                if pin in OUTPUT_PINS:
                    continue
                source = driver.get(net)
                if source is None or source in label:
                    continue
                label[source] = label[name]
                following.append(source)
        frontier = following
    # clock gates and gates that feed only ports take their loads' or the ports' block
    for name, inst in instances.items():
        if name in label:
            continue
        targets = []
        for pin, net in inst["pins"].items():
            if pin in OUTPUT_PINS:
                targets += [label[load] for load in loads.get(net, []) if load in label]
        label[name] = max(set(targets), key=targets.count) if targets else "port logic"
    return label


# activity file for one level: register outputs, macro strobes and input ports
def write_activity(instances, bits, ports, out_file):
    matched = 0
    registers = 0
    out = io.StringIO()
    out.write("# Peak-run activity, toggles per core cycle\n")
    for name, inst in instances.items():
        if not is_register(inst["master"]):
            continue
        registers += 1
        rtl = register_bit(name)
        if rtl not in bits:
            continue
        activity, duty = bits[rtl]
        matched += 1
        pin = "QN" if "QN" in inst["pins"] else "Q"
        if pin == "QN":
            duty = 1.0 - duty
        out.write(f"set_activity {{{name}/{pin}}} {activity:.5f} {duty:.4f}\n")
    for port in ports:
        if port in bits:
            activity, duty = bits[port]
            out.write(f"set_port_activity {{{port}}} {activity:.5f} {duty:.4f}\n")
    write_if_changed(out_file, out.getvalue())
    return matched, registers


# macro access rates from the model's strobes at the clock edges
def macro_rates(instances, bits):
    rates = {}
    for name, inst in instances.items():
        master = inst["master"]
        if master not in MACRO_STROBES:
            continue
        rate = 0.0
        for strobe in MACRO_STROBES[master]:
            key = f"{name}.{strobe}"
            if key in bits:
                rate += bits[key][1]
        rates[name] = (master, rate)
    return rates


# accessed cycles and access rate of every SRAM and register file in the window
def write_access(work, report):
    edges = report.get("edges")
    if not edges:
        raise SystemExit("current_model: the model has no count of clock edges, run it again without --reuse")
    out_file = os.path.join(work, "macro_access.csv")
    with open(out_file, "w") as out:
        out.write("level,instance,master,accesses,edges,rate,figure_mw,figure_at_rate_mw\n")
        for tag, level in report["levels"].items():
            for name, (master, rate) in sorted(level["macros"].items()):
                # a register file counts a read and a write in the same cycle as two accesses
                out.write(f"{tag},{name},{master},{round(rate * edges)},{edges},{rate:.4f},"
                          f"{MACRO_MW[master]:.2f},{MACRO_MW[master] * min(rate, 1.0):.3f}\n")
    log(f"access rates of the macros in {out_file}")
    print(f"{'level':10} {'master':20} {'macros':>6} {'min rate':>9} {'max rate':>9}")
    for tag, level in report["levels"].items():
        by_master = {}
        for master, rate in level["macros"].values():
            by_master.setdefault(master, []).append(rate)
        for master, rates in sorted(by_master.items()):
            print(f"{tag:10} {master:20} {len(rates):6d} {min(rates):9.3f} {max(rates):9.3f}")
    print()


def port_names(netlist_file, module):
    names = []
    with open(netlist_file) as text:
        inside = False
        for line in text:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = stripped.split()[1].split("(")[0] == module
            elif inside and stripped.startswith("input "):
                match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\w+);", stripped)
                if match:
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        names += [f"{match.group(4)}[{bit}]" for bit in range(low, high + 1)]
                    else:
                        names.append(match.group(4))
            elif inside and stripped == "endmodule":
                break
    return names


# per-instance Liberty power at that activity, by OpenROAD's report_power engine
def liberty_power(work, level, netlist, activity_file, tag):
    out_file = os.path.join(work, f"power_{tag}.tsv")
    if os.path.exists(out_file) and os.path.getmtime(out_file) > max(os.path.getmtime(activity_file),
                                                                     os.path.getmtime(netlist)):
        log(f"reusing {out_file}")
        return read_power(out_file)
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": PLATFORM,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "LEVEL": level,
        "NETLIST": netlist,
        "ACTIVITY": activity_file,
        "POWER_OUT": out_file,
    })
    if level == "dce_top":
        env["SLICE_LIB"] = os.path.join(ROOT, "build", "dce_slice", "abstract", "dce_slice_tt.lib")
    script = os.path.join(ROOT, "scripts", "current_model_power.tcl")
    run([OPENROAD, "-threads", "1", "-no_splash", "-exit", script],
        os.path.join(work, f"power_{tag}.log"), env=env)
    return read_power(out_file)


def read_power(out_file):
    power = {}
    with open(out_file) as text:
        for line in text:
            name, master, internal, switching, leakage = line.rstrip("\n").split("\t")
            power[name] = (master, float(internal), float(switching), float(leakage))
    return power


def main():
    parser = argparse.ArgumentParser(description="Chip current model of the peak run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--slice-netlist", default="build/dce_slice/synth/synth.v")
    parser.add_argument("--top-netlist", default="build/dce_top/synth/synth.v")
    parser.add_argument("--vcd", help="use this dump of the peak window, given as FILE:START:END")
    parser.add_argument("--reuse", action="store_true", help="reuse the last model in the work folder")
    parser.add_argument("--ir-slice", help="placed slice DEF to analyze for static drop")
    parser.add_argument("--ir-top", help="placed top DEF to analyze for static drop")
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    if options.reuse:
        with open(os.path.join(work, "current_model.json")) as text:
            report = json.load(text)
        summarize(report)
        regions(report)
    else:
        report = build_model(options, work)
    write_access(work, report)
    estimate(report)
    with open(os.path.join(work, "current_model.json"), "w") as out:
        json.dump(report, out, indent=1)
    if options.ir_slice and options.ir_top:
        try:
            drops(work, report, os.path.abspath(options.ir_slice), os.path.abspath(options.ir_top))
        finally:
            with open(os.path.join(work, "current_model.json"), "w") as out:
                json.dump(report, out, indent=1)
    log(f"done in {time.time() - started:.0f} s, results in {work}/current_model.json")


def build_model(options, work):

    # simulate the peak run
    if options.vcd:
        vcd, start, end = options.vcd.split(":")
        start, end = float(start), float(end)
    else:
        binary = build_bench(work)
        vcd, start, end = peak_run(work, binary)
    variables, toggles, highs, samples, cycles = read_vcd(vcd, start, end)

    # read both netlists and attribute every cell to a block
    slice_netlist = os.path.join(ROOT, options.slice_netlist)
    top_netlist = os.path.join(ROOT, options.top_netlist)
    slice_cells = read_netlist(slice_netlist, "dce_slice")
    top_cells = read_netlist(top_netlist, "dce_top")
    slice_label = attribute(slice_cells, "slice")
    top_label = attribute(top_cells, "top")
    log(f"{len(slice_cells)} slice cells and {len(top_cells)} top cells attributed to blocks")

    # activity per slice instance and for the top's own logic
    jobs = []
    report = {"window_ns": [start, end], "cycles": cycles, "edges": samples, "levels": {}}
    slice_ports = port_names(slice_netlist, "dce_slice")
    top_ports = port_names(top_netlist, "dce_top")
    for instance in SLICES:
        bits = bit_activity(variables, toggles, highs, samples, cycles, instance)
        activity_file = os.path.join(work, f"activity_{instance}.tcl")
        matched, registers = write_activity(slice_cells, bits, slice_ports, activity_file)
        log(f"{instance}: {matched} of {registers} registers take the RTL activity")
        report["levels"][instance] = {"matched": matched, "registers": registers,
                                      "macros": macro_rates(slice_cells, bits)}
        jobs.append(("dce_slice", slice_netlist, activity_file, instance))
    bits = bit_activity(variables, toggles, highs, samples, cycles, "")
    activity_file = os.path.join(work, "activity_top.tcl")
    matched, registers = write_activity(top_cells, bits, top_ports, activity_file)
    log(f"top: {matched} of {registers} registers take the RTL activity")
    report["levels"]["top"] = {"matched": matched, "registers": registers,
                               "macros": macro_rates(top_cells, bits)}
    jobs.append(("dce_top", top_netlist, activity_file, "top"))

    # Liberty power of each run, five at once
    log("computing Liberty power at the peak activity")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {tag: pool.submit(liberty_power, work, level, netlist, activity, tag)
                   for level, netlist, activity, tag in jobs}
        powers = {tag: future.result() for tag, future in futures.items()}

    # sum per block
    for tag, power in powers.items():
        label = top_label if tag == "top" else slice_label
        blocks = {}
        for name, (master, internal, switching, leakage) in power.items():
            if master == "dce_slice":
                continue
            block = label.get(name, "port logic")
            entry = blocks.setdefault(block, {"dynamic_mw": 0.0, "leakage_mw": 0.0, "macro_spec_mw": 0.0,
                                              "macro_rate_mw": 0.0, "cells": 0})
            entry["dynamic_mw"] += (internal + switching) * 1e3
            entry["leakage_mw"] += leakage * 1e3
            entry["cells"] += 1
        for name, (master, rate) in report["levels"][tag]["macros"].items():
            block = label.get(name, "port logic")
            blocks[block]["macro_spec_mw"] += MACRO_MW[master]
            blocks[block]["macro_rate_mw"] += MACRO_MW[master] * min(rate, 1.0)
        report["levels"][tag]["blocks"] = blocks

    summarize(report)
    regions(report)
    write_inst_power(work, report, powers)
    return report


# static drop of both placed levels at the peak run's power
IR_LIMITS = {"dce_slice": 0.5, "dce_top": 1.9}


def ir_run(work, level, def_file, tag, cases):
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": PLATFORM,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "LEVEL": level,
        "WORK": work,
        "DEF": def_file,
        "ACTIVITY": os.path.join(work, f"activity_{tag}.tcl"),
        "INST_POWER": os.path.join(work, f"inst_power_{tag}.tcl"),
        "CASES": " ".join(cases),
    })
    if level == "dce_top":
        env["SLICE_LIB"] = os.path.join(os.path.dirname(def_file), "..", "dce_slice", "abstract",
                                        "dce_slice_tt.lib")
    log_file = os.path.join(work, f"ir_{level}.log")
    run([OPENROAD, "-threads", str(THREADS), "-no_splash", "-exit",
         os.path.join(ROOT, "scripts", "current_model_ir.tcl")], log_file, env=env)
    results = []
    case = net = None
    with open(log_file) as text:
        for line in text:
            match = re.match(r"ir: case (\S+) net (\S+)", line)
            if match:
                case, net = match.groups()
            match = re.match(r"Worstcase IR drop: (\S+) V", line)
            if match:
                results.append((level, case, net, float(match.group(1)) * 1e3))
    return results


def drops(work, report, slice_def, top_def):
    m7_pitch = grid_settings("dce_top")["grid_straps"]["M7"][2]
    write_sources(work, slice_def, top_def, m7_pitch)
    worst = [name for name in report["regions"] if name.endswith(" whole")][0].split()[0]
    log(f"analyzing the drop of the slice ({worst}) and the top")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        slice_job = pool.submit(ir_run, work, "dce_slice", slice_def, worst, ["pins:pins", "m7:m7_feeds"])
        top_job = pool.submit(ir_run, work, "dce_top", top_def, "top", ["bumps:bumps"])
        results = slice_job.result() + top_job.result()
    failed = 0
    print(f"{'level':10} {'fed at':8} {'net':4} {'mV':>6} {'%':>6} {'limit %':>8}")
    for level, case, net, millivolts in results:
        percent = 100 * millivolts * 1e-3 / VDD
        verdict = "pass" if percent <= IR_LIMITS[level] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{level:10} {case:8} {net:4} {millivolts:6.2f} {percent:6.3f} {IR_LIMITS[level]:8.2f}  {verdict}")
    report["drops_mv"] = [list(result) for result in results]
    if len(results) != 6:
        raise SystemExit("current_model: a drop analysis gave no result")
    if failed:
        raise SystemExit(f"current_model: {failed} drops over their limit")


# totals, regions and current at 1.25 times peak power
def summarize(report):
    print()
    print(f"{'level':10} {'block':26} {'cells':>6} {'dyn mW':>8} {'leak mW':>8} {'mac@rate':>9} "
          f"{'mac spec':>9} {'signoff mW':>10} {'I@1.25 mA':>10}")
    for tag, level in report["levels"].items():
        total = {"dynamic_mw": 0.0, "leakage_mw": 0.0, "macro_rate_mw": 0.0, "macro_spec_mw": 0.0}
        for block, entry in sorted(level["blocks"].items()):
            signoff = entry["dynamic_mw"] + entry["leakage_mw"] + entry["macro_spec_mw"]
            entry["signoff_mw"] = signoff
            entry["model_mw"] = entry["dynamic_mw"] + entry["leakage_mw"] + entry["macro_rate_mw"]
            entry["current_ma"] = IR_FACTOR * signoff / VDD
            for key in total:
                total[key] += entry[key]
            print(f"{tag:10} {block:26} {entry['cells']:6d} {entry['dynamic_mw']:8.2f} "
                  f"{entry['leakage_mw']:8.3f} {entry['macro_rate_mw']:9.2f} {entry['macro_spec_mw']:9.2f} "
                  f"{signoff:10.2f} {entry['current_ma']:10.2f}")
        total["signoff_mw"] = total["dynamic_mw"] + total["leakage_mw"] + total["macro_spec_mw"]
        total["model_mw"] = total["dynamic_mw"] + total["leakage_mw"] + total["macro_rate_mw"]
        total["current_ma"] = IR_FACTOR * total["signoff_mw"] / VDD
        level["total"] = total
        print(f"{tag:10} {'total':26} {'':6} {total['dynamic_mw']:8.2f} {total['leakage_mw']:8.3f} "
              f"{total['macro_rate_mw']:9.2f} {total['macro_spec_mw']:9.2f} {total['signoff_mw']:10.2f} "
              f"{total['current_ma']:10.2f}")
    print()


# macro and slice power for the drop analysis: Liberty plus the specification's figure
def write_inst_power(work, report, powers):
    for tag, power in powers.items():
        with open(os.path.join(work, f"inst_power_{tag}.tcl"), "w") as out:
            out.write("# Macro power at the peak activity plus the specification's figure, W\n")
            for name, (master, internal, switching, leakage) in power.items():
                # the database keeps the brackets of flat names escaped
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                if master in MACRO_MW:
                    watts = internal + switching + leakage + MACRO_MW[master] * 1e-3
                    out.write(f"set_pdnsim_inst_power -inst {{{escaped}}} -power {watts:.6f}\n")
                elif master == "dce_slice":
                    watts = report["levels"][name]["total"]["signoff_mw"] * 1e-3
                    out.write(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.6f}\n")


# supply stripes of one net and layer in a DEF: (x0, y0, x1, y1) centre lines in um
def def_stripes(def_file, net, layer):
    stripes = []
    scale = 1000.0
    current = None
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
            if current != net:
                continue
            shape = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if shape:
                x0, y0 = float(shape.group(2)), float(shape.group(3))
                x1 = x0 if shape.group(4) == "*" else float(shape.group(4))
                y1 = y0 if shape.group(5) == "*" else float(shape.group(5))
                stripes.append((x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    return stripes


def die_size(def_file):
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return numbers[2] / scale, numbers[3] / scale
    raise SystemExit(f"current_model: no DIEAREA in {def_file}")


# bumps on a 50 um checkerboard, centred on the die
BUMP_PITCH = 50.0
BUMP_PAD = 25.0


def bumps(width, height):
    columns = int((width - BUMP_PAD) // BUMP_PITCH) + 1
    rows = int((height - BUMP_PAD) // BUMP_PITCH) + 1
    x0 = (width - BUMP_PITCH * (columns - 1)) / 2
    y0 = (height - BUMP_PITCH * (rows - 1)) / 2
    placed = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            placed[net].append((x0 + BUMP_PITCH * column, y0 + BUMP_PITCH * row))
    return placed


# feed points for the drop analysis, and sign-off's sources under each pad
def write_sources(work, slice_def, top_def, m7_pitch):
    half = BUMP_PAD / 2
    width, height = die_size(top_def)
    placed = bumps(width, height)
    sources = {}
    for net, centres in placed.items():
        verticals = [stripe[0] for stripe in def_stripes(top_def, net, "M9")]
        horizontals = [stripe[1] for stripe in def_stripes(top_def, net, "M8")]
        points = []
        with open(os.path.join(work, f"bumps.{net}"), "w") as out:
            for x, y in centres:
                out.write(f"{x:.3f},{y:.3f},{BUMP_PAD:.1f},{VDD}\n")
                for strap_x in verticals:
                    for strap_y in horizontals:
                        if abs(strap_x - x) <= half and abs(strap_y - y) <= half:
                            points.append(["M9", round(strap_x, 3), round(strap_y, 3)])
        sources[net] = points
    with open(os.path.join(work, "signoff_sources.toml"), "w") as out:
        for net, points in sources.items():
            text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            out.write(f"sources.{net} = [{text}]\n")
    log(f"{len(placed['VDD'])} VDD and {len(placed['VSS'])} VSS bumps, "
        f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points under their pads")

    # slice fed only where the top's M7 straps cross its M6 pins
    for net in ("VDD", "VSS"):
        with open(os.path.join(work, f"m7_feeds.{net}"), "w") as out:
            for x0, y0, x1, y1 in def_stripes(slice_def, net, "M6"):
                x = math.ceil(x0 / m7_pitch) * m7_pitch
                while x <= x1:
                    out.write(f"{x:.3f},{y0:.3f},0.1,{VDD}\n")
                    x += m7_pitch
    return placed, sources


# power and current density per region of the floorplan
def regions(report):
    table = {}
    worst = max(SLICES, key=lambda tag: report["levels"][tag]["total"]["signoff_mw"])
    for block, entry in report["levels"][worst]["blocks"].items():
        region = SLICE_REGION_OF.get(block, "east half")
        table[region] = table.get(region, 0.0) + entry["signoff_mw"]
    rows = [(f"{worst} {region}", power, SLICE_REGIONS[region]) for region, power in table.items()]
    rows.append((f"{worst} whole", sum(table.values()), SLICE_AREA))
    rows.append(("band", report["levels"]["top"]["total"]["signoff_mw"], TOP_BAND))
    engine = sum(report["levels"][tag]["total"]["signoff_mw"] for tag in report["levels"])
    rows.append(("engine", engine, TOP_DIE[0] * TOP_DIE[1]))
    report["regions"] = {}
    print(f"{'region':28} {'area um2':>10} {'P mW':>8} {'P@1.25 mW':>10} {'I@1.25 mA':>10} {'A/mm2':>7}")
    for name, power, area in rows:
        current = IR_FACTOR * power / VDD
        density = current * 1e-3 / (area * 1e-6)
        report["regions"][name] = {"area_um2": area, "power_mw": power, "current_ma": current,
                                   "density_a_mm2": density}
        print(f"{name:28} {area:10.0f} {power:8.2f} {IR_FACTOR * power:10.2f} {current:10.2f} {density:7.2f}")
    print()


# grid settings of a level: {layer: (width, spacing, pitch, offset)}
def grid_settings(level):
    interp = tkinter.Tcl()
    interp.eval(f"set ::env(FLOW_DIR) {{{os.path.join(ROOT, 'flow')}}}")
    interp.eval(f"source {{{os.path.join(ROOT, 'flow', level, 'setup.tcl')}}}")
    grids = {}
    for name in ("grid_straps", "grid_macro_straps"):
        grids[name] = {}
        for index in range(int(interp.eval(f"llength ${name}"))):
            layer, *values = interp.eval(f"lindex ${name} {index}").split()
            grids[name][layer] = tuple(float(value) for value in values)
    return grids


# sheet resistance per layer, ohm a square: the platform's ohm per um at minimum width
def sheet_resistance():
    widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032,
              "M7": 0.032}
    sheets = {}
    with open(os.path.join(PLATFORM, "setRC.tcl")) as text:
        for line in text:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
            if match:
                sheets[match.group(1)] = float(match.group(2)) * 1e3 * widths[match.group(1)]
    # M8 and M9 as sign-off reads them
    sheets["M8"] = 0.4
    sheets["M9"] = 0.4
    return sheets


# drop per level before the grid is built, at 1.25 times peak power
def estimate(report):
    # feeds on each side of a reserved stripe: its height, the gaps and a strap pair
    with open(os.path.join(ROOT, "flow", "dce_slice", "setup.tcl")) as text:
        low, high = (float(value) for value in
                     re.search(r"set reserved_m6_stripes {{(\S+) (\S+)}", text.read()).groups())
    stripe_gap = high - low + 2 * setting("dce_slice", "grid_edge_gap") + 0.672
    sheets = sheet_resistance()
    slice_grid = grid_settings("dce_slice")
    top_grid = grid_settings("dce_top")
    regions = report["regions"]
    worst = [name for name in regions if name.endswith(" whole")][0].split()[0]
    blocks = report["levels"][worst]["blocks"]
    east = regions[f"{worst} east half"]["density_a_mm2"] * 1e-6
    bank_row = regions[f"{worst} bank rows"]["density_a_mm2"] * 1e-6
    sram = bank_row * SLICE_REGIONS["bank rows"] / (8 * 16.72 * BANK_HEIGHT)
    w5, _, p5, _ = slice_grid["grid_straps"]["M5"]
    w6, _, p6, _ = slice_grid["grid_straps"]["M6"]
    w5m, _, p5m, _ = slice_grid["grid_macro_straps"]["M5"]
    w6t, _, p6t, _ = top_grid["grid_straps"]["M6"]
    w7, _, p7, _ = top_grid["grid_straps"]["M7"]
    w8, _, p8, _ = top_grid["grid_straps"]["M8"]
    w9, _, p9, _ = top_grid["grid_straps"]["M9"]
    rail = 1 / (1 / (sheets["M1"] / 0.018) + 1 / (sheets["M2"] / 0.018))
    rows = []

    # slice: rails, M5 across a reserved stripe, M6 between the top's M7 straps
    print(f"M5 straps span {stripe_gap:.2f} um across a reserved stripe")
    rows.append(("slice", "M1 and M2 rails between M5 straps", east * 0.54 * rail * p5 ** 2 / 8))
    logic_m5 = east * p5 * sheets["M5"] / w5 * stripe_gap ** 2 / 8
    sram_m5 = sram * p5m * sheets["M5"] / w5m * stripe_gap ** 2 / 8
    rows.append(("slice", "M5 across a reserved stripe, logic", logic_m5))
    rows.append(("slice", "M5 across a reserved stripe, over the SRAMs", sram_m5))
    m6 = bank_row * (stripe_gap / 2 + p6 / 2) * sheets["M6"] / w6 * p7 ** 2 / 8
    rows.append(("slice", "M6 between the top's M7 straps", m6))
    slice_total = east * 0.54 * rail * p5 ** 2 / 8 + max(logic_m5, sram_m5) + m6
    rows.append(("slice", "total (rails, worse M5 case, M6)", slice_total))

    # top: bump spreading in M8 and M9, M7 between M8 straps, band M6 between M7 straps
    cell = 2 * BUMP_PITCH ** 2
    bump_current = regions[f"{worst} whole"]["density_a_mm2"] * 1e-6 * cell
    mesh = math.sqrt(sheets["M8"] * p8 / w8 * sheets["M9"] * p9 / w9)
    outer = math.sqrt(cell / math.pi)
    inner = BUMP_PAD / math.sqrt(math.pi)
    spreading = bump_current * mesh / (4 * math.pi) * (2 * math.log(outer / inner) - 1 + (inner / outer) ** 2)
    rows.append(("top", f"M8 and M9 from a bump ({bump_current * 1e3:.1f} mA)", spreading))
    m7 = bank_row * p7 * sheets["M7"] / w7 * p8 ** 2 / 8
    rows.append(("top", "M7 between M8 straps", m7))
    staging = blocks_density(report, "top", "staging", 2 * 33.25 * 84.0)
    band_m6 = staging * p6t * sheets["M6"] / w6t * p7 ** 2 / 8
    rows.append(("top", "band M6 between M7 straps, over the staging SRAMs", band_m6))
    top_total = spreading + m7 + band_m6
    rows.append(("top", "total", top_total))
    print(f"{'level':6} {'part':52} {'mV':>6} {'%':>6}")
    for level, part, volts in rows:
        print(f"{level:6} {part:52} {volts * 1e3:6.2f} {100 * volts / VDD:6.3f}")
    print(f"budgets at 1.25 times peak power: slice {0.625 * VDD * 10:.2f} mV, top {2.375 * VDD * 10:.2f} mV")
    print()
    report["estimate_mv"] = {f"{level}: {part}": volts * 1e3 for level, part, volts in rows}


def blocks_density(report, tag, block, area):
    entry = report["levels"][tag]["blocks"][block]
    return IR_FACTOR * entry["signoff_mw"] * 1e-3 / VDD / area


if __name__ == "__main__":
    main()
