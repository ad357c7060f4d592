#!/usr/bin/env python3
# Metal-only ECO patch

import argparse
import fnmatch
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def say(text):
    print(f"eco: {text}", flush=True)


class Stop(Exception):
    pass


def plain(name):
    """Name as a key: DEF and Verilog escapes taken off."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(name):
    """Register names lose the suffix that synthesis adds for the flop's kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def vt_free(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)


# Liberty

class Function:
    """A Liberty expression, compiled to act on signatures."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.names = []
        body = self.parse_or()
        if self.position != len(self.tokens):
            raise Stop(f"cannot read the Liberty function '{text}'")
        self.run = eval(f"lambda v, M: ({body})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return " | ".join(terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary(self):
        token = self.take()
        if token == "!":
            return f"(~{self.parse_unary()} & M)"
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise Stop(f"unbalanced Liberty function '{self.text}'")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                self.names.append(token)
            result = f"v[{token!r}]"
        else:
            raise Stop(f"unexpected '{token}' in Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            result = f"(~{result} & M)"
        return result

    def verilog(self, names):
        """The expression in Verilog, with pins replaced by names."""
        text = self.text
        out = []
        for token in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']|\s+", text):
            if token.isspace():
                continue
            if token in names:
                out.append(names[token])
            elif token in ("*", "&"):
                out.append("&")
            elif token in ("+", "|"):
                out.append("|")
            elif token == "!":
                out.append("~")
            elif token == "0":
                out.append("1'b0")
            elif token == "1":
                out.append("1'b1")
            elif token == "'":
                raise Stop(f"postfix negation in '{text}' is not written out")
            else:
                out.append(token)
        return " ".join(out)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.directions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = False
        self.clocks = set()

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.ff:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        if not self.directions:
            return "empty"
        return "box"


LIBERTY_TOKEN = re.compile(
    r"[{}]|\b(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|\b(direction|function|next_state|clocked_on|clear|preset|data_in|enable|clock|"
    r"clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        group = None
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group(0)
            if token == "{":
                stack.append(group)
                group = None
                continue
            if token == "}":
                closed = stack.pop() if stack else None
                if closed and closed[0] == "cell":
                    cell = None
                continue
            if match.group(1):
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                group = (kind, argument)
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind == "ff" and cell:
                    cell.ff = {"state": [name.strip() for name in argument.split(",")]}
                elif kind == "latch" and cell:
                    cell.latch = {"state": [name.strip() for name in argument.split(",")]}
                continue
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            owner = next((entry for entry in reversed(stack) if entry), None)
            if cell is None or owner is None:
                continue
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif owner[0] in ("pin", "bus") and stack[-1] == owner:
                pin = owner[1]
                if attribute == "direction":
                    cell.directions[pin] = value
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif attribute == "function":
                    cell.outputs[pin] = Function(value)
                elif attribute == "clock" and value == "true":
                    cell.clocks.add(pin)
            elif owner[0] == "ff" and cell.ff is not None and stack[-1] == owner:
                cell.ff[attribute] = Function(value) if attribute != "clocked_on" else value
            elif owner[0] == "latch" and cell.latch is not None and stack[-1] == owner:
                cell.latch[attribute] = Function(value) if attribute != "enable" else Function(value)
    return cells


# netlists

class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.port_nets = {}
        self.places = {}
        self.raw = {}

    def connect(self, instance, pin, net):
        self.instances[instance][1][pin] = net

    def loads_and_drivers(self, cells):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(vt_free(master))
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = pin_direction(cell, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))


def pin_direction(cell, pin):
    if cell is None:
        return None
    base = pin.split("[")[0]
    return cell.directions.get(pin) or cell.directions.get(base)


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path, cells, top=None):
    """Read a gate netlist, flattened as the layout tools flatten it: instance/pin."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule", text, flags=re.S):
        module = Netlist()
        module.aliases = []
        module.children = []
        for statement in split_statements(body):
            tokens = VERILOG_TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                read_declaration(module, tokens)
            elif head == "assign":
                equal = tokens.index("=")
                left = expand(tokens[1:equal])
                right = expand(tokens[equal + 1:])
                if len(left) != len(right):
                    raise Stop(f"assign of unequal widths in {path}: {statement[:80]}")
                module.aliases += list(zip(left, right))
            elif head.startswith("(") or head in (")", ";"):
                continue
            else:
                read_instance(module, tokens, cells, path)
        modules[plain(name)] = module
    if not modules:
        raise Stop(f"no module in {path}")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise Stop(f"no module {top} in {path}")
    netlist = Netlist()
    aliases = []
    flatten(modules, top, "", {}, netlist, aliases)
    netlist.ports = dict(modules[top].ports)
    for port in netlist.ports:
        netlist.port_nets[port] = port
    if aliases:
        apply_aliases(netlist, aliases)
    return netlist


def flatten(modules, name, prefix, mapping, netlist, aliases):
    module = modules[name]

    def net_of(bit):
        if bit.startswith("1'b"):
            return bit
        return mapping.get(bit, prefix + bit)

    for instance, (master, pins) in module.instances.items():
        if plain(master) in modules:
            inner = {pin: net_of(bit) for pin, bit in pins.items()}
            flatten(modules, plain(master), prefix + instance + "/", inner, netlist, aliases)
        else:
            netlist.instances[prefix + instance] = (master, {pin: net_of(bit) for pin, bit in pins.items()})
    aliases += [(net_of(left), net_of(right)) for left, right in module.aliases]


def split_statements(body):
    statement = []
    for token in VERILOG_TOKEN.finditer(body):
        word = token.group(0)
        if word == ";":
            yield " ".join(statement)
            statement = []
        else:
            statement.append(word + (" " if word.startswith("\\") else ""))
    if statement:
        yield " ".join(statement)


def read_declaration(netlist, tokens):
    kind = tokens[0]
    index = 1
    low = high = None
    if index < len(tokens) and tokens[index] == "[":
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        index += 5
    names = [plain(token) for token in tokens[index:] if token != ","]
    if kind not in ("input", "output", "inout"):
        return
    for name in names:
        if high is None:
            netlist.ports[name] = kind
        else:
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                netlist.ports[f"{name}[{bit}]"] = kind


def expand(tokens):
    """Bits of a connection, MSB first: names, bits, constants and concatenations."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
            index += 1
            continue
        name = plain(token.strip())
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{name}[{tokens[index + 2]}]")
            index += 4
        else:
            bits.append(name)
            index += 1
    return bits


def read_instance(netlist, tokens, cells, path):
    master = plain(tokens[0])
    index = 1
    if tokens[index] == "#":
        raise Stop(f"parameters on instance of {master} in {path}")
    name = plain(tokens[index])
    index += 2
    pins = {}
    cell = cells.get(vt_free(master))
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        start = index + 3
        end = start
        while end < len(tokens):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        bits = expand(tokens[start:end])
        if len(bits) == 1 and (cell is None or pin in cell.directions):
            pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        index = end + 1
    netlist.instances[name] = (master, pins)


def apply_aliases(netlist, aliases):
    """Fold assign statements: each left name takes the right one's net."""
    rename = {}
    for left, right in aliases:
        if left != right:
            rename[left] = right

    def resolve(net):
        seen = 0
        while net in rename and seen < 100:
            net = rename[net]
            seen += 1
        return net

    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
    for port in netlist.ports:
        netlist.port_nets[port] = resolve(port)


def read_def(path):
    """Components with their places, pins and net connections of a DEF."""
    netlist = Netlist()
    section = None
    units = 1000
    net = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", pending)
                pending = ""
                if not match:
                    continue
                name = match.group(1)
                key = plain(name)
                netlist.instances[key] = (match.group(2), {})
                netlist.raw[key] = name
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
                if place:
                    netlist.places[key] = (int(place.group(2)) / units, int(place.group(3)) / units)
            elif section == "pins":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", pending)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", pending)
                use = re.search(r"\+\s+USE\s+(\w+)", pending)
                pending = ""
                if match and not (use and use.group(1) in ("POWER", "GROUND")):
                    port = plain(match.group(1))
                    netlist.ports[port] = direction.group(1).lower() if direction else "input"
                    netlist.port_nets[port] = plain(match.group(2))
                    netlist.raw["port:" + port] = match.group(1)
            elif section == "nets":
                if stripped.startswith("- "):
                    parts = stripped.split(None, 2)
                    net = plain(parts[1])
                    netlist.raw["net:" + net] = parts[1]
                    pending = parts[2] if len(parts) > 2 else ""
                    collecting = True
                elif net is not None and collecting:
                    pending += " " + stripped
                else:
                    continue
                head = re.split(r"\s\+\s|\s\+$|;", " " + pending + " ", maxsplit=1)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    if instance == "PIN":
                        continue
                    key = plain(instance)
                    if key in netlist.instances:
                        netlist.instances[key][1][plain(pin)] = net
                if len(head) > 1:
                    collecting = False
                    pending = ""
                else:
                    pending = ""
    return netlist


# simulation

def source_value(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


class Simulation:
    """Signatures of every net from random values of the sources."""

    def __init__(self, netlist, cells, held, seed, skip=()):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.items = {}
        self.kinds = {}
        self.enables = {}
        self.registers = {}
        self.undriven = set()
        netlist.loads_and_drivers(cells)
        self.run(held, seed, skip)

    def run(self, held, seed, skip):
        netlist, cells, values = self.netlist, self.cells, self.values
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for port, direction in netlist.ports.items():
            if direction == "input":
                net = netlist.port_nets.get(port)
                if net is not None:
                    values[net] = (MASK if held[port] else 0) if port in held else source_value("port:" + port, seed)

        # sources: registers, latches and boxes
        gates = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(vt_free(master))
            if cell is None and not any(net is not None for net in pins.values()):
                self.kinds[name] = "empty"
                continue
            if cell is None:
                raise Stop(f"no Liberty gives the pins of {master} ({name})")
            kind = cell.kind
            self.kinds[name] = kind
            if kind == "empty":
                continue
            if kind in ("flop", "latch"):
                if any(re.fullmatch(pattern, name) for pattern in skip):
                    continue
                group = cell.ff or cell.latch
                state = source_value("reg:" + register_key(name), seed)
                first, second = group["state"]
                positive = self.positive(group, cell)
                variables = {first: state if positive else ~state & MASK,
                             second: ~state & MASK if positive else state}
                for pin, function in cell.outputs.items():
                    if pins.get(pin) is not None:
                        values[pins[pin]] = function.run(variables, MASK)
                self.registers[register_key(name)] = name
            elif kind in ("box", "clock_gate"):
                for pin, net in pins.items():
                    direction = pin_direction(cell, pin)
                    if direction is None:
                        raise Stop(f"{master} has no pin {pin} in its Liberty ({name})")
                    if net is not None and direction != "input":
                        values[net] = source_value(f"box:{name}/{pin}", seed)
            else:
                gates.append(name)

        # logic in order of its inputs
        waiting = {}
        ready = []
        needs = {}
        for name in gates:
            master, pins = netlist.instances[name]
            cell = cells[vt_free(master)]
            missing = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None and net not in values:
                    waiting.setdefault(net, []).append(name)
                    missing += 1
            needs[name] = missing
            if missing == 0:
                ready.append(name)
        done = 0
        while True:
            while ready:
                name = ready.pop()
                done += 1
                for net in self.evaluate(name):
                    for follower in waiting.pop(net, ()):
                        needs[follower] -= 1
                        if needs[follower] == 0:
                            ready.append(follower)
            if done == len(gates):
                break
            # nets that nothing drives read 0
            stuck = [net for net in waiting if net not in netlist.drivers]
            if not stuck:
                loop = next(iter(waiting))
                raise Stop(f"combinational loop or unreadable driver at net {loop}")
            for net in stuck:
                self.undriven.add(net)
                values[net] = 0
                for follower in waiting.pop(net):
                    needs[follower] -= 1
                    if needs[follower] == 0:
                        ready.append(follower)

        # compared items: next states, outputs and the inputs of boxes
        for name, (master, pins) in netlist.instances.items():
            kind = self.kinds.get(name, "empty")
            cell = cells.get(vt_free(master))
            if kind in ("flop", "latch") and register_key(name) in self.registers:
                group = cell.ff or cell.latch
                variables = {pin: self.value(pins.get(pin)) for pin in cell.inputs}
                key = register_key(name)
                next_state = group.get("next_state") or group.get("data_in")
                value = next_state.run(variables, MASK)
                if not self.positive(group, cell):
                    value = ~value & MASK
                self.items["reg:" + key] = value
                for control in ("clear", "preset"):
                    if control in group:
                        self.items[f"{control}:{key}"] = group[control].run(variables, MASK)
                clock_pin = group.get("clocked_on") if cell.ff else None
                self.items["enable:" + key] = self.clock_enable(pins.get(clock_pin.strip('"')) if clock_pin else None)
            elif kind == "box":
                for pin, net in pins.items():
                    if pin_direction(cell, pin) != "input":
                        continue
                    if pin in cell.clocks or pin.split("[")[0] in cell.clocks:
                        self.items[f"enable:{name}/{pin}"] = self.clock_enable(net)
                    else:
                        self.items[f"box:{name}/{pin}"] = self.value(net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.items["out:" + port] = self.value(netlist.port_nets.get(port))

    @staticmethod
    def positive(group, cell):
        function = group.get("next_state") or group.get("data_in")
        variables = {pin: 0 for pin in cell.inputs}
        data = "D" if "D" in cell.inputs else cell.inputs[0]
        variables[data] = MASK
        return function.run(variables, MASK) == MASK

    def value(self, net):
        if net is None:
            return 0
        return self.values.get(net, 0)

    def evaluate(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[vt_free(master)]
        variables = {pin: self.value(pins.get(pin)) for pin in cell.inputs}
        written = []
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is not None:
                self.values[net] = function.run(variables, MASK)
                written.append(net)
        return written

    def clock_enable(self, net):
        """The product of the clock gates' enables on a register's clock path."""
        enable = MASK
        for _ in range(64):
            if net is None or net not in self.netlist.drivers:
                return enable
            instance, pin = self.netlist.drivers[net]
            if instance is None:
                return enable
            master, pins = self.netlist.instances[instance]
            cell = self.cells.get(vt_free(master))
            if cell is None:
                return enable
            if cell.clock_gate:
                gate = 0
                for input_pin in cell.inputs:
                    if input_pin.upper() in ("ENA", "EN", "E", "SE", "TE"):
                        gate |= self.value(pins.get(input_pin))
                enable &= gate
                clock = next((p for p in cell.inputs if p.upper() in ("CLK", "CK", "GCK")), None)
                net = pins.get(clock)
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                net = pins.get(cell.inputs[0])
            else:
                return enable
        return enable


# support of a net: the sources that reach it

class Support:
    def __init__(self, simulation):
        self.simulation = simulation
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist, cells = self.simulation.netlist, self.simulation.cells
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.memo or current in order:
                continue
            order.append(current)
            driver = netlist.drivers.get(current)
            if driver and driver[0] is not None and self.simulation.kinds.get(driver[0]) == "logic":
                master, pins = netlist.instances[driver[0]]
                for pin in cells[vt_free(master)].inputs:
                    if pins.get(pin) is not None and pins[pin] not in self.memo:
                        stack.append(pins[pin])
        for current in reversed(order):
            self.compute(current)
        return self.memo[net]

    def compute(self, net):
        netlist, cells = self.simulation.netlist, self.simulation.cells
        if net in self.memo:
            return
        driver = netlist.drivers.get(net)
        if driver is None:
            self.memo[net] = frozenset()
        elif driver[0] is None:
            self.memo[net] = frozenset(["port:" + driver[1]])
        else:
            instance, pin = driver
            kind = self.simulation.kinds.get(instance)
            if kind in ("flop", "latch"):
                self.memo[net] = frozenset(["reg:" + register_key(instance)])
            elif kind == "logic":
                master, pins = netlist.instances[instance]
                support = set()
                for input_pin in cells[vt_free(master)].inputs:
                    input_net = pins.get(input_pin)
                    if input_net is not None:
                        if input_net not in self.memo:
                            self.compute(input_net)
                        support |= self.memo[input_net]
                self.memo[net] = frozenset(support)
            else:
                self.memo[net] = frozenset([f"box:{instance}/{pin}"])


# settings

def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars eco_*]] {\n"
              "  puts [list $name [regsub -all {\\s+} [string trim [set $name]] { }]]\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Stop(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        parsed = tcl_list(line)
        settings[parsed[0]] = parsed[1]
    for name in ("eco_spare_kinds", "eco_radius", "eco_hold", "eco_max_gates", "eco_ignore"):
        if name not in settings:
            raise Stop(f"{path} sets no {name}")
    return settings


def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def settings_dict(text):
    words = tcl_list(text)
    return dict(zip(words[0::2], words[1::2]))


# spare cells

def spare_inventory(netlist, cells, settings):
    kinds = settings_dict(settings["eco_spare_kinds"])
    by_length = sorted(kinds, key=len, reverse=True)
    spares = {}
    for name, (master, pins) in netlist.instances.items():
        match = re.fullmatch(r"spare_g(\d+)_(\w+)", name)
        if not match:
            continue
        group, rest = match.group(1), match.group(2)
        kind = next((k for k in by_length if rest.startswith(k) and rest[len(k):].isdigit()), None)
        if kind is None:
            continue
        if vt_free(master) != kinds[kind]:
            raise Stop(f"spare {name} is a {master}, not the {kinds[kind]} of its kind")
        tie_net = f"spare_g{group}_lo"
        cell = cells[vt_free(master)]
        output_loads = [pin for pin in cell.outputs if pins.get(pin) and netlist.loads.get(pins[pin])]
        inputs_tied = all(pins.get(pin) == tie_net for pin in cell.inputs if pin not in cell.clocks
                          and not (cell.ff and pin == cell.ff.get("clocked_on")))
        free = not output_loads and inputs_tied
        spares[name] = {"group": group, "kind": kind, "master": master, "free": free,
                        "place": netlist.places.get(name)}
    return spares


# patch extraction

def find_cut(net, new_sim, old_sim, old_index, new_support, old_support, near, avoid):
    value = new_sim.values.get(net, 0)
    inverse = ~value & MASK
    support = new_support.of(net)
    best = None
    for candidate_value, inverted in ((value, False), (inverse, True)):
        for old_net in old_index.get(candidate_value, ()):
            if old_net in avoid or old_support.of(old_net) != support:
                continue
            distance = net_distance(old_sim.netlist, old_net, near)
            rank = (inverted, distance)
            if best is None or rank < best[0]:
                best = (rank, old_net, inverted)
        if best is not None:
            break
    return None if best is None else (best[1], best[2])


def net_distance(netlist, net, near):
    driver = netlist.drivers.get(net)
    if not driver or driver[0] is None or near is None:
        return 0.0
    place = netlist.places.get(driver[0])
    if place is None:
        return 0.0
    return math.hypot(place[0] - near[0], place[1] - near[1])


def sink_of(old, net, sink, chain):
    """Walk back through buffers with a single load, so that hold buffers stay in front of the sink."""
    cells = old.cells
    while True:
        driver = old.netlist.drivers.get(net)
        if not driver or driver[0] is None:
            return sink, net
        instance, pin = driver
        master, pins = old.netlist.instances[instance]
        cell = cells.get(vt_free(master))
        loads = old.netlist.loads.get(net, [])
        if (cell is None or cell.kind != "logic" or len(cell.inputs) != 1 or len(loads) != 1
                or cell.outputs[pin].text.strip("() ") != cell.inputs[0]
                or instance.startswith("spare_")):
            return sink, net
        chain.add(net)
        sink = (instance, cell.inputs[0])
        net = pins[cell.inputs[0]]


def plan(args):
    started = time.time()
    settings = read_settings(args.settings)
    held = {name: int(value) for name, value in settings_dict(settings["eco_hold"]).items()}
    radius = float(settings["eco_radius"])
    max_gates = int(settings["eco_max_gates"])
    tie_pair = tcl_list(settings.get("eco_tie_pair", ""))
    ignored = tcl_list(settings["eco_ignore"])
    kinds = settings_dict(settings["eco_spare_kinds"])
    substitutes = settings_dict(settings.get("eco_substitutes", ""))
    os.makedirs(args.out, exist_ok=True)

    say(f"reading Liberty ({len(args.liberty)} files)")
    cells = read_liberty(args.liberty)
    say(f"reading the start layout {args.start_def}")
    old_netlist = read_def(args.start_def)
    say(f"  {len(old_netlist.instances)} instances, {len(old_netlist.ports)} ports")
    say(f"reading the new netlist {args.new_netlist}")
    new_netlist = read_verilog(args.new_netlist, cells, args.top)
    say(f"  {len(new_netlist.instances)} instances, {len(new_netlist.ports)} ports")
    for netlist in (old_netlist, new_netlist):
        netlist.loads_and_drivers(cells)
    spare_pattern = [r"spare_g\d+_.*"]
    spares = spare_inventory(old_netlist, cells, settings)
    groups = sorted({spare["group"] for spare in spares.values()})
    say(f"{len(spares)} spare cells in {len(groups)} groups, {sum(s['free'] for s in spares.values())} free")

    edits = []
    touched = set()
    report = {"endpoints": [], "ties": [], "spares": [], "cuts": 0}

    # move revision nets between the cells of a tie pair
    tie_high, tie_low = tie_pair if tie_pair else (None, None)
    for name in sorted(old_netlist.instances if tie_pair else ()):
        if not name.endswith("." + tie_high):
            continue
        partner = name[: -len(tie_high)] + tie_low
        if partner not in old_netlist.instances:
            continue
        if name not in new_netlist.instances or partner not in new_netlist.instances:
            raise Stop(f"tie pair {name} is not in the new netlist")
        state = {}
        for label, netlist in (("old", old_netlist), ("new", new_netlist)):
            driving = []
            for cell_name in (name, partner):
                master, pins = netlist.instances[cell_name]
                output = next(iter(cells[vt_free(master)].outputs))
                net = pins.get(output)
                if net is not None and netlist.loads.get(net):
                    driving.append((cell_name, output, net))
            if len(driving) != 1:
                raise Stop(f"tie pair {name}: {len(driving)} cells drive loads in the {label} netlist")
            state[label] = driving[0]
        if state["old"][0] != state["new"][0]:
            old_cell, old_pin, net = state["old"]
            new_cell = state["new"][0]
            master, pins = old_netlist.instances[new_cell]
            new_pin = next(iter(cells[vt_free(master)].outputs))
            open_net = pins.get(new_pin)
            if open_net is not None and old_netlist.loads.get(open_net):
                raise Stop(f"{new_cell} already drives a net")
            say(f"tie pair: net {net} moves from {old_cell} to {new_cell}")
            edits.append(("disconnect", old_cell, old_pin, None))
            if open_net is not None:
                edits.append(("disconnect", new_cell, new_pin, None))
            edits.append(("connect", new_cell, new_pin, net))
            old_netlist.connect(new_cell, new_pin, net)

            # The freed cell takes the open net, so that the netlist keeps both cells connected.
            if open_net is not None:
                edits.append(("connect", old_cell, old_pin, open_net))
                touched.add(open_net)
            old_netlist.connect(old_cell, old_pin, open_net)
            touched.add(net)
            report["ties"].append({"net": net, "from": old_cell, "to": new_cell})
    old_netlist.loads_and_drivers(cells)

    say("simulating both netlists")
    old_sim = Simulation(old_netlist, cells, held, args.seed, spare_pattern)
    new_sim = Simulation(new_netlist, cells, held, args.seed)
    say(f"  {len(old_sim.items)} items in the layout, {len(new_sim.items)} in the new netlist")
    for label, simulation in (("layout", old_sim), ("new netlist", new_sim)):
        if simulation.undriven:
            say(f"  {len(simulation.undriven)} undriven nets in the {label}, read as 0")

    # changed items
    for simulation in (old_sim, new_sim):
        for key in [key for key in simulation.items if any(fnmatch.fnmatchcase(key, p) for p in ignored)]:
            del simulation.items[key]
    missing = sorted(key for key in new_sim.items if key not in old_sim.items)
    if missing:
        raise Stop(f"{len(missing)} items of the new netlist have no counterpart in the layout, "
                   f"first {missing[:5]}: a new register, port or block pin needs more than spare logic")
    changed = sorted(key for key, value in new_sim.items.items() if old_sim.items[key] != value)
    say(f"{len(changed)} items changed: {' '.join(changed[:20])}")
    for key in changed:
        if key.split(":")[0] in ("enable", "clear", "preset"):
            raise Stop(f"{key} changed: a clock gate or reset change is not patched with spare logic")

    # endpoints: the new net and the layout's sink for each changed item
    # Nets between a sink and its item take the new function, so no cut may use them.
    endpoints = []
    chain = set()
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "reg":
            old_name = old_sim.registers[name]
            new_name = new_sim.registers[name]
            old_master = old_netlist.instances[old_name][0]
            new_master, new_pins = new_netlist.instances[new_name]
            old_cell, new_cell = cells[vt_free(old_master)], cells[vt_free(new_master)]
            old_data = "D" if "D" in old_cell.inputs else None
            new_data = "D" if "D" in new_cell.inputs else None
            if old_data is None or new_data is None:
                raise Stop(f"register {name} has no D pin")
            new_net = new_pins[new_data]
            sink = (old_name, old_data)
            sink_net = old_netlist.instances[old_name][1][old_data]
        elif kind == "out":
            new_net = new_netlist.port_nets[name]
            sink = (None, name)
            sink_net = old_netlist.port_nets[name]
        else:
            instance, pin = name.split("/", 1)
            new_net = new_netlist.instances[instance][1][pin]
            sink = (instance, pin)
            sink_net = old_netlist.instances[instance][1][pin]
        if kind == "out":
            chain.add(sink_net)
        sink, sink_net = sink_of(old_sim, sink_net, sink, chain)

        # The patch takes the place of the gate that drives the sink now, so its spares are
        # sought there, or at the sink where that gate has no place.
        driver = old_netlist.drivers.get(sink_net)
        place = old_netlist.places.get(driver[0]) if driver and driver[0] else None
        if place is None and sink[0] is not None:
            place = old_netlist.places.get(sink[0])
        endpoints.append({"item": key, "new_net": new_net, "sink": sink, "old_net": sink_net, "place": place})
        say(f"  {key}: sink {sink[0] or 'port'}/{sink[1]} on net {sink_net}")

    # index of the layout's nets by signature
    avoid = {net for net in old_netlist.loads if net.startswith("spare_g")} | chain
    old_index = {}
    for net, value in old_sim.values.items():
        if net.startswith("1'b") or net in avoid:
            continue
        old_index.setdefault(value, []).append(net)
    new_support, old_support = Support(new_sim), Support(old_sim)

    # cones between the changed endpoints and nets that the layout has already
    gates = {}
    cuts = {}
    constants = {}
    places = [endpoint["place"] for endpoint in endpoints if endpoint["place"]]
    near = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)) if places else None
    for endpoint in endpoints:
        stack = [endpoint["new_net"]]
        while stack:
            net = stack.pop()
            if net in cuts or net in constants or net in gates:
                continue
            value = new_sim.values.get(net, 0)
            if net.startswith("1'b") or (value in (0, MASK) and not new_support.of(net)):
                constants[net] = 1 if value == MASK else 0
                continue
            match = find_cut(net, new_sim, old_sim, old_index, new_support, old_support, endpoint["place"], avoid)
            if match:
                cuts[net] = match
                continue
            driver = new_netlist.drivers.get(net)
            if not driver or driver[0] is None or new_sim.kinds.get(driver[0]) != "logic":
                raise Stop(f"net {net} of the new netlist has no equal in the layout and no logic driver")
            gates[net] = driver
            master, pins = new_netlist.instances[driver[0]]
            for pin in cells[vt_free(master)].inputs:
                if pins.get(pin) is not None:
                    stack.append(pins[pin])
            if len(gates) > max_gates:
                raise Stop(f"the changed cones need more than {max_gates} gates of the new netlist")
    say(f"patch: {len(gates)} gates of the new netlist, {len(cuts)} nets of the layout as inputs, "
        f"{len(constants)} constants")

    # write the patch as plain logic
    identifiers = {}

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    inputs = sorted({old_net for old_net, _ in cuts.values()})
    input_names = {old_net: f"cut{index}" for index, old_net in enumerate(inputs)}
    lines = []
    for net, (old_net, inverted) in sorted(cuts.items()):
        lines.append(f"  assign {identifier(net)} = {'~' if inverted else ''}{input_names[old_net]};")
    for net, value in sorted(constants.items()):
        lines.append(f"  assign {identifier(net)} = 1'b{value};")
    for net, (instance, pin) in sorted(gates.items()):
        master, pins = new_netlist.instances[instance]
        cell = cells[vt_free(master)]
        names = {input_pin: identifier(pins[input_pin]) for input_pin in cell.inputs if pins.get(input_pin)}
        lines.append(f"  assign {identifier(net)} = {cell.outputs[pin].verilog(names)};")
    outputs = []
    for index, endpoint in enumerate(endpoints):
        outputs.append(f"end{index}")
        lines.append(f"  assign end{index} = {identifier(endpoint['new_net'])};")
    patch_file = os.path.join(args.out, "patch.v")
    with open(patch_file, "w") as handle:
        ports = list(input_names.values()) + outputs
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for name in input_names.values():
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for net in identifiers:
            handle.write(f"  wire {identifiers[net]};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    say(f"wrote {patch_file}")

    # Map the patch onto the spare kinds, and where the spares of one kind run out within
    # reach, map it again without that kind, while kinds are left that can build logic.
    kind_of = {master: kind for kind, master in kinds.items()}
    free = {name: spare for name, spare in spares.items() if spare["free"]}
    left_out = []
    mapped = Netlist()
    assignment = {}
    liberty_files = write_spare_liberty(args.liberty, set(kinds.values()), args.out) if endpoints else []
    for attempt in range(1, len(kinds) + 1 if endpoints else 1):
        mapped = map_patch(args, patch_file, liberty_files, left_out, cells, attempt)
        for name, (master, pins) in mapped.instances.items():
            if vt_free(master) not in kind_of:
                raise Stop(f"the mapped patch uses {master}, which no spare kind provides")
        say(f"mapped patch, try {attempt}: {len(mapped.instances)} cells "
            f"({', '.join(sorted(kind_of[vt_free(m)] for m, _ in mapped.instances.values()))})")
        try:
            assignment = place_patch(mapped, endpoints, free, kind_of, substitutes, cells, near, radius)
            break
        except Exhausted as exhausted:
            say(f"  {exhausted}")
            options = [exhausted.kind] + tcl_list(substitutes.get(exhausted.kind, ""))
            left_out += [kinds[kind] for kind in options if kinds[kind] not in left_out]
            if exhausted.kind in ("tiehi", "tielo") or \
                    not any(kinds[k] not in left_out for k in ("nand2", "nor2", "aoi21", "oai21", "aoi22", "ao22")):
                raise Stop(f"the patch cannot be built from the spares within reach: {exhausted}")
    used = sorted(assignment.values())
    for name in sorted(assignment):
        spare = spares[assignment[name]]
        say(f"  {vt_free(mapped.instances[name][0])} {name} -> {assignment[name]} (group {spare['group']})")

    # nets of the mapped patch in the layout
    port_net = {}
    for old_net, name in input_names.items():
        port_net[name] = old_net
    mapped_drivers = {}
    for name, (master, pins) in mapped.instances.items():
        for pin, net in pins.items():
            if pin_direction(cells[vt_free(master)], pin) == "output":
                mapped_drivers[net] = (name, pin)
    existing = set(old_netlist.drivers) | set(old_netlist.loads)
    layout_net = {}

    def net_in_layout(net, group):
        if net in port_net:
            return port_net[net]
        if net.startswith("1'b"):
            if net == "1'b0":
                return f"spare_g{group}_lo"
            return constant_one(group)
        if net not in layout_net:
            base = f"eco{args.tag}_n{len(layout_net)}"
            while base in existing:
                base += "_"
            layout_net[net] = base
            edits.append(("net", None, None, base))
        return layout_net[net]

    ones = {}

    def constant_one(group):
        if group not in ones:
            tie = next((name for name, spare in sorted(free.items())
                        if spare["group"] == group and spare["kind"] == "tiehi" and name not in used), None)
            if tie is None:
                raise Stop(f"group {group} has no free tie-high cell")
            used.append(tie)
            net = f"eco{args.tag}_one_g{group}"
            edits.append(("net", None, None, net))
            edits.append(("connect", tie, "H", net))
            ones[group] = net
        return ones[group]

    for name in sorted(mapped.instances):
        master, pins = mapped.instances[name]
        spare = assignment[name]
        group = spares[spare]["group"]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            target = net_in_layout(net, group)
            if pin_direction(cells[vt_free(master)], pin) == "input":
                if target == f"spare_g{group}_lo":
                    continue
                edits.append(("disconnect", spare, pin, None))
            edits.append(("connect", spare, pin, target))
            touched.add(target)
        touched.add(f"spare_g{group}_lo")

    # move each sink onto its new net
    for index, endpoint in enumerate(endpoints):
        net = mapped.port_nets.get(f"end{index}", f"end{index}")
        instance, pin = endpoint["sink"]
        if net.startswith("1'b"):
            group = min(groups, key=lambda g: group_distance(spares, g, endpoint["place"]))
            target = net_in_layout(net, group)
        elif net in port_net:
            target = port_net[net]
        elif net in mapped_drivers:
            target = net_in_layout(net, None)
        else:
            raise Stop(f"output end{index} of the mapped patch has no driver")
        if instance is None:
            edits.append(("port", None, pin, target))
        else:
            edits.append(("disconnect", instance, pin, None))
            edits.append(("connect", instance, pin, target))
        touched.add(target)
        touched.add(endpoint["old_net"])
        report["endpoints"].append({"item": endpoint["item"], "sink": f"{instance or 'port'}/{pin}",
                                    "from": endpoint["old_net"], "to": target})

    # edits for the layout session
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        for action, instance, pin, net in edits:
            raw_instance = old_netlist.raw.get(instance, instance) if instance else ""
            raw_net = old_netlist.raw.get("net:" + net, net) if net else ""
            if action == "net":
                handle.write(f"eco_net {{{raw_net}}}\n")
            elif action == "disconnect":
                handle.write(f"eco_disconnect {{{raw_instance}}} {{{pin}}}\n")
            elif action == "connect":
                handle.write(f"eco_connect {{{raw_instance}}} {{{pin}}} {{{raw_net}}}\n")
            elif action == "port":
                raw_port = old_netlist.raw.get("port:" + pin, pin)
                handle.write(f"eco_port {{{raw_port}}} {{{raw_net}}}\n")
    with open(os.path.join(args.out, "touched.txt"), "w") as handle:
        for net in sorted(touched):
            handle.write(old_netlist.raw.get("net:" + net, net) + "\n")
    report.update({"spares": sorted(used), "cuts": len(cuts), "new_gates": len(gates),
                   "touched_list": sorted(touched),
                   "mapped_cells": len(mapped.instances), "touched_nets": len(touched),
                   "changed": changed, "seconds": round(time.time() - started, 1)})
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    say(f"plan: {len(changed)} changed items, {len(report['ties'])} tie moves, {len(used)} spare cells, "
        f"{len(touched)} nets to route again, {len(edits)} edits ({time.time() - started:.0f} s)")


class Exhausted(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


def map_patch(args, patch_file, liberty_files, left_out, cells, attempt):
    mapped_file = os.path.join(args.out, "mapped.v")
    command = args.mapper.split() + [os.path.abspath(patch_file), os.path.abspath(mapped_file), " ".join(left_out)] + \
        [os.path.abspath(path) for path in liberty_files]
    say(f"mapping the patch{' without ' + ' '.join(left_out) if left_out else ''}")
    with open(os.path.join(args.out, f"map{attempt}.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.out).returncode != 0:
            raise Stop(f"mapping the patch failed, see {args.out}/map{attempt}.log")
    return read_verilog(mapped_file, cells, "eco_patch")


def place_patch(mapped, endpoints, free, kind_of, substitutes, cells, near, radius):
    """Take for each mapped cell the nearest free spare to the logic that its sinks lose."""
    mapped.loads_and_drivers(cells)
    feeds = {}
    for index, endpoint in enumerate(endpoints):
        stack = [mapped.port_nets.get(f"end{index}", f"end{index}")]
        seen = set()
        while stack:
            net = stack.pop()
            driver = mapped.drivers.get(net)
            if not driver or driver[0] is None or driver[0] in seen:
                continue
            seen.add(driver[0])
            if endpoint["place"]:
                feeds.setdefault(driver[0], []).append(endpoint["place"])
            master, pins = mapped.instances[driver[0]]
            stack += [pins[pin] for pin in cells[vt_free(master)].inputs if pins.get(pin)]
    assignment = {}
    for name in sorted(mapped.instances):
        kind = kind_of[vt_free(mapped.instances[name][0])]
        options = [kind] + tcl_list(substitutes.get(kind, ""))
        targets = feeds.get(name)
        target = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets)) \
            if targets else near
        best = None
        for spare_name, spare in free.items():
            if spare["kind"] not in options or spare_name in assignment.values() or spare["place"] is None:
                continue
            distance = math.hypot(spare["place"][0] - target[0], spare["place"][1] - target[1]) if target else 0.0
            rank = (distance, options.index(spare["kind"]), spare_name)
            if best is None or rank < best[0]:
                best = (rank, spare_name)
        if best is None:
            raise Exhausted(kind, f"no free spare of kind {kind} ({' or '.join(options)}) is left")
        if best[0][0] > radius:
            raise Exhausted(kind, f"the nearest free spare of kind {kind} ({best[1]}) lies {best[0][0]:.1f} um "
                                  f"from the logic that it would replace, beyond the {radius} um radius")
        assignment[name] = best[1]
    return assignment


def group_distance(spares, group, place):
    if place is None:
        return 0.0
    distances = [math.hypot(s["place"][0] - place[0], s["place"][1] - place[1])
                 for s in spares.values() if s["group"] == group and s["place"]]
    return min(distances) if distances else float("inf")


def write_spare_liberty(paths, masters, folder):
    """Cut the kit's Liberty down to the spare kinds, for the mapping run."""
    written = []
    found = set()
    for path in paths:
        if "_RVT_" not in os.path.basename(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if not first:
            continue
        chosen = []
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in masters:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        chosen.append(text[match.start():index + 1])
                        break
            found.add(match.group(1))
        if chosen:
            name = os.path.join(folder, "spare_" + re.sub(r"\.gz$", "", os.path.basename(path)))
            with open(name, "w") as handle:
                handle.write(text[:first.start()] + "\n".join(chosen) + "\n}\n")
            written.append(name)
    missing = sorted(masters - found)
    if missing:
        raise Stop(f"no Liberty for the spare kinds {missing}")
    return written


# check after the layout edit

def check(args):
    started = time.time()
    settings = read_settings(args.settings)
    held = {name: int(value) for name, value in settings_dict(settings["eco_hold"]).items()}
    cells = read_liberty(args.liberty)
    say(f"reading {args.final_def}")
    final = read_def(args.final_def)
    new_netlist = read_verilog(args.new_netlist, cells, args.top)
    seed = args.seed + 1
    final_sim = Simulation(final, cells, held, seed, [r"spare_g\d+_.*"])
    new_sim = Simulation(new_netlist, cells, held, seed)
    ignored = tcl_list(settings["eco_ignore"])
    for key in [key for key in new_sim.items if any(fnmatch.fnmatchcase(key, p) for p in ignored)]:
        del new_sim.items[key]
    differ = sorted(key for key, value in new_sim.items.items()
                    if key not in final_sim.items or final_sim.items[key] != value)
    say(f"{len(new_sim.items)} items of the new netlist compared with the patched layout "
        f"(another seed), {len(differ)} differ")
    for key in differ[:10]:
        say(f"  differs: {key}")

    say(f"comparing placement and wiring with {args.start_def}")
    start_components, start_nets = def_sections(args.start_def)
    final_components, final_nets = def_sections(args.final_def)
    moved = sorted(name for name in set(start_components) | set(final_components)
                   if start_components.get(name) != final_components.get(name))
    rerouted = sorted(name for name in set(start_nets) | set(final_nets)
                      if start_nets.get(name) != final_nets.get(name))
    with open(args.plan) as handle:
        plan_report = json.load(handle)
    touched = set(plan_report.get("touched_list", []))
    say(f"{len(moved)} components added, removed or moved, {len(rerouted)} nets with other wiring "
        f"({time.time() - started:.0f} s)")
    for name in moved[:10]:
        say(f"  component changed: {name}")
    layers = {}
    for name in rerouted:
        for layer in set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", final_nets.get(name, ""))):
            layers[layer] = layers.get(layer, 0) + 1
    say("rerouted nets by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                                       or "none"))
    figures = {"items_differing": len(differ), "components_changed": len(moved), "nets_rerouted": len(rerouted),
               "rerouted_by_layer": layers,
               "spare_cells_used": len(plan_report["spares"]), "tie_moves": len(plan_report["ties"])}
    with open(args.out, "w") as handle:
        json.dump({"figures": figures, "rerouted": rerouted, "moved": moved, "differ": differ}, handle, indent=1)
    if differ or moved:
        raise Stop("the patched layout is not what the new netlist asks, or cells changed")
    say(f"check: pass, {len(plan_report['spares'])} spare cells used, {len(plan_report['ties'])} tie moves, "
        f"{len(rerouted)} nets rerouted")


def def_sections(path):
    """Component lines and each net's text, by name."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            stripped = line.strip()
            if section == "components":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    components[current] = stripped
                elif current:
                    components[current] += " " + stripped
            else:
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = [stripped]
                elif current:
                    nets[current].append(stripped)
    return components, {name: "\n".join(lines) for name, lines in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO patch")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "check"):
        command = commands.add_parser(name)
        command.add_argument("--settings", required=True, help="the level's eco.tcl")
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--new-netlist", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--start-def", required=True)
        command.add_argument("--seed", type=int, default=1)
    commands.choices["plan"].add_argument("--mapper", required=True, help="command that maps the patch")
    commands.choices["plan"].add_argument("--out", required=True, help="folder of the plan")
    commands.choices["plan"].add_argument("--tag", default="1", help="number of the ECO, in new net names")
    commands.choices["check"].add_argument("--final-def", required=True)
    commands.choices["check"].add_argument("--plan", required=True)
    commands.choices["check"].add_argument("--out", required=True, help="figures, JSON")
    args = parser.parse_args()
    try:
        plan(args) if args.command == "plan" else check(args)
    except Stop as stop:
        say(f"STOP {stop}")
        sys.exit(1)


if __name__ == "__main__":
    main()
