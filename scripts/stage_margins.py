#!/usr/bin/env python3
"""Stage setup margins against sign-off."""

import argparse
import hashlib
import json
import os
import re
import sys

LIMIT_PS = 30.0

# Stage, log, line of its closing figures, paths report
STAGES = [
    ("placement", "detail_place", None, "detail_place.paths.rpt"),
    ("clock tree", "cts", "cts", "cts.paths.rpt"),
    ("global route", "global_route", "global_route", "global_route.paths.rpt"),
]
ROUTED = ("routed, own extraction", "eco", "eco", "eco.paths.rpt")

SUMMARY = re.compile(r"^timing: (\S+) worst slack max (\S+), tns max (\S+), worst slack min (\S+)$")
PLAIN_SETUP = re.compile(r"^worst slack max (\S+)$")
PLAIN_TOTAL = re.compile(r"^tns max (\S+)$")


def read_stage(logs, reports, stage, log_name, summary_name, paths_name):
    path = os.path.join(logs, f"{log_name}.log")
    if not os.path.isfile(path):
        return None, f"missing {path}"
    setup = total = hold = None
    for line in open(path, errors="replace"):
        line = line.strip()
        found = SUMMARY.match(line)
        if found and summary_name and found.group(1) == summary_name:
            setup, total, hold = (float(value) for value in found.group(2, 3, 4))
        if summary_name is None:
            found = PLAIN_SETUP.match(line)
            if found:
                setup = float(found.group(1))
            found = PLAIN_TOTAL.match(line)
            if found:
                total = float(found.group(1))
    if setup is None or total is None:
        return None, f"no setup figures in {path}"

    # Worst path from the stage's report
    start = endpoint = ""
    report = os.path.join(reports, paths_name)
    if not os.path.isfile(report):
        return None, f"missing {report}"
    for line in open(report, errors="replace"):
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        if line.startswith("Endpoint: "):
            endpoint = f"{start} to {line.split()[1]}"
            break
    if not endpoint:
        return None, f"no path in {report}"
    return {"stage": stage, "log": path, "mtime": os.path.getmtime(path), "setup": setup, "total": total,
            "hold": hold, "path": endpoint}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the stage logs")
    parser.add_argument("--reports", required=True, help="folder of the stage reports")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--def", dest="layout", help="final DEF, which the sign-off run must have read")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()

    # Read sign-off's slack
    print(f"stage_margins: reading {options.signoff}", flush=True)
    if not os.path.isfile(options.signoff):
        print(f"stage_margins: FAIL, missing {options.signoff}")
        return 1
    try:
        report = json.load(open(options.signoff))
    except json.JSONDecodeError as error:
        print(f"stage_margins: FAIL, {options.signoff} is not JSON: {error}")
        return 1
    figure = f"setup_slack_{options.mode}_{options.corner}_ns"
    value = report.get("figures", {}).get(figure)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        print(f"stage_margins: FAIL, {options.signoff} has no figure {figure}")
        return 1
    signoff_ps = 1000.0 * value
    print(f"stage_margins: sign-off {figure} {signoff_ps:.1f} ps, verdict {report.get('verdict')}")

    # Check that sign-off timed this layout
    if options.layout:
        if not os.path.isfile(options.layout):
            print(f"stage_margins: FAIL, missing {options.layout}")
            return 1
        digest = hashlib.sha256(open(options.layout, "rb").read()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            print(f"stage_margins: FAIL, the sign-off run read another layout than {options.layout}")
            return 1
        print(f"stage_margins: sign-off read {options.layout} (sha256 {digest[:12]})")

    # Read the stage figures
    stages = []
    for entry in STAGES + [ROUTED]:
        stage, problem = read_stage(options.logs, options.reports, *entry)
        if problem:
            print(f"stage_margins: FAIL, {problem}")
            return 1
        stages.append(stage)

    # Check that the logs come from one run of the flow
    # A stage log older than the one before it was left from an earlier run.
    times = [stage["mtime"] for stage in stages]
    if options.layout:
        times.append(os.path.getmtime(options.layout))
    if times != sorted(times):
        print("stage_margins: FAIL, the stage logs and the layout are not of one run")
        return 1

    # Compare each stage with sign-off
    lines = [f"{'stage':<24} {'WNS ps':>8} {'TNS ps':>8} {'hold ps':>8} {'to sign-off':>12}  verdict  worst path"]
    failed = False
    for index, stage in enumerate(stages):
        gap = stage["setup"] - signoff_ps
        judged = index < len(STAGES)
        passed = abs(gap) <= LIMIT_PS
        verdict = ("PASS" if passed else "FAIL") if judged else "-"
        failed = failed or (judged and not passed)
        hold = f"{stage['hold']:8.1f}" if stage["hold"] is not None else f"{'-':>8}"
        lines.append(f"{stage['stage']:<24} {stage['setup']:8.1f} {stage['total']:8.1f} {hold} {gap:+12.1f}  "
                     f"{verdict:<7}  {stage['path']}")
    lines.append(f"{'sign-off ' + options.mode + ' ' + options.corner:<24} {signoff_ps:8.1f}")
    for line in lines:
        print(f"stage_margins: {line}")
    if options.out:
        with open(options.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(f"stage_margins: limit {LIMIT_PS:.0f} ps from sign-off at placement, clock tree and global route")
    if failed:
        print("stage_margins: FAIL")
        return 1
    print("stage_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
