#!/usr/bin/env python3
"""Proof that the free enable's d2_valid stuck at 1 leaves the block unchanged,
with a mutant that does change it as the proof's bad input."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODULES = ["mdc_clock_gate", "mdc_compact_select", "mdc_expand", "mdc_unpack", "mdc_bank"]
FREE_ENABLE = "assign free_enable = d2_valid && d2_last && !d2_malformed && (d2_generation == generation);"

# The proof holds only if the free enable reaches the rest of the block
# through each bank's free and nowhere else.
READERS = {
    "mdc_unpack.sv": (2, [FREE_ENABLE]),
    "mdc_alloc.sv": (2, [".free          (bank_reading[b] & free_enable),"]),
    "mdc.sv": (5, [".bank_reading        (bank_reading),", ".reading        (bank_reading[b]),"]),
}

EXPECTED = {"survivor": "PASS", "malformed": "FAIL"}


def check_readers(source):
    problems = []
    for path in sorted(source.glob("*.sv")):
        text = path.read_text()
        count = len(re.findall(r"\bfree_enable\b", text))
        uses, lines = READERS.get(path.name, (0, []))
        if count != uses:
            problems.append(f"{path.name} names free_enable {count} times, not {uses}")
        for line in lines:
            if text.count(line) != 1:
                problems.append(f"{path.name} lacks '{line}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/mdc_spares/src/rtl", help="RTL folder, from the project's root")
    parser.add_argument("--out", default="build/formal/free_enable", help="work folder, from the project's root")
    parser.add_argument("--tasks", nargs="*", default=list(EXPECTED), help="tasks of formal/free_enable.sby")
    parser.add_argument("--jobs", type=int, default=2, help="tasks run at a time")
    args = parser.parse_args()

    source = ROOT / args.rtl
    out = ROOT / args.out
    if not (source / "mdc.sv").is_file():
        print(f"free_enable: FAIL, no RTL in {args.rtl}", flush=True)
        return 1

    # check where the free enable is read
    problems = check_readers(source)
    for problem in problems:
        print(f"free_enable: {problem}", flush=True)
    if problems:
        print("free_enable: FAIL, the free enable is read in a way that the proof does not cover", flush=True)
        return 1
    print(f"free_enable: RTL from {args.rtl}, free enable read only by each bank's free", flush=True)

    # Copy the RTL without its clocked checks, which the reader does not take.
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        lines = (source / f"{module}.sv").read_text().splitlines(keepends=True)
        (out / f"{module}.sv").write_text("".join(line for line in lines if "assert property" not in line))

    # gather the proof's own files beside it
    for name in ["free_enable.sby", "free_enable_cells.sv", "free_enable_check.sv"]:
        (out / name).write_text((ROOT / "formal" / name).read_text())

    # run the tasks
    start = time.time()
    command = ["sby", "-f", "-j", str(args.jobs), "free_enable.sby"] + args.tasks
    process = subprocess.Popen(command, cwd=out, text=True, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT)
    for line in process.stdout:
        if "DONE" in line or "failed assertion" in line or "ERROR" in line or "summary: successful" in line:
            print(line.rstrip(), flush=True)
    process.wait()

    # compare each result with the expected one
    failures = 0
    for name in args.tasks:
        status_file = out / f"free_enable_{name}" / "status"
        status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
        verdict = "as expected" if status == EXPECTED[name] else f"expected {EXPECTED[name]}"
        print(f"free_enable: {name} {status}, {verdict}", flush=True)
        if status != EXPECTED[name]:
            failures += 1
    print(f"free_enable: {'PASS' if failures == 0 else 'FAIL'} after {time.time() - start:.0f} s", flush=True)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
