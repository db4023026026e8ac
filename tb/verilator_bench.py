#!/usr/bin/env python3
"""Testbench runs in Verilator with the kit's cell models."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from random_start import file_list

ROOT = Path(__file__).resolve().parent.parent

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error", re.M)


def replaced(design, replace):
    """The design description with files swapped for a case."""
    design = dict(design, files=list(design["files"]))
    for pair in replace:
        old, new = pair.split("=", 1)
        hits = [i for i, name in enumerate(design["files"]) if Path(name).name == old]
        if len(hits) != 1:
            sys.exit(f"verilator_bench: --replace {pair} matches {len(hits)} design files, not one")
        design["files"][hits[0]] = new
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--out", default="build/tb/verilator", help="folder for the build and the logs")
    parser.add_argument("--only", help="run only plusargs entries containing this text")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start values")
    parser.add_argument("--start", choices=("random", "zeros"), default="random",
                        help="start values of the design's and the bench's variables")
    parser.add_argument("--threads", type=int, default=4, help="threads of the build")
    parser.add_argument("--replace", action="append", default=[],
                        help="NAME=FILE: simulate FILE in place of the design file named NAME (for cases)")
    parser.add_argument("--expect-fail", metavar="ENTRY", action="append", default=[],
                        help="a plusargs entry that must fail; every other entry must pass (for cases)")
    args = parser.parse_args()

    verilator = shutil.which("verilator")
    if not verilator:
        sys.exit("verilator_bench: verilator is not on PATH")
    design = json.loads((ROOT / args.design).read_text())
    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    files = file_list(replaced(design, args.replace), out)
    bench = design["bench"]
    timescale = bench.get("timescale", "1ns/1ps")

    # Build
    build = out / "obj"
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", timescale,
               "-j", str(args.threads), "--top-module", bench["top"], "--Mdir", str(build),
               "-o", "bench", "-f", str(files)]
    print("verilator_bench: building", flush=True)
    with open(out / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not (build / "bench").exists():
        print((out / "build.log").read_text()[-3000:])
        sys.exit(f"verilator_bench: FAIL, the bench did not build (exit {result.returncode})")

    # Runs
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in bench["plusargs"] if not args.only or args.only in entry]
    if not runs:
        sys.exit(f"verilator_bench: FAIL, no bench entry contains {args.only!r}")
    for entry in args.expect_fail:
        if entry not in runs:
            sys.exit(f"verilator_bench: FAIL, --expect-fail {entry!r} is not a bench entry that runs")
    failed, passed, wrong = [], 0, []
    for entry in runs:
        name = entry.replace("+", "").replace(" ", ",")
        plusargs = entry.split() + [f"+period_ns={period}", "+verilator+rand+reset+" + ("2" if args.start == "random" else "0"),
                                    f"+verilator+seed+{args.seed}"]
        log = out / f"{name}.log"
        print(f"run {name} ...", flush=True)
        with open(log, "w") as handle:
            try:
                result = subprocess.run([str(build / "bench")] + plusargs, cwd=ROOT, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=600)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        text = log.read_text()
        bench_lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
        ok = (code == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and not FAILURE.search(text))
        print(f"  {'pass' if ok else 'FAIL'} (exit {code}), log {log.relative_to(ROOT)}", flush=True)
        if ok:
            passed += 1
        else:
            failed.append(entry)
        if ok == (entry in args.expect_fail):
            wrong.append(entry)

    for entry in failed:
        print(f"failed: {entry}")
    print(f"{passed} passed, {len(failed)} failed")
    if args.expect_fail:
        if wrong:
            for entry in wrong:
                print(f"verilator_bench: case FAIL, {entry!r} {'passed' if entry in args.expect_fail else 'failed'}")
            return 1
        print(f"verilator_bench: case PASS, the {len(args.expect_fail)} expected entries failed and the rest passed")
        return 0
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
