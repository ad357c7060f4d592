#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
          "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENT = {"R0", "MX", "MY", "R180"}
SLICE_ORIENT = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


# flow settings, read by Tcl itself
def read_settings(flow, level):
    design = "dce_slice" if level == "slice" else "dce_top"
    script = """
set ::env(FLOW_DIR) {@FLOW@}
source {@SETUP@}
puts "max_routing_layer $max_routing_layer"
puts "scan_max_length $scan_max_length"
foreach chain $scan_chains { puts "chain [join $chain { }]" }
foreach pattern $scan_skip { puts "skip $pattern" }
if {[info exists reserved_m6_stripes]} {
  foreach stripe $reserved_m6_stripes { puts "stripe [join $stripe { }]" }
}
if {[info exists slice_m6_stripes]} {
  foreach stripe $slice_m6_stripes { puts "stripe [join $stripe { }]" }
}
""".replace("@FLOW@", flow).replace("@SETUP@", os.path.join(flow, design, "setup.tcl"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  settings: tclsh could not read the setup: {result.stderr.strip()}")
    settings = {"chains": [], "skip": [], "stripes": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key == "chain":
            clock, first, count = value.split()
            settings["chains"].append((clock, int(first), int(count)))
        elif key == "skip":
            settings["skip"].append(value)
        elif key == "stripe":
            low, high = value.split()
            settings["stripes"].append((float(low), float(high)))
        else:
            settings[key] = value
    for key in ("max_routing_layer", "scan_max_length"):
        if key not in settings:
            raise SystemExit(f"FAIL  settings: {key} missing from the setup")
    return settings


# LEF: sizes, pin directions and pin shapes
def read_lefs(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    current["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in current["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return macros


def statements(text):
    return [part.strip() for part in re.split(r"\s;\s", text) if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    u = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit("FAIL  def: no DIEAREA")
    design["die"] = tuple(int(v) / u for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / u, y / u, (x + count_x * step_x) / u, (y + max(count_y, 1) * 270) / u))
    design["rows"] = rows

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise SystemExit("FAIL  def: no COMPONENTS")
    for entry in statements(body):
        words = entry.lstrip("- ").split()
        if len(words) < 2:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:\+ SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[words[0]] = {
            "master": words[1],
            "location": (int(placed.group(1)) / u, int(placed.group(2)) / u) if placed else None,
            "orient": ORIENT.get(placed.group(3), placed.group(3)) if placed else None,
            "halo": tuple(int(v) / u for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    body = section(text, "PINS")
    if body is None:
        raise SystemExit("FAIL  def: no PINS")
    for entry in statements(body):
        words = entry.lstrip("- ").split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[words[0]] = {
            "location": (int(placed.group(1)) / u, int(placed.group(2)) / u) if placed else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    body = section(text, "BLOCKAGES") or ""
    for entry in statements(body):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(v) / u for v in rect.groups())
        layer = re.search(r"LAYER (\w+)", entry)
        blockages.append({
            "layer": layer.group(1) if layer else None,
            "soft": "+ SOFT" in entry,
            "except_pg": "EXCEPTPGNET" in entry,
            "box": box,
        })
    design["blockages"] = blockages

    nets = {}
    wired_layers = set()
    body = section(text, "NETS")
    if body is None:
        raise SystemExit("FAIL  def: no NETS")
    for entry in statements(body):
        words = entry.lstrip("- ").split()
        if not words:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[words[0]] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry):
            wired_layers.add(layer)
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    return design


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        master = self.design["components"][inst]["master"]
        return self.macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith(("scan_out", "m_axi", "sts_", "ahb_h", "jtag_tdo", "s_axis_tready")):
                    continue
                return ("PIN", pin)
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT"]

    # trace a clock pin to its port through buffers, inverters and clock gates
    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.design["components"][source[0]]["master"]
            if master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = self.net_of.get((source[0], "A"))
            else:
                return None
        return None

    # nets reached from a net through buffers and inverters that repair put in
    def buffered(self, net):
        found = [net]
        index = 0
        while index < len(found) and len(found) < 10000:
            for inst, pin in self.loads(found[index]):
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", self.design["components"][inst]["master"]):
                    output = self.net_of.get((inst, "Y"))
                    if output and output not in found:
                        found.append(output)
            index += 1
        return found

    # follow one chain from a net to a scan output
    def follow_chain(self, net):
        flops = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            next_net = None
            for reached in self.buffered(net):
                for inst, pin in self.loads(reached):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return flops, ("port", pin)
                    if inst != "PIN" and pin == "SI" and self.design["components"][inst]["master"].startswith("SDF"):
                        flops.append(inst)
                        next_net = self.net_of.get((inst, "QN"))
                        break
                if next_net is not None:
                    break
            net = next_net
        return flops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef") for name in
             ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x256", "fakeregfile_64x64")]
    lefs += args.lef
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL  lef: {path} is missing")
    print(f"reading {args.def_file} and {len(lefs)} LEF files")
    macros = read_lefs(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.flow, args.level)
    netlist = Netlist(design, macros)
    components = design["components"]
    die = design["die"]

    # every instance has a master and a place
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    check("masters", not unknown, f"{len(components)} instances, unknown masters: {unknown[:5] or 'none'}")
    unplaced = [name for name, c in components.items() if c["location"] is None]
    check("placed", not unplaced, f"{len(unplaced)} instances without a place")

    # core area and utilization
    if not design["rows"]:
        raise SystemExit("FAIL  rows: the DEF has no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    area = 0.0
    for c in components.values():
        width, height = macros.get(c["master"], {}).get("size", (0.0, 0.0))
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    if args.level == "slice":
        check("utilization", 49.0 <= utilization <= 55.0,
              f"{utilization:.1f}% of a {core_width:.1f} x {core_height:.1f} um core (target 52%, 49 to 55)")
        aspect = core_width / core_height
        check("aspect ratio", 1.44 <= aspect <= 1.76, f"{aspect:.2f}:1 (target 1.6:1 within 10%)")
    else:
        print(f"INFO  utilization: {utilization:.1f}% of a {core_width:.1f} x {core_height:.1f} um core, slices included")
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check("aspect ratio", 0.8 <= aspect <= 1.25,
              f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1 (near square, 0.8 to 1.25)")

    # macros: orientation, pins on a vertical edge, halo
    blocks = {name: c for name, c in components.items() if macros.get(c["master"], {}).get("class") == "BLOCK"}
    check("macros found", len(blocks) > 0, f"{len(blocks)} macros")
    bad_orient = [f"{n} {c['orient']}" for n, c in blocks.items() if c["orient"] not in ALLOWED_ORIENT]
    check("macro orientation", not bad_orient, f"R0, MX, MY or R180 only; off: {bad_orient[:5] or 'none'}")
    for master in sorted({c["master"] for c in blocks.values()} - {"dce_slice"}):
        width, _ = macros[master]["size"]
        off_edge = []
        for pin_name, pin in macros[master]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, x1, _, x2, _ in pin["rects"]:
                if not (x1 <= 0.001 or x2 >= width - 0.001):
                    off_edge.append(pin_name)
        check(f"pins of {master}", not off_edge, f"signal pins on a vertical edge; off: {off_edge[:5] or 'none'}")
    no_halo = [n for n, c in blocks.items() if c["master"] != "dce_slice" and not c["halo"]]
    check("macro halos", not no_halo, f"{len(blocks) - len(no_halo)} of the SRAMs have a halo; missing: {no_halo[:5] or 'none'}")
    soft = [b for b in design["blockages"] if b["layer"] is None and b["soft"]]
    check("pin channel keep-outs", len(soft) > 0, f"{len(soft)} soft placement blockages over SRAM pin channels")

    # pin sides
    x_low, y_low, x_high, y_high = die
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        if abs(y - y_low) < 0.5:
            side = "south"
        elif abs(y - y_high) < 0.5:
            side = "north"
        elif abs(x - x_low) < 0.5:
            side = "west"
        elif abs(x - x_high) < 0.5:
            side = "east"
        else:
            side = "inside"
        sides[name] = side
    unplaced_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["location"] is None]
    check("pins placed", not unplaced_pins and sides, f"{len(sides)} signal pins, unplaced: {unplaced_pins[:5] or 'none'}")
    if args.level == "slice":
        wrong = [n for n, s in sides.items() if s != "south"]
        check("pin sides", not wrong, f"every port on the south edge; off: {wrong[:5] or 'none'}")
        east_part = [n for n in sides if design["pins"][n]["location"][0] < (x_low + x_high) / 2]
        check("port region", not east_part, f"ports on the east part of the south edge; west of the middle: {east_part[:5] or 'none'}")
    else:
        def expected(name):
            if name.startswith("s_axis_"):
                return "west"
            if name.startswith("m_axi_"):
                return "east"
            return "south"
        wrong = [f"{n} {s}" for n, s in sides.items() if s != expected(n)]
        check("pin sides", not wrong, f"s_axis_ west, m_axi_ east, the rest south; off: {wrong[:5] or 'none'}")

    # routing layers
    top_layer = settings["max_routing_layer"]
    expected_top = "M6" if args.level == "slice" else "M7"
    check("routing layer setting", top_layer == expected_top, f"signal routing up to {top_layer} (plan {expected_top})")
    limit = LAYER_ORDER.index(expected_top)
    high_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
                 and any(LAYER_ORDER.index(l) > limit for l in p["layers"] if l in LAYER_ORDER)]
    high_wires = sorted(l for l in design["wired_layers"] if LAYER_ORDER.index(l) > limit)
    check("signal layers", not high_pins and not high_wires,
          f"no signal pin or wire above {expected_top}; pins: {high_pins[:5] or 'none'}, wires: {high_wires or 'none'}")

    # M6 stripes left to the top
    height = y_high - y_low
    if args.level == "slice":
        stripes = [b for b in design["blockages"] if b["layer"] == "M6"]
        covered = sum(b["box"][3] - b["box"][1] for b in stripes)
        full_width = all(b["box"][0] <= x_low + 0.5 and b["box"][2] >= x_high - 0.5 for b in stripes)
        # at least a third of the tracks, and at most one point more
        share = covered / height
        check("M6 stripes", 1 / 3 <= share <= 1 / 3 + 0.01 and full_width and stripes,
              f"{len(stripes)} stripes of {covered:.2f} um over {100 * share:.2f}% of the height "
              f"(at least 33.33, at most 34.33), full width: {full_width}")
        banks = [c for c in components.values() if c["master"] == "fakeram_256x64"]
        over_banks = all(any(c["location"][1] <= b["box"][1] and b["box"][3] <= c["location"][1] + 42.0 for c in banks)
                         for b in stripes)
        check("M6 stripes over banks", over_banks and banks, "every stripe lies over a bank row")
    else:
        # slices placed as planned, with channels of at most 10 um
        slices = {n: c for n, c in components.items() if c["master"] == "dce_slice"}
        wrong = [f"{n} {slices[n]['orient'] if n in slices else 'missing'}" for n, o in SLICE_ORIENT.items()
                 if n not in slices or slices[n]["orient"] != o]
        check("slice orientation", not wrong, f"u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180; off: {wrong or 'none'}")
        if not wrong:
            width, height_slice = macros["dce_slice"]["size"]
            for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
                gap = slices[east]["location"][0] - (slices[west]["location"][0] + width)
                check(f"channel {west}-{east}", 0.0 < gap <= 10.0, f"{gap:.3f} um (at most 10)")
            band_low = slices["u_slice2"]["location"][1] + height_slice
            band_high = slices["u_slice0"]["location"][1]
            band_area = (band_high - band_low) * core_width
            taken = 0.0
            cells = 0.0
            for c in components.values():
                if c["location"] is None or c["master"] == "dce_slice":
                    continue
                width, height_cell = macros.get(c["master"], {}).get("size", (0.0, 0.0))
                y = c["location"][1]
                if y + height_cell <= band_low or y >= band_high:
                    continue
                if macros.get(c["master"], {}).get("class") == "BLOCK":
                    halo = c["halo"] or (0.0, 0.0, 0.0, 0.0)
                    taken += (width + halo[0] + halo[2]) * (height_cell + halo[1] + halo[3])
                else:
                    cells += width * height_cell
            band_utilization = 100.0 * cells / (band_area - taken)
            check("band utilization", band_utilization <= 60.0,
                  f"{band_high - band_low:.2f} um high, cells over free area {band_utilization:.1f}% (at most 60)")
        keepouts = [b for b in design["blockages"] if b["layer"] in ("M1", "M2", "M3", "M4", "M5")]
        check("slice keep-outs", len(keepouts) >= 20, f"{len(keepouts)} routing obstructions on M1 to M5 over the slices")

    # scan chains
    chain_lengths = {}
    problems = []
    flop_domain = {}
    for clock, first, count in settings["chains"]:
        for bit in range(first, first + count):
            port = f"scan_in[{bit}]"
            net = next((n for n, conns in design["nets"].items() if ("PIN", port) in conns), None)
            if net is None:
                problems.append(f"{port} has no net")
                continue
            flops, end = netlist.follow_chain(net)
            chain_lengths[bit] = len(flops)
            if end != ("port", f"scan_out[{bit}]"):
                problems.append(f"chain {bit} ends at {end}")
            for flop in flops:
                domain = netlist.clock_port(flop)
                flop_domain[flop] = domain
                if domain != clock:
                    problems.append(f"chain {bit}: {unescape(flop)} on {domain}, not {clock}")
                if any(fnmatch.fnmatchcase(unescape(flop), p) for p in settings["skip"]):
                    problems.append(f"chain {bit}: {unescape(flop)} is a synchronizer flop")
    expected_chains = sum(count for _, _, count in settings["chains"])
    plan = 16 if args.level == "slice" else 25
    check("scan chain count", len(chain_lengths) == expected_chains == plan,
          f"{len(chain_lengths)} chains stitched, {expected_chains} set, {plan} planned")
    longest = max(chain_lengths.values()) if chain_lengths else 0
    check("scan chain length", chain_lengths and longest <= int(settings["scan_max_length"]) and min(chain_lengths.values()) > 0,
          f"{sum(chain_lengths.values())} flops, longest chain {longest} (at most {settings['scan_max_length']})")
    check("scan chain ends", not problems, f"{len(problems)} problems: {problems[:4] or 'none'}")
    loose = [n for n, c in components.items() if c["master"].startswith("SDF") and n not in flop_domain]
    check("scan flops on chains", not loose, f"{len(loose)} scan flops on no chain: {[unescape(n) for n in loose[:3]] or 'none'}")
    for name, length in sorted(chain_lengths.items()):
        print(f"INFO  chain {name}: {length} flops")

    # scan_en reaches every scan flop and opens every clock gate
    enable_port = next((n for n, conns in design["nets"].items() if ("PIN", "scan_en") in conns), None)
    enable_nets = set(netlist.buffered(enable_port)) if enable_port else set()
    scan_cells = [n for n, c in components.items() if c["master"].startswith(("SDF", "ICG"))]
    closed = [unescape(n) for n in scan_cells if netlist.net_of.get((n, "SE")) not in enable_nets]
    gates = sum(1 for n in scan_cells if components[n]["master"].startswith("ICG"))
    check("scan enable", enable_port and not closed,
          f"{len(scan_cells) - len(closed)} scan flops and clock gates ({gates} gates) on the scan_en tree; off it: {closed[:3] or 'none'}")
    if args.level == "top":
        fabric = [b for c, f, n in settings["chains"] if c == "fabric_clk" for b in range(f, f + n)]
        check("fabric chain", fabric == [64], f"fabric_clk chains on bits {fabric} (plan: bit 64 alone)")
        missing = []
        for s in range(4):
            for k in range(16):
                bit = 16 * s + k
                net = next((n for n, conns in design["nets"].items() if ("PIN", f"scan_in[{bit}]") in conns), None)
                reached = netlist.buffered(net) if net else []
                if not any((f"u_slice{s}", f"scan_in[{k}]") in design["nets"][n] for n in reached):
                    missing.append(f"scan_in[{bit}]")
                net = netlist.net_of.get((f"u_slice{s}", f"scan_out[{k}]"))
                reached = netlist.buffered(net) if net else []
                if not any(("PIN", f"scan_out[{bit}]") in design["nets"][n] for n in reached):
                    missing.append(f"scan_out[{bit}]")
        check("slice chains", not missing,
              f"scan_in and scan_out[63:0] reach the slices' scan ports; missing: {missing[:4] or 'none'}")

    if failures:
        print(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("all floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
