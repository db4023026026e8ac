#!/usr/bin/env python3
"""Testbench runs in four states from random start states of the design."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit cells that the RTL instantiates, modelled by the kit itself
# The sequential file holds the reset synchronizer's flip-flop, the simple one the tie cells.
CELL_MODELS = (
    "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
SRAM_MODEL = "tb/mdc_tb_sram.sv"


def file_list(design, out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("random_start: FLOW_HOME is not set, so the kit's cell models can't be found")
    cells = [Path(flow_home) / name for name in CELL_MODELS]
    for model in cells:
        if not model.exists():
            sys.exit(f"random_start: missing {model}")
    bench = design["bench"]
    files = [str(model) for model in cells] + [str(ROOT / SRAM_MODEL)]
    files += [str(ROOT / name) for name in design["files"] + bench["files"]]
    path = out / "files.f"
    lines = files + [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3, help="random start states per run")
    parser.add_argument("--out", default="build/tb/random_start", help="folder for logs")
    parser.add_argument("--only", help="run only plusargs entries containing this text")
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    args = parser.parse_args()

    # The simulator's command comes from the tools layer, with these fields filled in.
    template = os.environ.get("SIM_RANDOM_START")
    if not template:
        sys.exit("random_start: SIM_RANDOM_START is not set (see tools/)")

    design = json.loads((ROOT / args.design).read_text())
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = file_list(design, out)
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"]
            if not args.only or args.only in entry]

    failed = []
    passed = 0
    for entry in runs:
        for seed in range(1, args.seeds + 1):
            name = entry.replace("+", "").replace(" ", ",") + f",start={seed}"
            plusargs = f"{entry} +period_ns={period}"
            command = template.format(files=files, top=design["bench"]["top"],
                                      module=design["top"], seed=seed, plusargs=plusargs)
            log = out / f"{name}.log"
            print(f"run {name} ...", flush=True)
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(command), cwd=ROOT, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=600)
            lines = log.read_text().splitlines()
            bench_lines = [line for line in lines if line.startswith("BENCH ")]
            ok = (result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
                  and not any("BENCH FAIL" in line for line in lines))
            print(f"  {'pass' if ok else 'FAIL'} (exit {result.returncode}), log {log.relative_to(ROOT)}",
                  flush=True)
            if ok:
                passed += 1
            else:
                failed.append(name)

    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
