#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, by eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_points: FAIL, {message}", flush=True)
    sys.exit(1)


def tcl_list(path, name):
    found = re.search(r"^set %s \{([^}]*)\}" % name, open(path).read(), re.M)
    if not found:
        fail(f"no {name} in {path}")
    return found.group(1).split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=900)
    options = parser.parse_args()

    # Inputs one folder below a real working folder, as the checker wants
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(options.released, os.path.join(inputs, "released.v"))
    shutil.copy(options.patched, os.path.join(inputs, "patched.v"))
    design = json.load(open(options.design))
    libraries = tcl_list(os.path.join(options.tech, "libraries.tcl"), "slow_libs") + \
        tcl_list(os.path.join(options.tech, "libraries.tcl"), "macro_libs")

    # Compare register by register
    command = ["eqcheck", "in/released.v", "in/patched.v", "--top", design["top"], "--paired",
               "--report", "report.json", "--log", "eqcheck.log", "--threads", str(options.threads),
               "--wall", str(options.wall)]
    for clock in design["clocks"]:
        command += ["--clock", clock["port"]]
    for library in libraries:
        command += ["--lib", library]
    print("eco_points: comparing the released and the patched netlists register by register", flush=True)
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(folder, "run.log"), "w").write(result.stdout)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report, exit {result.returncode}; see {folder}/run.log")
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        fail("the netlists are equivalent, so the patch changes nothing")
    if verdict != "NOT-EQUIVALENT" or result.returncode != 1:
        fail(f"verdict {verdict}, exit {result.returncode}; see {folder}/run.log")
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        fail(f"{diagnosis.get('undecided')} points undecided, {len(diagnosis.get('open') or [])} open")
    if "failing" not in diagnosis or "unmatched" not in diagnosis:
        fail("the report has no list of differing points")

    # Differing next states of paired registers
    points = []
    for item in diagnosis["failing"]:
        name, _, pin = item["candidate"].rpartition(":")
        if not name or pin != "data" or item["golden"] != item["candidate"]:
            fail(f"a differing point that is not a paired register's data: {item['candidate']}")
        points.append((name, "changed"))

    # Registers and clock gates of the patched netlist alone
    for item in diagnosis["unmatched"]:
        if item.get("design") != "candidate":
            fail(f"a released register without partner: {item.get('register')}")
        points.append((item["register"], "new"))
    if len(points) != diagnosis.get("failing_found", 0) + len(diagnosis["unmatched"]):
        fail("the report's counts and lists disagree")

    with open(options.out, "w") as out:
        out.write("register\tchange\n")
        for name, change in points:
            out.write(f"{name}\t{change}\n")
    changed = sum(1 for _, change in points if change == "changed")
    print(f"eco_points: {changed} registers changed, {len(points) - changed} new, listed in {options.out}", flush=True)


if __name__ == "__main__":
    main()
