#!/usr/bin/env python3
"""Proofs of the row bound of the allocator."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODULES = ["mdc_pack", "mdc_compact_select", "mdc_compact", "mdc_alloc", "mdc_bank",
           "mdc_expand", "mdc_unpack"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder, from the project's root")
    parser.add_argument("--out", default="build/formal", help="work folder, from the project's root")
    parser.add_argument("--tasks", nargs="*", default=[], help="tasks of formal/rows_bound.sby")
    parser.add_argument("--jobs", type=int, default=4, help="tasks run at a time")
    args = parser.parse_args()

    # Copy the RTL without its clocked checks, which the reader does not take.
    # The proof states its own.
    source = ROOT / args.rtl
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        lines = (source / f"{module}.sv").read_text().splitlines(keepends=True)
        (out / f"{module}.sv").write_text("".join(line for line in lines if "assert property" not in line))
    print(f"rows_bound: RTL from {args.rtl}", flush=True)

    # gather the proof's own files beside it
    for name in ["rows_bound.sby", "mdc_rows_bound.sv", "mdc_alloc_rows_count.sv", "mdc_cells.sv"]:
        (out / name).write_text((ROOT / "formal" / name).read_text())

    # run the proofs
    start = time.time()
    command = ["sby", "-f", "-j", str(args.jobs), "--prefix", str(out / "rows_bound"),
               str(out / "rows_bound.sby")] + args.tasks
    process = subprocess.Popen(command, cwd=out, text=True, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT)
    for line in process.stdout:
        if "DONE" in line or "failed assertion" in line or "ERROR" in line:
            print(line.rstrip(), flush=True)
    process.wait()
    print(f"rows_bound: {'PASS' if process.returncode == 0 else 'FAIL'} "
          f"after {time.time() - start:.0f} s", flush=True)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
