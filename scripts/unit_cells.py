#!/usr/bin/env python3
# Logic cells per unit of a synthesized netlist
#
# Registers, clock gates and macros keep their RTL names through synthesis,
# gates do not. Each gate is counted with the unit of the nearest named cell
# in its fan-out, or of its fan-in where it drives only ports.

import argparse
import collections
import re
import sys

# cells that the size check leaves out
SKIPPED = re.compile(r"^(BUF|HB\d|TIE)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")


def read_netlist(path):
    modules = collections.defaultdict(list)
    module = None
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "assign"):
                current = {"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                modules[module].append(current)
                continue
            match = PIN.match(line)
            if match and current is not None:
                current["pins"][match.group(1)] = match.group(2)
                continue
            if line.strip() == ");":
                current = None
    return modules


def main():
    parser = argparse.ArgumentParser(description="count logic cells per unit")
    parser.add_argument("netlist")
    parser.add_argument("--unit", action="append", default=[],
                        help="PATTERN=NAME: cells whose name matches the regular expression count as NAME")
    args = parser.parse_args()

    units = []
    for item in args.unit:
        pattern, _, label = item.partition("=")
        if not label:
            sys.exit(f"unit_cells: bad --unit {item}")
        units.append((re.compile(pattern), label))

    modules = read_netlist(args.netlist)
    instantiated = {cell["cell"] for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        sys.exit(f"unit_cells: cannot find one top module in {args.netlist}: {tops}")

    # flatten kept modules, renaming their local nets
    cells = []

    def flatten(module, prefix, nets):
        for cell in modules[module]:
            if cell["cell"] in modules:
                inner = {}
                for pin, net in cell["pins"].items():
                    inner[pin] = nets.get(net, prefix + net)
                flatten(cell["cell"], prefix + cell["name"] + ".", inner)
                continue
            pins = {pin: nets.get(net, prefix + net if prefix else net) for pin, net in cell["pins"].items()}
            cells.append({"cell": cell["cell"], "name": prefix + cell["name"], "pins": pins})

    flatten(tops[0], "", {})
    if not cells:
        sys.exit(f"unit_cells: no cells read from {args.netlist}")

    def unit_of(name):
        for pattern, label in units:
            if pattern.search(name):
                return label
        return None

    # nets: driver and loads
    loads = collections.defaultdict(list)
    drivers = {}
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads[net].append(index)

    named = [unit_of(cell["name"]) if not cell["name"].startswith("_") else None for cell in cells]

    # walk forward from each gate to the nearest named cell
    owner = list(named)
    pending = [index for index, unit in enumerate(owner) if unit is None]
    for _ in range(64):
        changed = False
        for index in pending:
            if owner[index] is not None:
                continue
            votes = collections.Counter()
            for pin, net in cells[index]["pins"].items():
                if pin in OUTPUT_PINS:
                    for load in loads.get(net, []):
                        if owner[load] is not None:
                            votes[owner[load]] += 1
            if votes:
                owner[index] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    # then backward, for gates that reach only ports
    for _ in range(64):
        changed = False
        for index in pending:
            if owner[index] is not None:
                continue
            for pin, net in cells[index]["pins"].items():
                if pin not in OUTPUT_PINS and net in drivers and owner[drivers[net]] is not None:
                    owner[index] = owner[drivers[net]]
                    changed = True
                    break
        if not changed:
            break

    counts = collections.Counter()
    for index, cell in enumerate(cells):
        if "_ASAP7_75t_" not in cell["cell"] or SKIPPED.match(cell["cell"]):
            continue
        counts[owner[index] or "other"] += 1

    total = sum(counts.values())
    print(f"{'unit':<28} {'logic cells':>12}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<28} {count:>12,}")
    print(f"{'total':<28} {total:>12,}")


if __name__ == "__main__":
    main()
