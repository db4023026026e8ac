#!/usr/bin/env python3
"""Scan chain trace and flush set-up."""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"scan_flush: FAIL, {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "").strip()


def read_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
            if module and found:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.search(r"\\\S*;", text):
        fail(f"{path}: an escaped name holds a semicolon")
    drivers = {}
    inputs = set()
    masters = {}
    top = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            if top:
                fail(f"{path}: more than one module")
            top = statement.split()[1].split("(")[0]
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        found = re.fullmatch(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)", statement)
        if found:
            if found.group(1) == "input":
                for name in found.group(5).split(","):
                    name = unescape(name)
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        inputs.add(name)
            continue
        found = re.fullmatch(r"assign\s+(\\\S+ |[^=\s]+)\s*=\s*(\\\S+ ?|[^=\s]+)", statement)
        if found:
            drivers[unescape(found.group(1))] = ("assign", unescape(found.group(2)), None)
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)", statement)
        if found:
            master, instance, body = found.group(1), unescape(found.group(2)), found.group(3)
            if master not in outputs:
                fail(f"{path}: no model of {master} ({instance})")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)", body):
                pins[pin] = None if net.startswith("{") or not net else unescape(net)
            if len(pins) != len(re.findall(r"\.\w+\s*\(", body)):
                fail(f"{path}: unparsed connections of {instance}")
            for pin, net in pins.items():
                if net and pin in outputs[master]:
                    drivers[net] = ("cell", instance, pin)
            masters[instance] = (master, pins)
            continue
        fail(f"{path}: unparsed statement: {statement[:120]}")
    if top is None:
        fail(f"{path}: no module")
    return top, drivers, inputs, masters


def read_chains(path):
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        fail(f"{path}: header is not chain, position, instance, clock")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2]), fields[3]))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(members) - 1}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0")
    return chains


def read_spare_flops(path):
    lines = open(path).read().splitlines()
    header = ["cluster", "kind", "instance", "master", "domain", "x", "y"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {', '.join(header)}")
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[4] != "-":
            flops[unescape(fields[2])] = fields[4]
    return flops


def trace(chain, drivers, inputs, masters):
    """Walk back from scan_out to scan_in, returning flip-flops in shift order and inverters."""
    net = f"scan_out[{chain}]"
    flops, inverters, seen = [], 0, set()
    while True:
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        if net == f"scan_in[{chain}]" and net in inputs:
            return list(reversed(flops)), inverters
        if net in inputs:
            return None, f"reaches input {net}"
        if net not in drivers:
            return None, f"net {net} has no driver"
        kind, source, pin = drivers[net]
        if kind == "assign":
            net = source
            continue
        master, pins = masters[source]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(source)
            inverters += 1
            net = pins.get("SI")
        elif BUFFER.match(master) and pin == "Y":
            net = pins.get("A")
        elif INVERTER.match(master) and pin == "Y":
            inverters += 1
            net = pins.get("A")
        else:
            return None, f"passes through {master} {source} pin {pin}"
        if net is None:
            return None, f"{source} has no input net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--package", required=True, help="package of chain figures for the testbench")
    parser.add_argument("--extra", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--spares", help="spare list of the spare stage, whose flip-flops the flush must cover")
    parser.add_argument("models", nargs="+", help="cell models, for their output pins")
    options = parser.parse_args()

    # Read the chain list and the netlist
    print(f"scan_flush: reading {options.chains} and {options.netlist}", flush=True)
    chains = read_chains(options.chains)
    outputs = read_outputs(options.models)
    top, drivers, inputs, masters = read_netlist(options.netlist, outputs)
    print(f"scan_flush: {len(chains)} chains listed, netlist {top} with {len(masters)} instances", flush=True)

    # Find each spare flip-flop on a chain of its own domain
    spare_chains = {}
    if options.spares:
        spares = read_spare_flops(options.spares)
        places = {instance: (chain, clock) for chain, members in chains.items() for _, instance, clock in members}
        missing = 0
        for instance, domain in sorted(spares.items()):
            if instance not in places:
                print(f"scan_flush: spare flip-flop {instance} is on no chain", flush=True)
                missing += 1
            elif places[instance][1] != domain:
                print(f"scan_flush: spare flip-flop {instance} of {domain} is on chain {places[instance][0]} "
                      f"of {places[instance][1]}", flush=True)
                missing += 1
            else:
                spare_chains[places[instance][0]] = spare_chains.get(places[instance][0], 0) + 1
        if missing:
            fail(f"{missing} of {len(spares)} spare flip-flops of {options.spares} not on a chain of their domain")
        if not spares:
            fail(f"{options.spares} lists no spare flip-flop")
        print(f"scan_flush: {len(spares)} spare flip-flops on {len(spare_chains)} chains", flush=True)

    # Trace each chain and compare it with the list
    lengths, inverted, spared = [], [], []
    broken = 0
    for chain in sorted(chains):
        listed = [instance for _, instance, _ in chains[chain]]
        flops, inverters = trace(chain, drivers, inputs, masters)
        if flops is None:
            print(f"scan_flush: chain {chain} broken, {inverters}", flush=True)
            broken += 1
            continue
        if flops != listed:
            at = next((i for i, (a, b) in enumerate(zip(flops, listed)) if a != b), min(len(flops), len(listed)))
            print(f"scan_flush: chain {chain} wired with {len(flops)} flip-flops, listed with {len(listed)}, "
                  f"first difference at position {at}", flush=True)
            broken += 1
            continue
        lengths.append(len(flops))
        inverted.append(inverters % 2)
        spared.append(spare_chains.get(chain, 0))
        print(f"scan_flush: chain {chain} traced, {len(flops)} flip-flops, {inverters - len(flops)} inverters, "
              f"output {'inverted' if inverters % 2 else 'true'}", flush=True)
    if broken:
        fail(f"{broken} chains differ from the list")

    # Write the figures for the testbench
    with open(options.package, "w") as package:
        package.write("package scan_flush_chains;\n")
        package.write(f"  localparam int CHAINS = {len(lengths)};\n")
        package.write(f"  localparam int SHIFTS = {max(lengths) + options.extra};\n")
        package.write(f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        package.write(f"  localparam int SPARES [CHAINS] = '{{{', '.join(map(str, spared))}}};\n")
        package.write("endpackage\n")
    print(f"scan_flush: chains match the list, figures in {options.package}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
