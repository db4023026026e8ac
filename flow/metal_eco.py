#!/usr/bin/env python3
"""Spare mapping of a change in metal only."""

import argparse
import json
import re
import sys

PINS = {
    "inv": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "buf": (["A"], "Y"),
}
FLOP_PINS = ("D", "QN")
# Spare kinds that serve a function, with the inputs that the function uses; the others stay tied low
SERVES = {
    "inv": [("inv", ["A"]), ("nor2", ["A"])],
    "nand2": [("nand2", ["A", "B"]), ("aoi22", ["A1", "A2"])],
    "nor2": [("nor2", ["A", "B"])],
    "aoi22": [("aoi22", ["A1", "A2", "B1", "B2"])],
    "oai22": [("oai22", ["A1", "A2", "B1", "B2"])],
    "buf": [("buf", ["A"])],
}
SPARE_HEADER = ["instance", "cluster", "kind", "master", "domain", "x", "y", "orient", "centre_x", "centre_y",
                "chain", "position"]
ROUNDS = 4


class InputError(Exception):
    pass


def say(message):
    print(f"metal_eco: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Placement of each component and the pins of each net."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = whole.split()
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", whole)
                if placed:
                    components[unescape(words[1])] = (words[2], int(placed.group(2)), int(placed.group(3)))
            else:
                name = unescape(whole.split()[1])
                head = whole.split(" + ")[0]
                nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if units is None or not components or not nets:
        raise InputError(f"{path}: no units, components or nets")
    return units, components, nets


def read_spares(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        raise InputError(f"{path}: header is not {', '.join(SPARE_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_HEADER):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(SPARE_HEADER, fields))
        row["point"] = (float(row["centre_x"]), float(row["centre_y"]))
        spares[row["instance"]] = row
    return spares


class Walls:
    """Sensor corridor and keep-out, which the allowed layers cannot cross."""

    def __init__(self, boxes):
        self.boxes = boxes

    def blocked(self, a, b):
        """Whether the straight route crosses the corridor below the keep-out's top."""
        top = max(box[3] for box in self.boxes)
        for x0, y0, x1, y1 in self.boxes:
            if y0 > 0.0:
                continue
            if min(a[0], b[0]) < x0 and max(a[0], b[0]) > x1 and max(a[1], b[1]) < top:
                return True
        return False

    def distance(self, a, b):
        if not self.blocked(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])
        # Round the keep-out's far side
        top = max(box[3] for box in self.boxes)
        return abs(a[0] - b[0]) + (top - a[1]) + (top - b[1])


def read_walls(path, layers):
    boxes = []
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not block:
        raise InputError(f"{path}: no routing blockages")
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(1)):
        if layer == layers[-1]:
            boxes.append(tuple(int(value) / units for value in (x0, y0, x1, y1)))
    if not boxes:
        raise InputError(f"{path}: no routing blockage on {layers[-1]}")
    return boxes


def net_layers(path, names):
    """Masks of each named net's wiring in a DEF."""
    found = {}
    wanted = set(names)
    name = None
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = unescape(words[1])
            if name in wanted:
                layers = found.setdefault(name, set())
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", line):
                    layers.add(layer)
                for via in re.findall(r"VIA(\d)(\d)", line):
                    layers.add(f"V{via[0]}")
    return found


def net_capacitance(path, names):
    """Total capacitance of each named net in a SPEF, in fF."""
    wanted = set(names)
    codes = {}
    found = {}
    unit = 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and " " in line and line[1].isdigit():
                code, name = line.split(None, 1)
                if unescape(name.strip()) in wanted:
                    codes[code] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                if words[1] in codes:
                    found[codes[words[1]]] = float(words[2]) * unit
    return found


def write_roots(options, edit, nets, pin_net, place, walls):
    """Each root's side of the corridor, its net's layers and its load, from the start's layout."""
    corridor = next(box for box in walls.boxes if box[1] <= 0.0)
    names = [root["net"] for root in edit["roots"] if "net" in root]
    names += [pin_net.get(tuple(root["pin"].rsplit("/", 1))) for root in edit["roots"] if "net" not in root]
    layers = net_layers(options.def_path, names)
    capacitance = net_capacitance(options.spef, names) if options.spef else {}
    with open(options.roots, "w") as out:
        out.write("root\tpin\tnet\tside\tx\ty\tpins\tlayers\tcapacitance_ff\n")
        for root in edit["roots"]:
            instance, pin = root["pin"].rsplit("/", 1)
            net = root.get("net") or pin_net.get((instance, pin))
            x, y = place(instance)
            side = "west" if x < corridor[0] else "east" if x > corridor[2] else "corridor"
            load = capacitance.get(net)
            out.write(f"{root['root']}\t{root['pin']}\t{net}\t{side}\t{x:.3f}\t{y:.3f}\t{len(nets.get(net, []))}\t"
                      f"{' '.join(sorted(layers.get(net, []), key=lambda name: (name[0], int(name[1:]))))}\t"
                      f"{'-' if load is None else f'{load:.2f}'}\n")
    say(f"root table of {len(edit['roots'])} roots written to {options.roots}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the start")
    parser.add_argument("--spares", required=True, help="spare list of the start's hand-off")
    parser.add_argument("--edit", required=True)
    parser.add_argument("--layers", default="M2 M4", help="lowest and highest layer that the changed nets route on")
    parser.add_argument("--map", required=True, help="Tcl lists for the stage")
    parser.add_argument("--table", required=True, help="spares chosen, for the run record")
    parser.add_argument("--spef", help="parasitics of the start, for the root table")
    parser.add_argument("--roots", help="root table: side of the corridor, layers and load of each root")
    parser.add_argument("--stage-list", help="the start's spare stage list, whose flip-flops may go unread")
    parser.add_argument("--free-list", help="that list less the spares used, for the equivalence reader")
    options = parser.parse_args()
    try:
        run(options)
    except InputError as error:
        say(f"FAIL, {error}")
        sys.exit(1)


def run(options):
    units, components, nets = read_def(options.def_path)
    spares = read_spares(options.spares)
    walls = Walls(read_walls(options.def_path, options.layers.split()))
    edit = json.load(open(options.edit))
    prefix = edit["prefix"]
    say(f"{len(spares)} spares listed free in {options.spares}, walls {walls.boxes}")

    # Pins of the start, by instance and pin
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def place(instance):
        if instance not in components:
            raise InputError(f"no component {instance} in the start")
        return (components[instance][1] / units, components[instance][2] / units)

    def split_pin(text):
        instance, pin = text.rsplit("/", 1)
        return instance, pin

    # Check each listed spare in the start: inputs on its cluster's tie, output open
    ties = {}
    for name, row in spares.items():
        if row["kind"] == "tie":
            ties[row["cluster"]] = pin_net.get((name, "L"))
    for name, row in spares.items():
        if name not in components:
            raise InputError(f"listed spare {name} is not in the start")
        if row["kind"] in PINS:
            inputs, output = PINS[row["kind"]]
            for pin in inputs:
                if pin_net.get((name, pin)) != ties.get(row["cluster"]):
                    raise InputError(f"spare {name} pin {pin} is not on its cluster's tie")
            if (name, output) in pin_net:
                raise InputError(f"spare {name} drives net {pin_net[(name, output)]}, so it is in use")
        elif row["kind"].endswith("_flop"):
            if (name, "D") in pin_net and pin_net[(name, "D")] != ties.get(row["cluster"]):
                raise InputError(f"spare flip-flop {name} has its data input on {pin_net[(name, 'D')]}")

    # Check the roots against the start
    for root in edit["roots"]:
        instance, pin = split_pin(root["pin"])
        place(instance)
        if "net" in root and pin_net.get((instance, pin)) != root["net"]:
            raise InputError(f"root {root['root']}: {root['pin']} is on {pin_net.get((instance, pin))}, "
                             f"not {root['net']}")
    for move in edit["moves"]:
        instance, pin = split_pin(move["pin"])
        if (instance, pin) not in pin_net:
            raise InputError(f"moved pin {move['pin']} is on no net in the start")

    if options.roots:
        write_roots(options, edit, nets, pin_net, place, walls)

    # Connection points of every new gate and flip-flop
    gates = {gate["name"]: gate for gate in edit["gates"]}
    flops = {flop["name"]: flop for flop in edit["flops"]}
    loads = {name: [] for name in list(gates) + list(flops)}
    for name, gate in gates.items():
        for source in gate["inputs"]:
            kind, _, target = source.partition(":")
            if kind in ("gate", "flop"):
                loads[target].append(("node", name))
    for name, flop in flops.items():
        kind, _, target = flop["d"].partition(":")
        loads[target].append(("node", name))
    for move in edit["moves"]:
        kind, _, target = move["to"].partition(":")
        if kind in ("gate", "flop"):
            loads[target].append(("pin", move["pin"]))
        elif kind == "net" and target not in nets:
            raise InputError(f"move target net {target} is not in the start")

    def net_points(net):
        if net not in nets:
            raise InputError(f"net {net} is not in the start")
        return [place(instance) for instance, _ in nets[net] if instance != "PIN"]

    where = {}

    def points(name):
        """Fixed and current points of a node's connections."""
        found = []
        node = gates.get(name) or flops[name]
        sources = node["inputs"] if name in gates else [node["d"]]
        for source in sources:
            kind, _, target = source.partition(":")
            if kind == "net":
                found.append(net_points(target))
            elif kind in ("gate", "flop") and target in where:
                found.append([where[target]])
        for kind, target in loads[name]:
            if kind == "pin":
                found.append([place(split_pin(target)[0])])
            elif target in where:
                found.append([where[target]])
        return found

    def cost(point, groups):
        return sum(min(walls.distance(point, other) for other in group) for group in groups)

    # Register-file clusters: those with more than one core flip-flop
    flop_count = {}
    for row in spares.values():
        if row["kind"] == "core_flop":
            flop_count[row["cluster"]] = flop_count.get(row["cluster"], 0) + 1
    register_clusters = {cluster for cluster, count in flop_count.items() if count > 1}

    # Choose spares, gates by their connections, flip-flops near them, in rounds
    chosen = {}
    used = set()

    def candidates(name):
        if name in flops:
            flop = flops[name]
            kind = "core_flop" if flop["domain"] == "core_clk" else "ring_flop"
            return [(row, None) for row in spares.values() if row["kind"] == kind
                    and (flop.get("cluster") != "register file" or row["cluster"] in register_clusters)]
        function = gates[name]["function"]
        if function not in SERVES:
            raise InputError(f"gate {name}: no spare kind serves {function}")
        found = []
        for kind, pins in SERVES[function]:
            found += [(row, pins) for row in spares.values() if row["kind"] == kind]
        return found

    order = list(flops) + list(gates)
    for round_number in range(ROUNDS):
        moved = 0
        for name in order:
            groups = points(name)
            if not groups:
                groups = [[point for group in (net_points(r["net"]) for r in edit["roots"] if "net" in r)
                           for point in group]]
            if name in chosen:
                used.discard(chosen[name][0]["instance"])
            best = None
            for row, pins in candidates(name):
                if row["instance"] in used:
                    continue
                # Prefer the spare's own kind over a stand-in of the same cost
                stand_in = 0 if pins is None or row["kind"] == (gates[name]["function"] if name in gates else "") else 1
                key = (round(cost(row["point"], groups), 3), stand_in, row["instance"])
                if best is None or key < best[0]:
                    best = (key, row, pins)
            if best is None:
                raise InputError(f"no free spare left for {name}")
            if name not in chosen or chosen[name][0]["instance"] != best[1]["instance"]:
                moved += 1
            chosen[name] = (best[1], best[2])
            used.add(best[1]["instance"])
            where[name] = best[1]["point"]
        say(f"round {round_number + 1}: {moved} choices changed")
        if not moved:
            break

    # Connections for the stage
    connections = []
    changed = {}

    def note(net, why):
        changed.setdefault(net, set()).add(why)

    def net_of(source):
        kind, _, target = source.partition(":")
        if kind == "net":
            note(target, "gains a branch")
            return target
        if kind in ("gate", "flop"):
            return prefix + target if kind == "gate" else flop_net[target]
        raise InputError(f"unknown source {source}")

    flop_net = {}
    for name in flops:
        row = chosen[name][0]
        existing = pin_net.get((row["instance"], "QN"))
        if not existing:
            raise InputError(f"spare flip-flop {row['instance']} drives no scan chain")
        flop_net[name] = existing
    for name, gate in gates.items():
        row, pins = chosen[name]
        output = PINS[row["kind"]][1]
        connections.append((row["instance"], output, prefix + name))
        note(prefix + name, "new")
        if len(pins) != len(gate["inputs"]):
            raise InputError(f"gate {name}: {len(gate['inputs'])} inputs for {len(pins)} pins of {row['kind']}")
        for pin, source in zip(pins, gate["inputs"]):
            if source == "tie":
                continue
            connections.append((row["instance"], pin, net_of(source)))
            note(ties[row["cluster"]], "loses a branch")
    for name, flop in flops.items():
        row = chosen[name][0]
        connections.append((row["instance"], "D", net_of(flop["d"])))
        note(ties[row["cluster"]], "loses a branch")
        note(flop_net[name], "gains a branch")
    for move in edit["moves"]:
        instance, pin = split_pin(move["pin"])
        note(pin_net[(instance, pin)], "loses a branch")
        target = net_of(move["to"])
        connections.append((instance, pin, target))
    for net in list(changed):
        if net is None:
            raise InputError("a used spare's cluster has no tie net")

    # Write the map and the table
    with open(options.map, "w") as out:
        out.write("# Generated by flow/metal_eco.py from the edit and the start's spare list\n")
        out.write(f"set eco_prefix {prefix}\n")
        out.write(f"set eco_route_layers {{{options.layers}}}\n")
        out.write("set eco_used {\n")
        for name in order:
            out.write(f"    {{{chosen[name][0]['instance']}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for instance, pin, net in connections:
            out.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_nets {\n")
        for net in sorted(changed):
            out.write(f"    {{{net}}}\n")
        out.write("}\n")
    if options.stage_list and options.free_list:
        used_names = {chosen[name][0]["instance"] for name in order}
        with open(options.stage_list) as stream, open(options.free_list, "w") as out:
            lines = stream.read().splitlines()
            kept = [line for line in lines[1:] if line.split("\t")[2] not in used_names]
            if len(lines) - 1 - len(kept) != len(used_names):
                raise InputError(f"{options.stage_list} does not list every used spare")
            out.write("\n".join([lines[0]] + kept) + "\n")
    total = 0.0
    with open(options.table, "w") as out:
        out.write("node\tfunction\tspare\tkind\tcluster\tx\ty\testimated_um\n")
        for name in order:
            row, _ = chosen[name]
            function = gates[name]["function"] if name in gates else "flop"
            estimate = cost(row["point"], points(name))
            total += estimate
            out.write(f"{name}\t{function}\t{row['instance']}\t{row['kind']}\t{row['cluster']}\t"
                      f"{row['point'][0]:.3f}\t{row['point'][1]:.3f}\t{estimate:.1f}\n")
    new = sum(1 for why in changed.values() if "new" in why)
    say(f"{len(gates)} gates and {len(flops)} flip-flops on spares of clusters "
        f"{', '.join(sorted({chosen[name][0]['cluster'] for name in order}))}, "
        f"about {total:.0f} um of new wire by distance")
    say(f"prediction: {len(changed)} nets change, {new} new and {len(changed) - new} existing")


if __name__ == "__main__":
    main()
