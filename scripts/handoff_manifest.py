#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import sys
from pathlib import Path

LEVELS = ("dce_slice", "dce_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def expected_files(level):
    """Rows of (file, level, kind, corner, mode) that a level must hand off."""
    rows = [
        (f"{level}/{level}.gds", level, "layout", "all", "all"),
        (f"{level}/{level}.v", level, "netlist", "all", "all"),
        # one set of extraction rules serves every corner
        (f"{level}/{level}.spef", level, "parasitics", "all", "all"),
        (f"{level}/{level}.lef", level, "abstract", "all", "all"),
    ]
    rows += [(f"{level}/{level}.{mode}.sdc", level, "constraints", "all", mode) for mode in MODES]
    rows += [(f"{level}/{level}_{corner}.lib", level, "timing", corner.upper(), "func") for corner in CORNERS]
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("--manifest", default="MANIFEST.tsv", help="name of the manifest in the folder")
    args = parser.parse_args()

    rows = [row for level in LEVELS for row in expected_files(level)]
    faults = []

    # check every expected file
    for name, *_ in rows:
        path = args.handoff / name
        if not path.is_file():
            faults.append(f"missing {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty {name}")

    # refuse files that the manifest would not list
    listed = {row[0] for row in rows} | {args.manifest}
    for path in sorted(args.handoff.rglob("*")):
        name = path.relative_to(args.handoff).as_posix()
        if path.is_file() and name not in listed:
            faults.append(f"unexpected {name}")

    if faults:
        for fault in faults:
            print(f"handoff manifest: {fault}")
        print(f"handoff manifest: FAIL, {len(faults)} faults in {args.handoff}")
        return 1

    # sum and write
    lines = ["file\tlevel\tkind\tcorner\tmode\tsha256"]
    for name, level, kind, corner, mode in rows:
        print(f"handoff manifest: summing {name}", flush=True)
        lines.append("\t".join((name, level, kind, corner, mode, sha256(args.handoff / name))))
    (args.handoff / args.manifest).write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: pass, {len(rows)} files listed in {args.handoff / args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
