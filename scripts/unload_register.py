#!/usr/bin/env python3
"""Netlist copy with one register unloaded."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("QN", "Q")
TIE_LOW = "TIELOx1_ASAP7_75t_R"
LOW_NET = "unloaded_low"
LOW_CELL = "unloaded_tie"


def fail(message):
    print(f"unload_register: FAIL, {message}", flush=True)
    sys.exit(1)


def read_register(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(names) != 1:
        fail(f"{path} names {len(names)} registers, not one")
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="file that names the register")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    register = read_register(options.case)
    text = open(options.netlist).read()
    if LOW_NET in text or LOW_CELL in text:
        fail(f"the netlist already holds {LOW_NET} or {LOW_CELL}")

    # Find the register by its name from synthesis, with or without the cell suffix
    found = []
    for statement in STATEMENT.finditer(text):
        name = statement.group(2).strip().lstrip("\\")
        if name == register or name.startswith(register + "$"):
            found.append(statement)
    if len(found) != 1:
        fail(f"{len(found)} instances match {register}")
    pins = dict(CONNECTION.findall(found[0].group(3)))
    outputs = [pins[pin].strip() for pin in OUTPUT_PINS if pins.get(pin, "").strip()]
    if len(outputs) != 1:
        fail(f"{register} has {len(outputs)} connected outputs")
    net = outputs[0]
    if re.search(r"^\s*output\b[^;]*\b%s\s*;" % re.escape(net), text, re.M):
        fail(f"{register} drives the port {net}")
    print(f"unload_register: {found[0].group(2).strip()} ({found[0].group(1)}) drives {net}", flush=True)

    # Move every reader but scan inputs to a net tied low
    moved = []
    kept = []

    def rewire(statement):
        if statement.start() == found[0].start():
            return statement.group(0)

        def connect(connection):
            pin = connection.group(1)
            nets = [item.strip() for item in connection.group(2).strip().strip("{}").split(",")]
            if net not in nets:
                return connection.group(0)
            if pin == "SI":
                kept.append(statement.group(2).strip())
                return connection.group(0)
            moved.append(f"{statement.group(2).strip()}.{pin}")
            if len(nets) == 1:
                return f".{pin}({LOW_NET})"
            return f".{pin}({{{', '.join(LOW_NET if item == net else item for item in nets)}}})"

        return statement.group(0)[:statement.start(3) - statement.start()] + \
            CONNECTION.sub(connect, statement.group(3)) + statement.group(0)[statement.end(3) - statement.start():]

    text = STATEMENT.sub(rewire, text)
    if not moved:
        fail(f"{net} has no reader other than scan inputs")
    print(f"unload_register: {len(moved)} readers moved to {LOW_NET}: {', '.join(moved[:8])}", flush=True)
    print(f"unload_register: scan inputs left on {net}: {', '.join(kept) or 'none'}", flush=True)

    # Declare the tie cell and its net
    text = re.sub(r"^(\s*wire\s)", f" wire {LOW_NET};\n\\1", text, count=1, flags=re.M)
    text = re.sub(r"^endmodule", f" {TIE_LOW} {LOW_CELL} (.L({LOW_NET}));\nendmodule", text, count=1, flags=re.M)
    with open(options.out, "w") as out:
        out.write(text)
    print(f"unload_register: written {options.out}", flush=True)


if __name__ == "__main__":
    main()
