"""Scan chain tracer"""

# Reads a flat gate netlist, follows each chain from its scan_in bit to its
# scan_out bit through repeaters, scan flops and hardened blocks, and gives
# its length and whether the output is the input inverted.

import re

INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
MODULE = re.compile(r"^module (\S+)\s*\(", re.M)

REPEATER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
NEG_SCAN_FLOP = re.compile(r"^SDFL")


def split_bus(text):
    """List the bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


class Netlist:
    """Instances of one module and the loads of each net."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        names = MODULE.findall(text)
        if len(names) != 1:
            raise ValueError(f"{path}: expected one module, found {len(names)}")
        self.name = names[0]
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = split_bus(net)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    key = (name, pin, index)
                    if self.is_output(master, pin):
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        self.assigns = dict(re.findall(r"^ assign (\S+) = (\S+);", text, re.M))

    @staticmethod
    def is_output(master, pin):
        if master == "dce_slice":
            return pin == "scan_out"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    def master(self, name):
        return self.cells[name][0]


def follow(netlist, net, block_chains, port):
    """Walk from one net to the chain's output port."""
    length = 0
    inversions = 0
    steps = 0
    visited = set()
    while True:
        steps += 1
        if steps > 100000 or net in visited:
            raise RuntimeError(f"{netlist.name}: chain from {port} loops at {net}")
        visited.add(net)
        targets = []
        for name, pin, index in netlist.loads.get(net, []):
            master = netlist.master(name)
            if pin == "SI" and SCAN_FLOP.match(master):
                targets.append(("flop", name, pin, index))
            elif pin == "SI" and NEG_SCAN_FLOP.match(master):
                raise RuntimeError(f"{netlist.name}: falling-edge scan flop {name} on the chain from {port}")
            elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                targets.append(("repeater", name, pin, index))
            elif master == "dce_slice" and pin == "scan_in":
                targets.append(("block", name, pin, index))
        ends = [key for key, value in netlist.assigns.items() if value == net and key.startswith("scan_out[")]
        if net.startswith("scan_out["):
            ends.append(net)
        if ends:
            return length, inversions, ends[0]
        # keep only repeaters that lead on to the chain
        chain_targets = [t for t in targets if t[0] != "repeater"]
        repeaters = [t for t in targets if t[0] == "repeater"]
        if len(chain_targets) == 1:
            kind, name, pin, index = chain_targets[0]
        elif not chain_targets and len(repeaters) >= 1:
            kind, name, pin, index = pick_repeater(netlist, repeaters, block_chains)
        else:
            raise RuntimeError(
                f"{netlist.name}: chain from {port} branches or stops at net {net} ({len(chain_targets)} scan loads)")
        master, pins = netlist.cells[name]
        if kind == "flop":
            length += 1
            inversions += 1
            net = pins["QN"][0]
        elif kind == "repeater":
            if INVERTER.match(master):
                inversions += 1
            net = pins["Y"][0]
        else:
            block_length, block_inversions = block_chains[index]
            length += block_length
            inversions += block_inversions
            net = list(reversed(pins["scan_out"]))[index]


def pick_repeater(netlist, repeaters, block_chains):
    """Choose the repeater whose output reaches a scan load."""
    reaching = []
    for candidate in repeaters:
        net = netlist.cells[candidate[1]][1]["Y"][0]
        if reaches_chain(netlist, net, 0):
            reaching.append(candidate)
    if len(reaching) != 1:
        raise RuntimeError(f"{netlist.name}: {len(reaching)} repeaters lead on from one chain net")
    return reaching[0]


def reaches_chain(netlist, net, depth):
    if depth > 64:
        return False
    if net.startswith("scan_out[") or any(
            v == net and k.startswith("scan_out[") for k, v in netlist.assigns.items()):
        return True
    for name, pin, index in netlist.loads.get(net, []):
        master = netlist.master(name)
        if pin == "SI" or (master == "dce_slice" and pin == "scan_in"):
            return True
        if pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
            if reaches_chain(netlist, netlist.cells[name][1]["Y"][0], depth + 1):
                return True
    return False


def trace(netlist, width, block_chains=None):
    """Trace chains 0 to width-1; give a list of (length, inverted, flops)."""
    chains = []
    for bit in range(width):
        port = f"scan_in[{bit}]"
        length, inversions, end = follow(netlist, port, block_chains or {}, port)
        if end != f"scan_out[{bit}]":
            raise RuntimeError(f"{netlist.name}: chain from {port} ends at {end}")
        chains.append((length, inversions % 2))
    return chains


def count_scan_flops(netlist):
    return sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
