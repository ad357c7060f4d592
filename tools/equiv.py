#!/usr/bin/env python3
"""Equivalence of one level's netlist against its RTL."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def kit_libraries(macros):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")
            if len(found) != 1:
                fail(f"expected one {group} {vt} SS library, found {len(found)}")
            libs += found
    for macro in macros:
        path = f"{lib_dir}/{macro}.lib"
        if not os.path.isfile(path):
            fail(f"no Liberty for {macro}")
        libs.append(path)
    return libs


def drop_outputs(text, ports):
    """Turn output ports of the top module into plain wires."""
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)\)\s*;", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            fail(f"port {port} is not in the netlist's header")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
    return text


def mutate(text):
    """Swap the first AND2 gate for an OR2, for the check's own test."""
    gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_R(\s+\S+\s*\()", re.M)
    match = gate.search(text)
    if not match:
        fail("no AND2x2_ASAP7_75t_R gate to change")
    name = match.group(2).strip(" (")
    say(f"changing gate {name} from AND2 to OR2")
    return text[:match.start()] + match.group(1) + "OR2x2_ASAP7_75t_R" + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="RTL file list, one a line")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--job", required=True, help="job folder")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--drop", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--mutate", action="store_true", help="change one gate; the check must then fail")
    args = parser.parse_args()

    for path in (args.netlist, args.files, os.path.join(args.stages, "hints.lec")):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip()]
    libs = kit_libraries(args.macro)

    # eqcheck refuses paths through links and inputs in its own folder
    job = os.path.realpath(args.job)
    shutil.rmtree(job, ignore_errors=True)
    inputs = os.path.join(job, "in")
    os.makedirs(inputs)
    say(f"job in {job}")

    # write the reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", f"{inputs}/ref.v",
               "--findings", f"{inputs}/ref.found", "--threads", "4"]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.drop:
        command += ["--remove-port", port]
    say("writing the reference")
    with open(os.path.join(job, "ref.log"), "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"gatesyn ref failed, see {job}/ref.log")

    # an x of the RTL may take either value only where the RTL leaves it open
    with open(f"{inputs}/ref.found") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        fail("the reference was not written (stop in the findings)")
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if loose else "free"
    if loose:
        say(f"the RTL leaves values open ({', '.join(loose)}): golden_x dont_care")

    # copy the netlist, less the outputs that the RTL lacks
    with open(args.netlist) as handle:
        text = handle.read()
    text = drop_outputs(text, args.drop)
    if args.mutate:
        text = mutate(text)
    with open(f"{inputs}/net.v", "w") as handle:
        handle.write(text)
    shutil.copytree(args.stages, f"{inputs}/stages")

    # fill in the job
    with open(os.path.join(TOOLS, "equiv.yaml")) as handle:
        template = handle.read()
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    extra = "control_rule: off\n" if len(args.clock) > 1 else ""
    job_text = (template.replace("@TOP@", args.top).replace("@LIBS@", quoted(libs))
                .replace("@GOLDEN_X@", golden_x).replace("@CLOCKS@", quoted(args.clock))
                .replace("@WALL@", str(args.wall)).replace("@EXTRA@\n", extra))
    with open(os.path.join(job, "job.yaml"), "w") as handle:
        handle.write(job_text)

    say(f"running eqcheck, at most {args.wall} s")
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        fail(f"eqcheck ran past {args.wall + 300} s")
    with open(os.path.join(job, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
    if verdict:
        say(verdict[-1].split("[eqcheck] ", 1)[-1])
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or crashed")
    if args.mutate:
        # only a proven difference shows that the check catches the change
        if result.returncode != 1:
            fail(f"the changed netlist gave exit {result.returncode} ({meaning}), not 1")
        say(f"PASS the changed {args.top} netlist was found different")
        return
    if result.returncode != 0:
        fail(f"eqcheck exit {result.returncode} ({meaning}), see {job}/eqcheck.log")
    say(f"PASS {args.top} equivalent")


if __name__ == "__main__":
    main()
