#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from the patched synthesis for the ECO stage."""

import argparse
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)")


def fail(message):
    print(f"function_eco: FAIL, {message}", flush=True)
    sys.exit(1)


def tcl_list(path, name):
    found = re.search(r"^set %s \{([^}]*)\}" % name, open(path).read(), re.M)
    if not found:
        fail(f"no {name} in {path}")
    return found.group(1).split()


def read_pin_directions(lefs):
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    return ports, instances


def family(master):
    """Cell function without drive strength and threshold flavour."""
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_\w+)$", "", master)


def driver_map(instances, directions):
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def structure_keys(ports, instances, drivers, directions, skip=()):
    """A key for each combinational net, equal where two netlists build the same logic from the
    same registers and ports."""
    keys = {}

    def key(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            if current in ports:
                keys[current] = "port:" + current
                stack.pop()
                continue
            if current not in drivers:
                keys[current] = "open:" + current
                stack.pop()
                continue
            instance, pin = drivers[current]
            master, connections = instances[instance]
            if SEQUENTIAL.match(master) or instance in skip:
                keys[current] = f"register:{instance}:{pin}"
                stack.pop()
                continue
            inputs = sorted((input_pin, input_net) for input_pin, input_net in connections.items()
                            if directions[master][input_pin] == "INPUT")
            missing = [input_net for _, input_net in inputs if input_net not in keys]
            if missing:
                stack.extend(missing)
                continue
            text = family(master) + ":" + pin + "(" + ",".join(
                f"{input_pin}={keys[input_net]}" for input_pin, input_net in inputs) + ")"
            keys[current] = "cell:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return keys[net]

    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--points", required=True, help="changed and new registers")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the netlist and the cells' pin directions
    libraries = f"{options.tech}/libraries.tcl"
    directions = read_pin_directions(tcl_list(libraries, "cell_lefs") + tcl_list(libraries, "macro_lefs"))
    ports, instances = read_netlist(options.netlist)
    print(f"function_eco: {options.netlist} holds {len(instances)} instances and {len(ports)} port bits", flush=True)
    drivers = driver_map(instances, directions)

    # Logic of the released synthesis that the layout still holds, by structure
    released_ports, released_instances = read_netlist(options.released)
    released_drivers = driver_map(released_instances, directions)
    _, layout_instances = read_netlist(options.layout)
    released_key = structure_keys(released_ports, released_instances, released_drivers, directions)
    # A released gate counts as kept only where the layout still wires it as synthesized: each
    # input reaches, behind buffers and inverter pairs, the same source, and a source that is a
    # gate is kept too. Repair may have remapped logic around a gate whose name survived.
    layout_drivers = driver_map(layout_instances, directions)

    def source(drivers_of, instances_of, net):
        while net in drivers_of:
            instance, pin = drivers_of[net]
            master, connections = instances_of[instance]
            if re.match(r"^(BUF|HB)", master) and "A" in connections:
                net = connections["A"]
                continue
            if master.startswith("INV") and "A" in connections and connections["A"] in drivers_of:
                before, _ = drivers_of[connections["A"]]
                before_master, before_connections = instances_of[before]
                if before_master.startswith("INV") and "A" in before_connections:
                    net = before_connections["A"]
                    continue
            return (instance, pin)
        return ("port", net)

    verdicts = {}

    def wired_as_synthesized(instance):
        pending = [instance]
        while pending:
            current = pending[-1]
            if current in verdicts:
                pending.pop()
                continue
            master, connections = released_instances[current]
            if current not in layout_instances or family(layout_instances[current][0]) != family(master):
                verdicts[current] = False
                pending.pop()
                continue
            layout_connections = layout_instances[current][1]
            upstream = []
            verdict = True
            for pin, net in connections.items():
                if directions[master][pin] != "INPUT":
                    continue
                if pin not in layout_connections:
                    verdict = False
                    break
                expected = source(released_drivers, released_instances, net)
                found = source(layout_drivers, layout_instances, layout_connections[pin])
                if expected != found:
                    verdict = False
                    break
                if expected[0] != "port" and not SEQUENTIAL.match(released_instances[expected[0]][0]):
                    upstream.append(expected[0])
            if not verdict:
                verdicts[current] = False
                pending.pop()
                continue
            waiting = [gate for gate in upstream if gate not in verdicts]
            if waiting:
                pending.extend(waiting)
                continue
            verdicts[current] = all(verdicts[gate] for gate in upstream)
            pending.pop()
        return verdicts[instance]

    kept = {}
    for net, (instance, pin) in released_drivers.items():
        master = released_instances[instance][0]
        if SEQUENTIAL.match(master):
            continue
        if wired_as_synthesized(instance):
            kept.setdefault(released_key(net), (instance, pin))
    print(f"function_eco: {len(kept)} gate outputs of the released synthesis are still in the layout", flush=True)

    # Read the points
    lines = open(options.points).read().splitlines()
    if not lines or lines[0] != "register\tchange":
        fail(f"{options.points}: header is not register, change")
    changed, new = [], []
    for line in lines[1:]:
        name, change = line.split("\t")
        if name not in instances:
            fail(f"{name} is not in {options.netlist}")
        (new if change == "new" else changed).append(name)
    if not changed and not new:
        fail("no point to patch")

    # Walk each cone back to registers, ports, the new registers and released logic
    # A gate that the layout already holds with the same inputs is read, not copied.
    patched_key = structure_keys(ports, instances, drivers, directions)
    cone = set()
    leaves = {}
    reused = set()

    def walk(net):
        pending = [net]
        while pending:
            current = pending.pop()
            if current in leaves:
                continue
            if current in ports:
                if ports[current] != "input":
                    fail(f"a cone reads the output port {current}")
                leaves[current] = ("clock", current, "") if current in options.clocks else ("port", current, "")
                continue
            if current not in drivers:
                fail(f"net {current} has no driver")
            instance, pin = drivers[current]
            master, connections = instances[instance]
            if SEQUENTIAL.match(master):
                if instance not in new:
                    leaves[current] = ("pin", instance, pin)
                continue
            if instance in cone:
                continue
            match = kept.get(patched_key(current))
            if match and instance not in new:
                leaves[current] = ("pin", match[0], match[1])
                reused.add(match[0])
                continue
            cone.add(instance)
            pending.extend(net for input_pin, net in connections.items()
                           if directions[master][input_pin] == "INPUT")

    for name in changed:
        master, connections = instances[name]
        if "D" not in connections:
            fail(f"{name} has no D connection")
        walk(connections["D"])
    for name in new:
        master, connections = instances[name]
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT":
                walk(net)

    # Nets of the patch, each named once
    def patch_net(net):
        return "" if net in leaves else options.prefix + net

    with open(options.out, "w") as out:
        out.write("# ECO patch data, generated by flow/function_eco.py from the patched synthesis\n")
        out.write(f"set eco_netlist {{{options.netlist}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, _ = instances[name]
            out.write(f"    {{{{{options.prefix}{name}}} {master}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new:
            master, _ = instances[name]
            out.write(f"    {{{{{name}}} {master}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(cone):
            master, connections = instances[name]
            for pin, net in sorted(connections.items()):
                out.write(f"    {{{{{options.prefix}{name}}} {pin} {{{patch_net(net) or net}}}}}\n")
        for name in new:
            master, connections = instances[name]
            for pin, net in sorted(connections.items()):
                out.write(f"    {{{{{name}}} {pin} {{{patch_net(net) or net}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, owner, pin) in sorted(leaves.items()):
            out.write(f"    {{{{{net}}} {kind} {{{owner}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name in changed:
            out.write(f"    {{{{{name}}} D {{{patch_net(instances[name][1]['D'])}}}}}\n")
        out.write("}\n")

    # Predict the change from the two syntheses
    # Removed: the released gates that fed only the changed registers' old next states.
    released_loads = {}
    for name, (master, connections) in released_instances.items():
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT":
                released_loads.setdefault(net, []).append(name)
    old_cone = set()
    pending = [released_instances[name][1]["D"] for name in changed]
    while pending:
        net = pending.pop()
        if net not in released_drivers:
            continue
        instance, _ = released_drivers[net]
        master, connections = released_instances[instance]
        if SEQUENTIAL.match(master) or instance in old_cone:
            continue
        old_cone.add(instance)
        pending.extend(net for pin, net in connections.items() if directions[master][pin] == "INPUT")
    changed_set = set(changed)
    exclusive = set(old_cone)
    shrinking = True
    while shrinking:
        shrinking = False
        for instance in list(exclusive):
            master, connections = released_instances[instance]
            outputs = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
            readers = {reader for net in outputs for reader in released_loads.get(net, [])}
            if any(reader not in exclusive and reader not in changed_set for reader in readers) \
                    or any(net in released_ports for net in outputs):
                exclusive.discard(instance)
                shrinking = True
    boundary = {net for instance in exclusive
                for pin, net in released_instances[instance][1].items()
                if directions[released_instances[instance][0]][pin] == "INPUT"
                and not (net in released_drivers and released_drivers[net][0] in exclusive)}
    patch_nets = {net for name in cone for pin, net in instances[name][1].items()}
    patch_nets |= {net for name in new for pin, net in instances[name][1].items()}
    print(f"function_eco: predicted cells added {len(cone) + len(new)} "
          f"({len(cone)} gates, {len(new)} registers and clock gates)", flush=True)
    print(f"function_eco: predicted cells removed {len(exclusive)} "
          f"(of {len(old_cone)} gates in the changed registers' released cones)", flush=True)
    print(f"function_eco: predicted nets rerouted {len(patch_nets | boundary)} "
          f"({len(patch_nets)} nets of the patch, {len(boundary - patch_nets)} released nets that lose loads)", flush=True)

    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"function_eco: {len(reused)} released gates read by the cones", flush=True)
    print(f"function_eco: {len(changed)} changed and {len(new)} new registers; cones of {len(cone)} cells "
          f"read {len(leaves)} nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
          flush=True)
    print(f"function_eco: patch data in {options.out}", flush=True)


if __name__ == "__main__":
    main()
