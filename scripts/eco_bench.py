#!/usr/bin/env python3
"""Bench runs on the final netlists of an ECO"""

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
import scan_sim  # noqa: E402


def say(text):
    print(f"eco-bench: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the bench's source")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--test", action="append", required=True, help="bench run, as +test= takes it")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="command line of a simulator that compiles and runs at once")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    for path in (args.bench, args.slice_netlist, args.top_netlist):
        if not os.path.exists(path):
            say(f"FAIL: no file {path}")
            return 1

    # the cells' models, the memories' models, both netlists and the bench
    masters = set()
    for path in (args.slice_netlist, args.top_netlist):
        say(f"reading {path}")
        masters |= {master for master, _ in scan_chains.Netlist(path).cells.values()}
    vt_cells = os.path.join(args.build, "cells_vt.v")
    say(f"{scan_sim.write_vt_cells(vt_cells, masters)} L and SL cells modelled by their R twins")
    sources = [os.path.join(scan_sim.CELL_DIR, name) for name in scan_sim.CELL_FILES] + [vt_cells]
    sources += sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
    sources += [args.slice_netlist, args.top_netlist, args.bench]
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    failed = []
    for test in args.test:
        command = args.simulator.split() + ["-f", files, "--top", "dce_tb", f"+test={test}"]
        log_file = os.path.join(args.build, f"{test}.log")
        say(f"run {test} (log {log_file})")
        started = time.time()
        lines = []
        with open(log_file, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
            process.wait()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        passed = process.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS"
        say(f"{test}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s, exit {process.returncode}, "
            f"{verdicts[-1] if verdicts else 'no verdict'}")
        if not passed:
            for line in [line for line in lines if "FAIL" in line or "rror" in line][:5]:
                say(f"  {line}")
            failed.append(test)
    if failed:
        say(f"FAIL: {' '.join(failed)}")
        return 1
    say(f"PASS: {len(args.test)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
