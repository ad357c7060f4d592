#!/usr/bin/env python3
"""Windows covered by sign-off's DRC runs"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_hash import date_free_hash  # noqa: E402


def extent_of(path, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # join the layers' extents, leaving out rails and the boundary, which run across the die
    box = db.DBox()
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty() or extent.width() > 0.9 * die_width or extent.height() > 0.9 * die_height:
            continue
        box += extent
    if box.empty():
        raise ValueError(f"{path}: no shapes inside the die")
    return box


def main():
    parser = argparse.ArgumentParser(description="list the DRC windows of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--list", help="write every window here: run, file, hash and extent")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, each as FOLDER or LABEL=FOLDER")
    arguments = parser.parse_args()
    width, height = arguments.die
    total = math.ceil(width / arguments.window) * math.ceil(height / arguments.window)
    print(f"drc windows: die {width} x {height} um, {total} windows of {arguments.window} um")

    # a window is known by its GDS without dates, so equal windows of two runs count once
    seen = set()
    lines = []
    for run in arguments.runs:
        label, _, folder = run.rpartition("=")
        label = label or folder
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(os.path.basename(name)[6:-4]))
        if not files:
            print(f"drc windows: {folder} holds no window GDS", file=sys.stderr)
            return 1
        hashes = set()
        for path in files:
            hash_value = date_free_hash(path)[0][:16]
            box = extent_of(path, width, height)
            hashes.add(hash_value)
            lines.append(f"{label} {os.path.basename(path)} {hash_value} "
                         f"{box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
        if len(hashes) != len(files):
            print(f"drc windows: {folder}: {len(files)} files but {len(hashes)} distinct windows",
                  file=sys.stderr)
            return 1
        new = hashes - seen
        seen |= hashes
        print(f"{label}: {len(hashes)} windows, {len(new)} not in the runs before it, "
              f"{len(seen)} of {total} seen so far ({100.0 * len(seen) / total:.1f}%)")
    if arguments.list:
        with open(arguments.list, "w") as stream:
            stream.write("# Written by scripts/drc_windows.py: run, window file, sha256 of the window's GDS\n"
                         "# without dates (first 16), and the extent of its shapes in um (x1 y1 x2 y2), which\n"
                         "# cells and wires that cross the window's edge widen past the window itself\n")
            stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
