#!/usr/bin/env python3
"""Equivalence result reader."""

import argparse
import ast
import gzip
import json
import os
import re
import sys

SPARES_HEADER = ["cluster", "kind", "instance", "master", "domain", "x", "y"]
HELD_LOW = "scan_en"
SCAN_INPUT = "SI"
SCAN_ENABLE = "SE"
DATA_INPUT = "D"
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|\b(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";\n]*)"?\s*;')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', re.M)
STATE_GROUPS = ("ff", "latch", "statetable", "memory")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", re.M)
SHOWN = 12


class InputError(Exception):
    pass


def say(message):
    print(f"equiv_result: {message}", flush=True)


def unescape(name):
    return name.strip().replace("\\", "")


def read_spare_flops(path):
    """Spare flip-flops of the spare stage's list, by instance, with their clock domain."""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != SPARES_HEADER:
        raise InputError(f"{path}: header is not {', '.join(SPARES_HEADER)}")
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARES_HEADER):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        if fields[4] == "-":
            continue
        if not fields[1].endswith("_flop"):
            raise InputError(f"{path}:{number}: {fields[1]} with a clock domain")
        flops[unescape(fields[2])] = fields[4]
    return flops


def read_liberty(paths, masters):
    """Pin directions and functions of the cells named, and whether each holds state or is a flip-flop."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(found.start(), found.group(1)) for found in LIBERTY_CELL.finditer(text)]
        for index, (begin, name) in enumerate(starts):
            if name not in masters or name in cells:
                continue
            finish = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = cells[name] = {"pins": {}, "functions": {}, "state": False, "flop": False, "memory": False}
            groups = [("library", "")]
            pin = None
            for token in LIBERTY_TOKEN.finditer(text, begin, finish):
                if token.group(1):
                    groups.append((token.group(1), token.group(2).strip().strip('"')))
                    if token.group(1) in ("pin", "bus") and len(groups) == 3:
                        pin = groups[-1][1]
                    elif token.group(1) in STATE_GROUPS:
                        cell["state"] = True
                        cell["flop"] = cell["flop"] or token.group(1) == "ff"
                        cell["memory"] = cell["memory"] or token.group(1) == "memory"
                elif token.group(0) == "}":
                    if groups and groups.pop()[0] in ("pin", "bus") and len(groups) == 2:
                        pin = None
                elif token.group(3) == "clock_gating_integrated_cell":
                    cell["state"] = True
                elif token.group(3) and pin is not None:
                    key = "pins" if token.group(3) == "direction" else "functions"
                    cell[key].setdefault(pin, token.group(4).strip())
    absent = sorted(set(masters) - set(cells))
    if absent:
        raise InputError(f"no library has the cell {absent[0]}")
    return cells


def read_netlist(path):
    text = open(path).read()
    outputs = set()
    for port in PORT.finditer(text):
        if port.group(1) != "output":
            continue
        if port.group(2) is None:
            outputs.add(port.group(4))
        else:
            low, high = sorted((int(port.group(2)), int(port.group(3))))
            outputs.update(f"{port.group(4)}[{bit}]" for bit in range(low, high + 1))
    instances = []
    for statement in STATEMENT.finditer(text):
        if statement.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(statement.group(3)):
            if nets.startswith("{"):
                pins[pin] = [net.strip() for net in nets[1:-1].split(",") if net.strip()]
            elif nets:
                pins[pin] = [nets.strip()]
        instances.append((unescape(statement.group(2)), statement.group(1), pins))
    return outputs, instances


def unread_registers(outputs, instances, cells):
    """Registers and clock gates, and the flip-flops among them whose outputs reach no port, macro,
    clock gate or flip-flop pin but a held scan input."""
    drivers = {}
    for name, master, pins in instances:
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, master, pins)

    # Find the nets that scan_en held at 0 fixes, through buffers and inverters
    held = {HELD_LOW: 0}
    changed = True
    while changed:
        changed = False
        for name, master, pins in instances:
            inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "input"]
            if len(inputs) != 1 or pins.get(inputs[0], [None])[0] not in held:
                continue
            value = held[pins[inputs[0]][0]]
            for pin, function in cells[master]["functions"].items():
                function = function.replace(" ", "").replace("(", "").replace(")", "")
                if function not in (inputs[0], "!" + inputs[0]):
                    continue
                for net in pins.get(pin, []):
                    if net not in held:
                        held[net] = value if function == inputs[0] else 1 - value
                        changed = True

    # Walk back from everything that is read through logic without state
    read = set(outputs)
    pending = list(read)
    for name, master, pins in instances:
        cell = cells[master]
        if not cell["state"]:
            continue
        enable = held.get(pins.get(SCAN_ENABLE, [None])[0])
        for pin, nets in pins.items():
            if cell["pins"].get(pin) != "input":
                continue
            if cell["flop"] and (pin == SCAN_INPUT and enable == 0 or pin == DATA_INPUT and enable == 1):
                continue
            pending += nets
            read.update(nets)
    while pending:
        net = pending.pop()
        if net not in drivers:
            continue
        name, master, pins = drivers[net]
        if cells[master]["state"]:
            continue
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin) == "input":
                for source in nets:
                    if source not in read:
                        read.add(source)
                        pending.append(source)

    storage = []
    unread = []
    for name, master, pins in instances:
        cell = cells[master]
        if not cell["state"] or cell["memory"]:
            continue
        storage.append(name)
        if not cell["flop"]:
            continue
        nets = [net for pin, connected in pins.items() if cell["pins"].get(pin) == "output" for net in connected]
        if not any(net in read for net in nets):
            unread.append(name)
    return storage, unread


def count(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def names(items):
    items = sorted(items)
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the checker's working folder")
    parser.add_argument("--spare-flops", help="spare flip-flops in place of the job's own list")
    parser.add_argument("--verdict-only", action="store_true",
                        help="judge the verdict alone, for a module whose continuous assignments the "
                             "register reader does not follow")
    options = parser.parse_args()

    try:
        # Verdict
        report_path = os.path.join(options.folder, "report.json")
        if not os.path.isfile(report_path):
            raise InputError(f"no report in {options.folder}, so the checker did not finish")
        report = json.load(open(report_path))
        verdict = report.get("verdict")
        say(f"verdict {verdict}, exit {report.get('exit_code')}")
        if verdict == "NOT-EQUIVALENT":
            points = [item.get("candidate") for item in report.get("comparison", {}).get("differences") or []]
            raise InputError(f"the netlist differs from the RTL at {names(points) or 'unnamed points'}: "
                             f"{report.get('why')}")
        if verdict != "EQUIVALENT" or report.get("exit_code") != 0:
            raise InputError(f"no verdict of equivalence ({verdict}, exit {report.get('exit_code')}): "
                             f"{report.get('why')}")

        if options.verdict_only:
            print("equivalence: EQUIVALENT, the verdict alone judged", flush=True)
            return 0

        # Spare flip-flops that the job was given
        source = None
        spares = {}
        listing = options.spare_flops or os.path.join(options.folder, "spare_flops.tsv")
        if os.path.isfile(listing):
            lines = open(listing).read().splitlines()
            source = lines[0].lstrip("# ") if lines and lines[0].startswith("#") else listing
            spares = dict(line.split("\t") for line in lines if line and not line.startswith("#"))
        say(f"{len(spares)} spare flip-flops expected" + (f" ({source})" if source else ""))

        # Registers of the netlist that nothing reads
        job = open(os.path.join(options.folder, "job.yaml")).read()
        found = re.search(r"^liberty_files:\s*(\[.*\])\s*$", job, re.M)
        if not found:
            raise InputError("the job names no libraries")
        say("reading the libraries and the checked netlist")
        outputs, instances = read_netlist(os.path.join(options.folder, "inputs", "netlist.v"))
        cells = read_liberty(ast.literal_eval(found.group(1)), {master for _, master, _ in instances})
        storage, unread = unread_registers(outputs, instances, cells)
        say(f"{len(storage)} flip-flops and clock gates, {len(unread)} flip-flops unread with {HELD_LOW} held at 0")

        # Unread registers against the spare list
        extra = set(unread) - set(spares)
        missing = set(spares) - set(unread)
        if extra:
            raise InputError(f"{count(extra, 'unread register')} outside the spare list: {names(extra)}")
        if missing:
            raise InputError(f"{count(missing, 'spare flip-flop')} of the list read or absent: {names(missing)}")

        # Register counts against the checker's own
        stores = (report.get("counted") or {}).get("stores") or []
        if len(stores) != 2:
            raise InputError("the report has no register counts")
        if stores[1] != len(storage):
            raise InputError(f"the checker counts {stores[1]} registers and clock gates in the netlist, "
                             f"this reader {len(storage)}")
        if stores[1] - stores[0] != len(spares):
            raise InputError(f"the checker counts {stores[1] - stores[0]} more registers in the netlist than "
                             f"in the RTL, against {count(spares, 'spare flip-flop')}")
        say(f"the checker counts {stores[1] - stores[0]} more registers in the netlist than in the RTL")
    except (InputError, OSError, ValueError, SyntaxError) as error:
        print(f"equivalence: FAIL, {error}", flush=True)
        return 1

    if spares:
        print(f"equivalence: EQUIVALENT, {len(unread)} unread registers, exactly the fabric's spare flip-flops "
              f"({source})", flush=True)
    else:
        print("equivalence: EQUIVALENT, no unread register", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
