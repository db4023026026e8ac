#!/usr/bin/env python3
"""Load moves of a functional ECO, found by simulation and checked against the patched RTL."""

import argparse
import gzip
import json
import random
import re
import sys

from function_eco import SEQUENTIAL, read_netlist, read_pin_directions, tcl_list

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"function_eco_rewire: FAIL, {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"function_eco_rewire: {message}", flush=True)


# Liberty functions as Python expressions on words of WIDTH bits
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find("\n  cell", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = compile(parse_function(function.group(1)), name, "eval")
            functions[name] = outputs
    return functions


# Simulation of the reference gates, with every register and black-box output free
OPERATIONS = {
    "$_AND_": lambda a, b: a & b, "$_OR_": lambda a, b: a | b, "$_XOR_": lambda a, b: a ^ b,
    "$_NAND_": lambda a, b: MASK ^ (a & b), "$_NOR_": lambda a, b: MASK ^ (a | b),
    "$_XNOR_": lambda a, b: MASK ^ a ^ b, "$_ANDNOT_": lambda a, b: a & (MASK ^ b),
    "$_ORNOT_": lambda a, b: a | (MASK ^ b),
}


def run_reference(path, seeds, known):
    modules = json.load(open(path))["modules"]
    top = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(top) != 1:
        fail(f"{path} has no single top module")
    body = modules[top[0]]

    # Name each bit as the start netlist names its registers
    names = {}
    for name, net in body["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            number = offset + (len(bits) - 1 - index if net.get("upto") else index)
            names.setdefault(bit, []).append(f"{name}[{number}]")
            if len(bits) == 1:
                names[bit].append(name)

    # Give registers, black-box outputs and inputs their words
    value = {"0": 0, "1": MASK, "x": 0, "z": 0}
    registers = {}
    sinks = {}
    gates = []
    for name, cell in body["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$_DFF_P_":
            bit = connections["Q"][0]
            keys = names.get(bit, [])
            for key in keys:
                registers[key] = connections["D"][0]
            preferred = [key for key in keys if key in known] or keys or [f"{name}/Q"]
            value[bit] = seeds(preferred[0])
        elif kind.startswith("$_"):
            gates.append((kind, connections))
        else:
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    label = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{index}]"
                    if cell["port_directions"][pin] == "output":
                        value[bit] = seeds(label)
                    else:
                        sinks[label] = bit
    outputs = {}
    for name, port in body["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            if port["direction"] == "input":
                value[bit] = seeds(label)
            else:
                outputs[label] = bit

    # Evaluate each gate once its inputs are known
    waiting = {}
    unknown = {}
    ready = []
    for number, (kind, connections) in enumerate(gates):
        missing = {bits[0] for pin, bits in connections.items() if pin != "Y" and bits[0] not in value}
        unknown[number] = len(missing)
        for bit in missing:
            waiting.setdefault(bit, []).append(number)
        if not missing:
            ready.append(number)
    while ready:
        kind, connections = gates[ready.pop()]
        if kind == "$_NOT_":
            result = MASK ^ value[connections["A"][0]]
        elif kind == "$_BUF_":
            result = value[connections["A"][0]]
        elif kind == "$_MUX_":
            select = value[connections["S"][0]]
            result = (value[connections["B"][0]] & select) | (value[connections["A"][0]] & (MASK ^ select))
        elif kind in OPERATIONS:
            result = OPERATIONS[kind](value[connections["A"][0]], value[connections["B"][0]])
        else:
            fail(f"reference gate {kind} is not modelled")
        bit = connections["Y"][0]
        value[bit] = result
        for number in waiting.pop(bit, []):
            unknown[number] -= 1
            if unknown[number] == 0:
                ready.append(number)
    if waiting:
        fail(f"{len(waiting)} reference nets are never driven or lie on a loop")
    report(f"reference: {len(gates)} gates, {len(registers)} register names, {len(sinks)} black-box inputs")
    return names, registers, sinks, outputs, value


# Simulation of the start netlist
class Start:
    def __init__(self, path, directions, functions, seeds):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.seeds = seeds
        for name, (master, _) in self.instances.items():
            if master not in directions:
                fail(f"no LEF view of {master} ({name})")
            if not SEQUENTIAL.match(master) and master not in functions:
                fail(f"no Liberty function of {master} ({name})")

    def state_key(self, instance, pin):
        """Register outputs by the RTL bit that they hold, other cells' outputs by pin."""
        if "$_" in instance:
            key = instance[:instance.index("$_")]
            return key, pin == "QN"
        return f"{instance}/{pin}", False

    def simulate(self):
        value = {}
        drivers = {}
        loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                value[name] = self.seeds(name)
        for name, (master, connections) in self.instances.items():
            if SEQUENTIAL.match(master):
                for pin, net in connections.items():
                    if self.directions[master].get(pin) == "OUTPUT":
                        key, inverted = self.state_key(name, pin)
                        word = self.seeds(key)
                        value[net] = MASK ^ word if inverted else word
        order = []
        state = {}
        for name, (master, connections) in self.instances.items():
            if SEQUENTIAL.match(master):
                continue
            inputs = {net for pin, net in connections.items() if self.directions[master].get(pin) != "OUTPUT"}
            state[name] = len([net for net in inputs if net not in value])
        ready = [name for name, count in state.items() if count == 0]
        pending_loads = {}
        for name, (master, connections) in self.instances.items():
            if SEQUENTIAL.match(master):
                continue
            for pin, net in connections.items():
                if self.directions[master].get(pin) != "OUTPUT" and net not in value:
                    pending_loads.setdefault(net, set()).add(name)
        while ready:
            name = ready.pop()
            master, connections = self.instances[name]
            inputs = {pin: value.get(net, 0) for pin, net in connections.items()
                      if self.directions[master].get(pin) != "OUTPUT"}
            for pin, code in self.functions[master].items():
                if pin not in connections:
                    continue
                net = connections[pin]
                value[net] = eval(code, {"MASK": MASK}, {"v": inputs})
                order.append(net)
                for reader in pending_loads.pop(net, ()):
                    state[reader] -= 1
                    if state[reader] == 0:
                        ready.append(reader)
        unready = [name for name, count in state.items() if count > 0]
        if unready:
            fail(f"{len(unready)} start gates have an undriven input or lie on a loop, such as {unready[0]}")
        return value, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--reference", required=True, help="gates of the patched RTL, as JSON")
    parser.add_argument("--rule", required=True, help="the moves, in RTL terms")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--ignore-output", nargs="*", default=[], help="output ports left out of the comparison")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Share one random word for each register, port and black-box output
    words = {}

    def seeds(key):
        if key not in words:
            words[key] = random.Random(f"{options.seed}:{key}").getrandbits(WIDTH)
        return words[key]

    # Read the start netlist
    libraries = f"{options.tech}/libraries.tcl"
    directions = read_pin_directions(tcl_list(libraries, "cell_lefs") + tcl_list(libraries, "macro_lefs"))
    start_masters = set()
    for path in (options.start, options.patched):
        for line in open(path):
            found = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
            if found:
                start_masters.add(found.group(1))
    functions = read_functions(tcl_list(libraries, "slow_libs"), start_masters)
    start = Start(options.start, directions, functions, seeds)
    known = {name[:name.index("$_")] for name in start.instances if "$_" in name}

    # Simulate the patched RTL's gates, then the start netlist
    names, registers, sinks, outputs, reference = run_reference(options.reference, seeds, known)
    wire = {}
    for bit, labels in names.items():
        for label in labels:
            wire[label] = bit
    value, drivers, loads = start.simulate()
    report(f"start: {len(start.instances)} instances simulated on {WIDTH} random states")

    # Compare every next state and output with the patched RTL
    def compare(value):
        differ = []
        unmatched = []
        for name, (master, connections) in start.instances.items():
            if not SEQUENTIAL.match(master):
                continue
            if "$_" in name:
                key = name[:name.index("$_")]
                if key not in registers:
                    unmatched.append(name)
                    continue
                if "D" in connections and value.get(connections["D"], 0) != reference[registers[key]]:
                    differ.append(key)
                continue
            for pin, net in connections.items():
                label = f"{name}/{pin}"
                if label in sinks and value.get(net, 0) != reference[sinks[label]]:
                    differ.append(label)
        for name, bit in outputs.items():
            if re.sub(r"\[\d+\]$", "", name) in options.ignore_output:
                continue
            if name in start.ports and value.get(name, 0) != reference[bit]:
                differ.append(name)
        return differ, unmatched

    differ, unmatched = compare(value)
    if unmatched:
        fail(f"{len(unmatched)} start registers have no register in the patched RTL, such as {unmatched[0]}")
    report(f"before the edit: {len(differ)} next states or outputs differ from the patched RTL")
    changed = set(differ)

    # Registers that each load reaches
    reach_cache = {}

    def reach(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reach_cache:
                stack.pop()
                continue
            found = set()
            waiting = []
            for instance, pin in loads.get(current, []):
                master, connections = start.instances[instance]
                if SEQUENTIAL.match(master):
                    key = instance[:instance.index("$_")] if "$_" in instance else f"{instance}/{pin}"
                    found.add(key)
                    continue
                for output, out_net in connections.items():
                    if directions[master].get(output) != "OUTPUT":
                        continue
                    if out_net in reach_cache:
                        found |= reach_cache[out_net]
                    else:
                        waiting.append(out_net)
            if waiting:
                stack.extend(waiting)
                continue
            reach_cache[current] = found
            stack.pop()
        return reach_cache[net]

    # Find each move's nets by their words, and the loads that move
    rule = json.load(open(options.rule))
    new_cells = []
    new_pins = []
    leaves = {}
    moves = []
    aimed = set()
    by_word = {}
    for net, word in value.items():
        if net in drivers:
            by_word.setdefault(word, []).append(net)
    for move in rule["moves"]:
        pattern = re.compile(re.escape(move["scope"]).replace(r"\*", r"[^.\]]+") + r"\." + re.escape(move["from"]) + "$")
        scopes = sorted(label[:-len(move["from"]) - 1] for label in wire if pattern.match(label))
        if not scopes:
            fail(f"no {move['from']} under {move['scope']} in the patched RTL")
        for scope in scopes:
            old_word = reference[wire[f"{scope}.{move['from']}"]]
            new_word = reference[wire[f"{scope}.{move['to']}"]]
            allowed = {f"{scope}.{register}" for register in move["registers"]}
            aimed |= allowed
            old_nets = {net: False for net in by_word.get(old_word, [])}
            old_nets.update({net: True for net in by_word.get(MASK ^ old_word, [])})
            if not old_nets:
                fail(f"the start netlist has no net of {scope}.{move['from']}")
            targets = {False: sorted(by_word.get(new_word, [])), True: sorted(by_word.get(MASK ^ new_word, []))}
            moved = []
            for net, inverted in sorted(old_nets.items()):
                for instance, pin in loads.get(net, []):
                    master, connections = start.instances[instance]
                    if SEQUENTIAL.match(master):
                        continue
                    outputs_of = [out for out_pin, out in connections.items() if directions[master].get(out_pin) == "OUTPUT"]
                    if all(out in old_nets for out in outputs_of):
                        continue
                    reached = set().union(*(reach(out) for out in outputs_of))
                    inside = {key for key in reached if any(key == register or key.startswith(register + "[")
                                                            for register in allowed)}
                    if not inside:
                        continue
                    if inside != reached:
                        fail(f"{instance}/{pin} on {net} reaches {sorted(inside)[0]} and {sorted(reached - inside)[0]}")
                    moved.append((instance, pin, inverted))
            if not moved:
                fail(f"no load of {scope}.{move['from']} reaches a changed register")

            # Take the new net from the start where it exists, else through one inverter
            for polarity in sorted({inverted for _, _, inverted in moved}):
                if targets[polarity]:
                    target = targets[polarity][0]
                    owner, owner_pin = drivers[target]
                    leaves[target] = (owner, owner_pin)
                elif targets[not polarity]:
                    source = targets[not polarity][0]
                    owner, owner_pin = drivers[source]
                    leaves[source] = (owner, owner_pin)
                    # Bus brackets in a new name would read as a bit index in the extraction
                    plain = re.sub(r"\[(\d+)\]", r"_\1", f"{scope}.{move['to']}{'_n' if polarity else ''}")
                    cell = f"{options.prefix}{plain}_inverter"
                    target = f"{options.prefix}{plain}"
                    new_cells.append((cell, options.inverter))
                    new_pins += [(cell, "A", source), (cell, "Y", target)]
                    value[target] = MASK ^ value[source]
                else:
                    fail(f"the start netlist has no net of {scope}.{move['to']} to move the loads to")
                for instance, pin, inverted in moved:
                    if inverted == polarity:
                        moves.append((instance, pin, target))
            report(f"{scope}: {len(moved)} loads of {move['from']} move to {move['to']}")

    # Apply the moves and compare again
    original = {}
    for instance, pin, _ in moves:
        original[(instance, pin)] = start.instances[instance][1][pin]
    for instance, pin, target in moves:
        start.instances[instance][1][pin] = target
    for cell, master in new_cells:
        start.instances[cell] = (master, {pin: net for name, pin, net in new_pins if name == cell})
    value, drivers, loads = start.simulate()
    differ, _ = compare(value)
    report(f"after the moves: {len(differ)} next states or outputs differ from the patched RTL")

    # Copy what is left from the patch's synthesis, reading every net that the start already has
    # The moves alone must give the registers that they aim at the patched next state.
    missed = [key for key in differ if any(key == register or key.startswith(register + "[") for register in aimed)]
    if missed:
        fail(f"after the moves {len(missed)} of the registers that they aim at still differ, such as {sorted(missed)[0]}")
    if differ:
        patched = Start(options.patched, directions, functions, seeds)
        patched_value, patched_drivers, _ = patched.simulate()
        start_nets = {}
        for net, word in sorted(value.items()):
            if net in drivers:
                start_nets.setdefault(word, net)
        registers_of = {name[:name.index("$_")]: name for name in start.instances if "$_" in name}
        patched_registers = {name[:name.index("$_")]: name for name in patched.instances if "$_" in name}
        copied = set()

        def copy_net(net):
            """Start net or new net with the patched net's function, copying gates as needed."""
            pending = [net]
            while pending:
                current = pending[-1]
                word = patched_value[current]
                if word in start_nets or current in copied:
                    pending.pop()
                    continue
                if current not in patched_drivers:
                    fail(f"patched net {current} has no driver and no match in the start")
                instance, pin = patched_drivers[current]
                master, connections = patched.instances[instance]
                if SEQUENTIAL.match(master):
                    fail(f"patched register output {current} has no match in the start")
                inputs = [input_net for input_pin, input_net in connections.items()
                          if directions[master].get(input_pin) != "OUTPUT"]
                waiting = [input_net for input_net in inputs
                           if patched_value[input_net] not in start_nets and input_net not in copied]
                if waiting:
                    pending.extend(waiting)
                    continue
                cell = f"{options.prefix}{instance}"
                new_cells.append((cell, master))
                for cell_pin, cell_net in connections.items():
                    if directions[master].get(cell_pin) == "OUTPUT":
                        copied.add(cell_net)
                        new_pins.append((cell, cell_pin, f"{options.prefix}{cell_net}"))
                    else:
                        word = patched_value[cell_net]
                        if cell_net not in copied and word in start_nets:
                            target = start_nets[word]
                            leaves[target] = drivers[target]
                            new_pins.append((cell, cell_pin, target))
                        else:
                            new_pins.append((cell, cell_pin, f"{options.prefix}{cell_net}"))
                pending.pop()
            word = patched_value[net]
            if net not in copied and word in start_nets:
                target = start_nets[word]
                leaves[target] = drivers[target]
                return target
            return f"{options.prefix}{net}"

        for key in sorted(differ):
            if key not in registers_of or key not in patched_registers:
                fail(f"{key} differs and is no register of both netlists")
            data = patched.instances[patched_registers[key]][1]["D"]
            if patched_value[data] != reference[registers[key]]:
                fail(f"the patch's synthesis does not give {key} the patched RTL's next state")
            original[(registers_of[key], "D")] = start.instances[registers_of[key]][1]["D"]
            moves.append((registers_of[key], "D", copy_net(data)))
            report(f"{key}: next state copied from the patch's synthesis")
        for instance, pin, target in moves:
            start.instances[instance][1][pin] = target
        for cell, master in new_cells:
            start.instances[cell] = (master, {pin: net for name, pin, net in new_pins if name == cell})
        value, drivers, loads = start.simulate()
        differ, _ = compare(value)
    if differ:
        fail(f"after the edit {len(differ)} next states or outputs still differ, such as {sorted(differ)[:3]}")
    report(f"after the edit every next state and output equals the patched RTL's on {WIDTH} random states")

    # Write the patch data
    with open(options.out, "w") as out:
        out.write("# ECO patch data, generated by flow/function_eco_rewire.py from the start netlist and the patched RTL\n")
        out.write(f"set eco_netlist {{{options.start}}}\n")
        out.write("set eco_cells {\n" + "".join(f"    {{{{{cell}}} {master}}}\n" for cell, master in new_cells) + "}\n")
        out.write("set eco_registers {\n}\n")
        out.write("set eco_pins {\n" + "".join(f"    {{{{{cell}}} {pin} {{{net}}}}}\n" for cell, pin, net in new_pins) + "}\n")
        out.write("set eco_leaves {\n" + "".join(f"    {{{{{net}}} pin {{{owner}}} {{{pin}}}}}\n"
                                               for net, (owner, pin) in sorted(leaves.items())) + "}\n")
        out.write("set eco_reconnect {\n" + "".join(f"    {{{{{instance}}} {pin} {{{net}}}}}\n"
                                                  for instance, pin, net in moves) + "}\n")
    # Sweep the start gates that drive nothing after the edit, as the stage does
    losing = {original[(instance, pin)] for instance, pin, _ in moves}
    readers = {}
    for name, (master, connections) in start.instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) != "OUTPUT":
                readers.setdefault(net, set()).add(name)
    removed = set()
    deleted = set()
    pending = sorted(losing)
    while pending:
        net = pending.pop()
        if readers.get(net) or net in start.ports or net not in drivers:
            continue
        instance, _ = drivers[net]
        master, connections = start.instances[instance]
        if SEQUENTIAL.match(master) or instance in removed or instance.startswith(options.prefix):
            continue
        removed.add(instance)
        deleted.add(net)
        for pin, input_net in connections.items():
            if directions[master].get(pin) != "OUTPUT":
                readers[input_net].discard(instance)
                losing.add(input_net)
                pending.append(input_net)
    losing -= deleted

    gaining = set(leaves)
    created = {net for _, _, net in new_pins} - gaining
    report(f"predicted cells added {len(new_cells)}, cells removed {len(removed)}, nets rerouted "
           f"{len(losing | gaining | created | deleted)} ({len(losing)} start nets that lose loads, "
           f"{len(gaining - losing)} that gain loads, {len(created)} new, {len(deleted)} removed), "
           f"{len(moves)} load pins moved")
    with open(options.out.rsplit(".", 1)[0] + ".nets.txt", "w") as out:
        out.write("".join(f"{net}\n" for net in sorted(losing | gaining | created | deleted)))
    report(f"patch data in {options.out}")


if __name__ == "__main__":
    main()
