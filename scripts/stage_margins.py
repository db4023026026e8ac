#!/usr/bin/env python3
"""Stage setup margins against sign-off."""

import argparse
import decimal
import hashlib
import json
import math
import os
import re
import sys

LIMIT_PS = 30.0
METHOD_LIMIT_PS = 1.0

# Stage, database and log, line of its closing figures in the log
STAGES = [
    ("placement", "detail_place", None),
    ("clock tree", "cts", "cts"),
    ("global route", "global_route", "global_route"),
]
ROUTED = ("routed ECO", "eco", "eco")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps")

SUMMARY = re.compile(r"^timing: (\S+) worst slack max (\S+), tns max (\S+), worst slack min (\S+)$")
PLAIN_SETUP = re.compile(r"^worst slack max (\S+)$")
PLAIN_TOTAL = re.compile(r"^tns max (\S+)$")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def tenths(value, sign=True):
    """Value rounded half away from zero to 0.1, as the flow's logs round."""
    rounded = decimal.Decimal(f"{value:.6f}").quantize(decimal.Decimal("0.1"), decimal.ROUND_HALF_UP)
    if rounded == 0:
        rounded = abs(rounded)
    return f"{rounded:+}" if sign else f"{rounded}"


def read_logged(logs, name, summary_name):
    """Closing setup WNS, TNS and hold WNS that the stage logged."""
    path = os.path.join(logs, f"{name}.log")
    if not os.path.isfile(path):
        return None, f"missing {path}"
    figures = {}
    for line in open(path, errors="replace"):
        line = line.strip()
        found = SUMMARY.match(line)
        if found and summary_name and found.group(1) == summary_name:
            figures = dict(zip(FIGURES, (number(value) for value in found.group(2, 3, 4))))
        if summary_name is None:
            found = PLAIN_SETUP.match(line)
            if found:
                figures["setup_wns_ps"] = number(found.group(1))
            found = PLAIN_TOTAL.match(line)
            if found:
                figures["setup_tns_ps"] = number(found.group(1))
    if figures.get("setup_wns_ps") is None or figures.get("setup_tns_ps") is None:
        return None, f"no setup figures in {path}"
    figures["log"] = path
    figures["mtime"] = os.path.getmtime(path)
    return figures, None


def read_measured(folder, name, label):
    """Figures that the measuring script wrote for one stage under one set of constraints."""
    path = os.path.join(folder, f"{name}.{label}.txt")
    if not os.path.isfile(path):
        return None, f"missing {path}"
    fields = {}
    for line in open(path, errors="replace"):
        words = line.split(None, 1)
        if len(words) == 2:
            fields[words[0]] = words[1].strip()
    if fields.get("stage") != name:
        return None, f"{path} is not of stage {name}"
    if os.path.basename(fields.get("constraints", "")) != f"{label}.sdc":
        return None, f"{path} was not timed under {label}.sdc"
    figures = {}
    for key in FIGURES:
        if key not in fields:
            return None, f"no figure {key} in {path}"
        figures[key] = number(fields[key])
        if figures[key] is None:
            return None, f"figure {key} in {path} is no number: {fields[key]}"
    path_words = fields.get("worst_path", "").split()
    if len(path_words) != 2:
        return None, f"no worst path in {path}"
    figures["path"] = " to ".join(path_words)
    return figures, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"stage_margins: FAIL, {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the stage logs")
    parser.add_argument("--measured", required=True, help="folder of the figures of scripts/stage_margins.tcl")
    parser.add_argument("--sdc", default="constraints/mdc_func.sdc", help="constraints that the verdict takes")
    parser.add_argument("--flow-sdc", default="constraints/mdc_flow.sdc", help="constraints of the flow's own logs")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--def", dest="layout", help="final DEF, which the sign-off run must have read")
    parser.add_argument("--replayed", help="DEF of the replayed global route stage")
    parser.add_argument("--routed", help="DEF that the global route stage saved")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()
    label = os.path.splitext(os.path.basename(options.sdc))[0]
    flow_label = os.path.splitext(os.path.basename(options.flow_sdc))[0]

    # Read sign-off's slack
    print(f"stage_margins: reading {options.signoff}", flush=True)
    if not os.path.isfile(options.signoff):
        return fail(f"missing {options.signoff}")
    try:
        report = json.load(open(options.signoff))
    except json.JSONDecodeError as error:
        return fail(f"{options.signoff} is not JSON: {error}")
    figure = f"setup_slack_{options.mode}_{options.corner}_ns"
    value = report.get("figures", {}).get(figure)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        return fail(f"{options.signoff} has no figure {figure}")
    signoff_ps = 1000.0 * value
    print(f"stage_margins: sign-off {figure} {signoff_ps:.1f} ps, verdict {report.get('verdict')}")

    # Check that sign-off timed this layout
    if options.layout:
        if not os.path.isfile(options.layout):
            return fail(f"missing {options.layout}")
        digest = sha256(options.layout)
        if digest not in report.get("inputs", {}).values():
            return fail(f"the sign-off run read another layout than {options.layout}")
        print(f"stage_margins: sign-off read {options.layout} (sha256 {digest[:12]})")

    # Check that the replayed global route rebuilt the saved one
    if options.replayed or options.routed:
        for path in (options.replayed, options.routed):
            if not path or not os.path.isfile(path):
                return fail(f"missing {path or 'the other DEF of the global route replay'}")
        if sha256(options.replayed) != sha256(options.routed):
            return fail(f"the replayed global route {options.replayed} differs from {options.routed}")
        print(f"stage_margins: the replayed global route equals {options.routed}")

    # Read the logged and the measured figures
    stages = []
    for stage, name, summary_name in STAGES + [ROUTED]:
        logged, problem = read_logged(options.logs, name, summary_name)
        if problem:
            return fail(problem)
        measured, problem = read_measured(options.measured, name, label)
        if problem:
            return fail(problem)
        remeasured, problem = read_measured(options.measured, name, flow_label)
        if problem:
            return fail(problem)
        stages.append({"stage": stage, "logged": logged, "measured": measured, "remeasured": remeasured})

    # Check that the logs come from one run of the flow
    # A stage log older than the one before it was left from an earlier run.
    times = [stage["logged"]["mtime"] for stage in stages]
    if options.layout:
        times.append(os.path.getmtime(options.layout))
    if times != sorted(times):
        return fail("the stage logs and the layout are not of one run")

    # Check the method against the logs
    # Under the flow's constraints the measuring script must give back what each stage logged.
    lines = []
    method_failed = False
    for stage in stages:
        gaps = []
        for key in FIGURES:
            logged = stage["logged"].get(key)
            if logged is None:
                continue
            gap = stage["remeasured"][key] - logged
            gaps.append(f"{key} {stage['remeasured'][key]:+.2f} against {logged:+.2f}")
            if abs(gap) > METHOD_LIMIT_PS:
                method_failed = True
                print(f"stage_margins: FAIL, {stage['stage']} under {flow_label} reads {key} "
                      f"{stage['remeasured'][key]:+.2f} ps, its log {logged:+.2f} ps")
        lines.append(f"method check, {stage['stage']} under {flow_label}: " + ", ".join(gaps))
    if method_failed:
        for line in lines:
            print(f"stage_margins: {line}")
        return 1

    # Compare each stage with sign-off
    lines.append(f"stage setup under {label}, with the flow's logged WNS for reference, in ps")
    lines.append(f"{'stage':<14} {'WNS':>8} {'TNS':>8} {'hold':>8} {'flow WNS':>9} {'to sign-off':>12}  "
                 "verdict  worst path")
    failed = False
    for index, stage in enumerate(stages):
        measured = stage["measured"]
        gap = measured["setup_wns_ps"] - signoff_ps
        judged = index < len(STAGES)
        passed = abs(gap) <= LIMIT_PS
        verdict = ("PASS" if passed else "FAIL") if judged else "-"
        failed = failed or (judged and not passed)
        lines.append(f"{stage['stage']:<14} {tenths(measured['setup_wns_ps']):>8} "
                     f"{tenths(measured['setup_tns_ps'], False):>8} {tenths(measured['hold_wns_ps']):>8} "
                     f"{tenths(stage['logged']['setup_wns_ps']):>9} {tenths(gap):>12}  {verdict:<7}  {measured['path']}")
    lines.append(f"{'sign-off':<14} {tenths(signoff_ps):>8}  ({options.mode} {options.corner})")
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
