# Target checks of the final layouts

import argparse
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
VDD = 0.7
IR_FACTOR = 1.25
IR_LIMIT_PCT = 3.0
SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 10.0
CELL_PATTERN = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)

failures = []


def log(message):
    print(f"check_targets: {message}", flush=True)


def check(name, ok, figure, limit):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure} (limit {limit})", flush=True)
    if not ok:
        failures.append(name)


# read a level's fill cells by Tcl itself
def fill_masters(flow, level):
    script = f"set ::env(FLOW_DIR) {{{flow}}}\nsource {{{os.path.join(flow, level, 'setup.tcl')}}}\nputs $fill_masters\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0 or not result.stdout.split():
        raise SystemExit(f"FAIL  settings: tclsh could not read the fill cells of {level}: {result.stderr.strip()}")
    return set(result.stdout.split())


# count the SLVT share of one netlist's standard cells
def slvt_share(level, netlist):
    if not os.path.exists(netlist):
        check(f"SLVT share {level}", False, f"{netlist} is missing", f"{SLVT_LIMIT_PCT:.0f}%")
        return
    with open(netlist) as handle:
        text = handle.read()
    flavors = {"R": 0, "L": 0, "SL": 0}
    for match in CELL_PATTERN.finditer(text):
        flavors[match.group(2)] += 1
    total = sum(flavors.values())
    if total == 0:
        check(f"SLVT share {level}", False, f"no standard cells in {netlist}", f"{SLVT_LIMIT_PCT:.0f}%")
        return
    share = 100.0 * flavors["SL"] / total
    check(f"SLVT share {level}", share <= SLVT_LIMIT_PCT,
          f"{share:.1f}% of {total} cells (RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']})",
          f"at most {SLVT_LIMIT_PCT:.0f}%")


# read the LEFs of the cells, the macros and the slice's abstract
def read_lefs(slice_lef):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, name + ".lef") for name in
             ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x256", "fakeregfile_64x64")]
    lefs.append(slice_lef)
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"FAIL  lef: {missing[0]} is missing")
    return check_floorplan.read_lefs(lefs)


# measure the slice's utilization, fill left out, and its aspect
def slice_floorplan(def_file, macros, fills):
    if not os.path.exists(def_file):
        check("slice utilization", False, f"{def_file} is missing", "49 to 55%")
        check("slice aspect", False, f"{def_file} is missing", "1.44 to 1.76")
        return
    log(f"reading {def_file}")
    design = check_floorplan.read_def(def_file)
    rows = design["rows"]
    if not rows:
        raise SystemExit(f"FAIL  rows: {def_file} has no rows")
    width = max(r[2] for r in rows) - min(r[0] for r in rows)
    height = max(r[3] for r in rows) - min(r[1] for r in rows)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    area = 0.0
    for component in design["components"].values():
        if component["master"] in fills:
            continue
        size = macros.get(component["master"], {}).get("size", (0.0, 0.0))
        area += size[0] * size[1]
    utilization = 100.0 * area / (width * height)
    check("slice utilization", 49.0 <= utilization <= 55.0 and not unknown,
          f"{utilization:.1f}% of a {width:.1f} x {height:.1f} um core, fill left out, "
          f"unknown masters: {unknown[:3] or 'none'}", "target 52%, 49 to 55%")
    aspect = width / height
    check("slice aspect", 1.44 <= aspect <= 1.76, f"{aspect:.2f}:1", "target 1.6:1, 1.44 to 1.76")


# measure the channels between the slices at the top
def channels(def_file, macros):
    if not os.path.exists(def_file):
        for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            check(f"channel {west}-{east}", False, f"{def_file} is missing", f"at most {CHANNEL_LIMIT_UM:.0f} um")
        return
    log(f"reading {def_file}")
    design = check_floorplan.read_def(def_file)
    slices = {name: c for name, c in design["components"].items() if c["master"] == "dce_slice"}
    width = macros["dce_slice"]["size"][0]
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        if west not in slices or east not in slices:
            check(f"channel {west}-{east}", False, "a slice is missing from the DEF", f"at most {CHANNEL_LIMIT_UM:.0f} um")
            continue
        gap = slices[east]["location"][0] - (slices[west]["location"][0] + width)
        check(f"channel {west}-{east}", 0.0 < gap <= CHANNEL_LIMIT_UM, f"{gap:.3f} um",
              f"more than 0, at most {CHANNEL_LIMIT_UM:.0f} um")


# read the worst drop of each case and rail from an analysis log, mV
def log_drops(log_file):
    drops = {}
    case = net = None
    with open(log_file) as handle:
        for line in handle:
            match = re.match(r"ir: case (\S+) net (\S+)", line)
            if match:
                case, net = match.groups()
            match = re.match(r"Worstcase IR drop: (\S+) V", line)
            if match and case:
                drops[(case, net)] = float(match.group(1)) * 1e3
    return drops


# read the top's drop at each slice instance, mV
# The analysis writes a ground net's voltage either as its rise or as the
# supply less that rise, so the drop is the distance to the nearer rail.
def instance_drops(csv_file):
    drops = {}
    with open(csv_file) as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] in SLICES:
                voltage = float(row["Voltage"])
                drops[row["Instance"]] = 1e3 * min(voltage, VDD - voltage)
    return drops


# read sign-off's worst drop of a level, mV, or None
def signoff_drop(report_file):
    if not os.path.exists(report_file):
        return None
    with open(report_file) as handle:
        figures = json.load(handle).get("figures", {})
    value = figures.get("ir_drop_mv")
    return float(value) if value is not None else None


# gather the drops of each rail at peak power, mV: the slice alone, the top, the top at each slice
def ir_figures(ir_dir, signoff_dir):
    slice_signoff = signoff_drop(os.path.join(signoff_dir, "dce_slice", "report.json"))
    top_signoff = signoff_drop(os.path.join(signoff_dir, "dce_top", "report.json"))
    if slice_signoff is not None and top_signoff is not None:
        log(f"drops from sign-off's reports under {signoff_dir}")
        figures = {}
        for net in ("VDD", "VSS"):
            figures[net] = {"slice": slice_signoff, "top": top_signoff,
                            "at slice": {name: top_signoff for name in SLICES}}
        return figures, "sign-off's worst drop of each level, the top's worst taken at every slice"
    log(f"drops measured by the power grid's analysis in {ir_dir}")
    figures = {}
    for net in ("VDD", "VSS"):
        entry = {"slice": None, "top": None, "at slice": {}}
        slice_log = os.path.join(ir_dir, "ir_dce_slice.log")
        top_log = os.path.join(ir_dir, "ir_dce_top.log")
        top_csv = os.path.join(ir_dir, f"ir_dce_top_bumps_{net}.csv")
        if os.path.exists(slice_log):
            drops = log_drops(slice_log)
            cases = [drops[key] for key in (("pins", net), ("m7", net)) if key in drops]
            entry["slice"] = max(cases) if cases else None
        if os.path.exists(top_log):
            entry["top"] = log_drops(top_log).get(("bumps", net))
        if os.path.exists(top_csv):
            entry["at slice"] = instance_drops(top_csv)
        figures[net] = entry
    return figures, "measured drops, the slice's worse feed case taken for every instance"


def ir_checks(ir_dir, signoff_dir):
    figures, source = ir_figures(ir_dir, signoff_dir)
    limit_mv = IR_LIMIT_PCT / 100.0 * VDD * 1e3
    limit = f"{IR_LIMIT_PCT:.0f}% of {VDD} V, {limit_mv:.1f} mV, at {IR_FACTOR} times peak power"
    log(f"IR figures: {source}")
    for net, entry in figures.items():
        top = entry["top"]
        if top is None:
            check(f"IR top {net}", False, "no figure", limit)
        else:
            scaled = IR_FACTOR * top
            check(f"IR top {net}", scaled <= limit_mv,
                  f"{scaled:.2f} mV ({100 * scaled / 1e3 / VDD:.2f}%), {top:.2f} mV at peak", limit)
        for name in SLICES:
            at_slice = entry["at slice"].get(name)
            if entry["slice"] is None or at_slice is None:
                missing = "the slice's drop" if entry["slice"] is None else f"the top's drop at {name}"
                check(f"IR {name} {net}", False, f"no figure for {missing}", limit)
                continue
            scaled = IR_FACTOR * (entry["slice"] + at_slice)
            check(f"IR {name} {net}", scaled <= limit_mv,
                  f"{scaled:.2f} mV ({100 * scaled / 1e3 / VDD:.2f}%): slice {entry['slice']:.2f} mV "
                  f"and top {at_slice:.2f} mV at peak", limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-lef")
    parser.add_argument("--ir-dir")
    parser.add_argument("--signoff-dir")
    args = parser.parse_args()
    build = args.build
    slice_netlist = args.slice_netlist or os.path.join(build, "dce_slice", "final.v")
    top_netlist = args.top_netlist or os.path.join(build, "dce_top", "final.v")
    slice_def = args.slice_def or os.path.join(build, "dce_slice", "final.def")
    top_def = args.top_def or os.path.join(build, "dce_top", "final.def")
    slice_lef = args.slice_lef or os.path.join(build, "dce_slice", "abstract", "dce_slice.lef")
    ir_dir = args.ir_dir or os.path.join(build, "power")
    signoff_dir = args.signoff_dir or os.path.join(build, "signoff")

    # count the threshold voltages of each level's final netlist
    log("SLVT shares of the final netlists")
    slvt_share("dce_slice", slice_netlist)
    slvt_share("dce_top", top_netlist)

    # measure the slice's core and the channels at the top
    macros = read_lefs(slice_lef)
    slice_floorplan(slice_def, macros, fill_masters(args.flow, "dce_slice"))
    channels(top_def, macros)

    # hold the drops of both levels, summed, against the budget
    ir_checks(ir_dir, signoff_dir)

    if failures:
        print(f"FAILED: {len(failures)} target checks: {', '.join(failures)}")
        return 1
    print("all target checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
