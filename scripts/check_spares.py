#!/usr/bin/env python3
"""Spare cell check of a level's layout"""

import argparse
import glob
import math
import os
import re
import sys

SUFFIX = "_ASAP7_75t_R"
CONTENTS = {
    "tie": "TIELOx1", "inv1": "INVx1", "inv2": "INVx2", "buf2": "BUFx2", "buf4": "BUFx4",
    "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
    "aoi22": "AOI22x1", "xor2": "XOR2x1", "ao22": "AO22x1", "dff": "DFFHQNx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
COUNTS = {"inv1": 2, "inv2": 1, "buf2": 1, "buf4": 1, "nand2": 2, "nor2": 2, "aoi21": 1,
          "oai21": 1, "aoi22": 1, "xor2": 1, "ao22": 1, "dff": 2, "tiehi": 1, "tielo": 1}
EXPECTED = {"tie": "TIELOx1"}
for kind, count in COUNTS.items():
    for index in range(count):
        EXPECTED[f"{kind}{index}"] = CONTENTS[kind]

# the flops that the groups at the fabric ports hold besides, on the fabric clock
FABRIC = {f"fabric_dff{index}": "DFFHQNx1" for index in range(2)}

SPARE = re.compile(r"^spare_g(\d{2,3})_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                       r"(?: \+ HALO .*)? ;$")

failures = []


def say(text):
    print(text, flush=True)


def check(name, ok, detail):
    say(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def stop(text):
    say(f"FAIL  {text}")
    sys.exit(1)


def read_lefs(paths):
    """Sizes and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"lef: {path} is missing")
        current = None
        pin = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "pins": {}}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path, keep_nets=True):
    """Components, their places and the connections of every net."""
    if not os.path.isfile(path):
        stop(f"def: {path} is missing")
    say(f"reading {path}")
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = float(match.group(1))
                elif re.match(r"COMPONENTS \d+ ;", line):
                    section = "components"
                elif re.match(r"NETS \d+ ;", line) and keep_nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    stop(f"def: line {number} of {path} is not a component: {line[:80]}")
                name, master, status, x, y, orient = match.groups()
                components[name] = {
                    "master": master, "status": status, "orient": orient,
                    "location": (int(x), int(y)) if status else None,
                }
                continue
            # keep a net's head, its name and connections, and skip its wires
            if " + " not in statement and not line.startswith("+"):
                statement += " " + line
            elif " + " not in statement:
                statement += " " + line[:1] + " "
            if not line.endswith(";"):
                continue
            head = statement.split(" + ", 1)[0].rstrip(" ;")
            statement = ""
            words = head.split()
            if not words or words[0] != "-":
                stop(f"def: net ending on line {number} of {path} does not start with '-'")
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    if units is None or not components:
        stop(f"def: {path} has no units or no components")
    if keep_nets and not nets:
        stop(f"def: {path} has no nets")
    unescaped = {}
    for name, component in components.items():
        unescaped[name.replace("\\", "")] = component
    say(f"read {len(unescaped)} components and {len(nets)} nets")
    return units, unescaped, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--floorplan-def", help="the DEF where the spares were first placed")
    parser.add_argument("--clock", required=True, help="port whose clock the spare flops take")
    parser.add_argument("--fabric-clock", help="port whose clock the fabric_dff flops take; "
                        "without it a group may hold none")
    parser.add_argument("--lef", action="append", default=[], help="LEF of further cells")
    parser.add_argument("--reach", type=float, default=20.0, help="largest register distance (um)")
    parser.add_argument("--share", type=float, default=1.0, help="least spare share of logic cells (%)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef
    if len(lefs) < 3:
        stop(f"lef: the kit's cell LEFs are not in {platform}")
    say(f"reading {len(lefs)} LEF files")
    macros = read_lefs(lefs)
    units, components, nets = read_def(args.def_file)

    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        master = components[inst]["master"]
        if master not in macros:
            return "UNKNOWN"
        return macros[master]["pins"].get(pin, "UNKNOWN")

    def size(inst):
        master = components[inst]["master"]
        if master not in macros or macros[master]["size"] is None:
            stop(f"lef: no size for {master} of {inst}")
        return macros[master]["size"]

    def centre(inst):
        x, y = components[inst]["location"]
        width, height = size(inst)
        return x / units + width / 2, y / units + height / 2

    # trace a clock pin back to its port through repeaters and clock gates
    def clock_source(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in nets[net] if i == "PIN" or direction(i, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                return driver_pin
            master = components[driver]["master"]
            if master.startswith("ICG"):
                net = net_of.get((driver, "CLK"))
            elif REPEATER.match(master):
                net = net_of.get((driver, "A"))
            else:
                return None
        return None

    # groups and their contents
    groups = {}
    widths = set()
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
            widths.add(len(match.group(1)))
    count = len(groups)
    numbers = sorted(groups)
    digits = max(2, len(str(count - 1)))
    check("group count", count > 0 and numbers == list(range(count)) and widths == {digits},
          f"{count} groups, numbered {numbers[0] if numbers else '-'} to {numbers[-1] if numbers else '-'}, "
          f"{'/'.join(str(w) for w in sorted(widths)) or '-'} digits (expected {digits})")
    if args.floorplan_def:
        _, reference, _ = read_def(args.floorplan_def, keep_nets=False)
        reference_groups = {int(SPARE.match(n).group(1)) for n in reference if SPARE.match(n)}
        check("groups kept", reference_groups == set(groups),
              f"{len(reference_groups)} groups in the floorplan, {count} in the layout")

    # A group holding any fabric_dff flop must hold the full set of them.
    faults = []
    fabric_groups = []
    for number, cells in sorted(groups.items()):
        expected = dict(EXPECTED)
        if args.fabric_clock and set(cells) & set(FABRIC):
            expected.update(FABRIC)
            fabric_groups.append(number)
        missing = sorted(set(expected) - set(cells))
        extra = sorted(set(cells) - set(expected))
        if missing or extra:
            faults.append(f"group {number:0{digits}d}: missing {missing or 'none'}, extra {extra or 'none'}")
        for suffix, name in cells.items():
            master = components[name]["master"]
            if suffix in expected and master != expected[suffix] + SUFFIX:
                faults.append(f"{name} is {master}, not {expected[suffix]}{SUFFIX}")
    fabric = f", {len(EXPECTED) + len(FABRIC)} in the {len(fabric_groups)} with fabric_dff flops" \
        if args.fabric_clock else ""
    check("group contents", not faults,
          f"{len(EXPECTED)} cells a group{fabric}, {len(faults)} faults {faults[:3] or ''}")

    # fabric flops: some group holds them, and the same groups as in the floorplan
    if args.fabric_clock:
        detail = f"{len(fabric_groups) * len(FABRIC)} fabric_dff flops in groups " \
                 f"{', '.join(f'{n:0{digits}d}' for n in fabric_groups) or 'none'}"
        kept = True
        if args.floorplan_def:
            planned = sorted({int(SPARE.match(n).group(1)) for n in reference
                              if SPARE.match(n) and SPARE.match(n).group(2) in FABRIC})
            kept = planned == fabric_groups
            detail += f"; the floorplan has them in {', '.join(f'{n:0{digits}d}' for n in planned) or 'none'}"
        check("fabric flops", bool(fabric_groups) and kept, detail)

    # connections: inputs on the group's tie, flops on the clock, outputs open
    faults = []
    for number, cells in sorted(groups.items()):
        tie_net = f"spare_g{number:0{digits}d}_lo"
        if tie_net not in nets:
            faults.append(f"no net {tie_net}")
            continue
        expected = set()
        for suffix, name in cells.items():
            master = components[name]["master"]
            if master not in macros:
                stop(f"lef: no LEF for {master}")
            for pin, pin_direction in macros[master]["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((name, pin))
                if suffix == "tie" and pin == "L":
                    expected.add((name, pin))
                    if net != tie_net:
                        faults.append(f"{name}/L drives {net}, not {tie_net}")
                elif pin_direction == "OUTPUT":
                    if net is not None and len(nets[net]) > 1:
                        faults.append(f"{name}/{pin} drives {net}")
                elif pin == "CLK" and suffix in FABRIC and not args.fabric_clock:
                    faults.append(f"{name} is a fabric flop, but no fabric clock is given")
                elif pin == "CLK":
                    clock = args.fabric_clock if suffix in FABRIC else args.clock
                    source = clock_source(name, pin)
                    if source != clock:
                        faults.append(f"{name}/CLK comes from {source}, not {clock}")
                else:
                    expected.add((name, pin))
                    if net != tie_net:
                        faults.append(f"{name}/{pin} is on {net}, not {tie_net}")
        others = sorted(set(nets[tie_net]) - expected)
        if others:
            faults.append(f"{tie_net} also reaches {others[:3]}")
    flops = sum(1 for cells in groups.values() for suffix in cells if suffix.startswith("dff"))
    fabric_flops = sum(1 for cells in groups.values() for suffix in cells if suffix in FABRIC)
    fabric = f", {fabric_flops} from {args.fabric_clock}" if args.fabric_clock else ""
    check("group connections", not faults,
          f"every input on the group's tie net, {flops} flops clocked from {args.clock}{fabric}, outputs open; "
          f"{len(faults)} faults {faults[:3] or ''}")

    # places: fixed, and where the floorplan put them
    spares = [name for cells in groups.values() for name in cells.values()]
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    check("spares fixed", not loose, f"{len(spares)} spare cells, not FIXED: {loose[:3] or 'none'}")
    if args.floorplan_def:
        moved = [name for name in spares if name not in reference
                 or (reference[name]["location"], reference[name]["orient"])
                 != (components[name]["location"], components[name]["orient"])]
        check("spares in place", not moved,
              f"{len(spares) - len(moved)} of {len(spares)} where the floorplan put them; moved: {moved[:3] or 'none'}")

    # distance from every register to the nearest group
    centres = []
    for number, cells in sorted(groups.items()):
        points = [centre(name) for name in cells.values() if components[name]["location"]]
        centres.append((number, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    registers = [name for name, c in components.items()
                 if REGISTER.match(c["master"]) and not SPARE.match(name)]
    if not registers or not centres:
        stop(f"distance: {len(registers)} registers and {len(centres)} groups")
    worst = (0.0, None, None)
    for name in registers:
        if components[name]["location"] is None:
            stop(f"distance: register {name} has no place")
        x, y = centre(name)
        distance, number = min((math.hypot(x - gx, y - gy), n) for n, gx, gy in centres)
        if distance > worst[0]:
            worst = (distance, name, number)
    check("register distance", worst[0] <= args.reach,
          f"{len(registers)} registers, the furthest {worst[0]:.1f} um from a group centre "
          f"({worst[1]} to group {worst[2]:0{digits}d}, at most {args.reach:.0f})")

    # share of the logic cells
    logic = [name for name, c in components.items() if not SPARE.match(name)
             and not NOT_LOGIC.match(c["master"]) and c["master"].endswith(("_R", "_L", "_SL"))]
    share = 100.0 * len(spares) / len(logic)
    check("spare share", share >= args.share,
          f"{len(spares)} spare cells in {count} groups, {share:.2f}% of {len(logic)} logic cells "
          f"(at least {args.share:.0f}%)")

    if failures:
        say(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
        return 1
    say("all spare checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
