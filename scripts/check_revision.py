#!/usr/bin/env python3
# Revision ties of a top netlist
#
# Takes the synthesized netlist, where the ties stay a module of their own, or
# a flat netlist from the layout, where their names carry the instance path.

import argparse
import re
import sys

INSTANCE = "u_regs.u_revision"
BITS = 8

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
TIE_PIN = {"TIEHI": "H", "TIELO": "L"}


def say(text):
    print(f"check-revision: {text}", flush=True)


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def cells(body):
    found = []
    for match in CELL.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found.append((kind, name.lstrip("\\"), dict(PIN.findall(pins))))
    return found


def tie_net(cell):
    kind, _, pins = cell
    return pins.get(TIE_PIN.get(kind[:5], ""), "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dce_top")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        found = modules(handle.read())
    top_cells = cells(found.get(args.top, ""))
    if not top_cells:
        say(f"FAIL: no module {args.top}")
        return 1

    # readers of each net in the top
    readers = {}
    for kind, name, pins in top_cells:
        for pin, net in pins.items():
            if not kind.startswith("TIE"):
                readers.setdefault(net, []).append(f"{name}/{pin}")

    # find the tie cells, and the top net that each one drives
    hierarchy = [cell for cell in top_cells if cell[1] == INSTANCE]
    ties = {}
    if hierarchy:
        kind, _, pins = hierarchy[0]
        nets = [net.strip() for net in pins.get("revision", "").strip("{} ").split(",")]
        port_nets = {f"revision[{BITS - 1 - position}]": net for position, net in enumerate(nets)}
        for cell in cells(found.get(kind, "")):
            ties[cell[1]] = (cell[0], port_nets.get(tie_net(cell), ""))
        say(f"ties in the kept module {kind}")
    else:
        prefix = INSTANCE + "/"
        for cell in top_cells:
            if cell[1].startswith(prefix):
                ties[cell[1][len(prefix):]] = (cell[0], tie_net(cell))
        say(f"ties in the flat netlist, {len(ties)} cells named {prefix}*")

    # both cells of every bit, and the revision bit from the one that is read
    errors = []
    revision = 0
    for bit in range(BITS):
        pair = {}
        for side, prefix in (("u_high", "TIEHI"), ("u_low", "TIELO")):
            cell = ties.get(f"g_bit[{bit}].{side}")
            if cell and cell[0].startswith(prefix):
                pair[side] = cell
            else:
                errors.append(f"bit {bit}: {side} ({prefix}) missing")
        if len(pair) < 2:
            continue
        read = [side for side, (_, net) in pair.items() if net and readers.get(net)]
        if len(read) != 1:
            errors.append(f"bit {bit}: {len(read)} cells of the pair drive logic, not one")
            continue
        revision |= (read[0] == "u_high") << bit

    for error in errors:
        say(f"FAIL: {error}")
    if errors:
        return 1
    say(f"pass: {2 * BITS} tie cells kept, every revision bit drives logic, revision 0x{revision:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
