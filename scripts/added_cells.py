#!/usr/bin/env python3
# Cells added after synthesis

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["floorplan", "place", "cts", "route", "final"]
LOGS = ["place", "cts", "route", "finish"]
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SPARE = re.compile(r"^spare_g\d+_")
HOLD = re.compile(r"^(.*/)?hold\d+$")

# Kinds of added cells: stage, name pattern, master pattern, kind. The first match wins,
# and a cell that matches none stops the script.
KIND_RULES = [
    ("place", r"^rebuffer\d+$", r"^(BUF|INV|CKINV)", "timing-driven placement buffers"),
    ("place", r"^(max_length|load_slew|wire)\d+$", r"^(BUF|INV)", "slew and length repair"),
    ("cts", r"^clkbuf_", r"^(BUF|INV|CKINV)", "clock tree buffers"),
    ("cts", r"^clock_trunk_\d+$", r"^BUF", "clock trunk"),
    ("cts", r"^clock_block_(root|west|east)$", r"^BUF", "block clock feed"),
    ("cts", r"^clock_(band|block)_delay\d*$", r"^BUF", "trunk balance delay"),
    ("cts", r"^rebuffer\d+$", r"^(BUF|INV)", "setup repair buffers"),
    ("cts", r"^remap\d+$", r".", "setup repair, rebuilt logic"),
    ("route", r"^block_pin_buffer\d*$", r"^BUF", "block-pin buffers"),
    ("route", r"^(max_length|load_slew|wire)\d+$", r"^(BUF|INV)", "slew and load repair"),
    ("route", r"^rebuffer\d+$", r"^(BUF|INV)", "setup repair buffers"),
    ("route", r"^remap\d+$", r".", "setup repair, rebuilt logic"),
    ("final", r"^(max_length|load_slew|wire)\d+$", r"^(BUF|INV)", "slew and load repair"),
    ("final", r"^rebuffer\d+$", r"^(BUF|INV)", "setup repair buffers"),
    ("final", r"^remap\d+$", r".", "setup repair, rebuilt logic"),
    (None, r"^hold\d+$", r"^(BUF|HB)", "hold repair"),
    (None, r"^port_buffer\d+$", r"^BUF", "port buffers"),
    (None, r".", r"^TIE(HI|LO)", "tie clones"),
]
KIND_RULES = [(stage, re.compile(name), re.compile(master), kind) for stage, name, master, kind in KIND_RULES]

HOLD_CLASSES = ["SRAM inputs", "slice pins", "scan inputs", "input ports", "scan paths", "output ports",
                "register to register"]


class Failure(Exception):
    pass


def say(text):
    print(f"added_cells: {text}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# read the cell views
def read_lef(path, masters):
    name = None
    pin = None
    with open(need(path)) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}, "lef": path}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: cannot read SIZE of {name}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if masters[name]["size"] is None:
                        raise Failure(f"{path}:{number}: macro {name} has no SIZE")
                    name = None
                    pin = None


# read the components of a DEF
def read_def(path):
    components = {}
    declared = None
    text = ""
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        else:
            raise Failure(f"{path}: no COMPONENTS section")
        for number, line in enumerate(handle, 1):
            if line.startswith("END COMPONENTS"):
                break
            text += line
            if not text.rstrip().endswith(";"):
                continue
            words = text.split()
            text = ""
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}: cannot read component line {number} after COMPONENTS: {line.strip()}")
            components[words[1].replace("\\", "")] = words[2]
        else:
            raise Failure(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} components, {len(components)} read")
    return components


# parse a gate netlist
TOKEN = re.compile(r"\s*(?:(/\*.*?\*/)|(//[^\n]*)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|([()\[\]{}.,;:=#]))", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(need(path)) as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        end = len(self.text)
        while True:
            match = TOKEN.match(self.text, position)
            if not match:
                if self.text[position:].strip() == "":
                    break
                self.fail(position, "unexpected text")
            position = match.end()
            if match.group(1) or match.group(2):
                continue
            if match.group(3) is not None:
                self.tokens.append(("id", match.group(3), match.start(3)))
            elif match.group(4) is not None:
                self.tokens.append(("id", match.group(4), match.start(4)))
            elif match.group(5) is not None:
                self.tokens.append(("const", match.group(5), match.start(5)))
            elif match.group(6) is not None:
                self.tokens.append(("num", match.group(6), match.start(6)))
            else:
                self.tokens.append(("sym", match.group(7), match.start(7)))
            if position >= end:
                break
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.module()
        del self.text

    def fail(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        start = self.text.rfind("\n", 0, position) + 1
        stop = self.text.find("\n", position)
        raise Failure(f"{self.path}:{line}: cannot parse netlist line ({what}): "
                      f"{self.text[start:stop if stop >= 0 else None].strip()[:120]}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail(len(self.text) - 1, "unexpected end")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(token[2], f"expected {value or kind}, found {token[1]}")
        self.index += 1
        return token

    def module(self):
        self.take("id", "module")
        name = self.take("id")[1]
        module = {"ports": [], "directions": {}, "widths": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        self.take("sym", "(")
        while self.peek()[1] != ")":
            token = self.take("id")
            if token[1] in ("input", "output", "inout", "wire"):
                self.fail(token[2], "ports declared in the header")
            module["ports"].append(token[1])
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        while True:
            token = self.peek()
            if token[0] != "id":
                self.fail(token[2], "statement")
            word = token[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                if len(left) != len(right):
                    self.fail(token[2], "assign of unequal widths")
                module["assigns"].extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        word = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("num")[1])
            self.take("sym", ":")
            low = int(self.take("num")[1])
            self.take("sym", "]")
            width = (high, low)
        while True:
            name = self.take("id")[1]
            if width:
                module["widths"][name] = width
            if word != "wire":
                module["directions"][name] = word
            token = self.take("sym")
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(token[2], "declaration")

    def expression(self, module):
        token = self.take()
        if token[0] == "const":
            digits = re.sub(r"^(\d+)'.*$", r"\1", token[1])
            return [f"const:{token[1]}"] * int(digits)
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                following = self.take("sym")
                if following[1] == "}":
                    return bits
                if following[1] != ",":
                    self.fail(following[2], "concatenation")
        if token[0] != "id":
            self.fail(token[2], "connection")
        name = token[1]
        if self.index < len(self.tokens) and self.peek()[1] == "[":
            self.take()
            bit = self.take("num")[1]
            if self.peek()[1] == ":":
                self.fail(token[2], "part select")
            self.take("sym", "]")
            return [f"{name}[{bit}]"]
        if name in module["widths"]:
            high, low = module["widths"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self, module):
        master = self.take("id")
        if self.peek()[1] == "#":
            self.fail(master[2], "parameters")
        name = self.take("id")[1]
        self.take("sym", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("sym", ".")
            pin = self.take("id")[1]
            self.take("sym", "(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("sym", ")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(self.peek()[2], "pin list")
        self.take("sym", ")")
        self.take("sym", ";")
        module["instances"].append((master[1], name, pins))

    def top(self):
        used = {master for module in self.modules.values() for master, _, _ in module["instances"]}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"{self.path}: expected one top module, found {tops}")
        return tops[0]

    def leaves(self, module_name=None, prefix=""):
        module_name = module_name or self.top()
        for master, name, pins in self.modules[module_name]["instances"]:
            if master in self.modules:
                yield from self.leaves(master, f"{prefix}{name}/")
            else:
                yield master, prefix + name, pins


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def category(name, master, masters):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if MACRO.match(master):
        return "macro"
    if masters[master]["class"] == "BLOCK":
        return "block"
    if SPARE.match(name):
        return "spare"
    return "logic"


def added_kind(stage, name, master):
    for rule_stage, name_rule, master_rule, kind in KIND_RULES:
        if rule_stage in (None, stage) and name_rule.search(name.rsplit("/", 1)[-1]) and master_rule.search(master):
            return kind
    return None


# read the counts that the stage logs print
# The flow scripts' own messages are matched here, the router's in a table under tools/.
FLOW_MESSAGES = {
    "clock trunk": [r"^trunk: (\d+) buffers"],
    "port buffers": [r"^ports: put a buffer at (\d+) ports"],
    "block-pin buffers": [r"^route: (\d+) block pins buffered"],
}
UNCOUNTED = {"timing-driven placement buffers", "block clock feed", "trunk balance delay", "setup repair, rebuilt logic"}


def read_messages(path):
    patterns = defaultdict(list)
    for kind, found in FLOW_MESSAGES.items():
        patterns[kind].extend(found)
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Failure(f"{path}:{number}: expected a kind and a pattern")
            try:
                re.compile(fields[1])
            except re.error as error:
                raise Failure(f"{path}:{number}: bad pattern: {error}")
            patterns[fields[0]].append(fields[1])
    return patterns


def read_log_counts(path, patterns):
    with open(need(path)) as handle:
        text = handle.read()
    counts = {}
    for kind, found in patterns.items():
        total = None
        for pattern in found:
            for value in re.findall(pattern, text, re.M):
                total = (total or 0) + int(value)
        counts[kind] = total
    counts["rounds"] = len(re.findall(r"^trunk: round \d+,", text, re.M))
    return counts


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot read line: {line.strip()[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read a power value: {line.strip()[:120]}")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def main():
    parser = argparse.ArgumentParser(description="count and classify the cells added after synthesis")
    parser.add_argument("--build", required=True, help="the level's build folder, such as build/dce_top")
    parser.add_argument("--level", required=True, choices=["top", "slice"])
    parser.add_argument("--power", help="sign-off's instances.tsv of the level")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="LEF of a hardened block (default: BUILD/../MASTER/abstract/MASTER.lef)")
    parser.add_argument("--messages", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools",
                                                           "repair_messages.tsv"),
                        help="table of the log messages that print repair counts")
    parser.add_argument("--out", required=True, help="folder for LEVEL.txt and LEVEL.json")
    args = parser.parse_args()
    try:
        report, summary = measure(args)
    except Failure as failure:
        print(f"added_cells: error: {failure}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{args.level}.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(args.out, f"{args.level}.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(report, end="")
    say(f"wrote {args.out}/{args.level}.txt and {args.level}.json")
    return 0


def measure(args):
    build = args.build.rstrip("/")
    files = {stage: os.path.join(build, f"{stage}.def") for stage in STAGES}
    files["synth"] = os.path.join(build, "synth", "synth.v")
    files["netlist"] = os.path.join(build, "final.v")
    for log in LOGS:
        files[f"log_{log}"] = os.path.join(build, "logs", f"{log}.log")
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if args.power and not os.path.isfile(args.power):
        missing.append(args.power)
    if missing:
        raise Failure("missing files: " + ", ".join(missing))

    # read the cell views
    masters = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(args.lef_dir, name), masters)
    for path in args.block_lef:
        read_lef(path, masters)
    say(f"read {len(masters)} cell views")

    # read every stage's components
    components = {}
    for stage in STAGES:
        say(f"reading {files[stage]}")
        components[stage] = read_def(files[stage])
    used = {master for stage in STAGES for master in components[stage].values()}
    for master in sorted(used - set(masters)):
        if MACRO.match(master):
            read_lef(os.path.join(args.lef_dir, f"{master}.lef"), masters)
        else:
            read_lef(os.path.join(os.path.dirname(build), master, "abstract", f"{master}.lef"), masters)
        if master not in masters:
            raise Failure(f"no LEF view of {master}")

    # read the synthesis netlist
    say(f"reading {files['synth']}")
    synth = Netlist(files["synth"])
    synth_cells = {}
    for master, name, _ in synth.leaves():
        if master not in masters:
            raise Failure(f"{files['synth']}: cell {name} of unknown master {master}")
        synth_cells[name] = master
    synth_std = {n: m for n, m in synth_cells.items() if category(n, m, masters) == "logic"}
    synth_counts = {
        "standard cells": len(synth_std),
        "buffers": sum(1 for m in synth_std.values() if re.match(r"^(BUF|HB)", m)),
        "inverters": sum(1 for m in synth_std.values() if re.match(r"^(INV|CKINV)", m)),
        "ties": sum(1 for m in synth_std.values() if m.startswith("TIE")),
        "macros": sum(1 for n, m in synth_cells.items() if category(n, m, masters) == "macro"),
        "blocks": sum(1 for n, m in synth_cells.items() if category(n, m, masters) == "block"),
        "area_um2": sum(area(masters, m) for m in synth_std.values()),
    }
    # Synthesis counts macros and blocks as logic cells, and buffers and ties not.
    synth_counts["logic cells by synthesis's count"] = (synth_counts["standard cells"] + synth_counts["macros"]
                                                        + synth_counts["blocks"] - synth_counts["buffers"]
                                                        - synth_counts["ties"])
    reported = None
    cells_report = os.path.join(build, "synth", "cells.rpt")
    if os.path.isfile(cells_report):
        with open(cells_report) as handle:
            found = re.search(r"^logic_cells\s+(\d+)", handle.read(), re.M)
        reported = int(found.group(1)) if found else None
    synth_counts["logic cells in cells.rpt"] = reported

    # find the stage that added each cell
    final = components["final"]
    first_stage = {}
    for stage in STAGES:
        for name in components[stage]:
            first_stage.setdefault(name, stage)
    problems = []
    rows = {}
    categories = Counter()
    unknown = []
    for name, master in final.items():
        kind_of = category(name, master, masters)
        categories[kind_of] += 1
        if kind_of != "logic":
            continue
        stage = first_stage[name]
        if stage == "floorplan":
            if name not in synth_cells:
                unknown.append(f"{name} ({master}, in floorplan.def but not in synthesis)")
                continue
            kind = "synthesis"
        else:
            kind = added_kind(stage, name, master)
            if kind is None:
                unknown.append(f"{name} ({master}, first in {stage}.def)")
                continue
        rows[name] = (stage, kind, master)
    if unknown:
        raise Failure(f"{len(unknown)} instances that no rule classifies, such as {', '.join(unknown[:5])}")
    for name in synth_std:
        if name not in components["floorplan"]:
            problems.append(f"synthesis cell {name} is missing from floorplan.def")

    # count the added cells by stage and kind, in the stage's own DEF and at the end
    table = defaultdict(lambda: {"in stage": 0, "final": 0, "area_um2": 0.0})
    for stage in STAGES[1:]:
        previous = components[STAGES[STAGES.index(stage) - 1]]
        for name, master in components[stage].items():
            if name in previous or first_stage[name] != stage or category(name, master, masters) != "logic":
                continue
            kind = added_kind(stage, name, master)
            if kind is None:
                raise Failure(f"no rule classifies {name} ({master}, first in {stage}.def)")
            table[(stage, kind)]["in stage"] += 1
    for name, (stage, kind, master) in rows.items():
        if kind == "synthesis":
            continue
        table[(stage, kind)]["final"] += 1
        table[(stage, kind)]["area_um2"] += area(masters, master)

    # count the cells that repair removed, by origin and the stage that removed them
    removed = defaultdict(lambda: Counter())
    for index, stage in enumerate(STAGES[1:], 1):
        previous = components[STAGES[index - 1]]
        for name, master in previous.items():
            if name in components[stage] or category(name, master, masters) != "logic":
                continue
            origin = "synthesis" if first_stage[name] == "floorplan" else f"added in {first_stage[name]}"
            shape = "repeaters" if REPEATER.match(master) else "other logic"
            removed[(stage, origin)][shape] += 1

    # compare with the logs
    patterns = read_messages(args.messages)
    log_counts = {stage: read_log_counts(files[f"log_{log}"], patterns) for stage, log in
                  zip(["place", "cts", "route", "final"], LOGS)}
    checks = []
    for (stage, kind), counts in sorted(table.items(), key=lambda item: (STAGES.index(item[0][0]), item[0][1])):
        logged = log_counts[stage].get(kind)
        if kind == "trunk balance delay":
            rounds = log_counts[stage]["rounds"]
            note = f"no count printed, {rounds} balance rounds logged"
        elif kind == "setup repair, rebuilt logic" and log_counts[stage].get("rebuilt cones") is not None:
            note = f"no count of cells printed, {log_counts[stage]['rebuilt cones']} cones rebuilt"
        elif kind in UNCOUNTED:
            note = "no count printed"
        elif kind not in patterns:
            raise Failure(f"no log message is known for {kind}")
        elif logged is None:
            note = "no message"
        elif logged != counts["in stage"]:
            note = f"DISAGREES by {counts['in stage'] - logged:+d}"
        else:
            note = "agrees"
        checks.append({"stage": stage, "kind": kind, "def": counts["in stage"], "log": logged, "note": note})
    for stage, log in zip(["place", "cts", "route", "final"], LOGS):
        for kind, logged in log_counts[stage].items():
            if kind in ("rounds", "repeaters removed", "rebuilt cones"):
                continue
            if logged and (stage, kind) not in table:
                if kind == "slew and length repair" and stage != "place":
                    continue
                if kind == "slew and load repair" and stage == "place":
                    continue
                checks.append({"stage": stage, "kind": kind, "def": 0, "log": logged,
                               "note": f"DISAGREES by {-logged:+d}"})
        logged = log_counts[stage].get("repeaters removed")
        if logged is not None:
            found = sum(counter["repeaters"] for (where, _), counter in removed.items() if where == stage)
            note = "agrees" if found == logged else f"DISAGREES by {found - logged:+d}"
            checks.append({"stage": stage, "kind": "repeaters removed", "def": found, "log": logged, "note": note})

    # trace the hold buffers
    say(f"reading {files['netlist']}")
    netlist = Netlist(files["netlist"])
    hold = trace_hold(netlist, masters, rows)

    # power
    power = None
    if args.power:
        say(f"reading {args.power}")
        power = read_power(args.power)

    summary = summarize(args, files, synth_counts, categories, rows, table, removed, checks, problems,
                        hold, power, masters, final)
    return render(summary), summary


def trace_hold(netlist, masters, rows):
    top = netlist.modules[netlist.top()]
    for module in netlist.modules:
        if module != netlist.top():
            raise Failure(f"{netlist.path}: expected a flat netlist, found module {module}")
    alias = {}
    for left, right in top["assigns"]:
        alias[left] = right
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    for name, direction in top["directions"].items():
        high_low = top["widths"].get(name)
        bits = [name] if not high_low else [f"{name}[{bit}]" for bit in range(min(high_low), max(high_low) + 1)]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", bit, None)
            else:
                loads[bit].append(("port", bit, None))
    for master, name, pins in top["instances"]:
        if master not in masters:
            raise Failure(f"{netlist.path}: instance {name} of unknown master {master}")
        cells[name] = master
        views = masters[master]["pins"]
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and pin in views else f"{pin}[{len(bits) - 1 - position}]"
                view = views.get(pin_bit) or views.get(pin)
                if view is None:
                    raise Failure(f"{netlist.path}: {master} has no pin {pin_bit} (instance {name})")
                if view["use"] in ("POWER", "GROUND") or net.startswith("const:"):
                    continue
                net = alias.get(net, net)
                if view["direction"] == "OUTPUT":
                    drivers[net] = ("cell", name, pin_bit)
                elif view["direction"] == "INPUT":
                    loads[net].append(("cell", name, pin_bit))
                else:
                    raise Failure(f"{netlist.path}: pin {master}/{pin_bit} has direction {view['direction']}")

    def pins_of(name):
        master = cells[name]
        inputs = [p for p, v in masters[master]["pins"].items() if v["direction"] == "INPUT" and v["use"] not in ("POWER", "GROUND")]
        outputs = [p for p, v in masters[master]["pins"].items() if v["direction"] == "OUTPUT"]
        return inputs, outputs

    outputs_of = {}
    inputs_of = {}
    for master, name, pins in top["instances"]:
        if HOLD.match(name) or REPEATER.match(master):
            inputs, outputs = pins_of(name)
            if len(inputs) != 1 or len(outputs) != 1:
                if HOLD.match(name):
                    raise Failure(f"hold buffer {name} ({master}) has no single input and output")
                continue
            if not pins.get(outputs[0]) or not pins.get(inputs[0]):
                if HOLD.match(name):
                    raise Failure(f"{netlist.path}: hold buffer {name} ({master}) has an open pin")
                continue
            outputs_of[name] = alias.get(pins[outputs[0]][0], pins[outputs[0]][0])
            inputs_of[name] = alias.get(pins[inputs[0]][0], pins[inputs[0]][0])

    holds = sorted(name for name in cells if HOLD.match(name))
    expected = sorted(name for name, row in rows.items() if row[1] == "hold repair")
    if holds != expected:
        raise Failure(f"final.v has {len(holds)} hold buffers, final.def {len(expected)}")

    # follow the hold chain forward to its sinks
    sinks_cache = {}

    def sinks(name):
        if name in sinks_cache:
            return sinks_cache[name]
        found = []
        for load in loads.get(outputs_of[name], []):
            if load[0] == "cell" and HOLD.match(load[1]):
                found.extend(sinks(load[1]))
            else:
                found.append(load)
        if not loads.get(outputs_of[name]):
            raise Failure(f"hold buffer {name} drives nothing")
        sinks_cache[name] = found
        return found

    def source(name):
        net = inputs_of[name]
        seen = 0
        head = name
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise Failure(f"net {net} before hold buffer {head} has no driver")
            if driver[0] == "cell" and HOLD.match(driver[1]):
                head = driver[1]
                net = inputs_of[head]
                seen += 1
                if seen > 10000:
                    raise Failure(f"hold chain through {name} loops")
                continue
            return head, driver

    def logical(driver):
        steps = 0
        while driver[0] == "cell" and driver[1] in inputs_of and not HOLD.match(driver[1]):
            driver = drivers.get(inputs_of[driver[1]])
            if driver is None:
                raise Failure("a repeater before a hold chain has an undriven input")
            steps += 1
            if steps > 1000:
                raise Failure("repeaters before a hold chain loop")
        return driver

    def sink_kind(sink):
        if sink[0] == "port":
            return "output port"
        master = cells[sink[1]]
        if MACRO.match(master):
            return "SRAM pin"
        if masters[master]["class"] == "BLOCK":
            return "slice pin"
        if REGISTER.match(master) and sink[2] == "SI":
            return "scan input pin"
        if REGISTER.match(master):
            return "register pin"
        return "logic pin"

    def source_kind(driver):
        if driver[0] == "port":
            return "scan_in port" if re.match(r"^scan_in\b", driver[1]) else "input port"
        master = cells[driver[1]]
        if MACRO.match(master):
            return "SRAM output"
        if masters[master]["class"] == "BLOCK":
            return "slice output"
        if REGISTER.match(master):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    result = {}
    heads = set()
    for name in holds:
        found = sinks(name)
        head, driver = source(name)
        heads.add(head)
        origin = logical(driver)
        kinds = {sink_kind(sink) for sink in found}
        from_kind = source_kind(origin)
        if "SRAM pin" in kinds:
            klass = "SRAM inputs"
        elif "slice pin" in kinds:
            klass = "slice pins"
        elif from_kind == "scan_in port":
            klass = "scan inputs"
        elif from_kind == "input port":
            klass = "input ports"
        elif "scan input pin" in kinds:
            klass = "scan paths"
        elif "output port" in kinds:
            klass = "output ports"
        else:
            klass = "register to register"
        sink_classes = set()
        for kind in kinds:
            sink_classes.add({"SRAM pin": "SRAM", "slice pin": "slice", "scan input pin": "SI"}.get(kind, "other"))
        result[name] = {"class": klass, "sinks": len(found), "sink kinds": sorted(kinds),
                        "mixed": len(sink_classes) > 1, "source": from_kind,
                        "driver": driver[1] if driver[0] == "port" else cells[driver[1]],
                        "head": head == name,
                        "endpoints": [f"{s[1]}/{s[2]}" if s[0] == "cell" else s[1] for s in found]}
    return result


def summarize(args, files, synth_counts, categories, rows, table, removed, checks, problems,
              hold, power, masters, final):
    logic_final = [name for name, row in rows.items()]
    summary = {
        "level": args.level,
        "build": os.path.abspath(args.build),
        "files": {key: os.path.abspath(path) for key, path in files.items()},
        "power_file": os.path.abspath(args.power) if args.power else None,
        "synthesis": synth_counts,
        "final": {
            "logic cells": len(logic_final),
            "logic cells, ties left out": sum(1 for n in logic_final if not rows[n][2].startswith("TIE")),
            "spares": categories["spare"],
            "taps and endcaps": categories["tap"],
            "fillers": categories["fill"],
            "decaps": categories["decap"],
            "ties": sum(1 for n in logic_final if rows[n][2].startswith("TIE")),
            "macros": categories["macro"],
            "blocks": categories["block"],
            "synthesis cells kept": sum(1 for row in rows.values() if row[1] == "synthesis"),
            "added cells kept": sum(1 for row in rows.values() if row[1] != "synthesis"),
            "logic area_um2": sum(area(masters, row[2]) for row in rows.values()),
            "spare area_um2": sum(area(masters, m) for n, m in final.items() if category(n, m, masters) == "spare"),
        },
        "added": [{"stage": stage, "kind": kind, **counts} for (stage, kind), counts in
                  sorted(table.items(), key=lambda item: (STAGES.index(item[0][0]), item[0][1]))],
        "removed": [{"stage": stage, "origin": origin, **dict(counter)} for (stage, origin), counter in
                    sorted(removed.items(), key=lambda item: (STAGES.index(item[0][0]), item[0][1]))],
        "log_checks": checks,
        "problems": problems,
    }

    # hold buffers by class and stage
    by_class = {}
    for klass in HOLD_CLASSES:
        entry = {}
        for stage in ("cts", "route", "final"):
            names = [n for n, h in hold.items() if h["class"] == klass and rows[n][0] == stage]
            entry[stage] = {"buffers": len(names), "area_um2": sum(area(masters, rows[n][2]) for n in names)}
        names = [n for n, h in hold.items() if h["class"] == klass]
        entry["chains"] = sum(1 for n in names if hold[n]["head"])
        entry["endpoints"] = len({e for n in names if hold[n]["head"] for e in hold[n]["endpoints"]})
        entry["mixed"] = sum(1 for n in names if hold[n]["mixed"])
        entry["sources"] = dict(Counter(hold[n]["source"] for n in names))
        by_class[klass] = entry
    summary["hold"] = {
        "buffers": len(hold),
        "chains": sum(1 for h in hold.values() if h["head"]),
        "mixed": sum(1 for h in hold.values() if h["mixed"]),
        "classes": by_class,
        "sink kinds by source": {f"{source} -> {kind}": count for (source, kind), count in sorted(Counter(
            (h["source"], kind) for h in hold.values() for kind in h["sink kinds"]).items())},
    }

    # area and power of each class
    groups = defaultdict(list)
    for name, (stage, kind, master) in rows.items():
        if kind == "synthesis":
            groups["synthesis cells"].append(name)
        elif kind == "hold repair":
            groups[f"hold: {hold[name]['class']}"].append(name)
        else:
            groups[kind].append(name)
    for name, master in final.items():
        kind_of = category(name, master, masters)
        if kind_of != "logic":
            groups[{"spare": "spares", "tap": "taps and endcaps", "fill": "fillers", "decap": "fillers",
                    "macro": "macros", "block": "blocks"}[kind_of]].append(name)
    classes = {}
    level_total = None
    if power is not None:
        level_total = [sum(values[i] for _, values in power.values()) for i in range(4)]
        absent = [n for n in final if n not in power]
        if absent:
            raise Failure(f"{len(absent)} logic cells have no row in {args.power}, such as {absent[:3]}")
        extra = [n for n in power if n not in final]
        cells_total = sum(values[3] for name, (master, values) in power.items()
                          if category(name, master, masters) not in ("macro", "block"))
        if extra:
            raise Failure(f"{len(extra)} rows of {args.power} name no cell of final.def, such as {extra[:3]}")
        mismatched = [n for n in rows if power[n][0] != rows[n][2]]
        if mismatched:
            raise Failure(f"{len(mismatched)} cells of {args.power} have another master than in final.def, "
                          f"such as {mismatched[:3]}")
    for group, names in groups.items():
        entry = {"cells": len(names), "area_um2": sum(area(masters, final[n]) for n in names)}
        if power is not None:
            sums = [sum(power[n][1][i] for n in names) for i in range(4)]
            entry.update({"internal_w": sums[0], "switching_w": sums[1], "leakage_w": sums[2], "total_w": sums[3],
                          "share_of_level": sums[3] / level_total[3] if level_total[3] else None,
                          "share_of_cells": (sums[3] / cells_total if cells_total and group not in ("macros", "blocks")
                                             else None)})
        classes[group] = entry
    summary["classes"] = classes
    if power is not None:
        summary["level_power_w"] = {"internal": level_total[0], "switching": level_total[1],
                                    "leakage": level_total[2], "total": level_total[3], "rows": len(power),
                                    "standard cells": cells_total}
    added = [n for n, row in rows.items() if row[1] != "synthesis"]
    entry = {"cells": len(added), "area_um2": sum(area(masters, final[n]) for n in added)}
    if power is not None:
        sums = [sum(power[n][1][i] for n in added) for i in range(4)]
        entry.update({"internal_w": sums[0], "switching_w": sums[1], "leakage_w": sums[2], "total_w": sums[3],
                      "share_of_level": sums[3] / level_total[3] if level_total[3] else None,
                      "share_of_cells": sums[3] / cells_total if cells_total else None})
    summary["added_total"] = entry
    return summary


def render(summary):
    lines = []
    add = lines.append
    synthesis = summary["synthesis"]
    final = summary["final"]
    add(f"Cells added after synthesis, {summary['level']} ({summary['build']})")
    add("")
    add("Logic cells are standard cells other than fillers, taps and endcaps, decaps and spares;")
    add("tie cells count. Macros and blocks are not cells here.")
    add("")
    add(f"{'synthesis standard cells':<44}{synthesis['standard cells']:>10}")
    add(f"{'  buffers, inverters, ties':<44}{synthesis['buffers']:>10}{synthesis['inverters']:>8}{synthesis['ties']:>6}")
    counted = synthesis["logic cells by synthesis's count"]
    reported = synthesis["logic cells in cells.rpt"]
    add(f"{'  logic cells by synthesis count':<44}{counted:>10}"
        f"   (cells.rpt: {reported if reported is not None else 'not read'})")
    add(f"{'  area (um2)':<44}{synthesis['area_um2']:>10.1f}")
    add(f"{'final logic cells':<44}{final['logic cells']:>10}")
    add(f"{'  synthesis cells kept, added cells kept':<44}{final['synthesis cells kept']:>10}{final['added cells kept']:>8}")
    add(f"{'  area (um2)':<44}{final['logic area_um2']:>10.1f}")
    for key in ("ties", "spares", "taps and endcaps", "decaps", "fillers", "macros", "blocks"):
        add(f"{'  ' + key:<44}{final[key]:>10}")
    add("")
    add("Added cells by stage and kind (the stage is that of the first DEF that holds the cell)")
    add(f"{'stage':<10}{'kind':<36}{'in stage':>9}{'final':>8}{'area um2':>10}")
    for row in summary["added"]:
        add(f"{row['stage']:<10}{row['kind']:<36}{row['in stage']:>9}{row['final']:>8}{row['area_um2']:>10.1f}")
    add(f"{'':<10}{'total':<36}{sum(r['in stage'] for r in summary['added']):>9}"
        f"{sum(r['final'] for r in summary['added']):>8}{sum(r['area_um2'] for r in summary['added']):>10.1f}")
    add("")
    add("Cells removed, by the stage whose DEF first lacks them")
    add(f"{'stage':<10}{'origin':<28}{'repeaters':>10}{'other logic':>12}")
    for row in summary["removed"]:
        add(f"{row['stage']:<10}{row['origin']:<28}{row.get('repeaters', 0):>10}{row.get('other logic', 0):>12}")
    add("")
    add("Counts against the logs (DEF: cells new in the stage's own DEF)")
    add(f"{'stage':<10}{'kind':<36}{'DEF':>7}{'log':>7}  note")
    for row in summary["log_checks"]:
        logged = "-" if row["log"] is None else row["log"]
        add(f"{row['stage']:<10}{row['kind']:<36}{row['def']:>7}{logged:>7}  {row['note']}")
    for problem in summary["problems"]:
        add(f"problem: {problem}")
    add("")
    hold = summary["hold"]
    add(f"Hold buffers by endpoint class ({hold['buffers']} buffers in {hold['chains']} chains, "
        f"{hold['mixed']} with sinks of more than one class)")
    add(f"{'':<22}{'clock tree stage':>18}{'route stage':>18}{'finish':>18}")
    add(f"{'class':<22}" + f"{'buffers':>9}{'um2':>9}" * 3 + f"{'chains':>8}{'endpoints':>10}{'mixed':>7}")
    for klass, entry in hold["classes"].items():
        line = f"{klass:<22}"
        for stage in ("cts", "route", "final"):
            line += f"{entry[stage]['buffers']:>9}{entry[stage]['area_um2']:>9.1f}"
        add(line + f"{entry['chains']:>8}{entry['endpoints']:>10}{entry['mixed']:>7}")
    add("Sink kinds by source (a buffer counts once for each kind of sink it reaches)")
    for key, count in hold["sink kinds by source"].items():
        add(f"  {key:<44}{count:>7}")
    add("")
    power = "level_power_w" in summary
    add("Area and power over the peak window by class" if power else "Area by class (no power file given)")
    header = f"{'class':<36}{'cells':>8}{'area um2':>10}"
    if power:
        header += f"{'internal mW':>12}{'switch mW':>10}{'leak mW':>9}{'total mW':>10}{'level':>8}{'cells':>8}"
    add(header)

    def share(value):
        return f"{100 * value:>7.2f}%" if value is not None else f"{'-':>8}"

    order = ["synthesis cells"] + [row["kind"] for row in summary["added"]]
    order = [g for g in dict.fromkeys(order) if g in summary["classes"]]
    order += sorted(g for g in summary["classes"] if g.startswith("hold: "))
    order += [g for g in ("spares", "taps and endcaps", "fillers", "macros", "blocks") if g in summary["classes"]]
    entries = [(group, summary["classes"][group]) for group in order if group != "hold repair"]
    entries.append(("added cells, all kinds", summary["added_total"]))
    for group, entry in entries:
        line = f"{group:<36}{entry['cells']:>8}{entry['area_um2']:>10.1f}"
        if power:
            line += (f"{entry['internal_w'] * 1e3:>12.3f}{entry['switching_w'] * 1e3:>10.3f}"
                     f"{entry['leakage_w'] * 1e3:>9.3f}{entry['total_w'] * 1e3:>10.3f}"
                     f"{share(entry['share_of_level'])}{share(entry['share_of_cells'])}")
        add(line)
    if power:
        level = summary["level_power_w"]
        add(f"{'level total (' + str(level['rows']) + ' rows)':<54}{level['internal'] * 1e3:>12.3f}"
            f"{level['switching'] * 1e3:>10.3f}{level['leakage'] * 1e3:>9.3f}{level['total'] * 1e3:>10.3f}")
        add(f"{'standard cells (macros and blocks left out)':<85}{level['standard cells'] * 1e3:>10.3f}")
    add("")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
