#!/usr/bin/env python3
"""Windows covered by sign-off's DRC runs

Each window GDS of a sign-off DRC run holds the die's boundary and the shapes
of one window of the die's grid, with the cells and wires that cross the
window's edge. The window's grid cell is where the median centre of the
extents of its via layers falls, each weighted by its count of shapes. The
script fails if a window has no such layer, or if two windows of a run fall
in one grid cell or share a hash.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_hash import date_free_hash  # noqa: E402


def weighted_median(pairs):
    """the median of (value, weight) pairs"""
    pairs = sorted(pairs)
    half = sum(weight for _, weight in pairs) / 2.0
    running = 0
    for value, weight in pairs:
        running += weight
        if running >= half:
            return value
    raise ValueError("no weight")


def centre_of(path, pitch_x, pitch_y, layers):
    """the median centre of the via layers' extents on each axis, each layer weighted by its
    count of shapes, taking only the layers whose extent on that axis is at most a window
    and 1.5 um: the window clips them at its edge and halo (0.5 um); the cells that cross
    the edge are kept whole, so their layers and the lowest metals are not used"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in layers:
            continue
        extent = top.dbbox_per_layer(layer)
        if extent.empty():
            continue
        shapes = top.shapes(layer).size()
        if extent.width() <= pitch_x + 1.5:
            centres_x.append((extent.center().x, shapes))
        if extent.height() <= pitch_y + 1.5:
            centres_y.append((extent.center().y, shapes))
    if not centres_x or not centres_y:
        raise ValueError(f"{path}: no layer is clipped to the window on both axes")
    return weighted_median(centres_x), weighted_median(centres_y)


def main():
    parser = argparse.ArgumentParser(description="list the DRC windows of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--via-layers", default="25,35,45,55,65,75,85",
                        help="GDS numbers of the via layers that locate a window (the kit's V2 to V8)")
    parser.add_argument("--list", help="write every window here, and a map of the grid")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, each as FOLDER or LABEL=FOLDER")
    arguments = parser.parse_args()
    width, height = arguments.die
    via_layers = {int(number) for number in arguments.via_layers.split(",")}
    columns = math.ceil(width / arguments.window)
    rows = math.ceil(height / arguments.window)
    pitch_x, pitch_y = width / columns, height / rows
    total = columns * rows
    print(f"drc windows: die {width} x {height} um, {total} windows of {pitch_x:.3f} x {pitch_y:.3f} um "
          f"({columns} columns, {rows} rows)")

    # a window is known by its grid cell; its hash without dates must be its own within a run
    seen = {}
    lines = []
    for index, run in enumerate(arguments.runs):
        label, _, folder = run.rpartition("=")
        label = label or folder
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(os.path.basename(name)[6:-4]))
        if not files:
            print(f"drc windows: {folder} holds no window GDS", file=sys.stderr)
            return 1
        cells = set()
        hashes = set()
        for path in files:
            hash_value = date_free_hash(path)[0][:16]
            centre_x, centre_y = centre_of(path, pitch_x, pitch_y, via_layers)
            column = int(centre_x // pitch_x)
            row = int(centre_y // pitch_y)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"drc windows: {path}: centre ({centre_x}, {centre_y}) lies outside the die",
                      file=sys.stderr)
                return 1
            cells.add((column, row))
            hashes.add(hash_value)
            lines.append(f"{label} {os.path.basename(path)} {hash_value} column {column} row {row} "
                         f"x {column * pitch_x:.2f} to {(column + 1) * pitch_x:.2f} "
                         f"y {row * pitch_y:.2f} to {(row + 1) * pitch_y:.2f}")
        if len(cells) != len(files) or len(hashes) != len(files):
            print(f"drc windows: {folder}: {len(files)} files but {len(cells)} grid cells "
                  f"and {len(hashes)} hashes", file=sys.stderr)
            return 1
        new = cells - seen.keys()
        for cell in new:
            seen[cell] = index
        print(f"{label}: {len(cells)} windows, {len(new)} not in the runs before it, "
              f"{len(seen)} of {total} seen so far ({100.0 * len(seen) / total:.1f}%)")
    if arguments.list:
        marks = "".join(str(index + 1) if index < 9 else "+" for index in range(len(arguments.runs)))
        with open(arguments.list, "w") as stream:
            stream.write("# Written by scripts/drc_windows.py from the window GDS files of sign-off DRC runs.\n"
                         "# Each line: run, window file, sha256 of the window's GDS without dates (first 16),\n"
                         "# grid cell (column and row from the south-west corner) and its place in um.\n")
            stream.write("\n".join(lines) + "\n")
            stream.write(f"# Map of the grid, north at the top: the digit is the first run that drew the window\n"
                         f"# ({', '.join(f'{marks[i]} = {run.rpartition(chr(61))[0] or run}' for i, run in enumerate(arguments.runs))}),\n"
                         f"# and '.' a window that no run drew.\n")
            for row in reversed(range(rows)):
                stream.write("# " + "".join(marks[seen[(column, row)]] if (column, row) in seen else "."
                                            for column in range(columns)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
