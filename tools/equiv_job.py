#!/usr/bin/env python3
"""Equivalence job writer."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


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
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    options = parser.parse_args()

    design = json.load(open(options.design))
    top = design["top"]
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
    with open(netlist, "w") as out:
        out.write(drop_port(open(options.netlist).read(), "scan_out"))
    hints = os.path.join(inputs, "stages")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(options.stages, hints)

    # Job
    clocks = [clock["port"] for clock in design["clocks"]]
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
        "constants": {"scan_en": 0},
        "hints": ["inputs/stages"],
        "budget_wall_s": options.wall,
        "threads": options.threads,
        "report_json": "report.json",
    }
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
