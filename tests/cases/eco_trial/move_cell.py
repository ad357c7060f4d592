#!/usr/bin/env python3
# One cell moved in a copy of a DEF

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with one placed component moved")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True, help="component name as the DEF writes it")
    parser.add_argument("--dx", type=int, default=0, help="DEF units")
    parser.add_argument("--dy", type=int, default=0, help="DEF units")
    args = parser.parse_args()

    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
    moved = 0
    section = None
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                match = pattern.match(line)
                if match:
                    x, y = int(match.group(2)) + args.dx, int(match.group(3)) + args.dy
                    print(f"move_cell: {args.cell} from ({match.group(2)} {match.group(3)}) to ({x} {y})")
                    line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
                    moved += 1
            target.write(line)
    if moved != 1:
        print(f"move_cell: FAIL {args.cell} found {moved} times in {args.def_file}")
        sys.exit(1)


if __name__ == "__main__":
    main()
