#!/usr/bin/env python3
# Peak window check

import argparse
import re
import sys

UNITS = 12
DECODERS = 4
SLICES = 4
BANKS = 8
COPYING = "Mm"

LINE = re.compile(r"^PEAK_CYCLE (\d+) ([\d.]+) (\S{12}) (\S{4}) (\d+),(\d+),(\d+),(\d+)$")
FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) (-?\d+)$")
PERIOD = re.compile(r"^run peak, core clock ([\d.]+) ns$")

UNIT_STATES = {
    "m": "copying a long match, not granted",
    "S": "copying a match shorter than 17 bytes",
    "s": "copying a match shorter than 17 bytes",
    "L": "copying literals",
    "l": "copying literals",
    "W": "waiting on the ring or on its own write",
    ".": "bound with no step",
    "-": "idle",
}
DECODER_STATES = {
    "R": "emitting a record",
    ".": "running without output",
    "-": "not running a chunk",
}


def unit_name(unit):
    return f"u_slice{unit // 3} copy unit {unit % 3}"


def full_load(row):
    return all(state in COPYING for state in row["units"]) and row["decoders"] == "L" * DECODERS


def misses(row):
    found = []
    for unit, state in enumerate(row["units"]):
        if state not in COPYING:
            found.append(f"{unit_name(unit)} {UNIT_STATES.get(state, state)}")
    for decoder, state in enumerate(row["decoders"]):
        if state != "L":
            found.append(f"decoder {decoder} {DECODER_STATES.get(state, state)}")
    return found


def read_log(path):
    rows = []
    figures = {}
    period = None
    with open(path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.startswith("PEAK_CYCLE"):
                match = LINE.match(text)
                if not match:
                    raise ValueError(f"unparsed probe line: {text}")
                rows.append({
                    "cycle": int(match.group(1)),
                    "start": float(match.group(2)),
                    "units": match.group(3),
                    "decoders": match.group(4),
                    "banks": [int(match.group(5 + index)) for index in range(SLICES)],
                })
                continue
            match = FIGURE.match(text)
            if match:
                figures[match.group(1)] = int(match.group(2))
                continue
            match = PERIOD.match(text)
            if match:
                period = float(match.group(1))
    return rows, figures, period


def main():
    parser = argparse.ArgumentParser(prog="check_window.py")
    parser.add_argument("log")
    parser.add_argument("--shift", type=int, default=0, help="move the printed window by this many cycles")
    parser.add_argument("--widen", type=int, default=0, help="widen the printed window by this many cycles at each end")
    arguments = parser.parse_args()

    try:
        rows, figures, period = read_log(arguments.log)
    except (OSError, ValueError) as error:
        print(f"peak check: FAIL, {error}")
        return 1
    for name in ("peak_start_ns", "peak_end_ns"):
        if name not in figures:
            print(f"peak check: FAIL, no FIGURE {name} in {arguments.log}")
            return 1
    if period is None:
        print(f"peak check: FAIL, no core clock line in {arguments.log}")
        return 1
    if not rows:
        print(f"peak check: FAIL, no probe lines in {arguments.log}")
        return 1

    # apply a deliberate shift or widening
    start = figures["peak_start_ns"] + (arguments.shift - arguments.widen) * period
    end = figures["peak_end_ns"] + (arguments.shift + arguments.widen) * period
    print(f"peak check: window {start:.3f} to {end:.3f} ns, core clock {period} ns")
    if arguments.shift or arguments.widen:
        print(f"peak check: window moved by {arguments.shift} cycles and widened by {arguments.widen} at each end")

    # every cycle that overlaps the window
    inside = [index for index, row in enumerate(rows) if row["start"] < end and row["start"] + period > start]
    if not inside:
        print("peak check: FAIL, the probe saw no cycle in the window")
        return 1
    first, last = inside[0], inside[-1]
    if first == 0 or last == len(rows) - 1:
        print("peak check: FAIL, the window reaches past the probe's lines")
        return 1
    if any(rows[index + 1]["cycle"] != rows[index]["cycle"] + 1 for index in range(first, last)):
        print("peak check: FAIL, probe lines missing inside the window")
        return 1
    length = last - first + 1
    print(f"peak check: cycles {rows[first]['cycle']} to {rows[last]['cycle']}, {length} cycles")

    # every copy unit and every decoder at full load
    failures = 0
    for index in inside:
        row = rows[index]
        for miss in misses(row):
            if failures < 20:
                print(f"peak check: FAIL at cycle {row['cycle']} ({row['start']:.3f} ns): {miss}")
            failures += 1
    if failures:
        print(f"peak check: FAIL, {failures} misses in the window")
        return 1

    # the whole overlap around the window
    low = first
    while low > 0 and full_load(rows[low - 1]):
        low -= 1
    high = last
    while high < len(rows) - 1 and full_load(rows[high + 1]):
        high += 1
    print(f"peak check: overlap is cycles {rows[low]['cycle']} to {rows[high]['cycle']}, {high - low + 1} cycles,"
          f" {first - low} before and {high - last} after the window")

    # bank use against one access per bank and cycle
    accesses = sum(sum(rows[index]["banks"]) for index in inside)
    per_slice = [sum(rows[index]["banks"][slice_index] for index in inside) / length for slice_index in range(SLICES)]
    granted = sum(rows[index]["units"].count("M") for index in inside)
    print(f"peak check: bank accesses {accesses} of {SLICES * BANKS * length} slots"
          f" ({100.0 * accesses / (SLICES * BANKS * length):.1f}%), per slice and cycle "
          + " ".join(f"{value:.2f}" for value in per_slice) + f" of {BANKS}")
    print(f"peak check: copy steps granted in {100.0 * granted / (UNITS * length):.1f}% of unit cycles")
    print(f"FIGURE peak_window_cycles {length}")
    print("peak check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
