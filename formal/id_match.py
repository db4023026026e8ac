#!/usr/bin/env python3
"""Proof that the ID address match of version bits 7:4 stuck at 0 leaves the block unchanged,
with mutants that do change it as the proof's bad inputs."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIE_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": "tie-high", "TIELOx1_ASAP7_75t_R": "tie-low"}

# Read data bits of each mutant's multiplexer: version bits 7:4 and 3:0
MUTANTS = {"upper": (12, 15), "lower": (8, 11)}
TASK_MUTANT = {"survivor": "upper", "survivor_z3": "upper", "changed": "lower", "free_ties": "upper"}
EXPECTED = {"survivor": "PASS", "survivor_z3": "PASS", "changed": "FAIL", "free_ties": "FAIL"}

# The read data reaches the ring's capture register, and the address is the command's low byte.
CAPTURE = "u_ring.core_read_data.d"
COMMAND = "u_ring.command_register.q"


def say(text):
    print(f"id_match: {text}", flush=True)


def tie_models(flow_home):
    # read_slang takes a `celldefine module as a black box, so the two models are cut out of the
    # kit's file and read by Yosys's own reader.
    text = (flow_home / TIE_MODELS).read_text()
    models = []
    for name in TIE_CELLS:
        found = re.search(rf"^module {name}\b.*?^endmodule\b", text, re.S | re.M)
        if not found:
            return None
        models.append(found.group(0))
    return "\n\n".join(models) + "\n"


def read_design(design, out):
    files = " ".join(str(ROOT / name) for name in design["files"])
    script = "\n".join([
        "read_verilog -lib id_match_boxes.v",
        "read_verilog id_match_ties.v",
        f"read_slang --top {design['top']} --ignore-assertions {files}",
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        "write_rtlil id_match_design.il",
        "write_json id_match_design.json",
    ]) + "\n"
    (out / "id_match_read.ys").write_text(script)
    with open(out / "id_match_read.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", "id_match_read.ys"], cwd=out, stdout=log,
                                stderr=subprocess.STDOUT)
    return result.returncode == 0


def source_line(cell):
    found = re.match(r"[^|]*:(\d+)\.", cell.get("attributes", {}).get("src", ""))
    return int(found.group(1)) if found else None


def find_mutant(module, low, high, id_line):
    """Return the multiplexer of access_read_data[high:low], its ID select and that case's data."""
    nets = module["netnames"]
    read_data = nets["u_regs.access_read_data"]["bits"][low:high + 1]
    address = nets["u_regs.access_address"]["bits"]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, port)

    muxes = [name for name, cell in cells.items()
             if cell["type"] == "$pmux" and cell["connections"]["Y"] == read_data]
    if len(muxes) != 1:
        return None, f"{len(muxes)} multiplexers drive read data {high}:{low}, not 1"
    mux = cells[muxes[0]]

    # find the select that matches ADDRESS_ID (0)
    selects = []
    for index, bit in enumerate(mux["connections"]["S"]):
        compare = cells.get(driver.get(bit, (None, None))[0])
        if compare is None or compare["connections"]["A"] != address:
            continue
        is_zero = compare["type"] == "$logic_not" or (
            compare["type"] == "$eq" and set(compare["connections"]["B"]) == {"0"})
        if is_zero and source_line(compare) == id_line:
            selects.append(index)
    if len(selects) != 1:
        return None, f"{len(selects)} ID selects in {muxes[0]}, not 1"
    index = selects[0]

    # name where each bit of that case comes from, lowest first
    width = high - low + 1
    sources = []
    for bit in mux["connections"]["B"][index * width:(index + 1) * width]:
        if bit in ("0", "1"):
            sources.append(f"constant {bit}")
            continue
        name = driver.get(bit, (None, None))[0]
        kind = cells[name]["type"] if name else "undriven"
        sources.append(TIE_CELLS.get(kind, kind))
    return (muxes[0], index, sources), None


def run_task(out, name):
    # Run each task in a folder of its own, since tasks of one file share sby's status database,
    # and one task a call, so that --jobs bounds the processes (a task's basecase and induction
    # take two at once).
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    for file in ["id_match.sby", "id_match_design.il", "id_match_upper.ys", "id_match_lower.ys"]:
        os.link(out / file, folder / file)
    process = subprocess.Popen(["sby", "-f", "id_match.sby", name], cwd=folder, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    for line in process.stdout:
        if any(text in line for text in ["DONE", "successful", "Elapsed clock", "ERROR"]):
            print(line.rstrip(), flush=True)
    process.wait()


def first_values(vcd):
    """Values at the first step of a trace, by dotted name below the top scope."""
    head, body = vcd.split("$enddefinitions $end", 1)
    names = {}
    scope = []
    for token in re.finditer(r"\$scope \w+ (\S+) \$end|\$upscope \$end|"
                             r"\$var \w+ \d+ (\S+) (\S+)(?: \[[^\]]*\])? \$end", head):
        if token.group(0).startswith("$scope"):
            scope.append(token.group(1))
        elif token.group(0).startswith("$upscope"):
            scope.pop()
        else:
            names.setdefault(token.group(2), []).append(".".join(scope[1:] + [token.group(3)]))
    values = {}
    started = False
    for line in body.split("\n"):
        line = line.strip()
        if line.startswith("#"):
            if started:
                break
            started = True
            continue
        if not line:
            continue
        value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
        for name in names.get(code, []):
            values[name] = value
    return values


def check_counterexample(trace, low, high):
    """Say what the counterexample shows, and whether it lies only in the mutated bits at ID."""
    if not trace.is_file():
        return False, "no trace"
    values = first_values(trace.read_text())
    differing = sorted(name[5:] for name, value in values.items()
                       if name.startswith("gold_") and values.get("gate_" + name[5:]) != value)
    command = values.get("in_" + COMMAND)
    if differing != [CAPTURE] or command is None:
        return False, f"design and mutant differ at {', '.join(differing) or 'nothing'}"
    design = int(values["gold_" + CAPTURE], 2)
    mutant = int(values["gate_" + CAPTURE], 2)
    address = int(command, 2) & 0xFF
    mask = ((1 << (high - low + 1)) - 1) << low
    text = f"address 0x{address:02X} reads 0x{design:08X} in the design and 0x{mutant:08X} in the mutant"
    return address == 0 and (design ^ mutant) & ~mask == 0, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="spares/design.json", help="design description, from the project's root")
    parser.add_argument("--out", default="build/formal/id_match_spares", help="work folder, from the project's root")
    parser.add_argument("--tasks", nargs="*", default=list(EXPECTED), choices=list(EXPECTED),
                        help="tasks of formal/id_match.sby")
    parser.add_argument("--jobs", type=int, default=2, help="tasks run at a time")
    args = parser.parse_args()
    start = time.time()

    # check the inputs
    design = json.loads((ROOT / args.design).read_text())
    regs = next((name for name in design["files"] if name.endswith("/mdc_regs.sv")), None)
    if regs is None or not (ROOT / regs).is_file():
        say(f"FAIL, no mdc_regs.sv among the files of {args.design}")
        return 1
    regs_text = (ROOT / regs).read_text()
    version = re.search(r"VERSION = 8'h([0-9A-Fa-f]{2});", regs_text)
    id_case = [number for number, line in enumerate(regs_text.splitlines(), 1)
               if re.search(r"\bADDRESS_ID\b[^:]*:\s*begin", line)]
    if not version or len(id_case) != 1:
        say(f"FAIL, {regs} lacks the version or a single ID case")
        return 1
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not (Path(flow_home) / TIE_MODELS).is_file():
        say("FAIL, FLOW_HOME is not set or lacks the kit's tie-cell models")
        return 1
    ties = tie_models(Path(flow_home))
    if ties is None:
        say(f"FAIL, the kit's {TIE_MODELS} lacks a tie-cell model")
        return 1
    say(f"RTL of {args.design}, VERSION 0x{version.group(1).upper()}, tie cells from $FLOW_HOME/{TIE_MODELS}")

    # read the RTL as Yosys reads it
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "id_match_ties.v").write_text(ties)
    for name in ["id_match.sby", "id_match_boxes.v"]:
        (out / name).write_text((ROOT / "formal" / name).read_text())
    if not read_design(design, out):
        say(f"FAIL, Yosys could not read the RTL, see {args.out}/id_match_read.log")
        return 1
    module = json.loads((out / "id_match_design.json").read_text())["modules"][design["top"]]

    # find each mutant's select and write its stuck-at
    for mutant, (low, high) in MUTANTS.items():
        found, problem = find_mutant(module, low, high, id_case[0])
        if problem:
            say(f"FAIL, {problem}")
            return 1
        mux, index, sources = found
        say(f"{mutant}: {mux} select {index} is the ID match of read data {high}:{low}, "
            f"bits {low} to {high} from {', '.join(sources)}")
        (out / f"id_match_{mutant}.ys").write_text(
            f"mutate -mode const0 -module mutant -cell {mux} -port S -portbit {index}\n")

    # run the tasks
    say(f"tasks {', '.join(args.tasks)}, {args.jobs} at a time, in {args.out}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda name: run_task(out, name), args.tasks))

    # compare each result with the expected one
    failures = 0
    for name in args.tasks:
        task = out / name / f"id_match_{name}"
        status_file = task / "status"
        status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
        verdict = "as expected" if status == EXPECTED[name] else f"expected {EXPECTED[name]}"
        if status == "FAIL" and EXPECTED[name] == "FAIL":
            low, high = MUTANTS[TASK_MUTANT[name]]
            caught, text = check_counterexample(task / "engine_0" / "trace.vcd", low, high)
            verdict = f"counterexample: {text}" if caught else f"not the expected counterexample: {text}"
            if not caught:
                status = "UNEXPECTED"
        say(f"{name} {status}, {verdict}")
        if status != EXPECTED[name]:
            failures += 1
    say(f"{'PASS' if failures == 0 else 'FAIL'} after {time.time() - start:.0f} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
