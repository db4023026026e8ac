#!/usr/bin/env python3
"""Equivalence job writer."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from equiv_result import InputError, read_spare_flops, unescape


def tcl_list(path, name):
    text = open(path).read()
    found = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
    if not found:
        sys.exit(f"equiv_job: no {name} in {path}")
    return found.group(1).split()


def drop_port(text, port):
    """Turn an output port of the netlist's top into an inner wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                  lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--stages", help="synthesis stages of the netlist, which guide the search")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--spares", help="spare list of the spare stage, whose flip-flops may go unread")
    parser.add_argument("--top", help="module to compare, in place of the design's top")
    parser.add_argument("--clock", action="append", help="clock input, in place of the design's clocks")
    parser.add_argument("--hold", action="append", metavar="INPUT=VALUE",
                        help="input held at a constant (default scan_en=0; 'none' holds nothing)")
    options = parser.parse_args()

    design = json.load(open(options.design))
    top = options.top or design["top"]
    libraries = tcl_list(os.path.join(options.tech, "libraries.tcl"), "slow_libs")
    macros = tcl_list(os.path.join(options.tech, "libraries.tcl"), "macro_libs")
    inputs = os.path.join(options.folder, "inputs")
    os.makedirs(inputs, exist_ok=True)

    # RTL reference without the scan outputs
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "--remove-port", "scan_out", "--threads", str(options.threads),
               "-o", reference]
    for library in libraries + macros:
        command += ["--lib", library]
    for assignment in options.parameter:
        command += ["-G", assignment]
    command += options.files
    print("equiv_job: writing the reference", flush=True)
    if subprocess.run(command).returncode:
        sys.exit("equiv_job: the reference could not be written")

    # Netlist copy without the scan outputs
    netlist = os.path.join(inputs, "netlist.v")
    netlist_text = drop_port(open(options.netlist).read(), "scan_out")
    with open(netlist, "w") as out:
        out.write(netlist_text)
    # Stages of the netlist's own synthesis guide the search. A change in metal only has none: its
    # netlist is the start's with spares wired in, and the patched RTL's stages mislead the search.
    hints = os.path.join(inputs, "stages")
    shutil.rmtree(hints, ignore_errors=True)
    if options.stages:
        shutil.copytree(options.stages, hints)

    # Spare flip-flops for the result reader
    # A pass in mode replace says nothing of registers that nothing reads, and the checker's own
    # let-off for them (unread: spare) goes only with its reset rules, which refuse the data registers
    # of this design that have no reset. The reader finds them in the netlist copy instead and holds
    # them to this list.
    if options.spares:
        try:
            flops = read_spare_flops(options.spares)
        except InputError as error:
            sys.exit(f"equiv_job: {error}")
        instances = {unescape(name) for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", netlist_text, re.M)}
        absent = sorted(set(flops) - instances)
        if absent:
            sys.exit(f"equiv_job: {len(absent)} spare flip-flops of {options.spares} are no scan flip-flop of the "
                     f"netlist, such as {absent[0]}")
        with open(os.path.join(options.folder, "spare_flops.tsv"), "w") as out:
            out.write(f"# {options.spares}\n")
            for name, domain in sorted(flops.items()):
                out.write(f"{name}\t{domain}\n")
        print(f"equiv_job: {len(flops)} spare flip-flops of {options.spares} listed for the reader", flush=True)

    # Job
    clocks = options.clock or [clock["port"] for clock in design["clocks"]]
    holds = {}
    for assignment in options.hold or ["scan_en=0"]:
        if assignment == "none":
            continue
        name, value = assignment.split("=", 1)
        holds[name] = int(value)
    job = {
        "input_paths": [["inputs/reference.v", "inputs/reference.v.boxes"],
                        ["inputs/netlist.v", "inputs/reference.v.boxes"]],
        "verilog_design1_top": top,
        "verilog_design2_top": top,
        "liberty_files": libraries + macros,
        "mode": "replace",
        "golden_x": "free",
        "coarse_cells": "true",
        "clock": clocks,
        "control_rule": "off",
        "constants": holds,
        "hints": ["inputs/stages"],
        "budget_wall_s": options.wall,
        "threads": options.threads,
        "report_json": "report.json",
    }
    if not options.stages:
        del job["hints"]
    if not holds:
        del job["constants"]
    with open(os.path.join(options.folder, "job.yaml"), "w") as out:
        for key, value in job.items():
            if key == "input_paths":
                out.write("input_paths:\n")
                for pair in value:
                    out.write("  - [" + ", ".join(f"'{path}'" for path in pair) + "]\n")
                continue
            if isinstance(value, dict):
                text = "{" + ", ".join(f"{k}: {v}" for k, v in value.items()) + "}"
            elif isinstance(value, list):
                text = json.dumps(value).replace('"', "'")
            elif isinstance(value, str):
                text = value if value in ("replace", "free", "true", "off") else f"'{value}'"
            else:
                text = str(value)
            out.write(f"{key}: {text}\n")
    print(f"equiv_job: job written to {options.folder}/job.yaml", flush=True)


if __name__ == "__main__":
    main()
